# Synthesis of ppe
lassign $argv out_dir n_states threads
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cells_hd $kit/sky130_fd_sc_hd
set sram_dir $kit/sky130_sram_macros
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

proc read_lines {path} {
  set handle [open $path r]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

set_thread_count $threads

# Read the slow corner, then the SRAMs
read_liberty $cells_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $srams {
  read_liberty $sram_dir/lib/${macro}_TT_1p8V_25C.lib
}

# Use the approved cells only
set barred [read_lines cells/dont_use.txt]
set_dont_use $barred
puts "synth: [llength $barred] cells barred"

# Read wires at maximum RC, and the cell and macro shapes
read_lef $cells_hd/techlef/sky130_fd_sc_hd__max.tlef
read_lef $cells_hd/lef/sky130_fd_sc_hd.lef
foreach macro $srams {
  read_lef $sram_dir/lef/$macro.lef
}

# Read the RTL
read_rtl -top ppe -parameter N_STATES=$n_states {*}[read_lines $out_dir/files.txt]

# Keep every register, in the polarity of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the survivor units whole; group other logic by unit but optimise across units
set_keep_hierarchy ppe_su
set_keep_hierarchy -all -across

# Constrain as in functional mode
read_sdc -read_dir /opt/signoff constraints/ppe_func.sdc

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Keep the test-mode reset selects as the library muxes that the RTL instantiates
set test_selects [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__mux2_1"]
puts "synth: [llength $test_selects] test-mode selects kept"
set_dont_touch $test_selects

# Buffer nets that reach many register pins here, so that the reports time real loads. Count port
# budgets from the registers' clock, as sign-off does after the tree, and not from the clock port.
set_layout_estimate -figures {pin_trees 4 latency 0}

synthesize -stages $out_dir/stages

# Reports at the slow corner
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_check_types > $out_dir/electrical.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_memories > $out_dir/memories.rpt

# Netlist, register record and reference
write_netlist $out_dir/ppe.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
