# Layout netlist for eqcheck

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set layout_file $::env(EQCHECK_LAYOUT)
set netlist_file $::env(EQCHECK_NETLIST)
set removed_ports $::env(EQCHECK_REMOVED_PORTS)

# Read the technology, the cells and the SRAMs
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $kit/sky130_sram_macros/lef/$macro.lef
}

# Read the layout as DEF or as a netlist
puts "eqcheck: reading $layout_file"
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
puts "eqcheck: [llength [$block getInsts]] instances, $dropped without signal pins dropped"

write_verilog $netlist_file

# Remove the scan outputs, which the reference lacks
# The database keeps bus ports apart from their bits, so the ports are taken out of the written
# netlist, where they become wires that the chains' last buffers drive.
set handle [open $netlist_file r]
set text [read $handle]
close $handle
regexp -indices {module ppe \(([^)]*)\);} $text -> header
set ports {}
set removed {}
foreach port [split [string range $text {*}$header] ","] {
  set port [string trim $port]
  if {$port in $removed_ports} {
    lappend removed $port
  } else {
    lappend ports $port
  }
}
if {[llength $removed] != [llength $removed_ports]} {
  error "eqcheck: ports $removed_ports not all found, only $removed"
}
set text [string replace $text {*}$header [join $ports ",\n    "]]
foreach port $removed {
  if {![regsub -line "^(\\s*)output(\\s+\\\[\\d+:\\d+\\\])? $port;" $text "\\1wire\\2 $port;" text]} {
    error "eqcheck: no declaration of $port"
  }
}
set handle [open $netlist_file w]
puts -nonewline $handle $text
close $handle
puts "eqcheck: wrote $netlist_file without [join $removed {, }]"
