# rt_array functional mode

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
