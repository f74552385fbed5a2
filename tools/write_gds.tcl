# GDS of the final layout, written by laypnr
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $layout_dir/final.odb

# Merge the kit's cell layouts and the SRAM layouts into the routed design
set cell_gds [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds
}
write_gds -tech $platform_dir/sky130hd.lyt -cells $cell_gds $layout_dir/final_raw.gds
puts "write_gds: $layout_dir/final_raw.gds"
