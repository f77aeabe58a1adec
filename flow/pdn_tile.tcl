# rt_tile power grid

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_db [file join $::build_dir 2_floorplan.odb]

# Connect every cell to the tile supply
# The supply is VDD inside the tile, and the top ties that pin to VDD_RT.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on M6
# M6 straps run east-west across the whole core, so every M7 strap of the
# top crosses each of them. At a 5.4 um pitch the M5 straps take about 5%
# of the tracks on the tile's highest signal layer.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that every supply reaches its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [file join $::build_dir 3_pdn.odb]
