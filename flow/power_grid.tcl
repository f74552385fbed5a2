# Power grid

# Connect every supply pin, the macros' too
foreach pattern $power_pins {
  add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
  add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay rails, met4 straps over the logic and met5 straps over everything
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps to each SRAM's met4 ring
# The macro grid adds no straps, so the met4 straps stop at the macros and only the met5
# straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
