# Finishing stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set stage_input eco
source [file join [file dirname [info script]] read_design.tcl]

# Connect every supply pin, fillers' too, and check the placement
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "final: saved $layout_dir/final.odb, final.def and final.v"

# Write each supply's feed points at both ends of its met5 straps
# Sign-off feeds the grid there, as a ring around the block would, and reads them from
# power.sources in its configuration, which must list the same points.
set sources_file $layout_dir/power_sources.toml
set handle [open $sources_file w]
puts $handle "\[power\]"
foreach net_name [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [$box xMin]
      set high [$box xMax]
      if {[dict exists $straps $y]} {
        lassign [dict get $straps $y] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set straps $y [list $low $high]
    }
  }
  set points {}
  foreach y [lsort -integer [dict keys $straps]] {
    lassign [dict get $straps $y] low high
    lappend points [format {["met5", %.2f, %.2f], ["met5", %.2f, %.2f]} [expr {[um $low] + 1.0}] [um $y] \
      [expr {[um $high] - 1.0}] [um $y]]
  }
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "final: $net_name fed at both ends of [dict size $straps] met5 straps"
}
close $handle
puts "final: feed points in $sources_file"

# Report timing on extracted wires, with a SPEF for each corner
set stage final
source [file join [file dirname [info script]] routed_timing.tcl]
