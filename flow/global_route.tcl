# Global route stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the clock tree, with both modes at the slow and fast corners
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
read_liberty $fast_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat [list $slow_lib] $sram_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat [list $fast_lib] $sram_libs]
}

# Read the constraints again now that the scenes stand
# The port delays count from the mean clock arrival in every scene; read before the scenes alone,
# they left hold at func_fast 3 ps off the clock tree stage's own figure.
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
source $rc_file
source $dont_use_file
source [file join [file dirname [info script]] queries.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route on met1 to met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/congestion.rpt

# Repair slew, load and timing on the routed estimates, then route the changed nets again
# The slew and load margins leave room for the detours that the detailed router takes in crowded
# places, which the global routes do not show. Only the nets that a repair changed are routed
# again: a fresh route of every net led hundreds of repaired nets round new congestion, over the
# slew limit again.
eval $route_estimate_setup
estimate_parasitics -global_routing
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  lift_test_controls
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin {*}$repair_design_options
  restore_test_controls
  report_cells "repair of limits, round $round"
  hold_test_control_trees 1
  repair_timing -setup -setup_margin $setup_margin {*}$failing_path_options
  report_cells "setup repair, round $round"
  if {$round == 1} {
    source [file join [file dirname [info script]] recover_area.tcl]
  }
  repair_timing -hold -hold_margin $hold_margin
  report_cells "hold repair, round $round"
  hold_test_control_trees 0
  set_placement_padding -masters $tie_padding_master -left $tie_padding_sites -right $tie_padding_sites
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $layout_dir/congestion.rpt
  estimate_parasitics -global_routing
  lift_test_controls
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  restore_test_controls
  set setup [expr {min([sta::worst_slack -max -scene func_slow], [sta::worst_slack -max -scene shift_slow])}]
  set hold [expr {min([sta::worst_slack -min -scene func_fast], [sta::worst_slack -min -scene shift_fast])}]
  puts [format "global_route: round %d, %d slew and %d load violations, setup WNS %.3f ns, hold WNS %.3f ns" \
    $round $slews $loads $setup $hold]
  if {$slews == 0 && $loads == 0 && $setup >= 0 && $hold >= 0} {
    break
  }
}

# Size up the drivers of the nets that the new routes left over the slew limit
# The repair buffers each net for the route that it had, and the nets that it changed are then
# routed round the crowded rows of the search array: on release 1.3.1's placement 137 of the 144
# nets over the limit after detailed routing ran over 1.5 times their pins' spanning length, and
# their global routes as far. A larger driver mends most such nets without a new cell or net, as in
# the ECO, so only the driver's own nets are routed again. The sizing keeps the repair's margin.
source [file join [file dirname [info script]] size_drivers.tcl]
global_route -start_incremental
hold_test_control_trees 1
lift_test_controls
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $route_sizing_slew [current_design]
}
puts "global_route: [size_slew_drivers $sizing_rounds] drivers sized up for the new routes"
restore_test_controls
hold_test_control_trees 0
set_placement_padding -masters $tie_padding_master -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_cells "driver sizing"
lift_test_controls
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
restore_test_controls
puts [format "global_route: driver sizing, %d slew and %d load violations, setup WNS %.3f ns, hold WNS %.3f ns" \
  $slews $loads [expr {min([sta::worst_slack -max -scene func_slow], [sta::worst_slack -max -scene shift_slow])}] \
  [expr {min([sta::worst_slack -min -scene func_fast], [sta::worst_slack -min -scene shift_fast])}]]

# Protect gate inputs, the SRAMs' too, from long wires
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas
report_cells "antenna repair"
lift_test_controls
estimate_parasitics -global_routing
puts "global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations on the final routes"
restore_test_controls

# Report and save
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "global_route: %-10s setup WNS %7.3f ns TNS %8.1f ns, hold WNS %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $layout_dir/global_route_timing.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -sort_by_slack -digits 3 >> $layout_dir/global_route_timing.rpt
global_connect
write_db $layout_dir/global_route.odb
write_guides $layout_dir/global_route.guide
puts "global_route: saved $layout_dir/global_route.odb and global_route.guide"
