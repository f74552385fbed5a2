# Reading of a saved stage, with both modes at the slow and fast corners

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
read_liberty $fast_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $layout_dir/$stage_input.odb

# Read the constraints behind the built clock trees
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat [list $slow_lib] $sram_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat [list $fast_lib] $sram_libs]
}

# Read the constraints again now that the scenes stand
# The port delays count from the mean clock arrival in every scene; read before the scenes alone,
# they left hold at func_fast 3 ps off the clock tree stage's own figure.
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
source $rc_file
source $dont_use_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] queries.tcl]
