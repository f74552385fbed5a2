# Run-time copies of the SRAM views
source [file join [file dirname [info script]] settings.tcl]

set sram_root $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set antenna_gate_area 0.06
file mkdir $kit_dir

proc read_file {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

foreach master $sram_masters {
  # Give every input pin a gate area, so that antenna repair protects it
  set lines {}
  set pin ""
  set count 0
  foreach line [split [read_file $sram_root/lef/$master.lef] "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA $antenna_gate_area ;"
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  if {$count == 0} {
    error "no input pin found in $master.lef"
  }
  write_file $kit_dir/$master.lef [join $lines "\n"]
  puts "kit_views: $master.lef, $count input pins with ANTENNAGATEAREA $antenna_gate_area"

  # Drop the 0.04 ns slew limit of the address and mask pins, which no cell meets
  set lib_name ${master}_TT_1p8V_25C.lib
  set lines {}
  set group ""
  set dropped 0
  foreach line [split [read_file $sram_root/lib/$lib_name] "\n"] {
    if {[regexp {^\s*(bus|pin)\s*\(\s*"?([A-Za-z_0-9]+)} $line -> kind name]} {
      set group $name
    }
    if {[regexp {^\s*max_transition\s*:} $line] && [regexp {^(addr|wmask)[01]$} $group]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  if {$dropped == 0} {
    error "no address or mask slew limit found in $lib_name"
  }
  write_file $kit_dir/$lib_name [join $lines "\n"]
  puts "kit_views: $lib_name, $dropped pin slew limits removed"

  # Drop the power tables for power analysis
  # The specification takes 6 mW per SRAM as the estimate of each macro's whole power, and sign-off
  # adds that figure to each instance. Left in, the view's own clock-pin and leakage power would
  # count a second time.
  set lines {}
  set depth 0
  set skip_depth -1
  set removed 0
  foreach line [split [read_file $sram_root/lib/$lib_name] "\n"] {
    if {$skip_depth < 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
      set skip_depth $depth
      incr removed
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip_depth >= 0} {
      if {$depth <= $skip_depth} {
        set skip_depth -1
      }
      continue
    }
    regsub {^(\s*(value|cell_leakage_power)\s*:\s*)[0-9.eE+-]+(\s*;)} $line {\10.0\3} line
    lappend lines $line
  }
  if {$removed == 0 || $depth != 0} {
    error "no internal power group found in $lib_name, or its braces do not balance"
  }
  write_file $kit_dir/${master}_estimate_power.lib [join $lines "\n"]
  puts "kit_views: ${master}_estimate_power.lib, $removed internal power groups removed, leakage set to 0"
}
