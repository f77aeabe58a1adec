# Detailed route and fill

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {SS}
read_db [file join $::build_dir 5_grt.odb]
set_platform_dont_use
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Route
# The seed is fixed so that a run with the same inputs and thread count
# repeats exactly.
# ROUTE_END_ITER, where make sets it, ends the search after that many
# passes; the router otherwise stops at its default of 64.
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
detailed_route \
  -output_drc [file join $report_dir route_drc.rpt] \
  -or_seed 42 \
  -verbose 1 \
  {*}$route_args

# Repair antennas left after routing
# Each round adds diodes and routes the touched nets again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route \
    -output_drc [file join $report_dir route_drc.rpt] \
    -or_seed 42 \
    -verbose 1 \
    {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file [file join $report_dir route_antennas.rpt]

# Fill the rows
filler_placement $::fill_cells
global_connect
check_placement -verbose

write_db [file join $::build_dir 6_route.odb]
