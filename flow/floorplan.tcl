# Floorplan stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $layout_dir

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_sdc $sdc_file
source $dont_use_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] queries.tcl]
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d macros, %.3f mm2; cells %.3f mm2" [llength $macros] [expr {$macro_area / 1e6}] [expr {$cell_area / 1e6}]]

# Find each planned macro by its wrapper
# A plan name such as u_pc3 also stands for the wrapper of a generate loop, g_pc[3].u_pc.
proc macro_of {wrapper} {
  set pattern [regsub {^u_([a-z]+)([0-9]+)$} $wrapper {(&|g_\1\\\\?\[\2\\\\?\][./]u_\1)}]
  foreach inst $::macros {
    if {[regexp "^${pattern}\[./\]$::macro_leaf\$" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro inside wrapper $wrapper"
}
set planned 0
foreach {edge groups} $macro_plan {
  foreach group $groups {
    foreach wrapper $group {
      macro_of $wrapper
      incr planned
    }
  }
}
if {$planned != [llength $macros]} {
  error "floorplan: the plan places $planned macros, the netlist has [llength $macros]"
}

# Lay out the fixed outline
# Rows start on multiples of the row height from the die's origin.
proc top_up {value} {
  set step [expr {ceil(($value - $::macro_top_offset) / $::gcell_pitch - 1e-9)}]
  return [snap [expr {$step * $::gcell_pitch + $::macro_top_offset}] $::manufacturing_grid]
}
proc top_down {value} {
  set step [expr {floor(($value - $::macro_top_offset) / $::gcell_pitch + 1e-9)}]
  return [snap [expr {$step * $::gcell_pitch + $::macro_top_offset}] $::manufacturing_grid]
}
set core_lx [snap [expr {ceil($core_margin / $site_width) * $site_width}] $manufacturing_grid]
set core_ly [snap [expr {ceil($core_margin / $row_height) * $row_height}] $manufacturing_grid]
set core_ux [snap [expr {$core_lx + $core_sites * $site_width}] $manufacturing_grid]
set core_uy [snap [expr {$core_ly + $core_rows * $row_height}] $manufacturing_grid]
set die_ux [snap [expr {ceil(($core_ux + $core_margin) / $site_width) * $site_width}] $manufacturing_grid]
set die_uy [snap [expr {ceil(($core_uy + $core_margin) / $row_height) * $row_height}] $manufacturing_grid]
initialize_floorplan -site unithd -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]
set core [$block getCoreArea]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: core %.2f x %.2f um (%.3f:1) at (%.2f %.2f), die %.2f x %.2f um, %.0f um2" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}] \
  $core_lx $core_ly $die_ux $die_uy [expr {$die_ux * $die_uy}]]
puts [format "floorplan: starting utilisation %.2f%% (cells %.0f um2 and macros %.0f um2 over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# Put the macro rows' top edges on the routing grid's mark
# The north row moves down and the south row up from their edges, each by less than one
# routing cell.
set north_top [top_down $core_uy]
set south_height [um [[[macro_of [lindex [dict get $macro_plan south] 0 0]] getMaster] getHeight]]
set south_bottom [expr {[top_up [expr {$core_ly + $south_height}]] - $south_height}]
foreach offset [list [expr {$core_uy - $north_top}] [expr {$south_bottom - $core_ly}]] {
  if {$offset < 0 || $offset >= $gcell_pitch || $offset >= $macro_halo} {
    error "floorplan: a macro row would sit $offset um from its edge"
  }
}

# Make the routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} $track_plan {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Work out each macro's place
set places {}
foreach {edge groups} $macro_plan {
  foreach group $groups side {first last} {
    set sequence $group
    if {$side eq "last"} {
      set sequence [lreverse $group]
    }
    set cursor ""
    foreach wrapper $sequence {
      set master [[macro_of $wrapper] getMaster]
      set width [um [$master getWidth]]
      set height [um [$master getHeight]]
      switch -- $edge {
        north - south {
          if {$cursor eq ""} {
            set cursor [expr {$side eq "first" ? $core_lx : $core_ux}]
          }
          if {$side eq "first"} {
            set x $cursor
            set cursor [expr {$x + $width + $macro_channel}]
          } else {
            set x [expr {$cursor - $width}]
            set cursor [expr {$x - $macro_channel}]
          }
          set y [expr {$edge eq "north" ? $north_top - $height : $south_bottom}]
        }
        west - east {
          set x [expr {$edge eq "west" ? $core_lx : $core_ux - $width}]
          if {$cursor eq ""} {
            set row [expr {$side eq "first" ? "north" : "south"}]
            set neighbour [macro_of [lindex [dict get $macro_plan $row] [expr {$edge eq "west" ? 0 : 1}] [expr {$edge eq "west" ? 0 : "end"}]]]
            set neighbour_height [um [[$neighbour getMaster] getHeight]]
            set cursor [expr {$side eq "first" ? $north_top - $neighbour_height : $south_bottom + $neighbour_height}]
          }
          if {$side eq "first"} {
            set top [top_down [expr {$cursor - $macro_channel}]]
            set y [expr {$top - $height}]
            set cursor $y
          } else {
            set top [top_up [expr {$cursor + $macro_channel + $height}]]
            set y [expr {$top - $height}]
            set cursor $top
          }
        }
      }
      dict set places $wrapper [list $x $y $width $height]
    }
  }
}

# Check that each column leaves room for its ports between its groups
foreach edge {west east} {
  lassign [dict get $macro_plan $edge] upper lower
  set upper_bottom [lindex [dict get $places [lindex $upper end]] 1]
  lassign [dict get $places [lindex $lower 0]] x lower_y width lower_height
  set gap [expr {$upper_bottom - $lower_y - $lower_height}]
  puts [format "floorplan: %s column leaves %.2f um between its groups" $edge $gap]
  if {$gap < $macro_channel} {
    error "floorplan: the $edge column needs $macro_channel um between its groups; the core is too small for the plan"
  }
}

# Turn each macro so that its port-0 pins face the logic
# Only R0, MX, MY and R180 are tried, since the macros are never turned by 90 degrees.
# A pin may not face the core's edge, and of the rest the orientation whose port-0 pins lie
# nearest to the core's centre wins.
set centre_x [expr {($core_lx + $core_ux) / 2}]
set centre_y [expr {($core_ly + $core_uy) / 2}]
dict for {wrapper place} $places {
  lassign $place x y width height
  set inst [macro_of $wrapper]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp $port0_pin_pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    lappend pins [list [um [$box xCenter]] [um [$box yCenter]]]
  }
  set best ""
  foreach orient {R0 MX MY R180} {
    set sum_x 0.0
    set sum_y 0.0
    set blocked 0
    foreach pin $pins {
      lassign $pin px py
      if {$orient in {MY R180}} {
        set px [expr {$width - $px}]
      }
      if {$orient in {MX R180}} {
        set py [expr {$height - $py}]
      }
      set px [expr {$x + $px}]
      set py [expr {$y + $py}]
      if {$px - $core_lx < 2 || $core_ux - $px < 2 || $py - $core_ly < 2 || $core_uy - $py < 2} {
        set blocked 1
      }
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    if {$blocked} {
      continue
    }
    set distance [expr {hypot($sum_x / [llength $pins] - $centre_x, $sum_y / [llength $pins] - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $orient $distance]
    }
  }
  if {$best eq ""} {
    error "floorplan: $wrapper has no orientation whose port-0 pins face the logic"
  }
  set orient [lindex $best 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  puts [format "floorplan: %-6s %-34s %-4s (%8.2f %8.2f) to (%8.2f %8.2f), top %% 6.9 = %.2f" \
    $wrapper [[$inst getMaster] getName] $orient [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]] \
    [expr {fmod([um [$bbox yMax]], $gcell_pitch)}]]
}

# Check that no two macros overlap
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
        && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      error "floorplan: [$a getName] overlaps [$b getName]; the core is too small for the plan"
    }
  }
}

# Block the channels between macros softly
# Global placement keeps clear of them, so their mouths stay free for the macros' wires, and
# legalisation may still put buffers there.
set channels 0
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    if {$a eq $b} {
      continue
    }
    set gap_x [expr {[um [$box_b xMin]] - [um [$box_a xMax]]}]
    set gap_y [expr {[um [$box_b yMin]] - [um [$box_a yMax]]}]
    set low_y [expr {max([um [$box_a yMin]], [um [$box_b yMin]])}]
    set high_y [expr {min([um [$box_a yMax]], [um [$box_b yMax]])}]
    set low_x [expr {max([um [$box_a xMin]], [um [$box_b xMin]])}]
    set high_x [expr {min([um [$box_a xMax]], [um [$box_b xMax]])}]
    if {$gap_x > 0 && $gap_x <= 2 * $macro_channel && $high_y > $low_y} {
      create_blockage -region [list [um [$box_a xMax]] $low_y [um [$box_b xMin]] $high_y] -soft
      incr channels
    } elseif {$gap_y > 0 && $gap_y <= 2 * $macro_channel && $high_x > $low_x} {
      create_blockage -region [list $low_x [um [$box_a yMax]] $high_x [um [$box_b yMin]]] -soft
      incr channels
    }
  }
}
puts "floorplan: $channels channels between macros blocked softly"

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $tap_master -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join [file dirname [info script]] power_grid.tcl]

# Write each supply's feed points at both ends of its met5 straps
# Sign-off feeds the grid there, as a ring around the block would, and reads them from
# power.sources in its configuration, which scripts/power_sources.py keeps equal to this file.
set sources_file $layout_dir/power_sources.toml
set handle [open $sources_file w]
puts $handle "\[power\]"
foreach net_name [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [$box xMin]
      set high [$box xMax]
      if {[dict exists $straps $y]} {
        lassign [dict get $straps $y] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set straps $y [list $low $high]
    }
  }
  set points {}
  foreach y [lsort -integer [dict keys $straps]] {
    lassign [dict get $straps $y] low high
    lappend points [format {["met5", %.2f, %.2f], ["met5", %.2f, %.2f]} [expr {[um $low] + 1.0}] [um $y] \
      [expr {[um $high] - 1.0}] [um $y]]
  }
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "floorplan: $net_name fed at both ends of [dict size $straps] met5 straps"
}
close $handle
puts "floorplan: feed points in $sources_file"

# Place the pins in the widest free stretch of each edge
set placed_ports {}
foreach {edge patterns} $pin_plan {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lassign [free_stretch $edge] from to
  set from [expr {$from + $pin_edge_clearance}]
  set to [expr {$to - $pin_edge_clearance}]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  puts [format "floorplan: %3d pins on the %-6s edge from %.2f to %.2f um" [llength $names] $edge $from $to]
  set placed_ports [concat $placed_ports $names]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "floorplan: port [$bterm getName] has no edge in the pin plan"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Swap every flop for its scan twin
source [file join [file dirname [info script]] scan_swap.tcl]

# Report and save
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "floorplan: utilisation after taps and scan %.1f%%" [expr {100.0 * $placed_area / $core_area}]]
global_connect
write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
puts "floorplan: saved $layout_dir/floorplan.odb and floorplan.def"
