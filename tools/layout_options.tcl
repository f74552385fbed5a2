# laypnr's own options for the layout stages

# Build the clock trees without regard to the data paths
# In its timing-driven mode the tree builder gave the 23,000 clk sinks 15 to 19 levels and 5.7 to
# 6.3 ns of latency on some placements, against 10 to 13 levels and about 4 ns without it, and the
# deeper trees cost 3 ns of setup slack and 9,700 hold buffers.
set clock_tree_options {-no_timing}

# Buffer the nets of ports under case analysis too
# Without it the repair leaves every load of scan_en on the port.
set repair_design_options {-case_ports}
