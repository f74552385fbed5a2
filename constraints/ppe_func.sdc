# Functional mode, at either grade
# The grade comes from the Tcl or environment variable PPE_GRADE: 120 for the 120 MHz grade, which
# is the layout's and the default, or 108 for the requirements' 108 MHz. Each interface keeps its
# share of the core period outside the block, so its budget scales with the period; the
# uncertainty is jitter and margin and does not.

source /opt/signoff/sdc.tcl
if {[info exists ::PPE_GRADE]} {
  set grade $::PPE_GRADE
} elseif {[info exists ::env(PPE_GRADE)]} {
  set grade $::env(PPE_GRADE)
} else {
  set grade 120
}
if {$grade == 120} {
  # 120 MHz core clock, 60 MHz host clock
  set clk_period 8.333
  set axi_period 16.666
  # Time outside the block: west 45% and east 65% of clk, north 45% of axi_clk, scan 40% of clk
  set din_outside_ns 3.78
  set hw_outside_ns 5.40
  set axi_outside_ns 7.47
  set scan_outside_ns 3.33
} elseif {$grade == 108} {
  # 108 MHz core clock, 54 MHz host clock
  set clk_period 9.259
  set axi_period 18.518
  set din_outside_ns 4.2
  set hw_outside_ns 6.0
  set axi_outside_ns 8.3
  set scan_outside_ns 3.7
} else {
  error "ppe_func.sdc: PPE_GRADE is $grade; it must be 120 or 108"
}
source [file join [file dirname [info script]] ppe_common.sdc]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]
# Select the synchronised resets, not the raw reset pins
set_case_analysis 0 [get_ports test_mode]

# West data in
set clk_outside [at_mean_arrival clk]
set din_inputs [get_ports din_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max $din_outside_ns $din_inputs
set_input_delay {*}$clk_outside -min 0.0 $din_inputs
set_output_delay {*}$clk_outside -max $din_outside_ns [get_ports din_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports din_ready]

# East codec highway
set hw_inputs [get_ports hw_* -filter "direction == input"]
set hw_outputs [get_ports hw_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max $hw_outside_ns $hw_inputs
set_input_delay {*}$clk_outside -min 0.0 $hw_inputs
set_output_delay {*}$clk_outside -max $hw_outside_ns $hw_outputs
set_output_delay {*}$clk_outside -min 0.0 $hw_outputs

# North host port and interrupt
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$axi_outside -max $axi_outside_ns $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_outside_ns $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous and enter only their two-flop synchronisers. Bound the
# wire to one core period (9.259 ns at 108 MHz, 8.333 ns at 120 MHz), and drop the hold check,
# which an asynchronous edge cannot keep.
set_max_delay $clk_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports, 40% of the core period outside, as in shift mode
# Chain 0 starts with the axi_clk flops, so its input is timed against that clock. The scan inputs
# reach only the held scan multiplexers, and the outputs follow the last flop of each chain.
set scan_chain0_input [get_ports {scan_in[0]}]
set scan_other_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$axi_outside -max $scan_outside_ns $scan_chain0_input
set_input_delay {*}$axi_outside -min 0.0 $scan_chain0_input
set_input_delay {*}$clk_outside -max $scan_outside_ns $scan_other_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_other_inputs
set_output_delay {*}$clk_outside -max $scan_outside_ns $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs
