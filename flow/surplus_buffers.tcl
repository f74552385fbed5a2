# Buffers that neither a limit nor a path needs

# Take out each buffer that alone stands between one driver and one load with slack to spare
# Timing-driven placement and setup repair buffer nets by estimate and by a price of area against
# period, and many of their buffers end on a short net between two cells where no limit applies.
# The repair of limits that follows buffers again what it must.
proc remove_surplus_buffers {min_slack} {
  set removable {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] || [regexp {(^|[./])_[0-9]+_$} $name]
        || [$inst isDoNotTouch] || [regexp {^(hold|scan_en_tree|input|output)|_port$} $name]
        || [string match $::spare_prefix* $name]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"
        || [llength [$input getITerms]] != 2 || [llength [$output getITerms]] != 2
        || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
      continue
    }
    if {[get_property [get_pins $name/X] slack_max] >= $min_slack} {
      lappend removable $name
    }
  }
  if {[llength $removable] > 0} {
    remove_buffers {*}$removable
  }
  return [llength $removable]
}

# Take out each pair of inverters that alone stands between one driver and one load with slack to spare
# Repair builds many of its repeaters as two inverters, which remove_buffers leaves. The load is
# joined to the first inverter's input net, and both inverters and the nets between them go.
proc remove_surplus_inverter_pairs {min_slack} {
  set removed 0
  set taken {}
  foreach first [$::block getInsts] {
    if {[dict exists $taken $first]} {
      continue
    }
    set name [$first getName]
    if {![regexp {__(clk)?inv_[0-9]+$} [[$first getMaster] getName]]
        || [regexp {(^|[./])_[0-9]+_$} $name] || [$first isDoNotTouch] || [regexp {^(hold|scan_en_tree)|_port$} $name]
        || [string match $::spare_prefix* $name]} {
      continue
    }
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [$input getSigType] ne "SIGNAL" || [$middle getSigType] ne "SIGNAL"
        || [llength [$input getITerms]] != 2 || [llength [$middle getITerms]] != 2
        || [llength [$input getBTerms]] > 0 || [llength [$middle getBTerms]] > 0} {
      continue
    }
    set second ""
    foreach iterm [$middle getITerms] {
      if {[$iterm getInst] ne $first} {
        set second [$iterm getInst]
      }
    }
    set second_name [$second getName]
    if {![regexp {__(clk)?inv_[0-9]+$} [[$second getMaster] getName]]
        || [regexp {(^|[./])_[0-9]+_$} $second_name] || [$second isDoNotTouch]
        || [regexp {^(hold|scan_en_tree)|_port$} $second_name]
        || [string match $::spare_prefix* $second_name]} {
      continue
    }
    set output [[$second findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getITerms]] != 2
        || [llength [$output getBTerms]] > 0} {
      continue
    }
    if {[get_property [get_pins $second_name/Y] slack_max] < $min_slack} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $second} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    dict set taken $second 1
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}
