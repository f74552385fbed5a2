# Timing on extracted wires
source [file join [file dirname [info script]] extract.tcl]

# Report slack by scene, and the worst paths
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "%s: %-10s setup WNS %7.3f ns TNS %8.1f ns, hold WNS %7.3f ns TNS %8.1f ns" $stage $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
lift_test_controls
puts [format "%s: %d slew, %d load and %d fanout violations" $stage [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/${stage}_limits.rpt
restore_test_controls
set report_file $layout_dir/${stage}_timing.rpt
report_checks -path_delay max -scenes {func_slow shift_slow} -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report_file
report_checks -path_delay min -scenes {func_fast shift_fast} -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report_file
puts "$stage: paths in $report_file, limits in ${stage}_limits.rpt"

# Count the cells, and the share of hold buffers in the cell area
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {__(decap|fill|tap)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "%s: %d cells, %.3f mm2 without taps and fillers; %d hold buffers, %.2f%% of the cell area" $stage \
  $cell_count [expr {$cell_area / 1e6}] $hold_count [expr {100 * $hold_area / $cell_area}]]
