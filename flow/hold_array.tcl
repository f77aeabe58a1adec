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

# Split the data input stems by destination
# Each data input port drives one port buffer, and where that buffer feeds
# both registers and logic, the registers (the response buffer's entries,
# behind node_rsp_data) need hold delay at FF while the logic (the bypass
# into the spine bus register) is short of setup at SS. Hold repair puts its
# delay on the first driver along the path that has a failing load, which
# is the port itself, so the delay sat on the stem that both share, and
# each routed ECO round's hold repair at FF undid its setup repair at SS
# (runs/rt_array_route_11.rst). The port nets are kept from every repair,
# and a hold delay cell at the registers' centre drives the registers
# alone, so that hold delay lands on the register branch. A plain buffer
# there left most branches to hold repair, and the two cells on each of
# the 411 branches overflowed the global route in the spine channel
# around the response buffer (total overflow 250, runs/rt_array_route_12.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_cell HB4xp67_ASAP7_75t_R
set data_inputs {}
set kept_stems 0
set split_stems 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(node_|ray_in_|result_|leaf_req_|hit_ret_)} $name]} {
    continue
  }
  lappend data_inputs $name
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set stem [[lindex $loads 0] getInst]
  if {![string match BUF* [[$stem getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_stems
  set registers {}
  set others 0
  set x 0
  set y 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$stem getName]/Y]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
      lappend registers $pin
    } else {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others == 0} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ suffix
  set count [llength $registers]
  insert_buffer -buffer_cell $split_cell -net [get_nets -of_objects [get_pins [$stem getName]/Y]] \
    -load_pins $registers -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name stem_split_$suffix -net_name stem_split_$suffix
  incr split_stems
}
puts "hold: [llength $data_inputs] data inputs, $kept_stems port nets kept from repair, $split_stems stems split at their registers"
if {$kept_stems == 0} {
  error "hold: no data input drives a single port buffer"
}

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
# The response buffer's entries take node_rsp_data with 60 ps more hold
# margin. On the routed top their clock came out 45 ps later against the
# mean arrival than on this stage's estimate, and the wire from the port
# 26 ps faster, so that they missed hold by up to 27.9 ps at FF where this
# stage had seen 51 ps of slack (runs/rt_array_route_11.rst). Delay added
# here is legalized with the placement, while the routed ECO must fit its
# cells between the entries' 4,096 registers. The setup slack of these
# paths at SS is about 400 ps. The budget comes back before the report.
set response_inputs [get_ports node_rsp_data*]
set response_guard 60
if {![string is double -strict $::budget_origin(clk)]} {
  error "hold: the port budgets do not count from the mean arrival as a number"
}
set_input_delay -clock clk -min [expr {$::budget_origin(clk) - $response_guard}] $response_inputs
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 14 -repair_tns 100 -max_buffer_percent 40
puts "hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold cells added"
set_input_delay -clock clk -min $::budget_origin(clk) $response_inputs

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
