# Timing model of the routed block at one corner
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set corner $::env(HANDOFF_CORNER)
set spef_file $::env(HANDOFF_SPEF)
file mkdir $handoff_dir/lib

# Read one corner only
# With several corners loaded, the fast model took the slow corner's clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# Time the functional mode on the corner's parasitics
read_sdc $handoff_dir/sdc/ppe_func_model.sdc
read_spef $spef_file
puts [format "model: %s, setup WNS %7.3f ns, hold WNS %7.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model
set model_file $handoff_dir/lib/ppe_$corner.lib
write_timing_model -library_name ppe_$corner -cell_name ppe $model_file
puts "model: $model_file"
