# Slack at the registers that a functional ECO changed

# Read a routed layout with its parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]
set stage_input final
set endpoints [setting ECO_PATH_ENDPOINTS {}]
set parasitics [setting ECO_PATH_SPEF final]
set_thread_count $threads
if {[catch {
  source [file join $repo flow read_design.tcl]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner $layout_dir/$parasitics.$corner.spef
    }
  }
} message]} {
  puts "eco_paths: FAIL $message"
  exit 1
}

# Report the worst setup and hold slack at each register's data pin, in every scene
if {[llength $endpoints] == 0} {
  puts "eco_paths: FAIL no endpoint given"
  exit 1
}
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] != 1} {
    puts "eco_paths: FAIL $endpoint matches [llength $pins] pins"
    exit 1
  }
  foreach scene {func_slow func_fast} {
    set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -scene $scene] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -scene $scene] 0] slack]
    puts [format "eco_paths: %-40s %-10s setup %7.3f ns, hold %7.3f ns" $endpoint $scene $setup $hold]
  }
}
