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

# Read the constraints again on the extracted wires, then the parasitics once more
# The port budgets count from the mean clock arrival at the port registers, which the helper finds
# on the wires that the timer holds. Read before extraction, they counted from other registers
# than sign-off's, and the east inputs read 0.18 ns better. A load set after the parasitics is
# timed wrongly until they are read again.
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach {corner rules} $extraction_rules {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $layout_dir/$stage.$corner.spef
  }
}
