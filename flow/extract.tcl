# Parasitics of the routed wires

# Extract the slow corner at maximum RC and the fast one at minimum RC
# Each scene takes its corner's file in place of what it had, so that a session that extracts
# again after an edit keeps one set of scenes.
foreach {corner rules} $extraction_rules {
  extract_parasitics -ext_model_file $rules_dir/$rules
  write_spef $layout_dir/$stage.$corner.spef
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $layout_dir/$stage.$corner.spef
  }
}
