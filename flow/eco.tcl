# ECO stage on the routed database
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set stage_input detail_route
source [file join [file dirname [info script]] read_design.tcl]

# Time the routed wires
set stage eco_start
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] size_drivers.tcl]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "eco: before, %-10s setup WNS %7.3f ns, hold WNS %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# Note each net's pins with their cells and places
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Take out the decap and fill cells, which make room for repair
proc remove_filler_cells {} {
  set removed 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::filler_masters} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Rectilinear spanning length of a net's pins, the upper bound of its shortest route
proc spanning_length {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    return 0
  }

  # Grow the tree from the first pin, taking the nearest pin left each time
  lassign [lindex $points 0] x y
  set distances {}
  foreach point [lrange $points 1 end] {
    lassign $point point_x point_y
    lappend distances [expr {abs($point_x - $x) + abs($point_y - $y)}]
  }
  set points [lrange $points 1 end]
  set total 0
  while {[llength $points] > 0} {
    set nearest [lindex [lsort -integer -indices $distances] 0]
    incr total [lindex $distances $nearest]
    lassign [lindex $points $nearest] x y
    set points [lreplace $points $nearest $nearest]
    set distances [lreplace $distances $nearest $nearest]
    set index 0
    foreach point $points {
      lassign $point point_x point_y
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
      incr index
    }
  }
  return $total
}

# Route the nets that an edit changed, and check the antennas
# A changed net whose pins are boxed in by the wires kept around it is led far round them: one
# 126 um net between two repeaters in the search array took 1,088 um and failed setup by 0.6 ns.
# Each such net is routed again with every wire near its pins, which gives the router the room
# that it had in the first detailed route.
proc route_changes {names} {
  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -output_drc $::layout_dir/eco_drc.rpt -verbose 1
  route_detours $names
  set violations [check_antennas -report_file $::layout_dir/eco_antenna.rpt]
  if {$violations > 0} {
    remove_filler_cells
    repair_antennas $::antenna_diode -ratio_margin $::antenna_ratio_margin
    detailed_placement
    filler_placement $::filler_masters
    global_connect
    detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
      -output_drc $::layout_dir/eco_drc.rpt -verbose 1
    set violations [check_antennas -report_file $::layout_dir/eco_antenna.rpt]
  }
  puts "eco: $violations antenna violations"
}

# Route length and spanning length of a net that was led far round its pins, or nothing
proc detour {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    return {}
  }
  set length [[$net getWire] getLength]
  set span [spanning_length $net]
  if {$length <= $::eco_detour_ratio * $span || $length - $span <= $::eco_detour_excess * $::dbu} {
    return {}
  }
  return [list [expr {double($length) / $::dbu}] [expr {double($span) / $::dbu}]]
}

# Route again the changed nets that were led far round, with the wires near their pins
proc route_detours {names} {
  set windows {}
  set margin [expr {round($::eco_detour_margin * $::dbu)}]
  foreach name $names {
    set net [$::block findNet $name]
    set lengths [detour $net]
    if {[llength $lengths] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    puts [format "eco: %s routed %.1f um over pins %.1f um apart" $name {*}$lengths]
  }
  if {[llength $windows] == 0} {
    return
  }

  # Drop the wires of every signal net that reaches into a window, then route them all again
  set ripped {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend ripped $net
        break
      }
    }
  }
  puts "eco: [llength $windows] detoured nets, [llength $ripped] nets near their pins routed again"
  remove_filler_cells
  global_route -start_incremental
  foreach net $ripped {
    odb::dbWire_destroy [$net getWire]
  }
  filler_placement $::filler_masters
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -output_drc $::layout_dir/eco_drc.rpt -verbose 1
  foreach name $names {
    set lengths [detour [$::block findNet $name]]
    if {[llength $lengths] > 0} {
      puts [format "eco: %s still routed %.1f um over pins %.1f um apart" $name {*}$lengths]
    }
  }
}

# Open the record of the rounds
set rounds_report [open $layout_dir/eco_rounds.rpt w]
puts $rounds_report "# each round of repair with the figures before it, then the figures after the last"

# Repair in rounds until the extracted wires meet every limit and slack
# A repair's new buffers and the nets that the router moves to make way for them can break a
# limit again, so each round extracts the new wires and judges them afresh.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lift_test_controls
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  restore_test_controls
  set setup [expr {min([sta::worst_slack -max -scene func_slow], [sta::worst_slack -max -scene shift_slow])}]
  set hold [expr {min([sta::worst_slack -min -scene func_fast], [sta::worst_slack -min -scene shift_fast])}]
  puts [format "eco: round %d, %d slew and %d load violations, setup WNS %.3f ns, hold WNS %.3f ns" \
    $round $slews $loads $setup $hold]
  if {$slews == 0 && $loads == 0 && $setup >= $eco_setup_margin && $hold >= 0} {
    break
  }
  puts $rounds_report [format "round %d slew %d load %d setup %.3f hold %.3f" $round $slews $loads $setup $hold]
  set pins_before [net_pins]
  set places_before [cell_places]
  puts "eco: [remove_filler_cells] decap and fill cells taken out"

  # Repair slew, load, setup and hold on the extracted wires
  # Setup repair keeps to upsizing and buffering, since every resized cell moves its nets.
  global_route -start_incremental
  lift_test_controls
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $eco_sizing_slew [current_design]
  }
  size_slew_drivers $sizing_rounds
  restore_test_controls
  lift_test_controls
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}$repair_design_options
  restore_test_controls
  # Repair setup below the margin too, which sign-off's extraction needs
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_pin_swap -skip_gate_cloning \
      {*}$eco_setup_options
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Legalise the new and resized cells alone
  # Cells that kept their master and place are locked meanwhile, so that their wires stay valid.
  # Tie cells and antenna diodes stay free, since the diodes of global routing may stand too close
  # to a tie cell, which only the legaliser can mend.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in [list $tie_padding_master $antenna_diode]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_padding_master -left $tie_padding_sites -right $tie_padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved
  set changed {}
  dict for {name entry} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  puts "eco: round $round, [llength $changed] nets to route again"

  # Route the changed nets after filling the rows again
  filler_placement $filler_masters
  global_connect
  global_route -end_incremental
  route_changes $changed

  # Time the new wires
  set stage eco_$round
  source [file join [file dirname [info script]] extract.tcl]
}

# Skew the clocks of the registers named in the settings
# Each ends or starts a path across the die whose data the repair cannot shorten, so its clock is
# moved instead: a buffer at the register's clock pin delays a capturing register, and a launching
# register takes its clock from the input of its leaf buffer, one stage earlier.
if {[llength $eco_clock_delays] > 0 || [llength $eco_clock_advances] > 0} {
  puts "eco: [remove_filler_cells] decap and fill cells taken out"
  global_route -start_incremental
  set skew_nets {}
  set skew_cells {}
  foreach name $eco_clock_delays {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no register $name to delay"
    }
    set pin [$inst findITerm CLK]
    lappend skew_nets [$pin getNet]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $eco_clock_delay_cell -load_pins [get_pins "$name/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_skew \
      -net_name clock_skew]
    lappend skew_cells [get_full_name $buffer]
    lappend skew_nets [$pin getNet]
    puts "eco: clock of $name delayed by [get_full_name $buffer]"
  }
  foreach name $eco_clock_advances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no register $name to advance"
    }
    set pin [$inst findITerm CLK]
    set leaf_net [$pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set parent_net ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set parent_net [$iterm getNet]
      }
    }
    if {$leaf_buffer eq "" || $parent_net eq ""} {
      error "eco: no leaf buffer with an input net drives $name"
    }
    $pin disconnect
    $pin connect $parent_net
    lappend skew_nets $leaf_net $parent_net
    puts "eco: clock of $name taken from [$parent_net getName] ahead of [$leaf_buffer getName]"
  }

  # Legalise the new buffers alone, and route the clock nets that changed
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $skew_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique $skew_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $filler_masters
  global_connect
  global_route -end_incremental
  route_changes [lmap net [lsort -unique $skew_nets] {$net getName}]
  set stage eco_clock
  source [file join [file dirname [info script]] extract.tcl]
}

# Record the figures after the last round
lift_test_controls
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
restore_test_controls
set setup [expr {min([sta::worst_slack -max -scene func_slow], [sta::worst_slack -max -scene shift_slow])}]
set hold [expr {min([sta::worst_slack -min -scene func_fast], [sta::worst_slack -min -scene shift_fast])}]
puts $rounds_report [format "final slew %d load %d setup %.3f hold %.3f" $slews $loads $setup $hold]
close $rounds_report

# Save
global_connect
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
puts "eco: saved $layout_dir/eco.odb and eco.def"

# Report timing on extracted wires
set stage eco
source [file join [file dirname [info script]] routed_timing.tcl]
