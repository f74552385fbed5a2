# Planned buffer trees for nets of very high fanout

# Split a list of pins into groups of at most $limit by halving along the longer side
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$index == 0 ? $x : $y}] $pin]
  }
  set keyed [lsort -real -index 0 $keyed]
  # Cut at a multiple of the limit, so that the groups come out full
  set groups [expr {([llength $pins] + $limit - 1) / $limit}]
  set cut [expr {($groups / 2) * $limit}]
  set low [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $cut end] {lindex $item 1}]
  return [concat [split_by_place $low $limit] [split_by_place $high $limit]]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Build a tree level by level from the loads up to the driver
# Each level groups the pins of the level below by place and drives each group from one buffer at
# its centre, until the driver is left with no more than one group's worth of loads.
proc plan_fanout_tree {net_name levels} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set first [llength $loads]
  set added 0
  set level 0
  foreach {master limit} $levels {
    if {[llength $loads] <= $limit} {
      break
    }
    set sta_pins {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set next {}
    foreach group [split_by_place $loads $limit] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $group {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [dict get $sta_pins $iterm]
      }
      set count [llength $group]
      set name [regsub -all {[^A-Za-z0-9_]} $net_name _]_tree_${level}
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins -buffer_name $name \
        -net_name $name -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      set inst [$::block findInst [get_full_name $buffer]]
      lappend next [$inst findITerm A]
      incr added
    }
    puts [format "fanout tree: %s level %d, %d %s for %d loads" $net_name $level [llength $next] $master \
      [llength $loads]]
    set loads $next
    incr level
  }
  puts "fanout tree: $net_name, $first loads behind $added buffers, [llength $loads] left on the driver"
}
