# Parasitics of the routed wires

# Extract the slow corner at maximum RC and the fast one at minimum RC, and time each scene with its own
foreach {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $rules_dir/$rules
  write_spef $layout_dir/$stage.$corner.spef
  read_spef -name ${corner}_rc $layout_dir/$stage.$corner.spef
}
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty [concat [list $slow_lib] $sram_libs] -spef slow_rc
  define_scene ${mode}_fast -mode $mode -liberty [concat [list $fast_lib] $sram_libs] -spef fast_rc
}
