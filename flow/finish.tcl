# Extraction, hand-off netlist and final reports

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {SS FF}
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_route"}]
read_db [file join $::build_dir $finish_input.odb]
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Write the hand-off database, DEF and netlist
# Write them before extraction. extract_parasitics rewrites every routed wire
# in its own order and drops the router's patches, which leaves minimum-area
# and corner-spacing errors in the database and the GDS.
write_db [file join $::build_dir final.odb]
write_def [file join $::build_dir final.def]
write_verilog [file join $::build_dir final.v]
write_verilog -include_pwr_gnd [file join $::build_dir final_pg.v]

# Extract parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [file join $::build_dir final.spef]

# Report timing in the functional mode on the extracted parasitics
# Sign-off times every mode and corner on its own. This report is the
# flow's quick look at both corners together.
set ::clock_tree_built 1
read_spef [file join $::build_dir final.spef]
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir final_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > [file join $report_dir final_hold.rpt]
report_clock_skew -setup > [file join $report_dir final_skew.rpt]
report_clock_skew -hold >> [file join $report_dir final_skew.rpt]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "final: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, hold WNS [sta::format_time $hold 1] ps"
set summary [open [file join $report_dir final_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
close $summary
