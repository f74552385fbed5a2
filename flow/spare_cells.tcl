# Spare cells

# Collect the fixed cells of each row, which the clusters must step round
# Taps stand in every row; the macros lie where the rows are cut.
set fixed_in_row {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_in_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set row_step [expr {round($row_height * $dbu)}]

# Fixed cells of the row at height y
proc row_fixed {y} {
  return [expr {[dict exists $::fixed_in_row $y] ? [dict get $::fixed_in_row $y] : {}}]
}

# Find the row segment at height y that holds x
proc row_segment_at {y x} {
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment row_y low high
    if {$row_y == $y && $x >= $low && $x < $high} {
      return $segment
    }
  }
  return ""
}

# Find the first free place of a given width from x on, within a row segment
proc free_place {segment x width} {
  lassign $segment y low high orient site
  set x [expr {$low + ((max($x, $low) - $low + $site - 1) / $site) * $site}]
  set taken [lsort -integer -index 0 [row_fixed $y]]
  while {$x + $width <= $high} {
    set clash ""
    foreach span $taken {
      lassign $span from to
      if {$from < $x + $width && $to > $x} {
        set clash $to
        break
      }
    }
    if {$clash eq ""} {
      return $x
    }
    set x [expr {$low + (($clash - $low + $site - 1) / $site) * $site}]
  }
  return ""
}

# Lay out one row of a cluster: a tie cell ahead of each group of inputs
# Each cell is listed with its place; nothing is created unless the whole row fits.
proc plan_cluster_row {segment x masters} {
  lassign $segment y low high orient site
  set plan {}
  set inputs 0
  foreach master [concat [list $::spare_tie_master] $masters] {
    set pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
    set tie_first [expr {$master ne $::spare_tie_master && $inputs + $pins > $::spare_tie_inputs}]
    foreach cell [expr {$tie_first ? [list $::spare_tie_master $master] : [list $master]}] {
      set width [[[ord::get_db] findMaster $cell] getWidth]
      set padding 0
      if {$cell eq $::spare_tie_master} {
        set padding [expr {$::tie_padding_sites * $site}]
        set inputs 0
      }
      set place [free_place $segment $x [expr {$width + 2 * $padding}]]
      if {$place eq ""} {
        return ""
      }
      set place [expr {$place + $padding}]
      set width [expr {$width + $padding}]
      lappend plan [list $cell $place $y $orient]
      set x [expr {$place + $width}]
    }
    incr inputs $pins
  }
  return $plan
}

# Place one cluster at each grid point that falls on the rows
set columns [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set grid_rows [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($grid_rows)}]
set clusters 0
set spare_cells 0
set spare_area 0.0
set skipped 0
set spare_places {}
set cluster_width 0
foreach master [lindex $spare_rows 1] {
  set cluster_width [expr {$cluster_width + [[[ord::get_db] findMaster $master] getWidth]}]
}
set search_step [expr {round($spare_search_step * $dbu)}]
set search_reach [expr {$spare_pitch / $spare_search_step / 2}]
set search_offsets {}
for {set step_x [expr {-int($search_reach)}]} {$step_x <= $search_reach} {incr step_x} {
  for {set step_y [expr {-int($search_reach)}]} {$step_y <= $search_reach} {incr step_y} {
    if {hypot($step_x, $step_y) <= $search_reach} {
      lappend search_offsets [list [expr {$step_x * $search_step}] [expr {$step_y * $search_step}] \
        [expr {hypot($step_x, $step_y)}]]
    }
  }
}
set search_offsets [lsort -real -index 2 $search_offsets]
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set point_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set point_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]

    # Try the point, then places ever farther off, up to half a pitch
    # A point on a macro so moves to the rows beside it, which keeps the logic in the channels
    # between macros within reach of a cluster.
    set plans ""
    foreach offset $search_offsets {
      lassign $offset offset_x offset_y
      set x [expr {$point_x + $offset_x}]
      set y [expr {$point_y + $offset_y}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
      set start [expr {$x - $cluster_width / 2}]
      set plans {}
      foreach masters $spare_rows index {0 1} {
        set segment [row_segment_at [expr {$y + $index * $row_step}] $x]
        if {$segment eq ""} {
          set plans ""
          break
        }
        set plan [plan_cluster_row $segment $start $masters]
        if {$plan eq ""} {
          set plans ""
          break
        }
        lappend plans $plan
      }
      if {$plans ne ""} {
        break
      }
    }
    if {$plans eq ""} {
      incr skipped
      continue
    }

    # Create the cells, each input on the tie cell ahead of it
    set label [format "%s%02d_%02d" $spare_prefix $column $grid_row]
    set counts {}
    set tie_net ""
    set tie_nets {}
    foreach plan $plans {
      foreach entry $plan {
        lassign $entry master_name place_x place_y orient
        set master [[ord::get_db] findMaster $master_name]
        regexp {__([a-z0-9]+)_[0-9]+$} $master_name -> kind
        if {$master_name eq $spare_tie_master} {
          set kind tie
        }
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${label}_${kind}_$number]
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
          set tie_net [odb::dbNet_create $block ${label}_lo_$number]
          [$inst findITerm LO] connect $tie_net
          lappend tie_nets $tie_net
        } else {
          foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
              [$inst findITerm [$mterm getName]] connect $tie_net
            }
          }
        }
        if {![regexp $spare_flop_pattern $master_name]} {
          $inst setDoNotTouch 1
        }
        dict set fixed_in_row $place_y [concat [row_fixed $place_y] \
          [list [list $place_x [expr {$place_x + [$master getWidth]}]]]]
        incr spare_cells
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    lappend spare_places [list [um $x] [um $y]]
    incr clusters
  }
}
puts [format "spare cells: %d clusters on a %d x %d grid, %d points with no rows within reach, %d cells, %.0f um2" \
  $clusters $columns $grid_rows $skipped $spare_cells $spare_area]
