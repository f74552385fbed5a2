# laypnr's own options for the layout stages

# Build the clock trees without regard to the data paths
# In its timing-driven mode the tree builder gave the 23,000 clk sinks 15 to 19 levels and 5.7 to
# 6.3 ns of latency on some placements, against 10 to 13 levels and about 4 ns without it, and the
# deeper trees cost 3 ns of setup slack and 9,700 hold buffers.
set clock_tree_options {-no_timing}

# Buffer the nets of ports under case analysis too
# Without it the repair leaves every load of scan_en on the port.
set repair_design_options {-case_ports}

# Mend setup on the routed layout a few cells at a time, each change timed, and move no cells
# In release 1.0's ECO the repair resized and moved thousands of cells in one round, 11,500 nets
# were routed again, and setup fell from -0.25 to -2.1 ns before the last round recovered it.
set eco_setup_options {-few_cells -skip_cell_moves}

# Repair only the failing paths after the clock tree's first setup repair
# Without it the repair sizes the whole design for slack and area again: on global routes it
# resized 18,000 cells, most on paths that met, for 166 failing endpoints and 24,000 um2.
set failing_path_options {-few_cells}

# Have the estimates on global routes foretell the slow corner's extraction
# By default the estimates go by the platform's layer values alone; with the extraction rules
# read, setup at global routing came within 5 ps of the detailed route's, where it had been 0.12 ns
# better.
set route_estimate_setup {set_extraction_rules_file $::rules_dir/rules.openrcx.sky130A.max.calibre}
