# rt_tile functional mode

# Hold scan shift off
# scan_en is low in functional operation, so the scan path into every flop
# and the test bypass of every clock gate are not timed here.
set_case_analysis 0 [get_ports scan_en]
