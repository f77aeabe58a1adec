# Top global route and setup repair, at the slow corner alone

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_phase.tcl]
set_thread_count $::num_cores

# Load the slow corner only
# clk_axi is generated from clk, and with two corners loaded its latency
# mixes them. Hold was repaired after the tree in a session of the fast
# corner.
read_platform_libs {SS}
read_db [file join $::build_dir 5_cts.odb]
set_platform_dont_use
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Share the window of axi_clk_en_q between setup and hold
# Its budget counts from the mean arrival through a reference register,
# with no common clock path, so the derates on both clock paths narrow its
# window of setup and hold slack. The chain below its own root is
# lengthened or shortened by whole stages until setup and hold slack at SS
# are as even as a stage allows, once on the placement and again on the
# final global route, since the routes move both clock paths.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set phase_d [get_pins -of_objects [get_cells {axi_clk_en_q*}] -filter "direction == input && name == D"]
proc phase_slack {kind} {
  set path [lindex [find_timing_paths -from [get_ports s_axi_clk_en] -to $::phase_d -path_delay $kind] 0]
  if {$path eq ""} {
    error "grt: no path from s_axi_clk_en"
  }
  return [get_property $path slack]
}
# Bound of the register's clock against the mean arrival of clk at SS
# Sign-off holds every register on a port path within 5% of the period
# (52.1 ps) of the mean at every corner. Sharing the window alone left
# axi_clk_en_q 56.6 ps ahead of the mean at SS, and also past the bound at
# TT and FF (runs/rt_array_route_8.rst), so the shift is clipped to 46 ps
# of the mean at SS, which keeps 6 ps for the detailed route; the offset
# shrinks with the delays at TT and FF. At 40 ps a development run ended
# 22.7 ps ahead of the mean with 4.2 ps of hold at SS, since a stage moved
# the clock by about 18 ps, against 40.5 ps ahead and 23.0 ps of hold.
set phase_skew_bound 46.0
proc share_phase_window {parasitics} {
  set stage_delay 17.7
  set moved 0
  for {set step 0} {$step < 4} {incr step} {
    set setup [phase_slack max]
    set hold [phase_slack min]
    set offset [phase_offset]
    # Each move measures the delay of a stage, which the clip then uses
    if {$moved != 0} {
      set stage_delay [expr {max(10.0, ($offset - $last_offset) / $moved)}]
    }
    set last_offset $offset
    set shift [expr {int(round(($hold - $setup) / 2.0 / $stage_delay))}]
    set latest [expr {int(floor(($::phase_skew_bound - $offset) / $stage_delay))}]
    set earliest [expr {int(ceil((-$::phase_skew_bound - $offset) / $stage_delay))}]
    set shift [expr {min(max($shift, $earliest), $latest)}]
    puts "grt: axi_clk_en_q setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, clock [format %+.1f $offset] ps from the mean at SS"
    set moved $shift
    if {$shift == 0} {
      break
    }

    # Add stages next to the register, or take the last ones off
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    move_phase $shift
    detailed_placement
    if {$parasitics eq "global_routing"} {
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
  }
}
share_phase_window placement

# Set the routing layers and their capacity
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
# A quarter of each layer held back left the spine channel beside the
# response buffer at the router's limit: the first route of the split
# node response stems needed 18 extra iterations to clear its overflow,
# and the incremental route after the first closing repair ended in
# GRT-0116 (runs/rt_array_route_12.rst). A fifth is held back.
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.20

# Read the constraints, so that the router knows the clock nets
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]

# Route
set congestion_report [file join $report_dir grt_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# Repair slew and load with scan_en free
# Under the functional mode's case analysis the scan enable tree is a
# constant, and repair_design leaves its slew alone. The tree step moved the
# tile clock gates and split the largest ones after the enable tree was
# buffered. The routed top came out up to 4 ps over the 320 ps slew limit
# and 3 fF over the capacitance limit after repair with 5% margins, so 15%
# is kept.
# The tile views give their pins no transition limit, so the repair left
# ray bus nets with 2.3 ns of slew at the tile pins, and sign-off holds
# every pin to 320 ps.
set_max_transition 320 [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

# Balance the branches again on the global route
# The tree stage balances on the placement estimate, on which the north
# row's spine nets came out about 150 ps faster than on the global route
# after repair, so that the whole row captured late (runs/rt_array_route_5.rst).
# Each branch's chain of delay cells is set again here on the route's
# parasitics at SS, from the same cell family as the tile's tree.
set corners {SS}
source [file join $::project_dir flow clock_balance.tcl]
# The second round takes up the wire of the first round's new stages.
find_chains
foreach round {1 2} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  balance_branches "global route, round $round"
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}
# The delay cells are added through the database, and repair_timing then
# stops on EST-0104 (inconsistent parasitics state) unless the estimate is
# built again from the placement first.
estimate_parasitics -placement
estimate_parasitics -global_routing
lassign [report_balance "rebalanced on the global route"] targets means
puts "grt: $delay_cells delay cells after the balance on the global route"

# Repair setup on the global route parasitics
# Every cell of the hold stage is kept through setup repair: setup repair
# had swapped one on a node_rsp_data net for a fast buffer, because the
# same net feeds a spine bus register whose setup was short, and the
# response buffer's registers then missed hold by 107.9 ps
# (runs/rt_array_route_5.rst). Kept, the cell left the bus register 46.8 ps
# short of setup at global route, which the routed ECO repairs at SS on the
# extracted wires. Keeping only the cells with no setup miss behind them
# stopped the global router on GRT-0228 in the second repair below
# (runs/rt_array_route_6.rst).
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc kept_hold_cells {} {
  return [get_cells -quiet hold*]
}
set hold_stage_cells [kept_hold_cells]
puts "grt: [llength $hold_stage_cells] of [llength [get_cells -quiet hold*]] hold stage cells kept through setup repair"
set_dont_touch $hold_stage_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_touch $hold_stage_cells

# Repair hold at the slow corner too
# Paths from the tiles' outputs into the spine missed hold at SS by up to
# 160 ps after repair at FF alone, because the skew between the two trees
# grows with the corner's delays. Routed wires came out shorter than the
# estimate here, so the margin is 8 ps as in the tile.
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 8 -repair_tns 100
puts "grt: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] hold cells added at SS"

# Legalize the repair cells and route the nets they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Repair again on the nets that the legalization routed anew
# The top met setup after repair and then missed by 88.5 ps once the repair
# cells were legalized and their nets routed again, with node response
# nets of up to 128 fF whose far loads saw over 900 ps of slew.
# One round repairs slew and setup (and, if asked, hold at SS) with every
# hold-stage cell kept, legalizes, and routes the changed nets.
proc repair_on_routes {hold} {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  set hold_stage_cells [kept_hold_cells]
  set_dont_touch $hold_stage_cells
  repair_timing -setup -setup_margin 0 -repair_tns 100
  unset_dont_touch $hold_stage_cells
  if {$hold} {
    repair_timing -hold -hold_margin 8 -repair_tns 100
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_report
}
estimate_parasitics -global_routing
repair_on_routes 0

# Share the window of axi_clk_en_q on the final global route
estimate_parasitics -global_routing
share_phase_window global_routing

# Close on the final routes
# Each repair above timed the nets that it changed on its own estimate, and
# the incremental route that followed it routed them for real. On the
# repaired RTL (runs/rt_array_route_10.rst) the last repair ended at +0.4 ps and
# the stage then reported -72.1 ps on the final routes: node response nets
# into the spine bus register, driven by an AND3x1 through 18.3 fF at
# 294 ps of slew, and a tile's scan output through weak buffers. Up to three
# rounds repair slew, setup and (at SS) hold again on the routes as they
# now stand, and route the changed nets, until setup is met.
for {set round 1} {$round <= 3} {incr round} {
  set wns [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "grt: closing round $round on setup [sta::format_time $wns 1] ps, hold [sta::format_time $hold 1] ps at SS"
  if {$wns >= 0 && $hold >= 0} {
    break
  }
  # The window share edits the clock through the database, so the estimate
  # is built again from the placement first (EST-0104 otherwise).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_on_routes 1
  estimate_parasitics -global_routing
}

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_guides [file join $::build_dir route.guide]
write_db [file join $::build_dir 5_grt.odb]

# Report timing on the global route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir grt_paths.rpt]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "grt: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, hold WNS [sta::format_time $hold 1] ps at SS"
set summary [open [file join $report_dir grt_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ss_ps [sta::format_time $hold 1]"
close $summary
