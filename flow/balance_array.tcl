# Top clock balance between the tiles and the spine, at both corners

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

# Load the slow and the fast corner
# Only clk is defined while the branches are measured, so the AXI registers
# are one more gated branch of clk and no generated clock mixes the corners.
read_platform_libs {SS FF}
read_db [file join $::build_dir 5_cts_tree.odb]
set_platform_dont_use
set_platform_rc
set_wire_rc -clock -layer M5
set report_dir [file join $::build_dir reports]
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set corners {SS FF}
create_clock -name clk -period 1041.667 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure latencies as the port budgets do
source /opt/signoff/sdc.tcl

source [file join $::project_dir flow clock_balance.tcl]

# Balance every branch on the tile registers, in two rounds
# The second round takes up the wire and slew that the stage figures leave
# out.
foreach round {1 2} {
  balance_branches "round $round"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
lassign [report_balance "balanced"] targets means
puts "balance: $delay_cells delay cells below [array size chain] branch roots"

# List every branch with its chain and latencies
set listing [open [file join $report_dir cts_branches.rpt] w]
puts $listing [format "%-70s %6s %6s %8s %8s" root sinks stages SS_ps FF_ps]
foreach root $roots {
  set name [lindex $root 0]
  if {![dict exists $means $name]} {
    continue
  }
  set stages [expr {[info exists chain($name)] ? [llength $chain($name)] : 0}]
  puts $listing [format "%-70s %6d %6d %8.1f %8.1f" $name [llength $root_sinks($name)] $stages \
    [dict get $means $name SS] [dict get $means $name FF]]
}
close $listing

# Read the constraints with the tree built
# Setup at SS between registers is timed right with both corners loaded.
# An input's budget is not, because its reference register's latency is
# taken at the wrong corner, so the window of axi_clk_en_q is shared out in
# the global-route stage, which loads the slow corner alone.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move delay ahead of the gates whose enables come late
# A gate's clock arrives a whole chain ahead of its registers, so an enable
# that comes from far away or from a port can miss setup at the gate. Such a
# gate takes stages from behind it to ahead of it, as many as its enable
# needs to keep 20 ps of setup slack at SS. The stages ahead of a gate run
# while it is closed, so only these gates pay for them in idle power.
set enable_margin 20.0
set moved_gates 0
set moved_stages 0
foreach root $roots {
  lassign $root name pin
  if {$pin ne "GCLK" || ![info exists chain($name)] || [llength $chain($name)] == 0} {
    continue
  }
  set enable [get_pins -quiet "$name/ENA"]
  if {[llength $enable] == 0} {
    error "balance: no enable pin found on $name"
  }
  set path [lindex [find_timing_paths -to $enable -path_delay max -corner SS] 0]
  if {$path eq ""} {
    continue
  }
  set slack [get_property $path slack]
  if {$slack >= $enable_margin} {
    continue
  }
  set have [llength $chain($name)]
  set count [expr {min($have, int(ceil(($enable_margin - $slack) / $stage_delay(SS))))}]
  set_chain $name GCLK [expr {$have - $count}]
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set driver_net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell clock_delay_[incr delay_cells]
    set buffer [odb::dbInst_create $block [$db findMaster $delay_cell] $cell]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${cell}_clk]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $driver_net
  incr moved_gates
  incr moved_stages $count
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "balance: $moved_stages stages moved ahead of $moved_gates gates for their enables"

check_placement -verbose
global_connect

write_db [file join $::build_dir 5_cts_balanced.odb]

# Report the tree
set summary [open [file join $report_dir cts_summary.rpt] w]
foreach corner $corners {
  set values {}
  dict for {name by_corner} $means {
    lappend values [dict get $by_corner $corner]
  }
  puts $summary "tile_registers_${corner}_ps [format %.1f [dict get $targets $corner]]"
  puts $summary "branch_means_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]"
}
puts $summary "delay_cells $delay_cells"
close $summary
