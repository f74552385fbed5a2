# Utilisation of the layout
set measure_name measure_utilisation
source [file join [file dirname [info script]] measure_read.tcl]

# Sum the areas by class
set counts {macro 0 tap 0 filler 0 cell 0}
set areas {macro 0.0 tap 0.0 filler 0.0 cell 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [cell_class $master]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [um2 $master]}]
  if {![$inst isPlaced]} {
    incr unplaced
    if {$unplaced <= 5} {
      puts "$measure_name: [$inst getName] is not placed"
    }
  }
}
if {$unplaced} {
  measure_fail "$unplaced instances are not placed"
}
if {[dict get $counts cell] == 0 || [dict get $counts macro] == 0} {
  measure_fail "the layout holds [dict get $counts cell] standard cells and [dict get $counts macro] macros"
}

# Measure the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  measure_fail "the layout has no core area"
}
figure die_area_um2 [format %.0f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
figure core_area_um2 [format %.0f $core_area]
figure core_width_um [format %.2f [expr {double([$core dx]) / $dbu}]]
figure core_height_um [format %.2f [expr {double([$core dy]) / $dbu}]]

# Report the classes and the utilisation
figure placed_cells [dict get $counts cell]
figure cell_area_um2 [format %.1f [dict get $areas cell]]
figure tap_cells [dict get $counts tap]
figure tap_area_um2 [format %.1f [dict get $areas tap]]
figure filler_cells [dict get $counts filler]
figure filler_area_um2 [format %.1f [dict get $areas filler]]
figure macros [dict get $counts macro]
figure macro_area_um2 [format %.0f [dict get $areas macro]]
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set utilisation [expr {100.0 * $used / $core_area}]
figure utilisation_pct [format %.2f $utilisation]
figure start_utilisation_pct [format %.1f [expr {100.0 * $start_utilisation}]]
puts [format "%s: cells, taps and macros fill %.2f%% of the core, %+.2f points from the floorplan's start at %.0f%%" \
  $measure_name $utilisation [expr {$utilisation - 100.0 * $start_utilisation}] [expr {100.0 * $start_utilisation}]]
