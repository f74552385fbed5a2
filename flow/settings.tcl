# Layout settings by stage

# Paths and kit
set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_top ppe
set netlist [setting LAYOUT_NETLIST $repo/build/synth/ppe.v]
set sdc_file [setting LAYOUT_SDC $repo/constraints/ppe_func.sdc]
set dont_use_file [setting LAYOUT_DONT_USE $repo/cells/dont_use.tcl]
set layout_dir [setting LAYOUT_DIR $repo/build/layout]
set kit_dir [setting KIT_DIR $repo/build/kit]
set threads [setting LAYOUT_THREADS 8]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_file $platform_dir/setRC.tcl
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set shift_sdc_file [setting LAYOUT_SHIFT_SDC $repo/constraints/ppe_shift.sdc]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/$master.lef
  lappend sram_libs $kit_dir/${master}_TT_1p8V_25C.lib
}

# Floorplan outline
# The core was sized once, from the frozen synthesis: 921,775 um2 of cells and 3,605,206 um2 of
# macros at 55% starting utilisation in a 1.4:1 core, rounded to whole sites and rows. Later
# netlists keep this outline and report their own utilisation against it.
set start_utilisation 0.55
set core_aspect 1.40
set core_sites 7380
set core_rows 891
set core_margin 12.0
set row_height 2.72
set site_width 0.46
set manufacturing_grid 0.005

# Macro plan: wrapper instances by edge, listed west to east or north to south
set macro_plan {
  north {{u_ps0 u_pc0} {u_pc1 u_pc2}}
  south {{u_pc3 u_pc4} {u_pc5 u_ps1}}
  west  {{u_ib} {u_cm u_ps2}}
  east  {{u_ob0} {u_ob1}}
}
set macro_leaf u_macro
set macro_channel 60.0
set macro_halo 10.0
# The global router's cells are 6.9 um tall, and SRAM columns route best with each top edge
# 0.8 um above a cell boundary. On the fixed outline a row of macros cannot be both flush with
# its core edge and on that mark, so each macro moves off its edge by less than one routing cell,
# inside its keep-out, where no row can take cells anyway.
set gcell_pitch 6.9
set macro_top_offset 0.8
set port0_pin_pattern {^(addr|din|dout|wmask|csb|web|clk)0(\[|$)}

# Rows, tracks and taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_reach 15
set track_plan {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}

# Routing layers
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_layers {met1 met4 met5}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid
set power_net VPWR
set ground_net VGND
set power_pins {^VPWR$ ^VPB$ ^vccd1$}
set ground_pins {^VGND$ ^VNB$ ^vssd1$}
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6

# Pin plan: edge, ports (glob patterns)
set pin_plan {
  left   {din_*}
  right  {hw_*}
  top    {s_axi_* irq clk axi_clk rst_n axi_rst_n}
  bottom {scan_* test_mode}
}
set pin_edge_clearance 15.0

# Scan
set scan_chains 8
set scan_balance 0.10
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_head_clock axi_clk
set scan_sync_first_stage {u_[^./]*sync[^./]*[./](.*[./])?first_stage}
# Scan enable tree from the leaves up: buffer and most pins that each buffer drives
# With 48 pins under a buf_8, a leaf reached 0.45 ns of slew at the slow corner once timing-driven
# placement had moved its flops, and each of the two buffers at the top spanned half the die.
set scan_tree_levels {
  sky130_fd_sc_hd__buf_12 24
  sky130_fd_sc_hd__buf_16 8
  sky130_fd_sc_hd__buf_16 4
  sky130_fd_sc_hd__buf_16 4
  sky130_fd_sc_hd__buf_16 4
  sky130_fd_sc_hd__buf_16 4
}
set test_control_ports {scan_en test_mode}

# Placement
# Flat names may keep the backslashes of escaped brackets
set survivor_pattern {^u_search[./]g_su\\?\[([0-9]+)\\?\][./]u_su[./]}
set survivor_columns 4
# At a guide density of 0.55 with 20 um gaps the array's rows overflowed the global routes by up to
# 40%, and the detailed router detoured the buses between rows up to four times their length. The
# repeaters of timing-driven placement join no guide and gather in the gaps.
set survivor_guide_density 0.42
set survivor_guide_gap 40.0
# Height over width of each guide. Taller or sparser guides relieve the rows, where the global
# routes overflow mostly along x, but each was a new draw: at heights of 1.2 and 1.3 and densities
# of 0.36 to 0.42 the slew pins after detailed routing went from 293 to 76 to 241, and two of five
# placements missed setup on the paths into the corner memories after the ECO (runs 104 to 108).
set survivor_guide_aspect 1.0
# Groups on one edge are stacked inwards in the order given. The prefilter engine stands behind
# the highway, between the output buffers. The input unit, the mapper, the scheduler and the host
# stand together beside the west opening, which the memories' pins and the data ports already
# crowd. The scheduler reads the input slots within a cycle, and the mapper reads the host's K
# file, whose 448 bits crossed the die when the host stood in the north notch.
set unit_guides {
  right     {u_hwy u_ob0 u_ob1}
  right     {u_pfe}
  left      {u_ib u_cm}
  left_band {u_din u_map u_sched u_host}
  top       {u_axi}
}
set unit_guide_density 0.40
# The logic needs about 40% of the free core. A target of 0.60 packed it into the west half and
# left the east half empty.
set place_density 0.45
set port_buffer_master sky130_fd_sc_hd__buf_2
set port_buffer_pattern {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$}
set repair_design_options {}
# Rounds of driver sizing ahead of the ECO's repair of slew and load. On release 1.0's routed
# layout, three rounds took the slew violations from 847 to 110 without a buffer. Before routing
# the same sizing added area and saved no buffers, since the repair's margins buffer the nets anyway.
set sizing_rounds 3
set place_seed 1
set tie_padding_master sky130_fd_sc_hd__conb_1
set tie_separation 2.0
set tie_padding_sites 1
set max_utilisation_placed 0.68

# Spare cells
# One cluster at each point of a square grid over the core, in two rows of fixed sites; a point on a
# macro moves to the nearest rows within half a pitch. A tie cell drives at most eight inputs, beside them, and stands one site clear of its
# neighbours on both sides. A grid of 200 um gives about 1% of the cell area.
set spare_prefix spare_
set spare_pitch 250.0
set spare_search_step 10.0
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_tie_inputs 8
set spare_rows {
  {sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
   sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__diode_2}
  {sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__a21o_2 sky130_fd_sc_hd__o21a_2
   sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__dfxtp_2}
}
set spare_flop_pattern {__dfxtp_[0-9]+$}

# Clock tree
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_output GCLK
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_max_skew 0.15
set clock_sink_cluster 20
set clock_tree_options {}
set clock_balance_port axi_clk
set clock_balance_reference clk
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2
set clock_delay_limit 40
set hold_margin 0.15
set setup_margin 0.0
# Buffers and inverter pairs between one driver and one load go after the clock tree's setup
# repair where their paths keep this much slack
set surplus_buffer_slack 0.3

# Global route
# The adjustments keep met1 and met2 free near the cell pins; they are set only for routing,
# since the placer reads them too and would swell the cells.
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
# The margins cover what detailed routing adds to a global route up to its 99th percentile: the
# nets that release 1.0's ECO repaired routed at 1.18 times their guide there and 1.45 at worst.
# On the clock-gated netlist a margin of 30%, for the worst, put 8,954 buffers on the global routes
# against 5,563 at 20%, and still left 542 pins over the slew limit after detailed routing against
# 688, so the worst cases go to the ECO.
set route_slew_margin 20
set route_cap_margin 20
# One round of repair on the global routes. On release 1.1's placement a second round, on the
# routes of the nets that the first had changed, took the slew pins from 261 to 164; on release
# 1.2's it took them from 160 to 341 and the detailed route then had 391, against 160 with one
# round, and the ECO closed from there in two rounds without a dip.
set route_repair_rounds 1
# Drivers of the nets that the routes after the repair leave over this slew are sized up, keeping
# the repair's 20% margin under the 0.5 ns limit
set route_sizing_slew 0.40
# Area recovery keeps this setup margin on global routes, where run 16 lost no more than a few
# picoseconds to detailed routing, against 0.16 ns between the clock tree and global routing. It
# keeps the slew margin above under the constraints' 0.5 ns limit.
set recovery_setup_margin 0.1
set recovery_slack_steps {0.6 0.4 0.25}
set max_slew_limit 0.5
set antenna_iterations 5
set antenna_ratio_margin 30

# Detailed route and finishing
set filler_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules {slow rules.openrcx.sky130A.max.calibre fast rules.openrcx.sky130A.min.calibre}
set antenna_diode sky130_fd_sc_hd__diode_2

# ECO
set eco_rounds 2
# The repair aims 0.08 ns above zero, since sign-off's extraction read the routed paths up to
# 0.03 ns worse than the flow's (+0.023 against -0.009 ns at 8.333 ns)
set eco_setup_margin 0.08
set eco_hold_margin 0.02
# The ECO sizes drivers first and buffers only the nets still over a limit. With 10% kept in hand
# it also buffered nets that met their limits, each such net was routed again, and the new routes
# made new misses: five rounds, with setup down to 0.15 ns below the routed figure. Without a
# margin the same layout closed in two.
# Sizing, which routes no net again, aims 10% inside the SDC's 0.5 ns slew limit: with no margin at
# all, sign-off's extraction found 23 pins up to 0.57 ns that the flow's had put just inside it.
# Buffering keeps 5%: with none, on release 1.3.2's first layout, a buf_16 already at its largest
# drove a 1,063 um net to 0.4958 ns in the flow and 0.5016 ns in sign-off (run 112); with 5% the
# ECO closed in one round with no pin over 0.485 ns (run 114).
set eco_slew_margin 5
set eco_cap_margin 0
set eco_sizing_slew 0.45
set eco_setup_options {}
# A changed net routed over 3 times its pins' spanning length and 200 um beyond it is routed again
# with every wire within 20 um of its pins
set eco_detour_ratio 3
set eco_detour_excess 200
set eco_detour_margin 20

# Clock skew on the routed database, after the repair rounds
# Registers named here have their clock moved where a path across the die misses and its data is
# buffered as far as it goes: a clkbuf_1 at the clock pin delays a capturing register, and a
# launching register takes its clock from its leaf buffer's input. This layout needs none.
set eco_clock_delays {}
set eco_clock_advances {}
set eco_clock_delay_cell sky130_fd_sc_hd__clkbuf_1
set failing_path_options {}
set route_estimate_setup {}

# Options of the place-and-route tool itself, kept with its make steps
set tool_options [file join $repo tools layout_options.tcl]
if {[file exists $tool_options]} {
  source $tool_options
}
