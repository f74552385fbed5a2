# Layout figures by stage

proc fail {message} {
  puts "stage_report: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "stage_report: $::stage: $message ([expr {[clock seconds] - $::start_time}] s)"
}

# Print a line of the report, and keep it for the report file
proc emit {line} {
  puts $line
  append ::report_text $line "\n"
}

# Read one stage and its parasitics
set start_time [clock seconds]
set report_text ""
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] spare_cells.tcl]
  set stage [setting STAGE_REPORT_STAGE eco]
  set report_file [setting STAGE_REPORT $layout_dir/stage_report.txt]
  set stage_input $stage
  set inputs [list $layout_dir/$stage.odb]
  if {$stage in {detail_route eco}} {
    lappend inputs $layout_dir/$stage.slow.spef $layout_dir/$stage.fast.spef
  } elseif {$stage eq "global_route"} {
    lappend inputs $layout_dir/$stage.guide
  } elseif {$stage ni {place cts}} {
    error "no stage $stage, expected place, cts, global_route, detail_route or eco"
  }
  foreach path $inputs {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set_thread_count $threads
  source [file join $repo flow read_design.tcl]
} message]} {
  fail $message
}
progress "read $layout_dir/$stage.odb"

# Time the placement with ideal clocks
# read_design.tcl reads the constraints as behind a built tree, which would propagate the clocks
# through the unbuffered clock nets of the placement.
if {$stage eq "place"} {
  set ::clock_tree_built 0
  foreach mode {func shift} {
    set_mode $mode
    unset_propagated_clock [all_clocks]
  }
  restore_test_controls
}

# Add the parasitics of the stage's wires
if {[catch {
  switch $stage {
    place - cts {
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
    global_route {
      read_guides $layout_dir/global_route.guide
      estimate_parasitics -global_routing
      set parasitics "estimated from global_route.guide"
    }
    default {
      foreach corner {slow fast} {
        foreach mode {func shift} {
          read_spef -corner ${mode}_$corner $layout_dir/$stage.$corner.spef
        }
      }
      set parasitics "extracted, $stage.slow.spef and $stage.fast.spef"
    }
  }
} message]} {
  fail "parasitics of $stage: $message"
}
progress "parasitics $parasitics"
emit "== Stage $stage of $layout_dir, parasitics $parasitics"

# Collect the cells that name the classes of path
set sram_pattern {^sky130_sram_}
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_}
set repeater_pattern {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|invlp)_[0-9]+$}
set physical_pattern {__(decap|fill|tapvpwrvgnd)_}
set survivor_of [dict create]
set cell_master [dict create]
# The timer's names drop the backslashes that the database keeps in escaped brackets.
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp $survivor_pattern $name -> index]} {
    dict set survivor_of $name $index
  }
  if {[regexp "$sram_pattern|$gate_pattern" $master]} {
    dict set cell_master $name $master
  }
}
if {[dict size $survivor_of] == 0} {
  fail "no survivor unit cells match $survivor_pattern"
}

# Name the class of one path, the first that fits
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_cell [expr {$start_port ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set end_cell [expr {$end_port ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set start_master [expr {[dict exists $::cell_master $start_cell] ? [dict get $::cell_master $start_cell] : ""}]
  set end_master [expr {[dict exists $::cell_master $end_cell] ? [dict get $::cell_master $end_cell] : ""}]
  set end_pin [expr {$end_port ? "" : [get_property $end lib_pin_name]}]
  if {[regexp $::gate_pattern $end_master] && $end_pin eq "GATE"} {
    return "clock-gate enable"
  }
  if {[regexp $::sram_pattern $end_master]} {
    if {[regexp {^u_ob[01]/} $end_cell] && [regexp {^(addr0|csb0)} $end_pin]} {
      return "highway SRAM address"
    }
    return "other SRAM input"
  }
  if {[regexp $::sram_pattern $start_master]} {
    return "from SRAM output"
  }
  set start_unit [expr {[dict exists $::survivor_of $start_cell] ? [dict get $::survivor_of $start_cell] : ""}]
  set end_unit [expr {[dict exists $::survivor_of $end_cell] ? [dict get $::survivor_of $end_cell] : ""}]
  if {$start_unit ne "" && $start_unit eq $end_unit} {
    return "within survivor unit"
  }
  if {($start_unit ne "" || $end_unit ne "") && [string match u_search/* $start_cell] && [string match u_search/* $end_cell]} {
    return "between survivor units"
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {(!$start_port && $start_clock ne "" && [get_name $start_clock] eq "axi_clk")
      || (!$end_port && $end_clock ne "" && [get_name $end_clock] eq "axi_clk")} {
    return "axi_clk registers"
  }
  if {$start_port} {
    return "input port"
  }
  if {$end_port} {
    return "output port"
  }
  return "other reg to reg"
}
set classes {"clock-gate enable" "highway SRAM address" "other SRAM input" "from SRAM output" "within survivor unit"
  "between survivor units" "axi_clk registers" "input port" "output port" "other reg to reg"}

# Slack by class of path, worst path to each endpoint
set endpoint_count [sta::endpoint_count]
emit ""
emit [format "%-24s %9s %9s %8s   %9s %9s %8s" class "setup ns" endpoints failing "hold ns" endpoints failing]
foreach class $classes {
  foreach check {setup hold} {
    dict set table $class $check [list "" 0 0]
  }
}
foreach {check delay scene} {setup max func_slow hold min func_fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst_of [dict create]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst_of $endpoint] || $slack < [lindex [dict get $worst_of $endpoint] 0]} {
      dict set worst_of $endpoint [list $slack $path]
    }
  }
  set found [dict size $worst_of]
  progress "$check at $scene: $found endpoints with a path, of $endpoint_count"
  # Some endpoints are unconstrained in one mode (test inputs held by case analysis), so a shortfall
  # of a few percent is normal; more means that the search stopped early.
  if {$found < 0.9 * $endpoint_count} {
    fail "$check at $scene found paths to $found of $endpoint_count endpoints"
  }
  dict for {endpoint entry} $worst_of {
    lassign $entry slack path
    set class [path_class $path]
    lassign [dict get $table $class $check] worst count failing
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set table $class $check [list $worst [incr count] [expr {$failing + ($slack < 0)}]]
  }
}
foreach class $classes {
  set line [format "%-24s" $class]
  foreach check {setup hold} {
    lassign [dict get $table $class $check] worst count failing
    if {$count == 0} {
      fail "no $check path in class $class"
    }
    append line [format " %9.3f %9d %8d  " $worst $count $failing]
  }
  emit $line
}
foreach {scene delay} {shift_slow max shift_fast min} {
  set wns [sta::worst_slack -$delay -scene $scene]
  if {![string is double -strict $wns]} {
    fail "no slack at $scene"
  }
  lappend shift_figures [format "%.3f" $wns]
}
emit "(each endpoint falls in the class of its worst path, so setup and hold classes can differ)"
emit [format "shift mode: setup WNS %s ns at shift_slow, hold WNS %s ns at shift_fast" {*}$shift_figures]
progress "slack by class"

# Count cells by unit, and the repeaters among them
# Spare cells form a unit of their own and are neither repeaters nor hold buffers.
set units [dict create]
set total_count 0
set total_area 0.0
set hold_count 0
set hold_area 0.0
set repeater_count 0
set repeater_area 0.0
set clock_cells 0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK" || [regexp $physical_pattern $master_name]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set is_repeater [regexp $repeater_pattern $master_name]
  set unit [expr {[string first / $name] < 0 ? "(top level)" : [lindex [split $name /] 0]}]
  if {[dict exists $survivor_of $name]} {
    set unit "survivor [dict get $survivor_of $name]"
  }
  if {[is_spare $name]} {
    set unit "spare cells"
    set is_repeater 0
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0 0.0}
  }
  set added [list 1 $area $is_repeater [expr {$is_repeater * $area}]]
  dict set units $unit [lmap sum [dict get $units $unit] value $added {expr {$sum + $value}}]
  incr total_count
  set total_area [expr {$total_area + $area}]
  if {!$is_repeater} {
    continue
  }
  if {[string match hold* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[sta::is_clock [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]]} {
    incr clock_cells
  } else {
    incr repeater_count
    set repeater_area [expr {$repeater_area + $area}]
  }
}

# Print units, survivor units summed, then each unit's mean and largest
emit ""
emit [format "%-24s %8s %12s %10s %12s" unit cells "area um2" "buf/inv" "b/i um2"]
set survivor_units [lsort -dictionary [lsearch -all -inline [dict keys $units] survivor*]]
if {[llength $survivor_units] == 0} {
  fail "no survivor unit cells counted"
}
set row "%-24s %8d %12.0f %10d %12.0f"
foreach unit [lsort [dict keys $units]] {
  if {$unit ni $survivor_units} {
    emit [format $row $unit {*}[dict get $units $unit]]
  }
}
foreach index {0 1 2 3} {
  set values [lmap unit $survivor_units {lindex [dict get $units $unit] $index}]
  lappend survivor_sum [tcl::mathop::+ {*}$values]
  lappend survivor_mean [expr {double([lindex $survivor_sum end]) / [llength $values]}]
  lappend survivor_max [tcl::mathfunc::max {*}$values]
}
emit [format $row "[llength $survivor_units] survivor units" {*}$survivor_sum]
emit [format "%-24s %8.0f %12.0f %10.0f %12.0f" "  mean per unit" {*}$survivor_mean]
emit [format $row "  largest per unit" {*}$survivor_max]
emit [format "%-24s %8d %12.0f" "total" $total_count $total_area]
emit "(standard cells without taps, fill and decap; survivor units are counted apart from u_search)"

# Print the repeaters, hold buffers, clock tree cells and spares
# Shares are of the cells besides spares, as the hold share is measured.
set base_area [expr {$total_area - $spare_area}]
emit ""
emit [format "%-24s %8s %12s %8s" cells count "area um2" "% area"]
emit [format "%-24s %8d %12.0f %8.2f" "repeaters" $repeater_count $repeater_area [expr {100 * $repeater_area / $base_area}]]
emit [format "%-24s %8d %12.0f %8.2f" "hold buffers" $hold_count $hold_area [expr {100 * $hold_area / $base_area}]]
emit [format "%-24s %8d" "clock buf/inv" $clock_cells]
emit [format "%-24s %8d %12.0f %8.2f" "spare cells" $spare_count $spare_area [expr {100 * $spare_area / $base_area}]]
emit "(shares of the standard-cell area besides spare cells, $spare_prefix*)"
progress "cells by unit"

# Walk each clock from its port, counting buffers, inverters and gates as levels
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
if {$stage ne "place"} {
  emit ""
  emit [format "%-8s %7s %7s %7s   %-10s %9s %9s %9s" clock sinks "min lv" "max lv" scene "min ns" "mean ns" "max ns"]
  set_mode func
  foreach clock {clk axi_clk} {
    set levels {}
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net level
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp $repeater_pattern $master] || ([regexp $gate_pattern $master] && $pin eq "CLK")} {
          set next [output_net $inst]
          if {$next ne ""} {
            lappend queue [list $next [expr {$level + 1}]]
          }
        } elseif {$pin in {CLK CLK_N clk0 clk1}} {
          lappend levels $level
        }
      }
    }
    if {[llength $levels] == 0} {
      fail "no register clock pin found from port $clock"
    }
    set levels [lsort -integer $levels]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
      fail "$clock has no register clock pins"
    }
    foreach {scene side} {func_slow max func_fast min} {
      # The property takes the extreme over every scene. The shift scenes carry the same trees and
      # parasitics, so the late arrival is func_slow's and the early one func_fast's.
      set arrivals [lmap pin $pins {get_property $pin arrival_${side}_rise}]
      foreach arrival $arrivals {
        if {![string is double -strict $arrival]} {
          fail "no clock arrival for $clock in $scene"
        }
      }
      set arrivals [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      emit [format "%-8s %7d %7d %7d   %-10s %9.3f %9.3f %9.3f" $clock [llength $levels] [lindex $levels 0] \
        [lindex $levels end] $scene [lindex $arrivals 0] $mean [lindex $arrivals end]]
    }
  }
  emit "(levels from the port, clock gates included; insertion delay at register clock pins, macros included)"
  progress "clock trees"
}

# Count slew, load and fanout violations with the test controls free
if {$stage in {detail_route eco}} {
  lift_test_controls
  emit ""
  emit [format "limit violations: %d slew, %d capacitance, %d fanout (scan_en and test_mode not held)" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  restore_test_controls
  progress "limits"
}

# Append the stage to the report file
set report [open $report_file a]
puts -nonewline $report $report_text
close $report
progress "done, appended to $report_file"
