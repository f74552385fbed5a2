# Routing of the spare ECO's touched nets alone
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set patched_def $::env(ECO_PATCHED_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set route_list $::env(ECO_ROUTE_NETS)
set drc_report $::env(ECO_DRC_REPORT)
set time_limit [setting ECO_ROUTE_TIME_LIMIT 900]

# Read the patched layout from its DEF
# The held nets' special wires stay in this session, away from the database that the ECO saves.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Read the nets to route
set handle [open $route_list r]
set route_names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle
set routed_nets {}
foreach name $route_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_eco_route: no net $name in $patched_def"
  }
  if {[$net getWire] ne "NULL"} {
    error "spare_eco_route: net $name still has wires"
  }
  dict set routed_nets $name $net
}
puts "spare_eco_route: [dict size $routed_nets] touched nets"

# Hold every other signal net: its wires become special wires, which the routers leave in place
# Any wire of a held net that stays a plain wire is routed again and may move, so each shape is
# copied, segment, patch or via, before the wire goes.
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "spare_eco_route: $held nets held with $held_shapes shapes"

# Route the touched nets on met1 to met4
# Antenna violations are cured with metal alone, since no cell may be added; check_antennas in the
# edit session judges what is left.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -bridge_antennas -droute_time_limit $time_limit -output_drc $drc_report -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
  error "spare_eco_route: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Check that every touched net with two pins or more has wires
set unrouted {}
foreach {name net} $routed_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  if {[$net getWire] ne "NULL"} {
    set length [expr {double([[$net getWire] getLength]) / [$block getDbUnitsPerMicron]}]
    puts [format "spare_eco_route: %-40s %3d pins, %8.2f um" $name $pins $length]
  }
}
if {[llength $unrouted] > 0} {
  error "spare_eco_route: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}

# Drop the held nets' special wires and save the touched nets' wiring
# The held wires cannot all be written as special wiring (odd patches), and the splice takes only
# the touched nets from this file.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def $routed_def
puts "spare_eco_route: saved $routed_def"
