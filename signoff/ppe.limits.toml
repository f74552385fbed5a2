# Betimes-PPE sign-off limits, from the Betimes-PPE requirements.
# Locked: the project keeps an identical copy at signoff/ppe.limits.toml.

kind = "block"
kit = "sky130hd"

# Size ceiling: twice the 86,000-cell estimate (requirements, section 3).
cells = 172000

[limits]
# Static IR drop within 3% per rail (requirements, section 7).
ir_drop_pct = 3.0

# Setup at ss, 1.60 V, 100 C; hold also at ff (requirements, section 5).
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Core clock 108 MHz; AXI clock 54 MHz, the core clock divided by two;
# setup uncertainty 280 ps, hold 50 ps (requirements, section 5).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.28]

# Scan shift at 25 MHz, every clock (requirements, section 5).
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# West: data in, 4.2 ns input and output delay (requirements, section 6).
[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# East: codec highway, 6.0 ns; the wire runs across the die to the serializer.
[[timing.port]]
name = "hw_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# North: AXI4-Lite and the interrupt, 8.3 ns.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Every other port in functional mode (clocks, reset, test controls): drive and load.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan shift: the tester's budget is 40% of the 40 ns shift period at every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# 6 mW per SRAM macro, an estimate (requirements, section 7).
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Signals on met1 to met4; power on met4 and met5 (requirements, section 7).
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# One 12-symbol line block every 2,400 cycles (requirements, section 1):
# the bench prints 'FIGURE block_cycles N'.
[[goal]]
figure = "bench_max_block_cycles"
max = 2400

# A slot request produces its sample within 4 core cycles (requirements, section 6):
# the bench prints 'FIGURE highway_latency N'.
[[goal]]
figure = "bench_max_highway_latency"
max = 4
