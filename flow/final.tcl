# Finishing stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set stage_input eco
source [file join [file dirname [info script]] read_design.tcl]

# Connect every supply pin, fillers' too, and check the placement
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "final: saved $layout_dir/final.odb, final.def and final.v"

# Report timing on extracted wires, with a SPEF for each corner
set stage final
source [file join [file dirname [info script]] routed_timing.tcl]
