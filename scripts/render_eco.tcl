# ECO zoom pictures
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting ECO_DEF $repo/build/eco1/layout/final.def]
set nets_file [setting ECO_TOUCHED_NETS [file dirname $def_file]/route/touched_nets.txt]
set panel_dir [file normalize [setting ECO_PANEL_DIR $repo/build/pictures]]
set panel_height [setting ECO_PANEL_HEIGHT 800]
foreach path [concat [list $tech_lef $cell_lef] $sram_lefs [list $def_file $nets_file]] {
  if {![file readable $path]} {
    error "render: cannot read $path"
  }
}

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file
puts "render: read $def_file"
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the touched nets
set stream [open $nets_file]
set touched_nets [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
if {[llength $touched_nets] == 0} {
  error "render: no touched net in $nets_file"
}

# Find the used spares, those with a pin on a touched net that is not a tie net
set used_spares {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "render: touched net $name is not in $def_file"
  }
  if {[string match spare_* $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[string match spare_* $inst_name] && $inst_name ni $used_spares} {
      lappend used_spares $inst_name
    }
  }
}
set used_spares [lsort $used_spares]
if {[llength $used_spares] == 0} {
  error "render: no spare on the touched nets of $nets_file"
}
puts "render: [llength $touched_nets] touched nets, used spares [join $used_spares {, }]"

# Find the box of each used cluster
set boxes [dict create]
foreach name $used_spares {
  set inst [$block findInst $name]
  if {![regexp {^spare_([0-9]+_[0-9]+)_} $name -> cluster]} {
    error "render: cannot read the cluster of spare $name"
  }
  set box [$inst getBBox]
  dict lappend boxes $cluster [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Give each touched net, by the box of the cells on it, to the nearest used cluster
foreach name $touched_nets {
  set net [$block findNet $name]
  set corners {}
  set units [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend corners [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[regexp {^(u_[a-z0-9_]+)/} [$inst getName] -> unit]} {
      dict incr units $unit
    }
  }
  if {[llength $corners] == 0} {
    error "render: touched net $name has no pin on a cell"
  }
  set x [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $corners {set a}]] \
    + [tcl::mathfunc::max {*}[lmap {a b c d} $corners {set c}]]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}[lmap {a b c d} $corners {set b}]] \
    + [tcl::mathfunc::max {*}[lmap {a b c d} $corners {set d}]]) / 2.0}]
  set nearest ""
  dict for {cluster spare_corners} $boxes {
    lassign $spare_corners cluster_x cluster_y
    set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $cluster
      set nearest_distance $distance
    }
  }
  dict lappend panel_corners $nearest {*}$corners
  dict lappend panel_nets $nearest $name
  dict set net_units $name $units
}

# Order spares from west to east
proc compare_x {block first second} {
  return [expr {[[[$block findInst $first] getBBox] xMin] - [[[$block findInst $second] getBBox] xMin]}]
}

# Frame each panel around its cluster and nets
set panels {}
dict for {cluster spare_corners} $boxes {
  set corners [concat $spare_corners [dict get $panel_corners $cluster]]
  set x0 [expr {[tcl::mathfunc::min {*}[lmap {a b c d} $corners {set a}]] / $dbu - 10.0}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap {a b c d} $corners {set b}]] / $dbu - 10.0}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $corners {set c}]] / $dbu + 10.0}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap {a b c d} $corners {set d}]] / $dbu + 10.0}]
  set widen [expr {max(0.0, 0.9 * ($y1 - $y0) - ($x1 - $x0)) / 2.0}]
  set x0 [expr {$x0 - $widen}]
  set x1 [expr {$x1 + $widen}]
  set unit_counts [dict create]
  foreach name [dict get $panel_nets $cluster] {
    dict for {unit count} [dict get $net_units $name] {
      dict incr unit_counts $unit $count
    }
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] 0]

  # Ring each used spare and name it on a line of its own above the cluster, the leftmost highest
  # Names of a cluster in the east half of a panel end at their spare, so that they stay inside it.
  set spares [lsort -command [list compare_x $block] [lsearch -all -inline -glob $used_spares spare_${cluster}_*]]
  set pixel [expr {($y1 - $y0) / $panel_height}]
  set cluster_top [expr {[tcl::mathfunc::max {*}[lmap name $spares {[[$block findInst $name] getBBox] yMax}]] / $dbu}]
  set cluster_x [expr {[tcl::mathfunc::min {*}[lmap name $spares {[[$block findInst $name] getBBox] xMin}]] / $dbu}]
  set anchor [expr {$cluster_x > ($x0 + $x1) / 2.0 ? "bottom right" : "bottom left"}]
  set labels {}
  set kinds {}
  set line [llength $spares]
  foreach name $spares {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend labels [list $x $y] center 26 "\u25ef"
    incr line -1
    lappend labels [list $x [expr {$cluster_top + (20 + 18 * $line) * $pixel}]] $anchor 12 $name
    lappend kinds [regsub {^spare_[0-9]+_[0-9]+_} $name {}]
  }

  set png_file $panel_dir/eco_$cluster.png
  set width [expr {round($panel_height * ($x1 - $x0) / ($y1 - $y0))}]
  set caption "$unit, spare cluster $cluster ([join $kinds {, }] used, [llength [dict get $panel_nets $cluster]] nets)"
  lappend panels [list $cluster $caption $labels [list $x0 $y0 $x1 $y1] $width $png_file]
  puts [format "render: panel %s (%s) at %.1f %.1f %.1f %.1f um, %d nets" $cluster $unit $x0 $y0 $x1 $y1 \
    [llength [dict get $panel_nets $cluster]]]
}

# Draw cell outlines without routing, the touched nets and the spares of each cluster highlighted
# The display controls exist only inside the viewer, so the drawing runs there.
file mkdir $panel_dir
foreach panel $panels {
  file delete [lindex $panel end]
}
gui::show [subst -nocommands {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name {$touched_nets} {
    gui::highlight_net \$name 1
  }
  select -type Inst -name "spare_*" -highlight 7
  foreach name {$used_spares} {
    gui::highlight_inst \$name 3
  }
  gui::clear_selections
  foreach panel {$panels} {
    lassign \$panel cluster caption labels area width png_file
    lassign \$area x0 y0 x1 y1
    gui::clear_labels
    foreach {position anchor size text} \$labels {
      add_label -position \$position -anchor \$anchor -color magenta -size \$size \$text
    }
    save_image -area \$area -width \$width \$png_file
  }
}] false

# List the panels and their captions for joining
set list_file $panel_dir/panels.tsv
set stream [open $list_file w]
puts $stream "legend\tYellow wires are the nets that the ECO touched, magenta circles the spares that it used and blue boxes the unused spares."
foreach panel $panels {
  set png_file [lindex $panel end]
  if {![file exists $png_file]} {
    error "render: no picture written for cluster [lindex $panel 0]"
  }
  puts "render: wrote $png_file, [file size $png_file] bytes"
  puts $stream "panel\t$png_file\t[lindex $panel 1]"
}
close $stream
puts "render: wrote $list_file"
