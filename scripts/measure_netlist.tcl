# Netlist of the layout
set measure_name measure_netlist
source [file join [file dirname [info script]] measure_read.tcl]

# Write every instance, fill, tap and diode cells too, so that the cell check sees them all
set netlist [setting MEASURE_NETLIST ""]
if {$netlist eq ""} {
  measure_fail "MEASURE_NETLIST names no output file"
}
file mkdir [file dirname $netlist]
if {[catch {write_verilog $netlist.tmp} message]} {
  measure_fail "cannot write $netlist: $message"
}
file rename -force $netlist.tmp $netlist
puts "$measure_name: wrote [llength [$block getInsts]] instances to $netlist"
