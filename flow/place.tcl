# Placement

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_platform_libs {SS}
read_db [file join $::build_dir 3_scan.odb]
set_platform_dont_use
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Read the constraints with scan_en free
# Repair then sees scan_en and the shift paths as well, so the scan enable
# tree is buffered here. The functional case analysis is added for the report.
read_sdc [file join $::project_dir constraints $::level.sdc]

# Set the routing layers of the level
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25

# Spread the cells
# The target density sits a few points above the floorplan's utilization,
# so cells stay spread for the repair buffers and the clock tree to come.
# The top places by timing alone. Its routability estimate counts every
# layer that a tile blocks as congested over the tile.
if {$::level eq "rt_array"} {
  global_placement -timing_driven -density 0.60
} else {
  # Measure the utilization of the free core
  # At a fixed density of 0.66 on the 58% outline, the cells packed against
  # the pin edge and left the west fifth of the tile empty.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set movable_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isFixed]} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set movable_area [expr {$movable_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set density [expr {$movable_area / ($core_area - $fixed_area) + 0.08}]
  puts "place: [format %.1f $movable_area] um2 of movable cells in [format %.1f [expr {$core_area - $fixed_area}]] um2, target density [format %.3f $density]"
  global_placement -timing_driven -routability_driven -density $density
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::buffer_cell
repair_design -slew_margin 10 -cap_margin 10

# Legalize before timing repair
detailed_placement

# Repair setup in the functional mode by sizing, Vt swap and buffering
# Synthesis maps logic to RVT. Repair may move a cell to LVT or SLVT where a
# path needs it, which is the Vt plan, and the SLVT share is counted below.
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legalize and tidy, then connect the new cells to the supplies
detailed_placement
improve_placement
check_placement -verbose
global_connect

write_db [file join $::build_dir 4_place.odb]

# Report timing in the functional mode at the slow corner
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir place_paths.rpt]
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format end > [file join $report_dir place_endpoints.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $report_dir place_hold.rpt]

# Group the failing endpoints by module
set failing_report [file join $report_dir place_failing.rpt]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format end > $failing_report
array unset module_count
array unset module_worst
set handle [open $failing_report r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> instance slack]} {
    continue
  }
  set parts [split $instance .]
  set module [lindex $parts 0]
  if {[llength $parts] > 2 && [regexp {^(u_|g_)} [lindex $parts 1]]} {
    set module [join [lrange $parts 0 1] .]
  }
  if {![info exists module_count($module)]} {
    set module_count($module) 0
    set module_worst($module) 0
  }
  incr module_count($module)
  set module_worst($module) [expr {min($module_worst($module), $slack)}]
}
close $handle
set modules [lsort -command {apply {{left right} {
  expr {$::module_worst($left) < $::module_worst($right) ? -1 : 1}
}}} [array names module_count]]
set module_report [open [file join $report_dir place_modules.rpt] w]
puts $module_report [format "%-48s %10s %10s" module endpoints "worst ps"]
foreach module $modules {
  puts $module_report [format "%-48s %10d %10.1f" $module $module_count($module) $module_worst($module)]
}
close $module_report
puts "place: failing endpoints in [llength $modules] modules, worst first:"
foreach module [lrange $modules 0 9] {
  puts [format "place:   %-48s %6d endpoints, worst %.1f ps" $module $module_count($module) $module_worst($module)]
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "place: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps, hold WNS [sta::format_time $hold 1] ps"

# Count the placed cells and their share of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set taps 0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set tile_area [expr {$tile_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "place: [format %.1f [expr {100.0 * $slvt / max(1, $cells + $taps)}]]% of the cells are SLVT ($slvt)"
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $tile_area) / $core_area}]
puts "place: $cells cells and $taps taps, [format %.1f $cell_area] um2, utilization [format %.1f [expr {100 * $utilization}]]%"
set free_utilization [expr {$cell_area / ($core_area - $tile_area)}]
if {$tile_area > 0} {
  puts "place: cells fill [format %.1f [expr {100 * $free_utilization}]]% of the core outside the tiles"
}

# Estimate congestion with a global route
# Five rounds of rip-up are enough for an estimate. A congested top can
# spend an hour in the default fifty.
set congestion_report [file join $report_dir place_congestion.rpt]
file delete -force $congestion_report
global_route -congestion_iterations 5 -congestion_report_file $congestion_report \
  -allow_congestion -verbose
set overflow_cells 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report r]
  foreach line [split [read $handle] "\n"] {
    if {[string match "*violation*" $line]} {
      incr overflow_cells
    }
  }
  close $handle
}
puts "place: [format %d $overflow_cells] congested global route cells"

# Keep the figures for the run table
set summary [open [file join $report_dir place_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
puts $summary "hold_wns_ps [sta::format_time $hold 1]"
puts $summary "cells $cells"
puts $summary "taps $taps"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization [format %.4f $utilization]"
if {$tile_area > 0} {
  puts $summary "utilization_outside_tiles [format %.4f $free_utilization]"
}
puts $summary "congested_gcells $overflow_cells"
close $summary
