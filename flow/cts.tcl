# Clock tree stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the placement, with both modes at the slow and fast corners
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
read_db $layout_dir/place.odb
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat [list $slow_lib] $sram_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat [list $fast_lib] $sram_libs]
}
source $rc_file
source $dont_use_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] queries.tcl]
set core [$block getCoreArea]

# Build the clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster {*}$clock_tree_options
report_cells "clock trees"

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival at the port registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement

# Repair slew and load, the clock nets' too, before the trees are measured
lift_test_controls
repair_design -case_ports
restore_test_controls
report_cells "repair of limits"

# Delay the axi_clk tree to the mean latency of the clk tree
# The two clocks exchange data as one synchronous pair, so each buffer at the axi_clk port stands
# in for the depth of the far larger clk tree. Without them every crossing misses setup one way and
# hold the other by that difference, near 3 ns at the slow corner.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set target [mean_latency $clock_balance_reference]
set port [$block findBTerm $clock_balance_port]
set port_box [$port getBBox]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set latency [mean_latency $clock_balance_port]
puts [format "cts: mean latency %.3f ns at %s, %.3f ns at %s" $target $clock_balance_reference $latency $clock_balance_port]
set step 0.0
set added 0
while {$latency + $step / 2 < $target && $added < $clock_delay_limit} {
  set port_net [$port getNet]
  set net [odb::dbNet_create $block "${clock_balance_port}_delayed_$added"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block $delay_master "${clock_balance_port}_delay_$added"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [$port_box xMin] [expr {[$core yMax] - round(($added + 2) * $row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_latency $clock_balance_port]
  set step [expr {$latency - $previous}]
}

# Read the constraints again, since the mean arrival at the axi_clk port registers has moved
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement
puts [format "cts: %d buffers delay %s to %.3f ns against %.3f ns at %s" $added $clock_balance_port $latency \
  $target $clock_balance_reference]
report_clock_skew

# Repair setup and hold in both modes
# The functional constraints hold scan_en low, so the paths from each flop to the next one's
# scan input are timed only in shift mode, and get their hold buffers there.
hold_test_control_trees 1
repair_timing -setup -setup_margin $setup_margin
report_cells "setup repair"

# Take out the buffers that neither a limit nor a path needs
# The setup repair sizes and buffers every net for slack and area together, and leaves many
# buffers and inverter pairs between one driver and one load on paths with slack to spare. The
# repair of limits that follows buffers again the nets that need it, and a setup repair of the
# failing paths alone mends what the removal cost.
source [file join [file dirname [info script]] surplus_buffers.tcl]
puts "cts: [remove_surplus_buffers $surplus_buffer_slack] surplus buffers taken out"
estimate_parasitics -placement
puts "cts: [remove_surplus_inverter_pairs $surplus_buffer_slack] surplus inverter pairs taken out"
estimate_parasitics -placement
report_cells "surplus buffers"
hold_test_control_trees 0
lift_test_controls
repair_design -case_ports
restore_test_controls
report_cells "repair of limits after removal"
hold_test_control_trees 1
repair_timing -setup -setup_margin $setup_margin {*}$failing_path_options
report_cells "setup repair after removal"
repair_timing -hold -hold_margin $hold_margin
report_cells "hold repair"
hold_test_control_trees 0

# Legalise
set_placement_padding -masters $tie_padding_master -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "cts: utilisation %.1f%%" [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "cts: %-10s setup WNS %7.3f ns TNS %8.1f ns, hold WNS %7.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
report_clock_skew
global_connect
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
puts "cts: saved $layout_dir/cts.odb and cts.def"
