# Placement stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $layout_dir/floorplan.odb
read_sdc $sdc_file
source $rc_file
source $dont_use_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] queries.tcl]

# Find the logic area between the macro rows and columns
set core [$block getCoreArea]
set logic_lx [um [$core xMin]]
set logic_ux [um [$core xMax]]
set logic_ly [um [$core yMin]]
set logic_uy [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set near [expr {round($gcell_pitch * $dbu)}]
  set at_south [expr {[$box yMin] - [$core yMin] < $near}]
  set at_north [expr {[$core yMax] - [$box yMax] < $near}]
  if {[$box xMax] == [$core xMax]} {
    set logic_ux [expr {min($logic_ux, [um [$box xMin]])}]
  } elseif {[$box xMin] == [$core xMin] && !$at_south && !$at_north} {
    set logic_lx [expr {max($logic_lx, [um [$box xMax]])}]
  }
  if {$at_south} {
    set logic_ly [expr {max($logic_ly, [um [$box yMax]])}]
  } elseif {$at_north} {
    set logic_uy [expr {min($logic_uy, [um [$box yMin]])}]
  }
}
puts [format "place: logic area (%.1f %.1f) to (%.1f %.1f)" $logic_lx $logic_ly $logic_ux $logic_uy]

# Guide the units that serve the ports to their edges
# Each guide spans the edge's widest stretch between macros and reaches into the core as far as
# its units' area needs at the guide density. A second group on the same edge starts where the
# first one ends. A band guide lies beside the west macro column instead, centred on the west
# opening and twice as tall as it is wide, for the units that work with the input unit.
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]
set insets {left 0.0 right 0.0 bottom 0.0 top 0.0}
set band_ux $logic_lx
foreach {edge unit_names} $unit_guides {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach unit $unit_names {
      if {[regexp "^${unit}\[./\]" [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  if {[llength $insts] == 0} {
    error "place: no cells in $unit_names"
  }
  if {$edge eq "left_band"} {
    lassign [free_stretch left] from to
    set centre [expr {($from + $to) / 2}]
    set height [expr {sqrt(2 * [area_of $insts] / $unit_guide_density)}]
    set low [expr {max($logic_ly, $centre - $height / 2)}]
    set high [expr {min($logic_uy, $low + $height)}]
    set width [expr {[area_of $insts] / $unit_guide_density / ($high - $low)}]
    set box [list $band_ux $low [expr {$band_ux + $width}] $high]
    set band_ux [expr {$band_ux + $width}]
  }
  if {$edge ne "left_band"} {
    lassign [free_stretch $edge] from to
    set depth [expr {[area_of $insts] / $unit_guide_density / ($to - $from)}]
    set inner [dict get $insets $edge]
    set outer [expr {$inner + $depth}]
    dict set insets $edge $outer
  }
  switch -- $edge {
    left {set box [list [expr {$core_lx + $inner}] $from [expr {$core_lx + $outer}] $to]}
    right {set box [list [expr {$core_ux - $outer}] $from [expr {$core_ux - $inner}] $to]}
    bottom {set box [list $from [expr {$core_ly + $inner}] $to [expr {$core_ly + $outer}]]}
    top {set box [list $from [expr {$core_uy - $outer}] $to [expr {$core_uy - $inner}]]}
    left_band {}
  }
  set region [odb::dbRegion_create $block [join $unit_names _]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "place: %-20s %6d cells guided to the %s edge, (%.1f %.1f) to (%.1f %.1f)" \
    [join $unit_names ,] [llength $insts] $edge {*}$box]
}

# Guide each survivor unit to its place in an array four columns wide
# State s sits in row s >> 2 from the north and column s & 3 from the west. At 16 states the
# units of row r receive from those of column r; at 12 and 8 the array has 3 and 2 rows.
set units {}
foreach inst [$block getInsts] {
  if {[regexp $survivor_pattern [$inst getName] -> state]} {
    dict lappend units $state $inst
  }
}
set unit_count [dict size $units]
if {$unit_count == 0 || $unit_count % $survivor_columns} {
  error "place: found $unit_count survivor units, not a multiple of $survivor_columns"
}
set survivor_rows [expr {$unit_count / $survivor_columns}]
set largest 0.0
dict for {state insts} $units {
  set largest [expr {max($largest, [area_of $insts])}]
}
set width [expr {sqrt($largest / $survivor_guide_density / $survivor_guide_aspect)}]
set height [expr {$width * $survivor_guide_aspect}]
set pitch_x [expr {$width + $survivor_guide_gap}]
set pitch_y [expr {$height + $survivor_guide_gap}]
set array_lx [expr {($band_ux + $logic_ux - $survivor_columns * $pitch_x + $survivor_guide_gap) / 2}]
set array_uy [expr {($logic_ly + $logic_uy + $survivor_rows * $pitch_y - $survivor_guide_gap) / 2}]
dict for {state insts} $units {
  set row [expr {$state / $survivor_columns}]
  set column [expr {$state % $survivor_columns}]
  set x [expr {round(($array_lx + $column * $pitch_x) * $dbu)}]
  set y [expr {round(($array_uy - $row * $pitch_y - $height) * $dbu)}]
  set region [odb::dbRegion_create $block survivor_$state]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x $y [expr {$x + round($width * $dbu)}] [expr {$y + round($height * $dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
}
puts [format "place: %d survivor guides of %.1f by %.1f um, %d cells in the largest, array from (%.1f %.1f)" \
  $unit_count $width $height [llength [lindex [dict values $units] 0]] $array_lx \
  [expr {$array_uy - $survivor_rows * $pitch_y + $survivor_guide_gap}]]

# Place globally for wire length alone
global_placement -density $place_density -random_seed $place_seed -skip_io
report_cells "placement for wire length"

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Plan the scan enable's tree
# It reaches every scan flop and clock gate. Left to repair, under a fanout limit, it took some
# 3,400 small buffers; a planned tree of large ones groups its pins by place. Timing-driven
# placement then moves its buffers with the rest, and timing repair leaves them alone. The
# buffers of synthesis come off the port first: one of them drove the clock gates' test enables
# and the macros' select gates across the die, 4 pF behind a single cell.
source [file join [file dirname [info script]] fanout_trees.tcl]
set synthesized {}
foreach iterm [[$block findNet $scan_enable_port] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend synthesized [$inst getName]
  }
}
if {[llength $synthesized] > 0} {
  remove_buffers {*}$synthesized
}
puts "place: [llength $synthesized] buffers of synthesis taken off $scan_enable_port"
plan_fanout_tree $scan_enable_port $scan_tree_levels
report_cells "scan enable tree"

# Give each constant input a tie cell of its own beside it
# Synthesis shares a tie cell among pins across a unit, and repair would then buffer its net. A
# constant net has no arrival, so the flow's timer gives it no slew, and sign-off found 18 pins up
# to 0.57 ns on such a tree.
repair_tie_fanout -separation $tie_separation
report_cells "tie cells"

# Set out the spare cells for later metal-only changes
# They go in after the tie repair, which would otherwise split their tie nets, and stand at fixed
# sites, so that timing-driven placement and legalisation place the logic round them.
source [file join [file dirname [info script]] spare_cells.tcl]
report_cells "spare cells"

# Place again for timing, from the places found
hold_test_control_trees 1
global_placement -density $place_density -random_seed $place_seed -timing_driven -incremental
report_cells "timing-driven placement"
hold_test_control_trees 0

# Move each clock gate to the middle of its registers
# The placer leaves a gate at the edge of its unit's guide, or wherever its enable logic lies,
# up to 1 mm from its registers, and the tree behind it then grows levels that the rest of the
# clock tree is padded to match.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm $clock_gate_output] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
  incr gates_moved
}
puts "place: $gates_moved clock gates moved to the middle of their registers"

# Buffer the ports
# Every input then drives a single buffer at its pin, and every output is driven by one.
buffer_ports -inputs -outputs
report_cells "port buffers"

# Repair slew, load and fanout, with the test controls lifted as in the later stages
estimate_parasitics -placement
unset_case_analysis [get_ports $test_control_ports]
repair_design {*}$repair_design_options
read_sdc $sdc_file
report_cells "repair of limits"

# Buffer the inputs that buffer_ports leaves out
# It skips inputs under case analysis, such as the test controls, which still switch between
# modes. Clock inputs get their trees.
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] ni $data_inputs || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp $port_buffer_pattern [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_port
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -buffer_name $name -net_name $name \
    -location [list [um [$box xCenter]] [um [$box yCenter]]]
  puts "place: buffered input [$bterm getName]"
}
report_cells "input buffers"

# Drop the guides, then legalise
# The legaliser treats a region as a fence, and would push the buffers of timing-driven
# placement and repair, which belong to no region, far out of the guides.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set_placement_padding -masters $tie_padding_master -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
report_cells "legalisation"
check_placement -verbose

# Report utilisation
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilisation [expr {([area_of $cells] + [area_of $macros]) / $core_area}]
puts [format "place: %d cells, %.3f mm2; macros %.3f mm2; utilisation %.1f%%" \
  [llength $cells] [expr {[area_of $cells] / 1e6}] [expr {[area_of $macros] / 1e6}] [expr {100 * $utilisation}]]
set scan_enable_loads 0
foreach iterm [[[$block findBTerm $scan_enable_port] getNet] getITerms] {
  incr scan_enable_loads
}
puts "place: $scan_enable_port drives $scan_enable_loads pins directly"

# Save the placement
global_connect
write_db $layout_dir/place.odb
write_def $layout_dir/place.def
puts "place: saved $layout_dir/place.odb and place.def"

# Report timing at the slow corner, by class of path
source [file join [file dirname [info script]] place_report.tcl]
