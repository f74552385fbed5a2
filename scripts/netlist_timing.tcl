# Timing of a netlist at one corner, before layout
set netlist $::env(NETLIST)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ppe_func.sdc"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref

# Read the cells at the corner, and the SRAMs' typical view
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_verilog $netlist
link_design ppe
read_sdc $sdc

# Report what the constraints leave open
puts "netlist_timing: $netlist at $corner with $sdc, ideal clocks and no wires"
check_setup -verbose

# Report the worst paths of each group
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
