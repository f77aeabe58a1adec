# Route repair at the ECO's markers

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

set input_db [file join $::build_dir 6_eco.odb]
set output_db [file join $::build_dir 6_repair.odb]
set report_dir [file join $::build_dir reports]
set eco_markers [file join $report_dir eco_drc.rpt]
set drop_list [file join $::build_dir eco_dropped_pins.txt]
set repair_drop_list [file join $::build_dir repair_dropped_pins.txt]
set eco_guides [file join $::build_dir eco_route.guide]
set route_log [file join $report_dir repair_route.log]
set summary_file [file join $report_dir repair_summary.rpt]

source [file join [file dirname [info script]] route_steps.tcl]

# Run the route in a session of its own
# The router stops on DRT-1231 at a pin whose access points lie outside
# the worker that reaches it; that pin's net is unrouted too, and the
# route runs again from the ECO's database.
if {![info exists ::env(REPAIR_STEP)]} {
  if {![file exists $eco_markers]} {
    error "repair: the ECO's marker report $eco_markers is missing"
  }
  set summary [open $summary_file w]
  set report [open $eco_markers]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts $summary "eco_markers $markers"
  if {$markers == 0} {
    # Nothing to repair: the ECO's database passes on unchanged
    file copy -force $input_db $output_db
    puts $summary "router_violations skipped, no markers"
    close $summary
    exit
  }
  close $summary
  close [open $repair_drop_list w]
  set start [clock seconds]
  set ::env(REPAIR_STEP) route
  set attempts [route_until_access \
    {exec openroad -no_init -no_splash -threads $::num_cores -exit [info script] >@ stdout 2>@ stderr} \
    $route_log $repair_drop_list repair]
  set summary [open $summary_file a]
  puts $summary "route_attempts $attempts"
  puts $summary "minutes [expr {([clock seconds] - $start) / 60}]"
  close $summary
  exit
}

read_platform_libs {SS}
read_db $input_db
set_platform_rc
set block [ord::get_db_block]

# Unroute the nets at the markers, and those of both drop lists
set unrouted [marker_nets $block $eco_markers]
foreach list_file [list $drop_list $repair_drop_list] {
  if {![file exists $list_file]} {
    continue
  }
  set list [open $list_file]
  foreach pin [split [string trim [read $list]] \n] {
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "repair: drop-list pin $pin is not in the design"
    }
    lappend unrouted [$iterm getNet]
  }
  close $list
}
set count 0
foreach net [lsort -unique $unrouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts "repair: unrouting [$net getName]"
    odb::dbWire_destroy $wire
    incr count
  }
}

# Route them again on the ECO's guides
remove_fillers
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
read_guides $eco_guides
set route_args {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}
proc route_repair {} {
  detailed_route \
    -output_drc [file join $::report_dir repair_drc.rpt] \
    -or_seed 42 \
    -verbose 1 \
    {*}$::route_args
}
tee -file $route_log route_repair
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file [file join $report_dir repair_antennas.rpt]
stop_on_unrouted_nets $block repair

filler_placement $::fill_cells
global_connect
check_placement -verbose
write_db $output_db

set summary [open $summary_file a]
puts $summary "unrouted_nets $count"
puts $summary "router_violations $violations"
close $summary
puts "repair: $count nets routed again, $violations router violations left"
