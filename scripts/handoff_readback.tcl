# Hand-off LEF and timing model read back in a test top
source [file join [file dirname [info script]] .. flow settings.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set figures_file $::env(HANDOFF_FIGURES)
set failures 0

proc fail {message} {
  puts "readback: FAIL $message"
  incr ::failures
}

# Read the kit, the block's abstract and the corner's models
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/lef/ppe.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $handoff_dir/lib/ppe_$corner.lib
read_verilog [file join $repo tests handoff ppe_top.v]
link_design ppe_top
set master [[ord::get_db] findMaster ppe]
if {$master eq "NULL"} {
  error "readback: the LEF holds no macro ppe"
}
set dbu [[ord::get_db] getDbuPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Compare the outline with the DEF's die area
set handle [open $handoff_dir/layout/ppe.def r]
set die ""
while {[gets $handle line] >= 0} {
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    break
  }
}
close $handle
if {$die eq ""} {
  error "readback: no DIEAREA in layout/ppe.def"
}
lassign $die x1 y1 x2 y2
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - [um [expr {$x2 - $x1}]]) > 0.001 || abs($height - [um [expr {$y2 - $y1}]]) > 0.001} {
  fail "LEF size $width x $height differs from the die area $die"
}
puts "readback: LEF outline $width x $height um"

# Check each signal pin's edge and layer against the pin plan
set edge_layers [list left $pin_layer_horizontal right $pin_layer_horizontal top $pin_layer_vertical \
  bottom $pin_layer_vertical]
set signal_pins {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name $boxes
    continue
  }
  lappend signal_pins $name
  set edge ""
  foreach {plan_edge patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $plan_edge
      }
    }
  }
  if {$edge eq "" || [llength $boxes] == 0} {
    fail "pin $name has no planned edge or no shape"
    continue
  }
  set placed 0
  foreach box $boxes {
    set on_edge [switch -- $edge {
      left {expr {[$box xMin] == 0}}
      right {expr {[$box xMax] == [$master getWidth]}}
      bottom {expr {[$box yMin] == 0}}
      top {expr {[$box yMax] == [$master getHeight]}}
    }]
    if {$on_edge && [[$box getTechLayer] getName] eq [dict get $edge_layers $edge]} {
      set placed 1
    }
  }
  if {!$placed} {
    fail "pin $name is not on the $edge edge in [dict get $edge_layers $edge]"
  }
}
puts "readback: [llength $signal_pins] signal pins on their edges and layers"

# Check the supply pins: met5 straps clear of every met5 obstruction
set met5_obstructions [lmap box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "met5"} continue
  set box
}]
foreach net_name [list $power_net $ground_net] {
  if {![dict exists $supply_shapes $net_name]} {
    fail "no supply pin $net_name"
    continue
  }
  set straps 0
  foreach box [dict get $supply_shapes $net_name] {
    if {[[$box getTechLayer] getName] ne "met5"} {
      fail "$net_name has a shape on [[$box getTechLayer] getName]"
      continue
    }
    incr straps
    foreach obstruction $met5_obstructions {
      if {[$box xMin] < [$obstruction xMax] && [$obstruction xMin] < [$box xMax] && \
          [$box yMin] < [$obstruction yMax] && [$obstruction yMin] < [$box yMax]} {
        fail "$net_name strap at y [um [$box yMin]] lies under a met5 obstruction"
        break
      }
    }
  }
  if {$straps == 0} {
    fail "$net_name has no met5 strap"
  }
  puts "readback: $net_name has $straps met5 straps clear of obstructions"
}

# Compare the model's pins with the abstract's
set cell [get_lib_cells ppe_$corner/ppe]
if {[llength $cell] != 1} {
  error "readback: the model holds no cell ppe"
}
set model_pins [lmap pin [get_lib_pins ppe_$corner/ppe/*] {get_name $pin}]
foreach name $signal_pins {
  if {$name ni $model_pins} {
    fail "pin $name is in the LEF but not in the model"
  }
}
foreach name $model_pins {
  if {$name ni $signal_pins && [lsearch -glob $signal_pins "$name\\\[*"] < 0} {
    fail "pin $name is in the model but not in the LEF"
  }
}
puts "readback: model and LEF agree on [llength $signal_pins] pins"

# Take each grade's clock periods from its hand-off constraints
proc clock_periods {path} {
  set periods {}
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
      dict set periods $name $period
    }
  }
  close $handle
  foreach name {clk axi_clk} {
    if {![dict exists $periods $name]} {
      error "readback: no clock $name in [file tail $path]"
    }
  }
  return $periods
}

# Time the test top with the block's own clock tree at each grade
# The clock-to-output is the model's own and must not move with the period.
set figures {}
foreach grade {func120 func} {
  set periods [clock_periods $handoff_dir/sdc/ppe_$grade.sdc]
  dict for {name period} $periods {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  puts "readback: $grade clk [dict get $periods clk] ns, axi_clk [dict get $periods axi_clk] ns"
  foreach {label pin delay} {
    request_setup hw_req max
    request_hold hw_req min
    answer_setup hw_valid max
    answer_hold hw_valid min
  } {
    set path [find_timing_paths -through [get_pins u_ppe/$pin] -path_delay $delay]
    if {[llength $path] == 0 || abs([get_property $path slack]) > 1e6} {
      fail "no timed path through u_ppe/$pin ($delay) at $grade"
      continue
    }
    dict set figures ${grade}_${label}_slack_ns [format %.3f [get_property $path slack]]
    if {$pin ne "hw_valid"} {
      continue
    }
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] ne "u_ppe/hw_valid"} {
        continue
      }
      set delay_ns [format %.3f [get_property $point arrival]]
      if {![dict exists $figures ${label}_clock_to_output_ns]} {
        dict set figures ${label}_clock_to_output_ns $delay_ns
      } elseif {$delay_ns != [dict get $figures ${label}_clock_to_output_ns]} {
        fail "clock-to-output of hw_valid ($label) is $delay_ns ns at $grade,\
          [dict get $figures ${label}_clock_to_output_ns] ns at func120"
      }
    }
  }
  report_checks -through [get_pins u_ppe/hw_req] -format full_clock
  report_checks -through [get_pins u_ppe/hw_valid] -format full_clock
  report_checks -through [get_pins u_ppe/hw_valid] -path_delay min -format full_clock
}

# Write the figures
set handle [open $figures_file w]
puts $handle "corner $corner"
dict for {name value} $figures {
  puts $handle "$name $value"
  puts "readback: $corner $name $value"
}
close $handle

if {$failures} {
  puts "readback: $corner FAIL, $failures faults"
  exit 1
}
puts "readback: $corner passed"
