# Placed stage from a DEF

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set def_file [setting STAGE_DEF ""]
if {![file readable $def_file]} {
  puts "stage_from_def: FAIL cannot read '$def_file'"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file
file mkdir $layout_dir
write_db $layout_dir/place.odb
puts "stage_from_def: wrote $layout_dir/place.odb from $def_file"
