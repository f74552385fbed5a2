# Scan shift mode

source /opt/signoff/sdc.tcl
set clk_period 40.0
set axi_period 40.0
source [file join [file dirname [info script]] ppe_common.sdc]

# Shift the scan chains
set_case_analysis 1 [get_ports scan_en]
# Select the synchronised resets, not the raw reset pins
set_case_analysis 0 [get_ports test_mode]

# Tester budget of 16 ns at every port
# Chain 0 starts with the axi_clk flops and axi_rst_n enters the axi_clk synchroniser, so both
# are timed against axi_clk, as in the functional modes.
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [concat [get_ports s_axi_* -filter "direction == input"] [get_ports {scan_in[0] axi_rst_n}]]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set skipped [concat {scan_en test_mode} [lmap port [concat $axi_inputs $axi_outputs] {get_full_name $port}]]
set core_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $skipped} continue
  set port
}]
set core_outputs [lmap port [all_outputs] {
  if {[get_full_name $port] in $skipped} continue
  set port
}]
set_input_delay {*}$clk_outside -max 16.0 $core_inputs
set_input_delay {*}$clk_outside -min 0.0 $core_inputs
set_output_delay {*}$clk_outside -max 16.0 $core_outputs
set_output_delay {*}$clk_outside -min 0.0 $core_outputs
set_input_delay {*}$axi_outside -max 16.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 16.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
