# Repeater removal on a sample

proc fail {message} {
  puts "repeater_sample: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "repeater_sample: $::stage: $message ([expr {[clock seconds] - $::start_time}] s)"
}

# Print a line of the report, and keep it for the report file
proc emit {line} {
  puts $line
  append ::report_text $line "\n"
}

# Read one stage and its parasitics
set start_time [clock seconds]
set report_text ""
set stage ""
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  source [file join [file dirname [info script]] spare_cells.tcl]
  set stage [setting REPEATER_SAMPLE_STAGE place]
  set sample_size [setting REPEATER_SAMPLE_SIZE 200]
  set report_file [setting REPEATER_SAMPLE_REPORT $layout_dir/repeater_sample_$stage.txt]
  if {$stage ni {place cts}} {
    error "no stage $stage, expected place or cts"
  }
  if {![string is integer -strict $sample_size] || $sample_size < 1} {
    error "sample size $sample_size is not a positive whole number"
  }
  if {![file readable $layout_dir/$stage.odb]} {
    error "cannot read $layout_dir/$stage.odb"
  }
  set stage_input $stage
  set_thread_count $threads
  source [file join $repo flow read_design.tcl]
} message]} {
  fail $message
}
progress "read $layout_dir/$stage.odb at $threads threads"

# Time the placement with ideal clocks
# read_design.tcl reads the constraints as behind a built tree, which would propagate the clocks
# through the unbuffered clock nets of the placement.
if {$stage eq "place"} {
  set ::clock_tree_built 0
  foreach mode {func shift} {
    set_mode $mode
    unset_propagated_clock [all_clocks]
  }
}

# Read the constraints again now that the scenes stand
# The port delays count from the mean clock arrival in every scene. Read before the scenes, as
# read_design.tcl does, they left hold at func_fast 3 ps below the clock tree stage's own figure.
restore_test_controls
estimate_parasitics -placement
set design_figures [list [sta::worst_slack -max -scene func_slow] [sta::worst_slack -min -scene func_fast] \
  [sta::worst_slack -min -scene shift_fast] [llength [$block getInsts]]]
progress [format "parasitics estimated from placement, setup WNS %.3f ns at func_slow, hold WNS %.3f and %.3f ns at func_fast and shift_fast" {*}[lrange $design_figures 0 2]]

# Queries on cells, pins and nets
set repeater_pattern {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|invlp)_[0-9]+$}
set inverter_pattern {__(clk)?(inv|bufinv|invlp)_}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_net {inst direction} {
  set iterm [signal_iterm $inst $direction]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc other_iterm {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      return $iterm
    }
  }
  return NULL
}

# The timer's names drop the backslashes that the database keeps in escaped brackets
proc timer_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc timer_pin {iterm} {
  return [get_pins "[timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
}

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Find the first driver up a chain of buffers and inverters that is neither, or the port
proc root_of {inst} {
  for {set depth 0} {$depth < 500} {incr depth} {
    set net [iterm_net $inst INPUT]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp $::repeater_pattern [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  error "repeater chain without end above [$inst getName]"
}

# Find the net that a chain of the layout's repeaters starts from, and the span of its final loads
# The span is the half-perimeter around the chain's driver and the pins beyond its last repeaters.
proc is_added_repeater {inst} {
  return [expr {[regexp $::repeater_pattern [[$inst getMaster] getName]] && ![regexp {(^|[./])_[0-9]+_$} [$inst getName]]}]
}

proc chain_span {inst} {
  set net [iterm_net $inst INPUT]
  for {set depth 0} {$depth < 500} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_added_repeater [$driver getInst]]} {
      break
    }
    set net [iterm_net [$driver getInst] INPUT]
  }
  set xs {}
  set ys {}
  set queue [list $net]
  set seen [dict create]
  set repeaters 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [is_added_repeater $cell] && [iterm_net $cell OUTPUT] ne "NULL"} {
        lappend queue [iterm_net $cell OUTPUT]
        incr repeaters
        continue
      }
      if {[$iterm isOutputSignal] && [dict size $seen] > 1} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  return [list $span $repeaters]
}
set local_span 250.0

# Choose the repeaters that the layout added on two-pin nets between cells
# Synthesis names its cells _N_, hold repair names its buffers hold*, spares carry their own
# prefix, and the test controls' trees are left out with the clock nets, since they answer to
# other needs than the data paths.
set candidates {}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $repeater_pattern $master]} {
    continue
  }
  dict incr counts "buffers and inverters"
  set name [$inst getName]
  if {[regexp {(^|[./])_[0-9]+_$} $name]} {
    dict incr counts "synthesized"
    continue
  }
  if {[string match hold* $name]} {
    dict incr counts "hold buffers"
    continue
  }
  if {[is_spare $name]} {
    dict incr counts "spare cells"
    continue
  }
  set input [iterm_net $inst INPUT]
  set output [iterm_net $inst OUTPUT]
  if {$input eq "NULL" || $output eq "NULL" || [driver_of $input] eq "NULL"} {
    dict incr counts "unconnected or undriven"
    continue
  }
  if {[$input getSigType] eq "CLOCK" || [$output getSigType] eq "CLOCK"
      || [sta::is_clock [timer_pin [signal_iterm $inst OUTPUT]]]} {
    dict incr counts "on clock nets"
    continue
  }
  if {[pin_count $input] != 2 || [pin_count $output] != 2 || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
    dict incr counts "other nets"
    continue
  }
  if {[root_of $inst] in $test_control_ports} {
    dict incr counts "test control trees"
    continue
  }
  dict incr counts "two-pin nets between cells"
  lappend candidates $name
}
set candidates [lsort -dictionary $candidates]
set candidate_set [dict create]
foreach name $candidates {
  dict set candidate_set $name 1
}
dict for {kind count} $counts {
  progress [format "%6d %s" $count $kind]
}
if {[llength $candidates] == 0} {
  fail "no repeater on two-pin nets between cells"
}

# Take every Nth candidate by name, from the middle of the first step
set step [expr {max(1, [llength $candidates] / $sample_size)}]
set sample {}
for {set index [expr {$step / 2}]} {$index < [llength $candidates] && [llength $sample] < $sample_size} {incr index $step} {
  lappend sample [lindex $candidates $index]
}
progress "[llength $sample] of [llength $candidates] candidates, every ${step}th by name"

# Measure slack through a driver pin, and slew, load and fanout on its net
# Slew and load are checked at func_slow, where they are largest. A row of the limit report reads
# pin, limit, value and slack; the worst slew over the pins of the net is kept.
proc path_slack {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc measure {iterm} {
  set pin [timer_pin $iterm]
  set pin_name [get_full_name $pin]
  set net [$iterm getNet]
  set figures [dict create setup [path_slack $pin max func_slow] hold_func [path_slack $pin min func_fast] \
    hold_shift [path_slack $pin min shift_fast] wire [hpwl $net] fanout [expr {[pin_count $net] - 1}] \
    slew "" slew_limit "" load "" load_limit "" fanout_limit ""]
  with_output_to_variable report {
    report_check_types -net [get_nets -of_objects $pin] -max_slew -max_capacitance -max_fanout -scenes func_slow \
      -max_count 1000 -digits 4
  }
  set section ""
  set worst_slew ""
  foreach line [split $report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> row_pin limit value slack]} {
      continue
    }
    switch -- $section {
      slew {
        if {$worst_slew eq "" || $slack < $worst_slew} {
          set worst_slew $slack
          dict set figures slew $value
          dict set figures slew_limit $limit
        }
      }
      capacitance {
        if {$row_pin eq $pin_name} {
          dict set figures load $value
          dict set figures load_limit $limit
        }
      }
      fanout {
        if {$row_pin eq $pin_name} {
          dict set figures fanout_limit $limit
        }
      }
      default {
        error "limit row outside a section: $line"
      }
    }
  }
  if {[dict get $figures slew] eq ""} {
    error "no slew row for the net of $pin_name in:\n$report"
  }
  return $figures
}

# Take the buffer out, or an inverter with its neighbour in the chain
# remove_buffers with no match removes every buffer of the design, so the name is checked first.
# An inverter goes only with the inverter that drives it or that it drives, on two-pin nets alike.
proc remove_repeaters {insts} {
  if {[llength $insts] == 1} {
    set name [timer_name [lindex $insts 0]]
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1 || [get_full_name $cells] ne $name} {
      error "no single cell named $name"
    }
    remove_buffers $cells
    return
  }
  lassign $insts first second
  set input [iterm_net $first INPUT]
  set middle [iterm_net $first OUTPUT]
  set output [iterm_net $second OUTPUT]
  set load [other_iterm $output $second]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
}

proc cell_state {names} {
  set state {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      return "missing $name"
    }
    lappend state $name [[$inst getMaster] getName] [$inst getLocation]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
  }
  return $state
}

proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Read the approved cells, for the larger drives of a driver
set approved_file $repo/cells/approved.txt
if {![file readable $approved_file]} {
  fail "cannot read $approved_file"
}
set drives [dict create]
set file [open $approved_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(sky130_fd_sc_hd__\S+)_([0-9]+)$} [string trim $line] -> base drive]} {
    dict lappend drives $base $drive
  }
}
close $file
if {[dict size $drives] == 0} {
  fail "no cells in $approved_file"
}

proc larger_drives {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive] || ![dict exists $::drives $base]} {
    return {}
  }
  set names {}
  foreach size [lsort -integer [dict get $::drives $base]] {
    if {$size > $drive} {
      lappend names ${base}_$size
    }
  }
  return $names
}

proc within_limits {figures} {
  foreach key {slew load} {
    set value [dict get $figures $key]
    set limit [dict get $figures ${key}_limit]
    if {$value ne "" && $limit ne "" && $value > $limit} {
      return 0
    }
  }
  return 1
}

proc figure {value format} {
  return [expr {$value eq "" ? "-" : [format $format $value]}]
}

proc change {after before} {
  return [expr {$after eq "" || $before eq "" ? "" : $after - $before}]
}

# Try each repeater of the sample
emit "== Repeaters removed one at a time at stage $stage of $layout_dir"
emit "(a sample of [llength $sample] of [llength $candidates] buffers and inverters on two-pin nets between cells;"
emit " slack in ns through the repeater's output, then through its driver's output without it; slew in ns and"
emit " load in pF at func_slow against their limits; wires are half-perimeters in um; span/rep is the"
emit " half-perimeter of the repeater chain's driver and final loads, and the count of repeaters in it)"
emit ""
set row "%-38s %-4s %-9s %6s %6s %9s %11s %13s %7s %7s %7s   %-15s %6s %11s %13s %7s %7s %7s"
emit [format $row repeater kind master "in" out "span/rep" "slew/limit" "load/limit" setup "hold f" "hold s" \
  "driver" wire "slew/limit" "load/limit" setup "hold f" "hold s"]
set results {}
set checked 0
foreach name $sample {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set input [iterm_net $inst INPUT]
  set output [iterm_net $inst OUTPUT]

  # Pair an inverter with its neighbour
  set removed [list $inst]
  set kind buf
  if {[regexp $inverter_pattern $master]} {
    set next [[other_iterm $output $inst] getInst]
    set previous [[driver_of $input] getInst]
    if {[regexp $inverter_pattern [[$next getMaster] getName]] && [dict exists $candidate_set [$next getName]]} {
      set removed [list $inst $next]
      set kind "pair"
    } elseif {[regexp $inverter_pattern [[$previous getMaster] getName]] && [dict exists $candidate_set [$previous getName]]} {
      set removed [list $previous $inst]
      set kind "pair"
    } else {
      set kind "lone"
    }
  }
  set driver [driver_of [iterm_net [lindex $removed 0] INPUT]]
  set driver_name "[timer_name [$driver getInst]]/[[$driver getMTerm] getName]"
  set driver_master [regsub {^sky130_(fd_sc_hd__|sram_)} [[[$driver getInst] getMaster] getName] ""]
  set driver_pin [[$driver getMTerm] getName]
  set removed_names [lmap cell $removed {$cell getName}]
  set removed_area [tcl::mathop::+ {*}[lmap cell $removed {cell_area [$cell getMaster]}]]
  set state [cell_state [concat $removed_names [list [[$driver getInst] getName]]]]

  # Measure with the repeater
  if {[catch {measure [signal_iterm $inst OUTPUT]} before]} {
    fail "$name: $before"
  }
  lassign [chain_span $inst] span chain
  set result [dict create name $name kind $kind master [regsub {^sky130_fd_sc_hd__} $master ""] in_wire [hpwl $input] \
    out_wire [hpwl $output] span $span chain $chain before $before after {} sized {} driver $driver_master]

  # Remove it, measure at the driver, and take the change back
  if {$kind ne "lone"} {
    set cell_count [llength [$block getInsts]]
    odb::dbDatabase_beginEco $block
    if {[catch {remove_repeaters $removed} message]} {
      odb::dbDatabase_undoEco $block
      fail "$name: $message"
    }
    set taken [expr {$cell_count - [llength [$block getInsts]]}]
    if {$taken != [llength $removed]} {
      odb::dbDatabase_undoEco $block
      estimate_parasitics -placement
      if {$taken == 0} {
        dict set result kind kept
        progress "$name: the removal left it in place"
      } else {
        fail "$name: the removal took $taken cells, not [llength $removed]"
      }
    } else {
      estimate_parasitics -placement
      if {[catch {measure $driver} after]} {
        odb::dbDatabase_undoEco $block
        fail "$name, without it at $driver_name: $after"
      }
      dict set result after $after

      # Try the larger drives of the driver where a limit broke
      set driver_inst [$driver getInst]
      if {![within_limits $after] && [[$driver_inst getMaster] getType] eq "CORE"} {
        set old_area [cell_area [$driver_inst getMaster]]
        foreach candidate [larger_drives [[$driver_inst getMaster] getName]] {
          set master_object [[ord::get_db] findMaster $candidate]
          if {$master_object eq "NULL"} {
            continue
          }
          $driver_inst swapMaster $master_object
          estimate_parasitics -placement
          if {[catch {measure $driver} sized]} {
            odb::dbDatabase_undoEco $block
            fail "$name, without it and with $candidate at $driver_name: $sized"
          }
          dict set sized master [regsub {^sky130_fd_sc_hd__} $candidate ""]
          dict set sized area [expr {[cell_area $master_object] - $old_area - $removed_area}]
          dict set result sized $sized
          if {[within_limits $sized]} {
            break
          }
        }
      }
      odb::dbDatabase_undoEco $block
      estimate_parasitics -placement
    }

    # Check that the design is back as it was
    set restored [cell_state [concat $removed_names [list [[$driver getInst] getName]]]]
    if {$restored ne $state} {
      fail "$name: not restored, $restored against $state"
    }
    if {[catch {measure [signal_iterm [$block findInst $name] OUTPUT]} again]} {
      fail "$name, after the restore: $again"
    }
    foreach key {setup hold_func hold_shift slew load} {
      set was [dict get $before $key]
      set now [dict get $again $key]
      if {($was eq "") != ($now eq "") || ($was ne "" && abs($was - $now) > 1e-5)} {
        fail "$name: $key is $now after the restore against $was before"
      }
    }
  }
  lappend results $result
  incr checked

  # Print the repeater's row
  set fields [list [timer_name [$block findInst $name]] [dict get $result kind] [dict get $result master] \
    [format %.1f [dict get $result in_wire]] [format %.1f [dict get $result out_wire]] [format %.0f/%d $span $chain]]
  set after [dict get $result after]
  foreach side {before after} figures [list $before $after] {
    if {$figures eq ""} {
      lappend fields "-" "-" "-" "-" "-" "-" "-"
      continue
    }
    if {$side eq "after"} {
      lappend fields "$driver_master $driver_pin" [format %.1f [dict get $figures wire]]
    }
    lappend fields "[figure [dict get $figures slew] %.3f]/[figure [dict get $figures slew_limit] %.2f]" \
      "[figure [dict get $figures load] %.4f]/[figure [dict get $figures load_limit] %.3f]" \
      [figure [dict get $figures setup] %.3f] [figure [dict get $figures hold_func] %.3f] \
      [figure [dict get $figures hold_shift] %.3f]
  }
  emit [format $row {*}$fields]
  if {$checked % 25 == 0 || $checked == [llength $sample]} {
    progress "$checked of [llength $sample] tried"
  }
}

# Check that the design's own figures are back
set figures_now [list [sta::worst_slack -max -scene func_slow] [sta::worst_slack -min -scene func_fast] \
  [sta::worst_slack -min -scene shift_fast] [llength [$block getInsts]]]
foreach was $design_figures now $figures_now {
  if {abs($was - $now) > 1e-6} {
    fail "the design ends at $figures_now against $design_figures at the start"
  }
}

# Sum up the sample
proc quantile {values fraction} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  set position [expr {$fraction * ($count - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {int(ceil($position))}]
  return [expr {([lindex $values $low] + [lindex $values $high]) / 2.0}]
}

# Judge one removal: the limits broken, and the checks that fall below a bound and lower than before
proc losses {result} {
  set before [dict get $result before]
  set after [dict get $result after]
  set found {}
  foreach key {slew load} {
    set value [dict get $after $key]
    set limit [dict get $after ${key}_limit]
    if {$value ne "" && $limit ne ""} {
      if {$value > $limit} {
        lappend found $key
      } elseif {$value > 0.8 * $limit} {
        lappend found near_limit
      }
    }
  }
  set fanout_limit [dict get $after fanout_limit]
  if {$fanout_limit ne "" && [dict get $after fanout] > $fanout_limit} {
    lappend found fanout
  }
  set setup [dict get $after setup]
  set setup_was [dict get $before setup]
  if {$setup ne "" && $setup_was ne "" && $setup < $setup_was} {
    if {$setup < 0} {
      lappend found setup
    }
    if {$setup < 0.1} {
      lappend found setup_margin
    }
  }
  foreach key {hold_func hold_shift} {
    set hold [dict get $after $key]
    set hold_was [dict get $before $key]
    if {$hold ne "" && $hold_was ne "" && $hold < 0 && $hold < $hold_was} {
      lappend found $key
    }
  }
  return $found
}

set groups {
  local_buf "local buffers" local_pair "local pairs" long_buf "long buffers" long_pair "long pairs" all "all removed"
}
set tally [dict create]
set changes [dict create]
set needed {}
set kinds [dict create buf 0 pair 0 lone 0 kept 0]
foreach result $results {
  set kind [dict get $result kind]
  dict incr kinds $kind
  if {[dict get $result after] eq ""} {
    continue
  }
  set found [losses $result]
  set before [dict get $result before]
  set after [dict get $result after]
  set reach [expr {[dict get $result span] < $local_span ? "local" : "long"}]
  foreach group [list ${reach}_$kind all] {
    dict incr tally "$group removed"
    if {[dict get $before setup] eq "" && [dict get $before hold_func] eq "" && [dict get $before hold_shift] eq ""} {
      dict incr tally "$group untimed"
    }
    foreach item [lsort -unique $found] {
      dict incr tally "$group $item"
    }
    if {"hold_func" in $found || "hold_shift" in $found} {
      dict incr tally "$group hold"
    }
    set reasons [lsearch -all -inline -not -regexp $found {^(near_limit|setup_margin)$}]
    if {[llength $reasons]} {
      dict incr tally "$group needed"
    }
    foreach key {setup hold_func hold_shift} {
      set delta [change [dict get $after $key] [dict get $before $key]]
      if {$delta ne ""} {
        dict lappend changes "$group $key" $delta
      }
    }
  }
  set reasons [lsearch -all -inline -not -regexp $found {^(near_limit|setup_margin)$}]
  if {[llength $reasons] == 0} {
    continue
  }
  set entry [format "%-38s %-4s %-5s %-18s" [timer_name [$block findInst [dict get $result name]]] $kind $reach \
    [join $reasons ", "]]
  set sized [dict get $result sized]
  if {$sized ne ""} {
    set mended [within_limits $sized]
    dict incr tally "sized tried"
    dict incr tally "sized mended" $mended
    append entry [format " %-12s %5s %7s %7s %7s %7.1f" [dict get $sized master] [expr {$mended ? "meets" : "fails"}] \
      [figure [dict get $sized setup] %.3f] [figure [dict get $sized hold_func] %.3f] \
      [figure [dict get $sized hold_shift] %.3f] [dict get $sized area]]
    if {$mended} {
      dict lappend changes "sized area" [dict get $sized area]
      foreach key {setup hold_func hold_shift} {
        set delta [change [dict get $sized $key] [dict get $before $key]]
        if {$delta ne ""} {
          dict lappend changes "sized $key" $delta
        }
        if {$key ne "setup" && [dict get $sized $key] ne "" && [dict get $sized $key] < 0} {
          dict incr tally "sized hold"
        }
      }
      if {[dict get $sized setup] ne "" && [dict get $sized setup] < 0 && [dict get $sized setup] < [dict get $before setup]} {
        dict incr tally "sized setup"
      }
    }
  }
  lappend needed $entry
}
proc count {key} {
  return [expr {[dict exists $::tally $key] ? [dict get $::tally $key] : 0}]
}

emit ""
emit "== Summary of stage $stage"
emit [format "%d repeaters tried: %d buffers and %d inverter pairs removed, %d lone inverters and %d buffers left in place" \
  [llength $results] [dict get $kinds buf] [dict get $kinds pair] [dict get $kinds lone] [dict get $kinds kept]]
emit ""
emit "Without the repeater (a check counts only where it falls below the bound and lower than with it)"
set table_row "%-15s %7s %7s %6s %6s %6s %6s %8s %10s %7s %7s %7s"
emit [format $table_row "" removed untimed slew load fanout "<20%" "setup<0" "setup<0.1" "hold<0" "hold f" "hold s"]
foreach {group label} $groups {
  emit [format $table_row $label [count "$group removed"] [count "$group untimed"] [count "$group slew"] \
    [count "$group load"] [count "$group fanout"] [count "$group near_limit"] [count "$group setup"] \
    [count "$group setup_margin"] [count "$group hold"] [count "$group hold_func"] [count "$group hold_shift"]]
}
emit [format "(local: the chain spans under %.0f um; slew, load, fanout: over the limit; <20%%: within 20%% of a" $local_span]
emit " slew or load limit; hold<0: in either mode)"
emit ""
emit [format "%-34s %6s %8s %8s %8s %8s %8s" "Slack change without it, ns" paths min "25%" median "75%" max]
foreach {group label} $groups {
  foreach {key check} {setup "setup func_slow" hold_func "hold func_fast" hold_shift "hold shift_fast"} {
    set values [expr {[dict exists $changes "$group $key"] ? [dict get $changes "$group $key"] : {}}]
    if {[llength $values] == 0} {
      emit [format "%-34s %6d" "$label, $check" 0]
      continue
    }
    emit [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" "$label, $check" [llength $values] [quantile $values 0] \
      [quantile $values 0.25] [quantile $values 0.5] [quantile $values 0.75] [quantile $values 1]]
  }
}
emit ""
emit "Needed for a limit, or for setup or hold that would fall below 0 ns without them: [llength $needed]"
emit [format "  %-38s %-4s %-5s %-18s %-12s %5s %7s %7s %7s %7s" repeater kind reach "without it" "larger drive" limits \
  setup "hold f" "hold s" "um2"]
foreach entry $needed {
  emit "  $entry"
}
emit "(a larger drive of the driver replaces the repeater where a limit broke: the first approved size that meets"
emit " slew and load, or the largest; um2 is its area less the old driver's and the repeaters')"
emit ""
set mended_area [expr {[dict exists $changes "sized area"] ? [dict get $changes "sized area"] : {}}]
emit [format "Larger drives: %d tried, %d meet the limits, %d of these below 0 ns setup and lower, %d below 0 ns hold" \
  [count "sized tried"] [count "sized mended"] [count "sized setup"] [count "sized hold"]]
if {[llength $mended_area]} {
  emit [format "  area change of those that meet, um2: median %.1f, sum %.1f" [quantile $mended_area 0.5] \
    [tcl::mathop::+ {*}$mended_area]]
  foreach {key check} {setup "setup func_slow" hold_func "hold func_fast" hold_shift "hold shift_fast"} {
    if {[dict exists $changes "sized $key"]} {
      set values [dict get $changes "sized $key"]
      emit [format "  slack change against the repeater, %-16s median %7.3f, min %7.3f, max %7.3f ns" $check \
        [quantile $values 0.5] [quantile $values 0] [quantile $values 1]]
    }
  }
}
emit ""
emit [format "The design was restored after each removal, and ends as it began: setup WNS %.3f ns, hold WNS %.3f and %.3f ns, %d cells." \
  {*}$figures_now]

# Write the report file
set report [open $report_file w]
puts -nonewline $report $report_text
close $report
progress "done, written to $report_file"
