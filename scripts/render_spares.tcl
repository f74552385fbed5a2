# Spare cell picture
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting SPARES_DEF $layout_dir/final.def]
set png_file [file normalize [setting SPARES_PNG $repo/doc/layout_spares.png]]
set width [setting SPARES_PNG_WIDTH 1200]
foreach path [concat [list $tech_lef $cell_lef] $sram_lefs [list $def_file]] {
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

# Group the spares by cluster
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend clusters ${column}_$row [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr spare_count
}
if {[dict size $clusters] == 0} {
  error "render: no instance named spare_* in $def_file"
}
puts "render: $spare_count spare instances in [dict size $clusters] clusters"

# Place one marker on the centre of each cluster
set markers {}
dict for {cluster corners} $clusters {
  set x0 [tcl::mathfunc::min {*}[lmap {x y u v} $corners {set x}]]
  set y0 [tcl::mathfunc::min {*}[lmap {x y u v} $corners {set y}]]
  set x1 [tcl::mathfunc::max {*}[lmap {x y u v} $corners {set u}]]
  set y1 [tcl::mathfunc::max {*}[lmap {x y u v} $corners {set v}]]
  lappend markers [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}

# Frame the die with room for the legend below it
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set margin [expr {$die_width * 0.02}]
set area [list [expr {-$margin}] [expr {-4 * $margin}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
set legend_y [expr {-2 * $margin}]
set legend "\u25cf spare cell cluster: [dict size $clusters] clusters, $spare_count cells"

# Draw cell outlines and macros without routing, the spares highlighted and a dot on each cluster
# The display controls exist only inside the viewer, so the drawing runs there.
file delete $png_file
gui::show [subst -nocommands {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "spare_*" -highlight 4
  gui::clear_selections
  foreach {x y} {$markers} {
    add_label -position [list \$x \$y] -anchor center -color red -size 14 "\u25cf"
  }
  add_label -position {0 $legend_y} -anchor "left center" -color white -size 14 {$legend}
  save_image -area {$area} -width $width $png_file
}] false
if {![file exists $png_file]} {
  error "render: no picture written"
}
puts "render: wrote $png_file, [file size $png_file] bytes"
