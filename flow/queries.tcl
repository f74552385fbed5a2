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

# Count the cells and the repeaters that layout steps added
# Synthesis names its cells _N_, so a buffer or inverter with any other name is a repeater; taps,
# fill, decap and diodes are left out, and spare cells are counted apart.
proc report_cells {step} {
  set cells 0
  set area 0.0
  set repeaters 0
  set repeater_area 0.0
  set spares 0
  set spare_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match $::spare_prefix* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $cell_area}]
      continue
    }
    if {[$master getType] eq "BLOCK" || [regexp {__(decap|fill|tapvpwrvgnd|diode)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $name] && ![regexp {(^|[./])_[0-9]+_$} [$inst getName]]} {
      incr repeaters
      set repeater_area [expr {$repeater_area + $cell_area}]
    }
  }
  puts [format "cells: %-28s %7d cells %10.0f um2, %6d repeaters %9.0f um2, %4d spares %6.0f um2" $step $cells \
    $area $repeaters $repeater_area $spares $spare_area]
}

# Find the buffers and inverters of the test controls' trees
proc test_control_cells {} {
  set found {}
  set nets {}
  foreach port $::test_control_ports {
    set net [[$::block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
            || [dict exists $found [$inst getName]]} {
          continue
        }
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

# Keep timing repair off the test controls' trees
# The timer holds the test controls constant in both modes, so a timing repair sees no slack on
# their trees and sizes them down or buffers them again at will; sign-off judges their slew all
# the same. Only the repair of limits, with the controls lifted, may change them.
proc hold_test_control_trees {hold} {
  set cells [test_control_cells]
  set names [lmap inst $cells {$inst getName}]
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $names] == 0} {
    return
  }
  if {$hold} {
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_cells $names]
    unset_dont_touch [get_nets $nets]
  }
  puts "test controls: [llength $names] cells [expr {$hold ? {held from} : {freed for}}] repair"
}
