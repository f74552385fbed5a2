# ECO stage on the routed database
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set stage_input detail_route
source [file join [file dirname [info script]] read_design.tcl]

# Time the routed wires
set stage eco_start
source [file join [file dirname [info script]] extract.tcl]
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
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
puts "eco: [remove_filler_cells] decap and fill cells taken out"

# Repair slew, load, setup and hold on the extracted wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalise the new and resized cells alone
# Cells that kept their master and place are locked meanwhile, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
set changed 0
set pins_after [net_pins]
dict for {name entry} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"

# Route the changed nets, fill the rows again and route in detail
filler_placement $filler_masters
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $layout_dir/eco_drc.rpt -verbose 1

# Repair antennas on wires that the ECO laid
set antenna_violations [check_antennas -report_file $layout_dir/eco_antenna.rpt]
if {$antenna_violations > 0} {
  remove_filler_cells
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  filler_placement $filler_masters
  global_connect
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -output_drc $layout_dir/eco_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $layout_dir/eco_antenna.rpt]
}
puts "eco: $antenna_violations antenna violations"

# Save
global_connect
write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def
puts "eco: saved $layout_dir/eco.odb and eco.def"

# Report timing on extracted wires
set stage eco
source [file join [file dirname [info script]] routed_timing.tcl]
