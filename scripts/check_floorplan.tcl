# Floorplan and scan check

# Count the failures
set failures 0
proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "check_floorplan: ok   $text"
}

# Read the settings and the placed design
# Whatever cannot be read ends the check as a failure.
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] spare_cells.tcl]
  set def_file [setting LAYOUT_DEF $layout_dir/place.def]
  foreach path [concat [list $tech_lef $cell_lef] $sram_lefs [list $def_file]] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "no placed design in $def_file"
  }
} message]} {
  puts "check_floorplan: FAIL $message"
  exit 1
}
puts "check_floorplan: $def_file"

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Split the instances into macros, flops and other cells
# Spare flops stand in no chain, with their clock and data tied, so the scan rule leaves them out.
set macros {}
set cells {}
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} {
    continue
  }
  if {[is_spare [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__se?df} [$master getName]]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

# Hold the settings to the targets
if {$signal_layers ne {met1 met4}} {
  fail "signals route on [join $signal_layers -], not met1-met4"
} else {
  pass "signals route on met1-met4"
}
set layer_order {met1 met2 met3 met4 met5}
foreach layer [list {*}$clock_layers $pin_layer_horizontal $pin_layer_vertical] {
  if {[lsearch $layer_order $layer] < 0 || [lsearch $layer_order $layer] > 3} {
    fail "clock or pin layer $layer lies above met4"
  }
}
if {[lsort $supply_layers] ne {met1 met4 met5}} {
  fail "supply layers are $supply_layers, not met1 rails with met4 and met5 straps"
}
if {abs($start_utilisation - 0.55) > 1e-6 || abs($core_aspect - 1.4) > 1e-6} {
  fail "outline settings $start_utilisation at $core_aspect:1, not 0.55 at 1.4:1"
}
if {$scan_chains != 8 || $scan_balance > 0.10} {
  fail "scan settings give $scan_chains chains within [expr {100 * $scan_balance}]%, not 8 within 10%"
}

# Check the outline and utilisation
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
set utilisation [expr {$used / $core_area}]
set sites [expr {round([$core dx] / ($site_width * $dbu))}]
set rows [expr {round([$core dy] / ($row_height * $dbu))}]
if {$sites != $core_sites || $rows != $core_rows} {
  fail "core of $sites sites by $rows rows, not the fixed outline's $core_sites by $core_rows"
} else {
  pass "core of $sites sites by $rows rows, the fixed outline"
}
if {abs($aspect - $core_aspect) > 0.02} {
  fail [format "core aspect %.3f:1, not %.2f:1" $aspect $core_aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
}
if {$utilisation > $max_utilisation_placed || $utilisation < $start_utilisation - 0.02} {
  fail [format "utilisation %.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $utilisation}] \
    [expr {100 * $start_utilisation - 2}] [expr {100 * $max_utilisation_placed}]]
} else {
  pass [format "utilisation %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilisation}]]
}

# Check each macro's place and orientation
set planned 0
foreach {edge groups} $macro_plan {
  foreach group $groups {
    incr planned [llength $group]
  }
}
if {[llength $macros] != $planned} {
  fail "[llength $macros] macros, the plan has $planned"
}
set grid [expr {round($manufacturing_grid * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set problems {}
  if {$orient ni {R0 MX MY R180}} {
    lappend problems "turned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  set edge_gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  if {$edge_gap >= round(min($gcell_pitch, $macro_halo) * $dbu)} {
    lappend problems [format "%.2f um from the core's edge, not within one routing cell inside its keep-out" [um $edge_gap]]
  }
  set offset [expr {fmod([um [$box yMax]] - $macro_top_offset, $gcell_pitch)}]
  if {$offset > $gcell_pitch / 2} {
    set offset [expr {$offset - $gcell_pitch}]
  }
  if {abs($offset) > 0.15} {
    lappend problems [format "top edge %.2f um off the routing grid's mark" $offset]
  }
  foreach iterm [$inst getITerms] {
    if {![regexp $port0_pin_pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$core xMin] < 2 * $dbu || [$core xMax] - [$pin xMax] < 2 * $dbu \
        || [$pin yMin] - [$core yMin] < 2 * $dbu || [$core yMax] - [$pin yMax] < 2 * $dbu} {
      lappend problems "port-0 pin [[$iterm getMTerm] getName] faces the core's edge"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst} {
      continue
    }
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < round(($macro_channel - 0.01) * $dbu)} {
      lappend problems "closer than $macro_channel um to [$other getName]"
    }
  }
  if {[llength $problems]} {
    fail "$name: [join $problems {, }]"
  } else {
    pass [format "%-14s %-4s (%.2f %.2f), %.2f um from its edge, top edge on the mark" $name $orient [um [$box xMin]] [um [$box yMin]] [um $edge_gap]]
  }
}

# Check the keep-outs: no cell in a macro's halo, and a soft blockage over every channel
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo \
        && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the macros' $macro_halo um keep-out"
} else {
  pass "no cell within $macro_halo um of a macro"
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set channels 0
set open_channels 0
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    set box_b [$b getBBox]
    set gap_x [expr {[$box_b xMin] - [$box_a xMax]}]
    set gap_y [expr {[$box_b yMin] - [$box_a yMax]}]
    set low_y [expr {max([$box_a yMin], [$box_b yMin])}]
    set high_y [expr {min([$box_a yMax], [$box_b yMax])}]
    set low_x [expr {max([$box_a xMin], [$box_b xMin])}]
    set high_x [expr {min([$box_a xMax], [$box_b xMax])}]
    set channel ""
    if {$gap_x > 0 && $gap_x <= 2 * $macro_channel * $dbu && $high_y > $low_y} {
      set channel [list [$box_a xMax] $low_y [$box_b xMin] $high_y]
    } elseif {$gap_y > 0 && $gap_y <= 2 * $macro_channel * $dbu && $high_x > $low_x} {
      set channel [list $low_x [$box_a yMax] $high_x [$box_b yMin]]
    }
    if {$channel eq ""} {
      continue
    }
    incr channels
    lassign $channel x1 y1 x2 y2
    set covered 0
    foreach blockage $soft {
      if {[$blockage xMin] <= $x1 && [$blockage yMin] <= $y1 && [$blockage xMax] >= $x2 && [$blockage yMax] >= $y2} {
        set covered 1
      }
    }
    if {!$covered} {
      incr open_channels
      puts "check_floorplan: the channel between [$a getName] and [$b getName] has no soft blockage"
    }
  }
}
if {$channels == 0 || $open_channels} {
  fail "$open_channels of $channels channels between macros without a soft blockage"
} else {
  pass "$channels channels between macros under soft blockages"
}

# Check the pin sides and layers
set wrong_pins 0
set unplanned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {plan_edge patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $plan_edge
      }
    }
  }
  if {$edge eq ""} {
    incr unplanned
    puts "check_floorplan: port $name has no edge in the pin plan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr wrong_pins
    puts "check_floorplan: port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [switch -- $edge {
        left {expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}}
        right {expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}}
        bottom {expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical}}
        top {expr {[$box yMax] == [$die yMax] && $layer eq $pin_layer_vertical}}
      }]
      if {!$on_edge} {
        incr wrong_pins
        puts "check_floorplan: port $name is not on the $edge edge on its layer ($layer)"
      }
    }
  }
}
if {$wrong_pins || $unplanned} {
  fail "$wrong_pins pins off their edge or layer, $unplanned ports outside the plan"
} else {
  pass "every port on its planned edge and layer"
}

# Check the routing layers of the supply and signal wiring
# The grid's via stacks leave small fill patches on met2 and met3, which are not wires. Signal
# wiring is read from the DEF's NETS section, whose routes name their layers.
set supply_wrong {}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni $supply_layers} {
        dict set supply_wrong [[$box getTechLayer] getName] 1
      }
    }
  }
}
set signal_wrong {}
set highest [lsearch $layer_order [lindex $signal_layers 1]]
set handle [open $def_file r]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer]} {
    if {[lsearch $layer_order $layer] > $highest} {
      dict set signal_wrong $layer 1
    }
  }
}
close $handle
if {$supply_nets < 2 || [dict size $supply_wrong] || [dict size $signal_wrong]} {
  fail "$supply_nets supply nets; supply wiring on {[dict keys $supply_wrong]}, signal wiring on {[dict keys $signal_wrong]}"
} else {
  pass "supply wiring on $supply_layers only, no signal wiring above [lindex $signal_layers 1]"
}

# Tell buffers and inverters, which repair may put into any net
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return inverter
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trace a net through repeaters to the scan data pins and ports it reaches, with their inversions
proc reach {net} {
  set found {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [repeater_kind $inst]
      if {$pin eq "SCD" && [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $inversions]
      } elseif {$kind ne "" && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst] [expr {$inversions + ($kind eq "inverter")}]
      }
    }
  }
  return $found
}

# Follow a net back through repeaters and clock gates to the port that drives it
proc root_port {net {through_gates 0}} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$through_gates && [regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {$kind ne ""} {
        set next [input_net $inst]
        incr inversions [expr {$kind eq "inverter"}]
      }
    }
    set net $next
  }
  return [list "" $inversions]
}
proc clock_root {net} {
  return [lindex [root_port $net 1] 0]
}

# Trace each scan chain from its input to its output
set chains {}
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out_name "$scan_out_port\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain: no net on $scan_in_port\[$chain\]"
    lappend chains {}
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set ended 0
  set inverted_links 0
  while {1} {
    set found [reach $net]
    set next {}
    set ports {}
    foreach item $found {
      lassign $item kind object inversions
      if {$kind eq "flop"} {
        lappend next $object
        incr inverted_links [expr {$inversions % 2}]
      } elseif {[string match "$scan_out_port\\\[*" $object]} {
        lappend ports $object
        incr inverted_links [expr {$inversions % 2}]
      }
    }
    if {[llength $next] == 0 && $ports eq [list $scan_out_name]} {
      set ended 1
      break
    }
    if {[llength $next] != 1 || [llength $ports]} {
      fail "chain $chain: after [llength $flops] flops the chain reaches [llength $next] scan inputs and ports {$ports}"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      fail "chain $chain: [$flop getName] is reached twice"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: [$flop getName] drives nothing"
      break
    }
  }
  lappend chains $flops
  if {$ended} {
    set last [lindex $flops end]
    if {$last ne "" && [regexp $scan_sync_first_stage [$last getName]]} {
      fail "chain $chain ends on the synchroniser stage [$last getName]"
    }
    puts [format "check_floorplan: chain %d, %5d flops, %d inverted links, ends on %s" $chain [llength $flops] \
      $inverted_links [$last getName]]
  }
}

# Check chain lengths, coverage, the head clock and the scan enable
set lengths [lmap flops $chains {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > $shortest * (1 + $scan_balance)} {
  fail "chain lengths $lengths differ by more than [expr {100 * $scan_balance}]%"
} else {
  pass "chain lengths $lengths"
}
set unchained 0
foreach flop $scan_flops {
  if {![dict exists $chained $flop]} {
    incr unchained
    if {$unchained <= 5} {
      puts "check_floorplan: [$flop getName] is in no chain"
    }
  }
}
if {[llength $plain_flops] || $unchained} {
  fail "[llength $plain_flops] flops without scan, $unchained scan flops in no chain"
} else {
  pass "all [llength $scan_flops] flops are scan flops in a chain"
}
puts "check_floorplan: [llength $spare_flops] spare flops ($spare_prefix*) left out of the scan rule"
set head_count 0
foreach flop $scan_flops {
  if {[clock_root [[$flop findITerm CLK] getNet]] eq $scan_head_clock} {
    incr head_count
  }
}
set head_chain ""
foreach flops $chains {
  if {$head_count == 0} {
    break
  }
  set leading 0
  foreach flop $flops {
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $scan_head_clock} {
      break
    }
    incr leading
  }
  if {$leading == $head_count} {
    set head_chain [lsearch -exact $chains $flops]
  }
}
if {$head_count == 0 || $head_chain eq ""} {
  fail "the $head_count flops on $scan_head_clock are not the head of one chain"
} else {
  pass "the $head_count flops on $scan_head_clock lead chain $head_chain"
}
set enable_port [$block findBTerm $scan_enable_port]
set enable_fanout [llength [[$enable_port getNet] getITerms]]
set off_enable 0
foreach flop $scan_flops {
  lassign [root_port [[$flop findITerm SCE] getNet]] port inversions
  if {$port ne $scan_enable_port || $inversions % 2} {
    incr off_enable
  }
}
if {$off_enable || $enable_fanout > [lindex $scan_tree_levels end]} {
  fail "$off_enable scan flops off $scan_enable_port; the port drives $enable_fanout pins directly"
} else {
  pass "$scan_enable_port reaches every scan flop through a buffer tree ($enable_fanout pins at its root)"
}

# End with the verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
