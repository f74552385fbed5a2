# Repeaters by net class

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
set def_file [setting LAYOUT_DEF $layout_dir/final.def]
foreach path [concat [list $tech_lef $cell_lef] $sram_lefs [list $def_file]] {
  if {![file readable $path]} {
    puts "repeater_classes: FAIL cannot read $path"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Tell repeaters from the netlist's own cells and the spares
# Synthesis names its cells _N_, so a buffer or inverter with any other name was put in by a
# layout step, unless it is a spare.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv|clkinvlp)_[0-9]+$} $master] || [is_spare [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {(^|[./])_[0-9]+_$} [$inst getName]]}]
}
proc unit_of {name} {
  regsub -all {\\} $name {} name
  if {[regexp {^(u_search/g_su\[[0-9]+\]|g_pc\[[0-9]+\]|u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find each repeater's root: the first driver up its chain that is no repeater, or a port
proc root_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    if {[$net getSigType] eq "CLOCK"} {
      return [list clock [$net getName]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![is_repeater $driver]} {
      return [list cell $driver]
    }
    set inst $driver
  }
  return [list none ""]
}

# Sort each repeater into its class
set memories {^(g_pc\[[0-9]+\]|u_ps[0-9]|u_ib|u_cm|u_ob[01])$}
set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} {
    continue
  }
  incr total
  set name [$inst getName]
  lassign [root_of $inst] kind root
  if {[string match hold* $name]} {
    set class "hold buffers"
  } elseif {$kind eq "clock" || [string match clk* $name] || [string match *_delay_* $name]} {
    set class "clock trees"
  } elseif {$kind eq "port" && $root in $test_control_ports} {
    set class "test controls ($root)"
  } elseif {$kind eq "port" && $root in {rst_n axi_rst_n}} {
    set class "reset pins"
  } elseif {$kind eq "port"} {
    set class "data ports"
  } elseif {$kind eq "cell" && [regexp {^u_rst|_rst_sync|reset_select} [$root getName]]} {
    set class "resets"
  } elseif {$kind eq "cell" && [regexp $memories [unit_of [$root getName]]]} {
    set class "memory wrappers (coefficients and read data)"
  } elseif {$kind eq "cell"} {
    set from [unit_of [$root getName]]
    set loads {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [unit_of [[$iterm getInst] getName]]
        }
      }
    }
    regsub {\[[0-9]+\]} $from {} from_kind
    set to_other [expr {[llength [lsearch -all -exact -not $loads $from]] > 0}]
    if {$from_kind eq "u_search/g_su" && $to_other} {
      set class "survivor unit outputs leaving the unit"
    } elseif {$from_kind eq "u_search/g_su"} {
      set class "inside survivor units"
    } else {
      set class "logic of $from_kind"
    }
  } else {
    set class "unconnected"
  }
  dict incr counts $class
}

# Report
set cells 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {__(decap|fill|tapvpwrvgnd|diode)} [$master getName]]} {
    continue
  }
  if {[is_spare [$inst getName]]} {
    incr spares
  } else {
    incr cells
  }
}
puts [format "repeater_classes: %s, %d cells without taps, fill, diodes and spares, %d of them repeaters (%.1f%%)" \
  [file tail $def_file] $cells $total [expr {100.0 * $total / $cells}]]
puts [format "repeater_classes: %d spare cells (%s*) apart" $spares $spare_prefix]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "repeater_classes: %7d  %s" $count $class]
}
