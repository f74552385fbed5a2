# Area recovery on global routes

# Collect the cells that recovery must leave alone
# The test controls are held constant in both modes, so the timer gives their trees no slew and
# every cell on them would pass a downsizing check; sign-off judges those nets all the same. Tie
# cells drive constant nets for the same reason, the clock trees were balanced at their sizes, and
# spare cells keep the sizes that the specification lists.
proc recovery_exclusions {} {
  set held {}
  foreach inst [test_control_cells] {
    dict set held [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $::tie_padding_master $::clock_gate_master] || [string match hold* [$inst getName]]
        || [string match $::spare_prefix* [$inst getName]]} {
      dict set held [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict set held [$inst getName] 1
      }
    }
  }
  return $held
}

# Find for each approved cell the strongest narrower cell of the same function
set approved {}
set listing [open [file join [file dirname $dont_use_file] approved.txt]]
foreach line [split [read $listing] \n] {
  if {[regexp {^sky130_fd_sc_hd__(\w+)_([0-9]+)$} $line -> function drive]} {
    dict lappend approved $function $drive
  }
}
close $listing
set narrower {}
set library [ord::get_db]
dict for {function drives} $approved {
  foreach drive $drives {
    set master [$library findMaster sky130_fd_sc_hd__${function}_$drive]
    if {$master eq "NULL"} {
      continue
    }
    set best ""
    set best_drive 0
    foreach other $drives {
      set candidate [$library findMaster sky130_fd_sc_hd__${function}_$other]
      if {$candidate ne "NULL" && $other < $drive && $other > $best_drive && [$candidate getWidth] < [$master getWidth]} {
        set best [$candidate getName]
        set best_drive $other
      }
    }
    if {$best ne ""} {
      dict set narrower [$master getName] $best
    }
  }
}

# Worst setup slack at a cell's outputs, and the worst slew on its output nets and those of its loads
# A narrower cell drives its net more slowly, and the slower slew also slows the loads' outputs.
proc output_figures {inst} {
  set slack 1e9
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set slew [expr {max($slew, [get_property [get_pins [$load_inst getName]/[[$load getMTerm] getName]] slew_max])}]
      if {$load_inst eq $inst || ![$load isInputSignal]} {
        continue
      }
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set slew [expr {max($slew, [get_property [get_pins [$load_inst getName]/[[$output getMTerm] getName]] slew_max])}]
        }
      }
    }
  }
  return [list $slack $slew]
}
proc worst_setup {} {
  return [expr {min([sta::worst_slack -max -scene func_slow], [sta::worst_slack -max -scene shift_slow])}]
}

# Downsize cells with slack to spare, in rounds from the most slack down
# Each round downsizes every cell whose paths keep the round's slack and whose output slew leaves
# room, then times the result and takes back each change on a path that fell under the margin or
# an output over the slew limit less its margin. Only changes that narrow a cell are made, since
# several sky130hd cells keep their width at a lower drive.
set held [recovery_exclusions]
set slew_limit [expr {$max_slew_limit * (100 - $route_slew_margin) / 100.0}]
set recovered 0
set area_before 0.0
foreach inst [$block getInsts] {
  set area_before [expr {$area_before + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
report_cells "before area recovery"
foreach threshold $recovery_slack_steps {
  set changed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $narrower $master] || [dict exists $held [$inst getName]]} {
      continue
    }
    lassign [output_figures $inst] slack slew
    if {$slack >= $threshold && $slew <= $slew_limit / 2} {
      dict set changed [$inst getName] $master
    }
  }
  dict for {name master} $changed {
    replace_cell $name [dict get $narrower $master]
  }
  estimate_parasitics -global_routing
  set taken_back 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back {}
    dict for {name master} $changed {
      lassign [output_figures [$block findInst $name]] slack slew
      if {$slack < $recovery_setup_margin || $slew > $slew_limit} {
        lappend back $name
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      replace_cell $name [dict get $changed $name]
      dict unset changed $name
    }
    incr taken_back [llength $back]
    estimate_parasitics -global_routing
  }
  incr recovered [dict size $changed]
  puts [format "recover_area: at %.2f ns of slack, %d cells narrowed, %d taken back, setup WNS %.3f ns" \
    $threshold [dict size $changed] $taken_back [worst_setup]]
}
set area_after 0.0
foreach inst [$block getInsts] {
  set area_after [expr {$area_after + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "recover_area: %d cells narrowed, %.0f um2 recovered" $recovered [expr {$area_before - $area_after}]]
report_cells "area recovery"

# Repair the limits that downsizing broke, with the test controls lifted
# Recovery narrowed the drivers of most nets now over a limit, so each is given back a larger drive
# first, as in the ECO, and only what that leaves is buffered.
lift_test_controls
puts "recover_area: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
source [file join [file dirname [info script]] size_drivers.tcl]
puts "recover_area: [size_slew_drivers $sizing_rounds] drivers sized up"
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin {*}$repair_design_options
restore_test_controls
report_cells "repair of limits after recovery"
puts [format "recover_area: setup WNS %.3f ns after the repair of limits" [worst_setup]]
repair_timing -setup -setup_margin $setup_margin {*}$failing_path_options
report_cells "setup repair after recovery"
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "recover_area: %-10s setup WNS %7.3f ns, hold WNS %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
