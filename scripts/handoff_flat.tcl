# Hand-off netlist, constraints and parasitics read back by the timer
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef_file $::env(HANDOFF_SPEF)
set figures_file $::env(HANDOFF_FIGURES)
set kit_dir $::env(KIT_DIR)

# Read the corner's libraries and the routed netlist
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libraries $kit_dir/${macro}_TT_1p8V_25C.lib
}
foreach library $libraries {
  read_liberty $library
}
puts "flat: reading $netlist"
read_verilog $netlist
link_design ppe

# Read every mode, both grades' functional ones with shift, and the corner's parasitics
set modes {func120 func shift}
foreach mode $modes {
  read_sdc -mode $mode $handoff_dir/sdc/ppe_$mode.sdc
}
puts "flat: reading $spef_file"
read_spef -name $corner $spef_file
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries -spef $corner
}
report_parasitic_annotation

# Report slack by mode
set handle [open $figures_file w]
puts $handle "corner $corner"
puts $handle "netlist [file tail $netlist]"
puts $handle "spef [file tail $spef_file]"
set failed 0
foreach mode $modes {
  foreach {kind delay} {setup -max hold -min} {
    set slack [sta::worst_slack $delay -scene $mode]
    if {abs($slack) > 1e6} {
      puts "flat: FAIL no $kind path timed in $mode"
      set failed 1
      continue
    }
    set total [sta::total_negative_slack $delay -scene $mode]
    puts $handle [format "%s_%s_wns_ns %.3f" $mode $kind $slack]
    puts $handle [format "%s_%s_tns_ns %.3f" $mode $kind $total]
    puts [format "flat: %s %s %s WNS %.3f ns, TNS %.3f ns" $corner $mode $kind $slack $total]
  }
}

# Worst slack of each port group in each grade's functional mode, into the block from its inputs
# and out of it to its outputs, as the integration notes give it: setup from the slow corner, hold
# from the fast
foreach mode {func120 func} {
  foreach {group patterns} {din {din_*} hw {hw_*} axi {s_axi_* irq} scan {scan_*}} {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    foreach {side ports option} [list in $inputs -from out $outputs -to] {
      if {[llength $ports] == 0} {
        puts "flat: FAIL no $side ports in group $group"
        set failed 1
        continue
      }
      foreach {kind delay} {setup max hold min} {
        # One path for each clock's group, so the worst is the least of them
        set paths [find_timing_paths $option $ports -path_delay $delay -scene $mode -group_path_count 1]
        if {[llength $paths] == 0} {
          puts "flat: FAIL no $kind path $option the $group ports in $mode"
          set failed 1
          continue
        }
        set slack [get_property [lindex $paths 0] slack]
        foreach path $paths {
          set slack [expr {min($slack, [get_property $path slack])}]
        }
        puts $handle [format "%s_port_%s_%s_%s_ns %.3f" $mode $group $side $kind $slack]
        puts [format "flat: %s %s port %s %s %s slack %.3f ns" $corner $mode $group $side $kind $slack]
      }
    }
  }
}
close $handle
if {$failed} {
  exit 1
}
puts "flat: $corner read back"
