# Scan chain stitching by location

# Collect the scan flops and the head clock's flops
# The timer's names lack the backslashes that the database keeps before escaped brackets.
set head_flops {}
foreach cell [all_registers -clock $scan_head_clock -cells] {
  dict set head_flops [string map {\\ {}} [get_full_name $cell]] 1
}
set head {}
set body {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $head_flops [string map {\\ {}} [$inst getName]]]} {
    lappend head $entry
  } else {
    lappend body $entry
  }
}
set flop_count [expr {[llength $head] + [llength $body]}]
puts "scan: $flop_count scan flops, [llength $head] of them on $scan_head_clock"
if {[llength $head] == 0} {
  error "scan: no flop on $scan_head_clock"
}

# Order the flops along a snake over the core
# The core is cut into two strips for each chain, and each strip is walked in the opposite
# direction to the one before, so that consecutive flops in a chain stay close.
set core [$block getCoreArea]
set strip_count [expr {2 * $scan_chains}]
set strip_height [expr {double([$core dy]) / $strip_count}]
proc snake {entries} {
  set strips {}
  foreach entry $entries {
    lassign $entry inst x y
    set strip [expr {min($::strip_count - 1, max(0, int(($y - [$::core yMin]) / $::strip_height)))}]
    dict lappend strips $strip $entry
  }
  set order {}
  for {set strip 0} {$strip < $::strip_count} {incr strip} {
    if {![dict exists $strips $strip]} {
      continue
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $strips $strip]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}
# Keep the flops of each clock gate together
# A chain hop between registers on different gated branches of the tree crosses up to half a
# nanosecond of clock skew, and in release 1.0 nine in ten hold buffers sat on such hops into
# scan inputs. The flops are grouped by the net on their clock pin, each group is walked along the
# snake, and the groups follow one another in the snake order of their centres.
set groups {}
foreach entry $body {
  set clock_net [[[lindex $entry 0] findITerm CLK] getNet]
  dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $entry
}
set keyed {}
dict for {name entries} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $entries]
  set x [expr {$sum_x / $count}]
  set strip [expr {min($strip_count - 1, max(0, int(($sum_y / $count - [$core yMin]) / $strip_height)))}]
  set along [expr {$strip % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
  lappend keyed [list [expr {$strip * 1e9 + $along}] $entries]
}
set order [snake $head]
foreach item [lsort -real -index 0 $keyed] {
  lappend order {*}[snake [lindex $item 1]]
}
puts "scan: [dict size $groups] groups of flops by clock net"

# Cut the order into chains of equal length
# A chain may not end on a synchroniser's first stage, so such a flop trades places with the
# one before it.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($flop_count - $start) / ($scan_chains - $chain)}]
  set flops [lrange $order $start [expr {$start + $length - 1}]]
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [regexp $scan_sync_first_stage [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    incr last -1
  }
  if {[regexp $scan_sync_first_stage [[lindex $flops end] getName]]} {
    error "scan: chain $chain can only end on a synchroniser's first stage"
  }
  lappend chains $flops
  incr start $length
}

# Find or make the net on a pin
proc net_of_iterm {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}
proc port_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# Wire each chain from its scan input to its scan output
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [port_of "$scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [net_of_iterm [$flop findITerm Q] "scan_chain${chain}_[$flop getId]"]
  }

  # Drive the scan output from the last flop through the port's buffer
  # The netlist ties the output low, often through a buffer, whose input is moved to the
  # chain; else a new buffer is put in beside the port.
  set scan_out [port_of "$scan_out_port\[$chain\]"]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$scan_out_port\[$chain\]"]
    $scan_out connect $port_net
  }
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$core yMin] + 1}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "scan: chain %d, %5d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Remove tie cells and buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {__(conb|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Check the balance of the chains
set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: chain lengths $lengths"
if {$longest > $shortest * (1 + $scan_balance)} {
  error "scan: chains differ by more than [expr {100 * $scan_balance}]%"
}
