# rt_array functional mode with VDD_RT off

# Hold scan and test off
# scan_en and test_mode are low in functional operation, so the test bypass
# of every clock gate is not timed. SDFH checks setup and hold on SI whatever
# SE is, so every scan hop stays timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Hold the scan inputs low
# The chip's test controller holds every scan_in low while test_mode is low,
# as the Protea-RTT interface (Ports) requires of the integrator. Without the
# case, the paths from the south edge to the chain heads' SI pins would be
# timed at 960 MHz with nothing moving on them. They are timed in shift.
set_case_analysis 0 [get_ports scan_in*]

# Hold isolation on
# With VDD_RT off the isolation register of rt_power_ctrl holds 1, so every
# clamp drives 0 and no path from a tile output is timed. The register is
# found as the one flop that drives the clamp enables, because synthesis
# merges it with the tile reset register, which takes the same logic. Its
# only output QN (DFFHQN, SDFH after the scan swap) is then 0.
set isolation [get_fanin -to [get_pins {u_iso_tile*/B}] -flat -startpoints_only -only_cells]
set_case_analysis 0 [get_pins -of_objects $isolation -filter "direction == output"]
