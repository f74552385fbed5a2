# Flat netlist of a layout

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set layout_file $::env(SCAN_LAYOUT)
set netlist_file $::env(SCAN_NETLIST)

# Read the technology, the cells and the SRAMs
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# Read the layout as DEF or as a netlist
puts "scan: reading $layout_file"
if {[file extension $layout_file] eq ".def"} {
  read_def $layout_file
} else {
  read_verilog $layout_file
  link_design ppe
}
set block [ord::get_db_block]

# Drop taps, fill and decaps, which have supply pins alone
set dropped 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan: [llength [$block getInsts]] instances, $dropped without signal pins dropped"

# Rename instances that share a net's name, which Verilator refuses
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $net_names $name]} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "scan: $renamed instances renamed after their nets"
write_verilog $netlist_file
puts "scan: wrote $netlist_file"
