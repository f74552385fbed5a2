# Clocks, margins and loads of every mode

# Create the clocks at their ports, in phase
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

# Set the clock margins
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, since they have only a typical view, and lengthen their setup times alike
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drive and load the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports hw_* -filter "direction == output"]

# Limit slew to 0.5 ns, the SRAMs' own limit on their data and control inputs. Their address and
# mask pins state 0.04 ns, which no cell meets and where their tables end. The timer bounds a macro
# pin only through the design's limit, so the limit covers every net.
set_max_transition 0.5 [current_design]
