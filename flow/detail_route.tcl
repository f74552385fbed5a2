# Detailed route stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set stage_input global_route
source [file join [file dirname [info script]] read_design.tcl]

# Fill the gaps in the rows with decap cells, and the narrowest with fill cells
# The fillers go in ahead of the router, so that it sees their rails and keeps clear of them.
filler_placement $filler_masters
global_connect

# Route on met1 to met4
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $layout_dir/detail_route_drc.rpt -verbose 1

# Check the antennas on the routed wires
set antenna_violations [check_antennas -report_file $layout_dir/detail_route_antenna.rpt]
puts "detail_route: $antenna_violations antenna violations"

# Save
global_connect
write_db $layout_dir/detail_route.odb
write_def $layout_dir/detail_route.def
puts "detail_route: saved $layout_dir/detail_route.odb and detail_route.def"

# Report timing on extracted wires
set stage detail_route
source [file join [file dirname [info script]] routed_timing.tcl]
