# Global route and repair on its parasitics

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {SS FF}
read_db [file join $::build_dir 5_cts.odb]
set_platform_dont_use
free_hold_cells
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Keep the room beside the tree's cells that the tree stage left
set_placement_padding -masters [concat $::clock_buffer_cells ICGx2_ASAP7_75t_L] -left 3 -right 3

# Set the routing layers and their capacity
# M4 and M5 keep less in reserve than M2 and M3. The tile's only overflow
# was horizontal, in the strip along the east edge where every pin enters,
# while M4 carried 29% of its capacity and M5 17%.
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::max_routing_layer 0.10

# Read the constraints, so that the router knows the clock nets
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]

# Route
set congestion_report [file join $report_dir grt_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# Repair slew and load with scan_en free
# Under the functional mode's case analysis the scan enable tree is a
# constant, and repair_design leaves its slew alone.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 5

# Repair on the global route parasitics
# Setup is repaired in the functional mode, then hold in the functional mode
# and in shift, as after the tree. The functional hold margin is 6 ps,
# because routed wires came out shorter than the estimate here and the
# tile's hold reads a few ps worse in the flat run than on its own.
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 6 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 2 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]

# Legalize the repair cells and route again
# The repair cells crowd the strip along the node response pins in the
# north-east corner, where the route after repair kept up to four wires of
# overflow on M4 over about 60 gcells (an incremental route ran for over an
# hour there). The detailed router is left to resolve them, and the
# congestion report lists them.
detailed_placement
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $congestion_report -verbose

# Repair again on the final route
# The route after legalization gave two mask registers up to 134 ps of
# setup miss behind one 23 fF net, and scan hops up to 22 ps of hold miss
# at FF (runs/rt_tile_route_6.rst), so the nets that the repair touches are
# routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 6 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 2 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_guides [file join $::build_dir route.guide]
write_db [file join $::build_dir 5_grt.odb]

# Report timing on the global route parasitics
# A route left with overflow gives no parasitics, and the report then falls
# back to the placement estimate.
if {[catch {estimate_parasitics -global_routing}]} {
  puts "grt: the route kept overflow, timing below is on placement parasitics"
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir grt_paths.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $report_dir grt_hold.rpt]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "grt: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, hold WNS [sta::format_time $hold 1] ps"
set summary [open [file join $report_dir grt_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
close $summary
