# Clock skew and insertion delay by clock and corner

# Read the final layout with its parasitics at each corner
# Whatever cannot be read ends the report as a failure.
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set stage [setting LAYOUT_CLOCK_STAGE final]
  set clocks [setting LAYOUT_CLOCKS {clk axi_clk}]
  set stage_input $stage
  foreach path [list $layout_dir/$stage.odb $layout_dir/$stage.slow.spef $layout_dir/$stage.fast.spef] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set_thread_count $threads
  source [file join $repo flow read_design.tcl]
  # Every scene gets its corner's wires: an arrival is the earliest or latest over all scenes
  foreach corner {slow fast} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $layout_dir/$stage.$corner.spef
    }
  }
} message]} {
  puts "clock_report: FAIL $message"
  exit 1
}
puts "clock_report: $stage, functional mode, parasitics from $stage.slow.spef and $stage.fast.spef"

# Measure the arrival at every register clock pin, and the skew between registers joined by a path
# Insertion delay is the clock's arrival at the pin from its port, derates included; skew is
# OpenSTA's largest of either sign between launch and capture, with CRPR and without uncertainty.
set failures 0
puts [format "%-9s %-10s %6s %9s %9s %9s %9s %9s" clock scene pins "min ns" "mean ns" "max ns" "spread" "skew ns"]
foreach clock $clocks {
  foreach scene {func_slow func_fast} {
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      puts "clock_report: FAIL $clock has no register clock pins"
      incr failures
      continue
    }
    set side [expr {$scene eq "func_slow" ? "max" : "min"}]
    set values {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival]} {
        puts "clock_report: FAIL no arrival at [get_full_name $pin] in $scene"
        incr failures
        break
      }
      lappend values $arrival
    }
    if {[llength $values] != [llength $pins]} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set report [with_output_to_variable text {report_clock_skew -setup -clocks $clock -scenes $scene -digits 3}]
    set skew ""
    regexp {(-?[0-9.]+)\s+setup skew} $text -> skew
    set uncertainty 0.0
    regexp {(-?[0-9.]+)\s+clock uncertainty} $text -> uncertainty
    if {$skew eq ""} {
      puts "clock_report: FAIL no skew found for $clock in $scene"
      puts $text
      incr failures
      continue
    }
    puts [format "%-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $scene [llength $values] [lindex $values 0] \
      $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [expr {$skew - $uncertainty}]]
  }
}

# Measure the skew between registers that exchange data
# report_clock_skew above takes the largest over every check, the clock gates' own enable checks
# among them, where the gate's clock pin stands early in the tree by design. Here each of the
# worst paths into a register's data pin counts once, between the clock pins of its launching and
# capturing registers; paths into clock gates and memories are counted apart.
set path_count [setting LAYOUT_SKEW_PATHS 20000]
puts [format "%-9s %-10s %6s %9s %9s %9s %9s" clock scene paths "worst ns" "min ns" "max ns" "gates"]
foreach clock $clocks {
  foreach scene {func_slow func_fast} {
    set side [expr {$scene eq "func_slow" ? "max" : "min"}]
    set paths [find_timing_paths -path_delay $side -scenes $scene -to [get_clocks $clock] \
      -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
    set skews {}
    set worst ""
    set gate_paths 0
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start direction] ne "output" || [llength [get_cells -quiet -of_objects $start]] != 1} {
        continue
      }
      set start_cell [get_cells -of_objects $start]
      set end_cell [get_cells -quiet -of_objects $end]
      if {[llength $end_cell] != 1} {
        continue
      }
      set end_master [get_property $end_cell ref_name]
      if {[regexp {^sky130_fd_sc_hd__s?dlclkp} $end_master]} {
        incr gate_paths
        continue
      }
      if {![regexp {^sky130_fd_sc_hd__} [get_property $start_cell ref_name]] || ![regexp {^sky130_fd_sc_hd__} $end_master]} {
        continue
      }
      set launch [get_pins -of_objects $start_cell -filter "is_register_clock == 1"]
      set capture [get_pins -of_objects $end_cell -filter "is_register_clock == 1"]
      if {[llength $launch] != 1 || [llength $capture] != 1} {
        continue
      }
      set launch_arrival [get_property $launch arrival_${side}_rise]
      set capture_arrival [get_property $capture arrival_${side}_rise]
      if {![string is double -strict $launch_arrival] || ![string is double -strict $capture_arrival]} {
        puts "clock_report: FAIL no clock arrival on a path to [get_full_name $end] in $scene"
        incr failures
        break
      }
      set skew [expr {$capture_arrival - $launch_arrival}]
      lappend skews $skew
      if {$worst eq ""} {
        set worst $skew
      }
    }
    if {[llength $skews] == 0} {
      puts "clock_report: FAIL no register-to-register path of $clock in $scene"
      incr failures
      continue
    }
    set skews [lsort -real $skews]
    puts [format "%-9s %-10s %6d %9.3f %9.3f %9.3f %9d" $clock $scene [llength $skews] $worst [lindex $skews 0] \
      [lindex $skews end] $gate_paths]
  }
}
puts "clock_report: skew is the capture clock pin's arrival less the launch pin's; worst is that of the worst path"

# End with the verdict
if {$failures} {
  puts "clock_report: $failures measurements failed"
  exit 1
}
puts "clock_report: done"
