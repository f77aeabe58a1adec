# Clock tree and post-tree repair

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {SS FF}
read_db [file join $::build_dir $::env(CTS_INPUT).odb]
set_platform_dont_use
free_hold_cells
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Estimate clock wires on M5
# The platform's clock wire estimate is about 2.7 times M5's resistance,
# which M4 and M5 carry here, so it would oversize the tree.
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer

# Read the constraints with scan_en free
read_sdc [file join $::project_dir constraints $::level.sdc]

# Build the tree
# Clusters of at most 20 sinks within 30 um keep the leaf nets short. Each
# gated branch below a clock gate gets a tree of its own.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::clock_buffer_cells \
  -root_buf $::clock_root_buffer_cell \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Upsize the crowded leaves
# BUFx8 leaves with 16 or more sinks reached 62.7 ps of clock-pin slew at
# TT against the 60 ps limit. Smaller clusters instead put more hops of the
# scan chains across leaves, and hold repair then crowded the east edge.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_L"} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  if {$sinks >= 16} {
    $inst swapMaster $leaf_master
    incr upsized
  }
}
puts "cts: $upsized leaf buffers of 16 or more sinks upsized to BUFx12"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep room beside the tree's buffers and gates
# The tree's upper buffers and the stacks' gates piled up near the middle of
# the tile (93% of one 5 um square), and every marker that the route's last
# passes could not clear stood there, each pass taking 9 minutes for one
# worker. Three sites on each side spread them.
set_placement_padding -masters [concat $::clock_buffer_cells ICGx2_ASAP7_75t_L] -left 3 -right 3
detailed_placement

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# is only known now.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the functional mode, then hold
# Setup comes first, because its rebuffering otherwise rebuilt the hold
# delay cells of scan hops as chains of up to 44 BUFx2 (86 ps over setup).
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100

# Repair hold in the functional mode, then in shift
# The scan flops check SI hold whatever scan_en is, so the functional mode
# sees every hop of the chains too, from one flop's QN to the next flop's SI.
# Neighbours in a chain often sit on different leaves of the tree, and a
# 10 ps margin put a delay cell on 6,000 of the 9,700 hops of a tile. The
# margin is 4 ps on top of the 8 ps hold uncertainty.
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 4 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_shift.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 2 -repair_tns 100
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_connect

write_db [file join $::build_dir 5_cts.odb]

# Report the tree and timing at both corners
estimate_parasitics -placement
report_clock_skew -setup > [file join $report_dir cts_skew.rpt]
report_clock_skew -hold >> [file join $report_dir cts_skew.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir cts_paths.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 3 > [file join $report_dir cts_hold.rpt]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "cts: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, hold WNS [sta::format_time $hold 1] ps"
set summary [open [file join $report_dir cts_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
close $summary
