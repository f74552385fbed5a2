# Queries on the floorplan

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Sum the outline areas of instances
proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Find the widest stretch of a core edge that no macro touches
# A macro touches an edge when it lies within one routing cell of it.
proc free_stretch {edge} {
  set low [expr {$edge in {top bottom} ? [um [$::core xMin]] : [um [$::core yMin]]}]
  set high [expr {$edge in {top bottom} ? [um [$::core xMax]] : [um [$::core yMax]]}]
  set taken {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set touches [switch -- $edge {
      left {expr {[um [$box xMin]] - [um [$::core xMin]] < $::gcell_pitch}}
      right {expr {[um [$::core xMax]] - [um [$box xMax]] < $::gcell_pitch}}
      bottom {expr {[um [$box yMin]] - [um [$::core yMin]] < $::gcell_pitch}}
      top {expr {[um [$::core yMax]] - [um [$box yMax]] < $::gcell_pitch}}
    }]
    if {$touches} {
      if {$edge in {top bottom}} {
        lappend taken [list [um [$box xMin]] [um [$box xMax]]]
      } else {
        lappend taken [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  set best {0 0}
  set start $low
  foreach span [concat [lsort -real -index 0 $taken] [list [list $high $high]]] {
    lassign $span from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

# Lift and restore the case analysis of the test controls
# The timer holds scan_en and test_mode constant in both modes and gives their nets no slew, while
# sign-off checks their slew and load like any other net's. Slew and load are therefore counted
# and repaired with the constants lifted, and the constraints are read again for timing.
proc lift_test_controls {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::test_control_ports]
  }
}
proc restore_test_controls {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
}
