# Router and slack check of a routed stage

# Count the failures
set failures 0
proc fail {text} {
  puts "check_routed: FAIL $text"
  incr ::failures
}

# Read the open items of signoff/pending: the key is NAME:CHECK or NAME:CHECK:ITEM
proc read_pending {path} {
  set rows {}
  if {![file exists $path]} {
    return $rows
  }
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set key [lindex [regexp -inline {^\S+} $line] 0]
    set parts [split $key :]
    if {[llength $parts] < 2} {
      continue
    }
    lappend rows [list [lindex $parts 0] [lindex $parts 1] [join [lrange $parts 2 end] :]]
  }
  close $handle
  return $rows
}
proc pending {check item} {
  foreach row $::pending_rows {
    lassign $row name row_check row_item
    if {[string match $name $::design_top] && $row_check eq $check && ($row_item eq "" || [string match $row_item $item])} {
      return 1
    }
  }
  return 0
}

# Read the routed stage, its router report and its parasitics
# Whatever cannot be read ends the check as a failure.
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set stage [setting LAYOUT_CHECK_STAGE detail_route]
  set drc_report [setting LAYOUT_DRC_REPORT $layout_dir/${stage}_drc.rpt]
  set pending_file [setting SIGNOFF_PENDING $repo/signoff/pending]
  set pending_rows [read_pending $pending_file]
  set stage_input $stage
  foreach path [list $layout_dir/$stage.odb $drc_report $layout_dir/$stage.slow.spef $layout_dir/$stage.fast.spef] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set_thread_count $threads
  source [file join $repo flow read_design.tcl]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $layout_dir/$stage.$corner.spef
    }
  }
} message]} {
  puts "check_routed: FAIL $message"
  exit 1
}
puts "check_routed: $stage, [llength $pending_rows] open items in $pending_file"

# Check the router's violations by rule and layer
set handle [open $drc_report r]
set rule ""
set markers {}
set lines 0
while {[gets $handle line] >= 0} {
  incr lines
  if {[regexp {^violation type:\s*(.+)$} $line -> rule]} {
    set rule [string map {" " _} [string trim $rule]]
  } elseif {[regexp {^\s*bbox = .* on Layer\s+(\S+)\s*$} $line -> layer] && $rule ne ""} {
    dict incr markers "rules/$rule/$layer"
    set rule ""
  } elseif {[string trim $line] ne "" && ![regexp {^\s*srcs:} $line]} {
    fail "unparsed line $lines of $drc_report: $line"
  }
}
close $handle
dict for {item count} $markers {
  if {[pending routing $item]} {
    puts "check_routed: open $design_top:routing:$item, $count markers"
  } else {
    fail "$design_top:routing:$item, $count router markers"
  }
}
puts "check_routed: [tcl::mathop::+ 0 {*}[dict values $markers]] router markers in $drc_report"

# Check that every signal net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] == 0} {
  puts "check_routed: every net is routed"
} elseif {[pending routing opens]} {
  puts "check_routed: open $design_top:routing:opens, [llength $unrouted] unrouted nets"
} else {
  fail "$design_top:routing:opens, [llength $unrouted] unrouted nets, first [lrange $unrouted 0 4]"
}

# Check setup and hold in each mode at the slow and fast corners
set corner_names [list slow [file rootname [file tail $slow_lib]] fast [file rootname [file tail $fast_lib]]]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set corner_name [regsub {^sky130_fd_sc_hd__} [dict get $corner_names $corner] {}]
    foreach {kind side} {setup max hold min} {
      set slack [sta::worst_slack -$side -scene ${mode}_$corner]
      set item $kind/$mode/$corner_name
      if {$slack >= 0} {
        puts [format "check_routed: %-28s slack %7.3f ns" $item $slack]
      } elseif {[pending slack $item]} {
        puts [format "check_routed: open %s:slack:%s, slack %.3f ns" $design_top $item $slack]
      } else {
        fail [format "%s:slack:%s, slack %.3f ns" $design_top $item $slack]
      }
    }
  }
}

# End with the verdict
if {$failures} {
  puts "check_routed: $failures checks failed"
  exit 1
}
puts "check_routed: all checks passed"
