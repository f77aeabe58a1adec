# rt_array functional mode

# Hold scan and test off
# scan_en and test_mode are low in functional operation, so neither the
# scan path into every flop nor the test bypass of every clock gate is timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
