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

# Build the clock trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival at the port registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold in both modes
# The functional constraints hold scan_en low, so the paths from each flop to the next one's
# scan input are timed only in shift mode, and get their hold buffers there.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
