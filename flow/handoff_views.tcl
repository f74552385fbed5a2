# Hand-off views of the routed block
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set work_dir $handoff_dir/work
foreach folder {lef netlist sdc spef work} {
  file mkdir $handoff_dir/$folder
}

# Read the layout with the 120 MHz grade as the functional mode
# The grade is set here, so that a PPE_GRADE left in the environment cannot change it.
set stage_input final
set ::PPE_GRADE 120
source [file join [file dirname [info script]] read_design.tcl]

# Add the 108 MHz grade as a mode of its own, with its scenes
set ::PPE_GRADE 108
read_sdc -mode func108 $sdc_file
define_scene func108_slow -mode func108 -liberty [concat [list $slow_lib] $sram_libs]
define_scene func108_fast -mode func108 -liberty [concat [list $fast_lib] $sram_libs]

# Time every mode on the finishing stage's parasitics
foreach corner {slow fast} {
  foreach mode {func func108 shift} {
    read_spef -corner ${mode}_$corner $layout_dir/final.$corner.spef
  }
}

# Read every mode's constraints again on the final parasitics
# Each port delay counts from the register nearest the mean clock arrival, found as the
# constraints are read. Read before the parasitics, as the layout stages read them, they named
# other registers, and the port slacks at 120 MHz moved by up to 0.18 ns from those on the
# extracted wires.
set ::PPE_GRADE 120
read_sdc -mode func $sdc_file
set ::PPE_GRADE 108
read_sdc -mode func108 $sdc_file
unset ::PPE_GRADE
read_sdc -mode shift $shift_sdc_file
foreach scene {func_slow func_fast func108_slow func108_fast shift_slow shift_fast} {
  puts [format "views: %-12s setup WNS %7.3f ns, hold WNS %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

proc read_lines {path} {
  set handle [open $path r]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path.tmp w]
  puts $handle [join $lines "\n"]
  close $handle
  file rename -force $path.tmp $path
}

# Write each mode's constraints as the block was timed, under the names of the sign-off modes
# The writer names the slow library in every set_driving_cell. Drop that name, so that the
# driver is taken from whichever corner's library is loaded.
set slow_library [file rootname [file tail $slow_lib]]
set handoff_modes {func func120 8.333 func108 func 9.259 shift shift 40.0}
foreach {mode name expected_period} $handoff_modes {
  set_mode $mode
  write_sdc -digits 4 $work_dir/ppe_$name.sdc
  set lines {}
  set drivers 0
  set referenced 0
  set period ""
  foreach line [read_lines $work_dir/ppe_$name.sdc] {
    if {[string match "set_driving_cell *" $line]} {
      set line [string map [list "-library $slow_library " ""] $line]
      incr drivers
    }
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      incr referenced
    }
    regexp {^create_clock -name clk -period (\S+)} $line -> period
    lappend lines $line
  }
  if {$drivers == 0} {
    error "views: no set_driving_cell in the $name constraints"
  }
  if {$period eq "" || abs($period - $expected_period) > 0.0005} {
    error "views: clk period '$period' in the $name constraints, expected $expected_period ns"
  }
  if {$referenced == 0} {
    error "views: no port delay in the $name constraints counts from a register's clock pin"
  }
  write_lines $handoff_dir/sdc/ppe_$name.sdc $lines
  puts "views: sdc/ppe_$name.sdc, clk $period ns, $drivers input drivers without a library,\
    $referenced port delays from the mean clock arrival"
}

# Write the functional constraints of the timing models, at 120 MHz
# write_timing_model counts an input's driving cell into every arc from that input, the clock
# ports' too, so the models are written without drivers. One set of models serves both grades:
# written from the 108 MHz constraints, the three models were the same byte for byte.
set lines [list "# Functional mode at 120 MHz without input drivers, for the timing models of both grades"]
foreach line [read_lines $handoff_dir/sdc/ppe_func120.sdc] {
  if {![string match "set_driving_cell *" $line]} {
    lappend lines $line
  }
}
write_lines $handoff_dir/sdc/ppe_func_model.sdc $lines
puts "views: sdc/ppe_func_model.sdc"

# Find the met5 straps of each supply
set straps {}
foreach net_name [list $power_net $ground_net] {
  set spans {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set key [list [$box yMin] [$box yMax]]
      set low [$box xMin]
      set high [$box xMax]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set spans $key [list $low $high]
    }
  }
  if {[dict size $spans] == 0} {
    error "views: $net_name has no met5 strap"
  }
  dict for {key span} $spans {
    lappend straps [list $net_name {*}[lmap value [list [lindex $span 0] [lindex $key 0] [lindex $span 1] \
      [lindex $key 1]] {format %.3f [um $value]}]]
  }
}
set straps [lsort -real -index 2 $straps]

# Write the abstract, with the place-and-route tool's own options where it has them
set abstract_options {}
set views_options [file join $repo tools views_options.tcl]
if {[file exists $views_options]} {
  source $views_options
}
write_abstract_lef {*}$abstract_options $work_dir/ppe_abstract.lef

# Check the supply pins against the straps, and obstruct met5 only between the straps
# The abstract covers the straps with one met5 obstruction, under which a ring at the block's
# west and east edges could not reach the pins.
set lines {}
set pin ""
set layer ""
set in_obstruction 0
set pin_rects {}
set gaps 0
foreach line [read_lines $work_dir/ppe_abstract.lef] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$keyword eq "END" && [lindex $words 1] eq $pin && $pin ne ""} {
    set pin ""
  } elseif {$keyword eq "OBS"} {
    set in_obstruction 1
  } elseif {$keyword eq "LAYER"} {
    set layer [string trimright [lindex $words 1] " ;"]
    if {$in_obstruction && $layer eq "met5"} {
      lappend lines $line
      set gap_low ""
      foreach strap $straps {
        lassign $strap net x1 y1 x2 y2
        if {$gap_low ne "" && $y1 > $gap_low} {
          lappend lines "     RECT  $x1 $gap_low $x2 $y1 ;"
          incr gaps
        }
        set gap_low $y2
      }
      continue
    }
  } elseif {$keyword eq "END" && [llength $words] == 1 && $in_obstruction} {
    set in_obstruction 0
  } elseif {$keyword eq "RECT"} {
    if {$in_obstruction && $layer eq "met5"} {
      continue
    }
    if {$pin in [list $power_net $ground_net]} {
      dict lappend pin_rects $pin [list $layer {*}[lmap value [lrange $words 1 4] {format %.3f $value}]]
    }
  }
  lappend lines $line
}
if {$gaps == 0} {
  error "views: the abstract has no met5 obstruction to replace"
}
foreach net_name [list $power_net $ground_net] {
  set expected [lsort [lmap strap [lsearch -all -inline -index 0 $straps $net_name] {
    list met5 {*}[lrange $strap 1 end]
  }]]
  set found [lsort [expr {[dict exists $pin_rects $net_name] ? [dict get $pin_rects $net_name] : {}}]]
  if {$found eq $expected} {
    puts "views: $net_name pin holds its [llength $expected] met5 straps"
    continue
  }

  # Give the pin its straps, since the abstract's shapes differ from them
  puts "views: $net_name pin had [llength $found] shapes for [llength $expected] met5 straps; rewritten"
  set start [lsearch -exact $lines "  PIN $net_name"]
  set stop [lsearch -exact $lines "  END $net_name"]
  if {$start < 0 || $stop < 0} {
    error "views: no pin $net_name in the abstract"
  }
  set use [expr {$net_name eq $power_net ? "POWER" : "GROUND"}]
  set pin_lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER met5 ;"]
  foreach strap [lsearch -all -inline -index 0 $straps $net_name] {
    lassign $strap net x1 y1 x2 y2
    lappend pin_lines "        RECT  $x1 $y1 $x2 $y2 ;"
  }
  lappend pin_lines "    END" "  END $net_name"
  set lines [lreplace $lines $start $stop {*}$pin_lines]
}
write_lines $handoff_dir/lef/ppe.lef $lines
puts "views: lef/ppe.lef, met5 obstructed in the $gaps gaps between the straps"

# Write the netlist with supply connections
write_verilog -include_pwr_gnd $handoff_dir/netlist/ppe_pg.v
puts "views: netlist/ppe_pg.v"

# Extract the typical corner at nominal RC
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.nom.calibre
write_spef $handoff_dir/spef/ppe.typical.spef
puts "views: spef/ppe.typical.spef"
