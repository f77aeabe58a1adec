# Top hold repair, at the fast corner alone

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {FF}
read_db [file join $::build_dir 5_cts_balanced.odb]
set_platform_dont_use
free_hold_cells
set_platform_rc
set_wire_rc -clock -layer M5
set report_dir [file join $::build_dir reports]

# Keep hold cells off the s_axi_clk_en path
# The global-route stage shares this path's window between setup and hold
# by the register's clock chain. A delay cell on the data side only widens
# the gap between the path's early and late delays, which the window pays.
set phase_d [[ord::get_db_block] findITerm {axi_clk_en_q$_DFF_P_/D}]
if {$phase_d eq "NULL"} {
  error "hold: no axi_clk_en_q register"
}
set phase_net [$phase_d getNet]
set phase_driver [[$phase_net getFirstOutput] getInst]
set phase_port_net [[$phase_driver findITerm A] getNet]
if {[llength [$phase_port_net getBTerms]] != 1} {
  error "hold: axi_clk_en_q is not one buffer from s_axi_clk_en"
}
$phase_net setDoNotTouch 1
$phase_port_net setDoNotTouch 1
$phase_driver setDoNotTouch 1
puts "hold: [$phase_driver getName] and its nets kept free of hold cells"

# Repair hold in the functional mode
# The scan flops check hold on SI whatever scan_en is, so this mode holds
# every scan hop too, though a hop between branches passes a lock-up latch.
# The margin is 14 ps on top of the 8 ps hold uncertainty: with 4 ps, 1,072
# endpoints of the routed top missed hold at FF by up to 10 ps, because the
# routed wires came out shorter than this stage's placement estimate.
# The wires are estimated before the constraints are read: with one corner
# loaded the port budgets count from the mean clock arrival as a number,
# taken when the constraints are read. Read before any estimate, the mean
# came out 180 ps at FF instead of 375 ps, and hold repair put about 2,500
# false delay cells behind the clk inputs.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 14 -repair_tns 100 -max_buffer_percent 40
puts "hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold cells added"

# Repair hold on the scan inputs
# The functional modes hold scan_in at 0, so the paths from the scan inputs
# to the chain heads are timed in shift alone. The shift constraints cannot
# be read over these, because OpenSTA keeps the input delays that reference
# the mean arrival, so the scan inputs get the shift mode's hold budget
# here, from zero, and the scan hops stay timed as in the functional mode.
unset_case_analysis [get_ports scan_in*]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 14 -repair_tns 100 -max_buffer_percent 40
puts "hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold cells added on the scan inputs"
detailed_placement
check_placement -verbose
global_connect

write_db [file join $::build_dir 5_cts.odb]

# Report hold at the fast corner
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > [file join $report_dir cts_hold.rpt]
set hold [sta::worst_slack_cmd min]
puts "hold: hold WNS [sta::format_time $hold 1] ps at FF"
set summary [open [file join $report_dir cts_summary.rpt] a]
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
close $summary
