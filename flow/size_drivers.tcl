# Driver sizing ahead of buffering

# Drivers of the nets that break a slew or load limit
proc violating_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Next larger drive of a cell's family that the approved list allows, or nothing
proc next_drive {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp "^${family}_(\[0-9\]+)$" [get_name $cell] -> drive] && ![get_property $cell dont_use]} {
      lappend sizes $drive
    }
  }
  foreach drive [lsort -integer -unique $sizes] {
    if {$drive > $size} {
      return ${family}_$drive
    }
  }
  return ""
}

# Give each violating driver the next drive up, a few rounds over
# A larger driver mends most such nets where they are short, without a new cell or new wire, and
# repair then buffers only the long and wide ones. Clock nets are left to the tree.
proc size_slew_drivers {rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    foreach name [violating_drivers] {
      if {[string match $::spare_prefix* $name] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set cell [get_cells $name]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1 || [[[[ord::get_db_block] findInst $name] findITerm [get_property $output lib_pin_name]] getNet] eq "NULL"} {
        continue
      }
      if {[[[[[ord::get_db_block] findInst $name] findITerm [get_property $output lib_pin_name]] getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set larger [next_drive [get_property $cell ref_name]]
      if {$larger eq ""} {
        continue
      }
      replace_cell $cell $larger
      incr count
    }
    incr total $count
    puts [format "size drivers: round %d, %d drivers sized up, %d slew and %d load violations left" $round $count \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {$count == 0} {
      break
    }
  }
  return $total
}
