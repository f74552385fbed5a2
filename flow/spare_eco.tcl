# Spare-cell ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
set started [clock milliseconds]
set_thread_count $threads
set stage_input final
source [file join [file dirname [info script]] read_design.tcl]

# ECO folders and inputs
set eco_dir [setting ECO_DIR $repo/build/spare_eco]
set eco_layout_dir $eco_dir/layout
set route_dir $eco_layout_dir/route
set edit_list [setting ECO_EDITS ""]
if {$edit_list eq ""} {
  error "eco1: ECO_EDITS names no edit list"
}
set base_def $layout_dir/final.def
set python [setting PYTHON python3]
# Lets a development edit rewire pins of ordinary cells among themselves, on a layout without spares
set any_pin [setting ECO_ANY_PIN 0]
file mkdir $route_dir
foreach path [list $edit_list $base_def] {
  if {![file readable $path]} {
    error "eco1: cannot read $path"
  }
}
puts "eco1: base layout $layout_dir/final.odb, edit list $edit_list, $threads threads"

# Note the base layout's cells, wiring faults and antenna violations
set cells_before [llength [$block getInsts]]
set wiring_before [check_wiring]
set antennas_before [check_antennas -report_file $route_dir/base_antenna.rpt]
puts "eco1: base layout, $cells_before cells, $wiring_before wiring faults, $antennas_before antenna violations"

# Edit procedures
set used_spares {}
set created_nets {}
set touched_nets {}
set changed_pins {}
set freed_nets {}
set first_nets {}

proc is_spare {name} {
  return [string match $::spare_prefix* $name]
}

# Find an instance or net by its name in the database, or with its brackets escaped as there
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" && ![string match {*\\*} $name]} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "unknown [dict get {Inst instance Net net} $kind] $name"
  }
  return $object
}

proc find_instance {name} {
  return [find_object Inst $name]
}

proc find_pin {inst pin_name} {
  set name [$inst getName]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "unknown pin $pin_name of $name ([[$inst getMaster] getName])"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$name/$pin_name is a supply pin"
  }
  if {[is_spare $name] && ![dict exists $::used_spares $name]} {
    error "$name is a spare not declared with use_spare"
  }
  if {[$inst isDoNotTouch]} {
    error "$name is dont_touch"
  }
  return $iterm
}

proc find_net {name} {
  set net [find_object Net $name]
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "$name is a supply or special net"
  }
  if {[$net isDoNotTouch]} {
    if {![is_spare $name]} {
      error "net $name is dont_touch"
    }
    $net setDoNotTouch 0
    dict set ::freed_nets $name $net
    puts "eco1:   net $name, a spare's net, freed of dont_touch"
  }
  return $net
}

proc mark_touched {net} {
  dict set ::touched_nets [$net getName] $net
}

proc edit_use_spare {name} {
  if {![is_spare $name]} {
    error "$name is not a spare"
  }
  set inst [find_instance $name]
  set name [$inst getName]
  if {[dict exists $::used_spares $name]} {
    error "spare $name is declared twice"
  }
  set master [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  dict set ::used_spares $name $master
  puts "eco1:   use_spare $name ($master)"
}

proc edit_create_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::created_nets $name $net
  puts "eco1:   create_net $name"
}

proc edit_disconnect {inst_name pin_name} {
  set inst [find_instance $inst_name]
  set inst_name [$inst getName]
  set iterm [find_pin $inst $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin_name is not connected"
  }
  find_net [$net getName]
  $iterm disconnect
  mark_touched $net
  lappend ::changed_pins $iterm
  puts "eco1:   disconnect $inst_name/$pin_name from [$net getName]"
}

proc edit_connect {inst_name pin_name net_name} {
  set inst [find_instance $inst_name]
  set inst_name [$inst getName]
  set iterm [find_pin $inst $pin_name]
  set net [find_net $net_name]
  set net_name [$net getName]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    error "$inst_name/$pin_name is on $net_name already"
  }
  if {$old ne "NULL"} {
    find_net [$old getName]
    $iterm disconnect
    mark_touched $old
  }
  $iterm connect $net
  mark_touched $net
  lappend ::changed_pins $iterm
  puts "eco1:   connect $inst_name/$pin_name to $net_name[expr {$old eq "NULL" ? "" : ", from [$old getName]"}]"
}

proc edit_reroute {net_name} {
  set net [find_net $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    error "[$net getName] is a clock net"
  }
  mark_touched $net
  dict set ::bared_nets [$net getName] 1
  puts "eco1:   reroute [$net getName], whose pins stay as they are"
}

proc edit_route_first {net_name} {
  set net [find_net $net_name]
  set name [$net getName]
  if {[lsearch -exact $::first_nets $name] >= 0} {
    error "$name is routed first already"
  }
  lappend ::first_nets $name
  puts "eco1:   route_first $name, before the other touched nets"
}

# Read the edit list into steps, each with the comment above it
set handle [open $edit_list r]
set edit_lines [split [read $handle] "\n"]
close $handle
set steps {}
set comment {}
set command ""
set line_number 0
foreach line $edit_lines {
  incr line_number
  if {$command eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      set comment {}
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend comment [string trim [string trimleft $trimmed #]]
      continue
    }
    set first_line $line_number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[llength $comment] == 0} {
    error "eco1: [file tail $edit_list]:$first_line: a step without a comment above it saying why"
  }
  lappend steps [list $first_line [string trim $command] [join $comment " "]]
  set command ""
}
if {$command ne ""} {
  error "eco1: [file tail $edit_list]: the last step is incomplete"
}

# Run each step in an interpreter that knows only the edit procedures
# Any other command, an instance's creation, move or resizing among them, stops the ECO there.
set sandbox [interp create]
foreach name [$sandbox eval {info commands}] {
  $sandbox hide $name
}
foreach {name target} {use_spare edit_use_spare create_net edit_create_net disconnect edit_disconnect
                       connect edit_connect reroute edit_reroute route_first edit_route_first} {
  $sandbox alias $name $target
}
puts "eco1: [llength $steps] steps in [file tail $edit_list]"
foreach step $steps {
  lassign $step first_line command why
  puts "eco1: step at line $first_line: $why"
  if {[catch {$sandbox eval $command} message]} {
    error "eco1: [file tail $edit_list]:$first_line: refused: $message"
  }
}
interp delete $sandbox

# Check the connections that the edit leaves
# Every touched net keeps at most one driver and has one if it has loads, and no input that the
# edit touched is left open. A pin of an ordinary cell may only move onto a net that a spare drives.
# The timer must see each touched net as the database holds it.
set faults {}
foreach {name net} $touched_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1} {
    lappend faults "net $name has [llength $drivers] drivers"
  } elseif {[llength $drivers] == 0 && $loads > 0} {
    lappend faults "net $name has $loads loads and no driver"
  }
}
foreach iterm $changed_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {![$iterm isOutputSignal]} {
      lappend faults "input $pin is left open"
    }
    continue
  }
  if {$any_pin || [is_spare [[$iterm getInst] getName]]} {
    continue
  }
  set spare_driver 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [is_spare [[$driver getInst] getName]]} {
      set spare_driver 1
    }
  }
  if {!$spare_driver} {
    lappend faults "$pin of an ordinary cell moved onto [$net getName], which no spare drives"
  }
}
if {$any_pin} {
  puts "eco1: ECO_ANY_PIN is set, so pins of ordinary cells may move onto any net"
}
foreach {name net} $touched_nets {
  set timed [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  if {$timed != [llength [$net getITerms]]} {
    lappend faults "the timer sees $timed pins on $name, the database [llength [$net getITerms]]"
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  lappend faults "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach name $first_nets {
  if {![dict exists $touched_nets $name]} {
    lappend faults "net $name is to be routed first, but the edit does not touch it"
  }
}
foreach fault $faults {
  puts "eco1: FAIL $fault"
}
if {[llength $faults] > 0} {
  error "eco1: the edit list breaks [llength $faults] connection rules"
}

# Report the edit
puts "eco1: [dict size $used_spares] spares used, [dict size $created_nets] nets created,\
  [llength $changed_pins] pins moved, [dict size $touched_nets] nets touched"
dict for {name master} $used_spares {
  puts "eco1:   spare $name $master"
}
set route_count 0
foreach {name net} $touched_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2} {
    incr route_count
  }
  puts [format "eco1:   touched %-40s %3d pins" $name $pins]
}

# Stop here when only the edit list is to be checked
if {[setting ECO_CHECK_ONLY 0]} {
  puts "eco1: the edit list passes its checks; nothing was routed or saved"
  exit 0
}

# Drop the touched nets' wires and write the patched layout
# Every touched net is routed anew whole. A net that kept its wire and only gained pins got no
# global route, and the detailed router laid the new branches of two such nets over each other
# (144 shorts); routed whole, the same nets came out clean.
set route_list $route_dir/touched_nets.txt
set handle [open $route_list w]
foreach {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $name
}
close $handle
write_def $route_dir/patched.def
puts "eco1: wrote $route_dir/patched.def, $route_count touched nets to route"

# Route the touched nets in a scratch session, every other net held
# Nets that the edit list names with route_first are routed in a session of their own before the
# rest, which then see their wires as held. A weak driver's long net, routed together with the
# other touched nets, came out 10% longer and over the slew limit; routed alone, it met it.
proc count_router_violations {path} {
  set handle [open $path r]
  set count 0
  set lines 0
  while {[gets $handle line] >= 0} {
    incr lines
    if {[regexp {^violation type:} $line]} {
      incr count
    }
  }
  close $handle
  if {$lines > 0 && $count == 0} {
    error "eco1: [file tail $path] has $lines lines and no violation that could be read"
  }
  return $count
}

proc route_pass {label patched_def nets_file routed_def drc_report} {
  set started [clock milliseconds]
  set ::env(ECO_PATCHED_DEF) $patched_def
  set ::env(ECO_ROUTED_DEF) $routed_def
  set ::env(ECO_ROUTE_NETS) $nets_file
  set ::env(ECO_DRC_REPORT) $drc_report
  set ::env(LAYOUT_THREADS) $::threads
  exec [info nameofexecutable] -exit [file join $::repo flow spare_eco_route.tcl] >@ stdout 2>@ stderr
  puts [format "eco1: scratch routing of the %s took %.0f s" $label \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  # Spliced in, wires with shorts left the extraction without parasitics (RCX-0577).
  set count [count_router_violations $drc_report]
  puts "eco1: $count router violations after routing the $label"
  if {$count > 0} {
    error "eco1: the router left $count violations on the $label ([file tail $drc_report]); their wires in\
      $routed_def are not spliced"
  }
  return $count
}

proc write_net_list {path names} {
  set handle [open $path w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

set splice_script [file join $repo scripts def_splice.py]
set drc_count 0
if {[llength $first_nets] > 0} {
  set rest_nets {}
  foreach {name net} $touched_nets {
    if {[lsearch -exact $first_nets $name] < 0} {
      lappend rest_nets $name
    }
  }
  write_net_list $route_dir/first_nets.txt $first_nets
  write_net_list $route_dir/rest_nets.txt $rest_nets
  puts "eco1: [llength $first_nets] nets routed first: $first_nets"
  incr drc_count [route_pass "nets routed first" $route_dir/patched.def $route_dir/first_nets.txt \
    $route_dir/routed_first.def $eco_layout_dir/eco1_drc_first.rpt]
  exec $python $splice_script splice --patched $route_dir/patched.def --routed $route_dir/routed_first.def \
    --nets $route_dir/first_nets.txt --output $route_dir/patched_rest.def >@ stdout 2>@ stderr
  incr drc_count [route_pass "other touched nets" $route_dir/patched_rest.def $route_dir/rest_nets.txt \
    $route_dir/routed.def $eco_layout_dir/eco1_drc.rpt]
  exec $python $splice_script splice --patched $route_dir/patched_rest.def --routed $route_dir/routed.def \
    --nets $route_dir/rest_nets.txt --output $route_dir/spliced.def >@ stdout 2>@ stderr
} else {
  file delete $eco_layout_dir/eco1_drc_first.rpt
  incr drc_count [route_pass "touched nets" $route_dir/patched.def $route_list $route_dir/routed.def \
    $eco_layout_dir/eco1_drc.rpt]
  exec $python $splice_script splice --patched $route_dir/patched.def --routed $route_dir/routed.def \
    --nets $route_list --output $route_dir/spliced.def >@ stdout 2>@ stderr
}
exec $python $splice_script extract --source $route_dir/spliced.def --nets $route_list \
  --output $route_dir/touched_wires.def >@ stdout 2>@ stderr

# Take the spliced wiring into the database
# Every path, point, patch and via of each statement is encoded as the DEF reader would, and the
# DEF written afterwards must equal the spliced one.
proc load_wiring {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set tech [$::block getTech]
  set encoder [odb::new_dbWireEncoder]
  set loaded 0
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if {[llength $tokens] == 0} {
      continue
    }
    set net [$::block findNet [lindex $tokens 1]]
    set start [lsearch -exact $tokens ROUTED]
    if {$start < 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set rule [$net getNonDefaultRule]
    set wire_type ROUTED
    set layer ""
    set path_rule NULL
    set path_open 0
    set x 0
    set y 0
    $encoder begin [odb::dbWire_create $net]
    set index [expr {$start + 1}]
    set expect_layer 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      incr index
      if {$expect_layer} {
        set layer [$tech findLayer $token]
        if {$layer eq "NULL"} {
          error "eco1: unknown layer $token in the wiring of [$net getName]"
        }
        set path_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        set expect_layer 0
        set path_open 0
        continue
      }
      switch -- $token {
        NEW {
          set expect_layer 1
        }
        TAPER {
          set path_rule NULL
        }
        ( {
          set values {}
          while {[lindex $tokens $index] ne ")"} {
            lappend values [lindex $tokens $index]
            incr index
          }
          incr index
          if {[lindex $values 0] ne "*"} {
            set x [lindex $values 0]
          }
          if {[lindex $values 1] ne "*"} {
            set y [lindex $values 1]
          }
          if {!$path_open} {
            if {$path_rule eq "NULL"} {
              $encoder newPath $layer $wire_type
            } else {
              $encoder newPath $layer $wire_type $path_rule
            }
            set path_open 1
          }
          if {[llength $values] == 3} {
            $encoder addPoint $x $y [lindex $values 2]
          } else {
            $encoder addPoint $x $y
          }
        }
        RECT {
          $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
          incr index 6
        }
        default {
          set via [$::block findVia $token]
          if {$via ne "NULL"} {
            $encoder addVia $via
          } else {
            set via [$tech findVia $token]
            if {$via eq "NULL"} {
              error "eco1: cannot read '$token' in the wiring of [$net getName]"
            }
            $encoder addTechVia $via
          }
        }
      }
    }
    $encoder end
    incr loaded
  }
  odb::delete_dbWireEncoder $encoder
  return $loaded
}
puts "eco1: [load_wiring $route_dir/touched_wires.def] touched nets take their new wiring"

# Check the new wiring for opens and dead ends
set wiring_after [check_wiring]
puts "eco1: $wiring_after wiring faults (base $wiring_before)"
if {$wiring_after > $wiring_before} {
  check_wiring -verbose
  error "eco1: the new wiring has [expr {$wiring_after - $wiring_before}] opens or dead ends"
}

# Check the antennas of the new wiring
# No cell may be added, so a new violation stops the ECO: it needs a spare diode in the edit list.
set antennas_after [check_antennas -report_file $eco_layout_dir/eco1_antenna.rpt]
set antenna_nets {}
foreach {name net} $touched_nets {
  if {[$net getWire] ne "NULL" && [check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
puts "eco1: $antennas_after antenna violations (base $antennas_before), on touched nets: [llength $antenna_nets]"
if {$antennas_after > $antennas_before || [llength $antenna_nets] > 0} {
  error "eco1: new antenna violations on [join $antenna_nets {, }]: a spare diode is needed on each, in the edit list"
}

# Save the layout, with dont_touch back on the spares' nets that the edit freed
dict for {name net} $freed_nets {
  $net setDoNotTouch 1
}
write_db $eco_layout_dir/final.odb
write_def $eco_layout_dir/final.def
write_verilog $eco_layout_dir/final.v
puts "eco1: saved $eco_layout_dir/final.odb, final.def and final.v"

# Hold the saved layout to the splice, and to the base layout outside the touched nets
if {[catch {exec cmp -s $route_dir/spliced.def $eco_layout_dir/final.def}]} {
  catch {exec $python [file join $repo scripts def_splice.py] compare --before $route_dir/spliced.def \
    --after $eco_layout_dir/final.def >@ stdout 2>@ stderr}
  error "eco1: final.def differs from the spliced DEF"
}
puts "eco1: final.def equals the spliced DEF"
if {[catch {exec $python [file join $repo scripts def_splice.py] compare --before $base_def \
      --after $eco_layout_dir/final.def --nets $route_list >@ stdout 2>@ stderr}]} {
  error "eco1: the layout differs from the base outside the touched nets"
}

# Count the router's violations on the whole saved layout
detailed_route -check_only -output_drc $eco_layout_dir/eco1_check_drc.rpt -verbose 0
set handle [open $eco_layout_dir/eco1_check_drc.rpt r]
set layout_drc [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco1: $layout_drc router violations on the whole layout"

# Report timing on extracted wires, with a SPEF for each corner
set layout_dir $eco_layout_dir
set stage eco1
source [file join [file dirname [info script]] routed_timing.tcl]

# Sum up
puts "eco1: summary, [dict size $touched_nets] nets touched, $route_count routed again,\
  [dict size $used_spares] spares used"
puts "eco1: summary, $drc_count router violations on the touched nets and $layout_drc on the whole layout,\
  $antennas_after antenna violations"
puts [format "eco1: run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
