# Layout picture
source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting LAYOUT_DEF $layout_dir/place.def]
set png_file [file normalize [setting LAYOUT_PNG $repo/doc/layout.png]]
set width [setting LAYOUT_PNG_WIDTH 720]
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

# Draw a placement as the density of its cells on a coarse grid, and a routed layout by its
# signal wires on met1 to met4 with the supply nets hidden
# The display controls exist only inside the viewer, so the drawing runs there.
set routed [setting LAYOUT_ROUTED 0]
file delete $png_file
if {$routed} {
  gui::show [subst -nocommands {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::fit
    save_image -width $width $png_file
  }] false
} else {
  gui::show [subst -nocommands {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_heatmap Placement GridX 40
    gui::set_heatmap Placement GridY 40
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::fit
    save_image -width $width $png_file
  }] false
}
if {![file exists $png_file]} {
  error "render: no picture written"
}
puts "render: wrote $png_file, [file size $png_file] bytes"
