# Hold buffer share of the cell area
set measure_name measure_hold
source [file join [file dirname [info script]] measure_read.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# Hold repair names each buffer it inserts with a prefix and a serial number (hold123), at
# the top or inside a unit's hierarchy. The number keeps RTL registers such as
# u_axi/hold_sample out of the count.
set prefix [setting HOLD_PREFIX hold]
set limit [setting HOLD_LIMIT_PCT 2.0]
set repaired [setting HOLD_REPAIRED [expr {[file tail $def_file] ni {floorplan.def place.def}}]]
if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $prefix] || ![string is double -strict $limit] || $repaired ni {0 1}} {
  measure_fail "HOLD_PREFIX '$prefix', HOLD_LIMIT_PCT '$limit' or HOLD_REPAIRED '$repaired' is not understood"
}
set pattern "^${prefix}\[0-9\]+\$"

# Sum the standard cells and the hold buffers among them
# Spare cells are summed apart and left out of the base, so that adding spares cannot lower the
# share.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set masters {}
set units {}
set strays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] ne "cell"} {
    continue
  }
  set area [um2 $master]
  set name [$inst getName]
  if {[is_spare $name]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp $pattern [lindex [split $name /] end]]} {
    continue
  }
  if {![regexp {__(buf|clkbuf|bufbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} [$master getName]]} {
    incr strays
    puts "$measure_name: $name matches the hold prefix but is a [$master getName], not a buffer"
    continue
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]
  dict incr units [expr {[string first / $name] < 0 ? "(top level)" : [lindex [split $name /] 0]}]
}
if {$strays} {
  measure_fail "$strays instances named like hold buffers are not buffers: the prefix '$prefix' is ambiguous"
}
if {$cell_area <= 0} {
  measure_fail "the layout holds no standard cell"
}
if {$hold_count == 0 && $repaired} {
  measure_fail "no buffer is named $prefix<number>, although hold repair ran on this layout"
}

# Report the buffers by master and unit
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "%s: %6d %s" $measure_name $count $master]
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "%s: %6d in %s" $measure_name $count $unit]
}
puts [format "%s: %d spare cells (%s*) of %.1f um2 left out of the standard-cell area" $measure_name \
  $spare_count $spare_prefix $spare_area]
set share [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffers $hold_count
figure hold_area_um2 [format %.1f $hold_area]
figure hold_base_area_um2 [format %.1f $cell_area]
figure hold_share_pct [format %.3f $share]
if {$share > $limit} {
  puts [format "%s: FAIL hold buffers take %.3f%% of the %.0f um2 of standard cells besides spares, over the %.1f%% limit" \
    $measure_name $share $cell_area $limit]
  exit 1
}
puts [format "%s: PASS hold buffers take %.3f%% of the %.0f um2 of standard cells besides spares, within %.1f%%" \
  $measure_name $share $cell_area $limit]
