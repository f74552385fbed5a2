# Scan flop swap

# Find the scan enable net
set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable connect $scan_enable_net
}

# Replace each flop by its scan twin, keeping its name and connections
set db [ord::get_db]
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix flop]} {
    continue
  }
  set twin [$db findMaster ${prefix}s$flop]
  if {$twin eq "NULL"} {
    error "scan: $master_name ([$inst getName]) has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  dict incr swapped "$master_name -> [$twin getName]"
}

# Report the swap
set total 0
dict for {pair count} $swapped {
  puts [format "scan: %6d %s" $count $pair]
  incr total $count
}
puts "scan: $total flops swapped, scan enable on $scan_enable_port"
if {$total == 0} {
  error "scan: no flop found to swap"
}
