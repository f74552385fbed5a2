# Layout reading for the measurements

proc measure_fail {text} {
  puts "$::measure_name: ERROR $text"
  exit 1
}

proc figure {name value} {
  puts "$::measure_name: figure $name $value"
}

proc um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Sort a master into macro, tap, filler or cell
# Fill and decap cells are spacers in the kit's LEF, but lpflow_decapkapwr is a plain core cell.
proc cell_class {master} {
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp {__(decap|fill|lpflow_decapkapwr)_} [$master getName]]} {
    return filler
  }
  if {[string match CORE* $type]} {
    return cell
  }
  measure_fail "[$master getName] is of LEF class $type, which no measurement expects"
}

# Choose the latest stage's DEF
proc latest_def {} {
  if {[info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne ""} {
    return $::env(LAYOUT_DEF)
  }
  foreach stage {final detail_route cts place} {
    if {[file exists $::layout_dir/$stage.def]} {
      return $::layout_dir/$stage.def
    }
  }
  measure_fail "no final.def, detail_route.def, cts.def or place.def in $::layout_dir"
}

# Read the kit and the DEF
# Whatever cannot be read ends the measurement as a failure.
if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set kit_root [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
  set def_file [latest_def]
  set lefs [list $kit_root/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    $kit_root/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $kit_root/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
  foreach master $sram_masters {
    if {[file exists $kit_dir/$master.lef]} {
      lappend lefs $kit_dir/$master.lef
    } else {
      lappend lefs $kit_root/sky130_sram_macros/lef/$master.lef
    }
  }
  foreach path [concat $lefs [list $def_file]] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  puts "$measure_name: reading $def_file"
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "no instance in $def_file"
  }
} message]} {
  measure_fail $message
}
set dbu [$block getDbUnitsPerMicron]
puts "$measure_name: [llength [$block getInsts]] instances in [$block getName]"
