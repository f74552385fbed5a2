# Placement timing by class of path

set report_file $layout_dir/place_timing.rpt
set report [open $report_file w]
puts $report "Placement timing at the slow corner, parasitics from placement\n"
close $report

# Report the worst late path of one class
proc report_class {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts [format "place: %-18s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "place: %-18s slack %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set report [open $::report_file a]
  puts $report "== $name"
  close $report
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 {*}$args >> $::report_file
}

# Collect the pins and registers that name the classes
set survivor_registers {}
set sram_outputs {}
set highway_inputs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match dout0* $pin]} {
        lappend sram_outputs [get_pins "$name/$pin"]
      }
      if {[regexp {^u_ob[01][./]} $name] && [regexp {^(addr0|csb0)} $pin]} {
        lappend highway_inputs [get_pins "$name/$pin"]
      }
    }
  } elseif {[regexp $survivor_pattern $name] && [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    lappend survivor_registers [get_cells $name]
  }
}

# Report the whole and each class
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.3f ns, TNS %.1f ns at %s" $wns $tns [file rootname [file tail $slow_lib]]]
report_class "array reg to reg" -from $survivor_registers -to $survivor_registers
report_class "SRAM read" -through $sram_outputs
report_class "highway address" -through $highway_inputs
report_class "highway in" -from [get_ports {hw_req hw_slot*}]
report_class "highway out" -to [get_ports {hw_sample* hw_valid}]
report_class "AXI" -to [get_clocks axi_clk]
report_class "input ports" -from [all_inputs]
report_class "output ports" -to [all_outputs]
report_class "all" 
puts "place: paths in $report_file"
