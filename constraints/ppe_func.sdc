# Functional mode

source /opt/signoff/sdc.tcl
set clk_period 9.259
set axi_period 18.518
source [file join [file dirname [info script]] ppe_common.sdc]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Select the synchronised resets, not the raw reset pins
set_case_analysis 0 [get_ports test_mode]

# West data in, 4.2 ns outside
set clk_outside [at_mean_arrival clk]
set din_inputs [get_ports din_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 4.2 $din_inputs
set_input_delay {*}$clk_outside -min 0.0 $din_inputs
set_output_delay {*}$clk_outside -max 4.2 [get_ports din_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports din_ready]

# East codec highway, 6.0 ns outside
set hw_inputs [get_ports hw_* -filter "direction == input"]
set hw_outputs [get_ports hw_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 6.0 $hw_inputs
set_input_delay {*}$clk_outside -min 0.0 $hw_inputs
set_output_delay {*}$clk_outside -max 6.0 $hw_outputs
set_output_delay {*}$clk_outside -min 0.0 $hw_outputs

# North host port and interrupt, 8.3 ns outside
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi_outside -max 8.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous and enter only their two-flop synchronisers. Bound the
# wire to one core period, and drop the hold check, which an asynchronous edge cannot keep.
set_max_delay 9.259 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports, 3.7 ns outside (40% of the period, as in shift mode)
# Chain 0 starts with the axi_clk flops, so its input is timed against that clock. The scan inputs
# reach only the held scan multiplexers, and the outputs follow the last flop of each chain.
set scan_chain0_input [get_ports {scan_in[0]}]
set scan_other_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$axi_outside -max 3.7 $scan_chain0_input
set_input_delay {*}$axi_outside -min 0.0 $scan_chain0_input
set_input_delay {*}$clk_outside -max 3.7 $scan_other_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_other_inputs
set_output_delay {*}$clk_outside -max 3.7 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs
