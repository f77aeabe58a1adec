# rt_tile floorplan

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_platform_lefs
read_platform_libs {SS}
read_verilog [file join $::build_dir synth.v]
link_design rt_tile
set_platform_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area and the growth of the scan swap
# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, so the outline must
# hold the larger scan flops from the start.
set logic_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${tag}]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

# Size the core at the target utilization of the routed tile, long edge north-south
# The target holds on the routed tile, whose repair, tree and hold cells
# come on top of the netlist. The first routed tile held 68.9% of a core
# sized for 58.19% of the netlist, scan growth and taps
# (runs/rt_tile_route_1.rst), so the netlist's area grows by 1.184 to route.
set utilization 0.58
set route_growth 1.184
set aspect 1.5
set row_height 0.27

# Taps every 25 um, inside the kit's 30 um from any cell
set tap_distance 25.0
set tap_master [$db findMaster $::tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]

# Estimate the taps from a first outline, then size again with them
set cell_area [expr {$logic_area + $scan_growth}]
set core_width [expr {sqrt($route_growth * $cell_area / $utilization / $aspect)}]
set rows [expr {int(ceil($aspect * $core_width / $row_height))}]
set taps_per_row [expr {2 + int(ceil($core_width / (2.0 * $tap_distance)))}]
set tap_total [expr {$rows * $taps_per_row * $tap_area}]
set cell_area [expr {$cell_area + $tap_total}]
set core_width [expr {sqrt($route_growth * $cell_area / $utilization / $aspect)}]

# Snap the die to 0.432 um across and 2.16 um up
# 0.432 um holds whole sites and M3 and M5 tracks, and 2.16 um whole rows
# and M2 and M4 track patterns, so the pins of every copy land on the
# top's tracks whatever its orientation. The 1.08 um margin keeps the rails
# and cells clear of the pins on the east edge. The width snaps down, which
# keeps the die within the specification's outline of 15,300 um2.
set margin 1.08
set die_width [expr {0.432 * floor((2 * $margin + $core_width) / 0.432)}]
set die_height [expr {2.16 * round((2 * $margin + $aspect * $core_width) / 2.16)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan \
  -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::make_tracks_tcl

# Insert end caps and well taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $::tap_cell \
  -endcap_master $::tap_cell

# Measure the taps as inserted
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_total [expr {$tap_total + $tap_area}]
  }
}
set cell_area [expr {$logic_area + $scan_growth + $tap_total}]
set planned_utilization [expr {$cell_area / ($core_width * $core_height)}]

# Place the pins on the spine edge
source [file join [file dirname [info script]] pins_tile.tcl]

# Record the outline and how it was reached
set report [open [file join $::build_dir floorplan.rpt] w]
puts $report "level rt_tile"
puts $report "logic_area_um2 [format %.1f $logic_area]"
puts $report "flops [format %d $flop_count]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "tap_area_um2 [format %.1f $tap_total]"
puts $report "target_utilization $utilization"
puts $report "route_growth $route_growth"
puts $report "routed_estimate_um2 [format %.1f [expr {$route_growth * $cell_area}]]"
puts $report "aspect_ratio $aspect"
puts $report "core_margin_um $margin"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "planned_utilization [format %.4f $planned_utilization]"
puts $report "tap_distance_um $tap_distance"
close $report
puts "floorplan: cells [format %.0f $logic_area] um2, scan growth [format %.0f $scan_growth] um2 for $flop_count flops"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, [format %.0f [expr {$die_width * $die_height}]] um2"
puts "floorplan: netlist utilization [format %.1f [expr {100 * $planned_utilization}]]%, routed estimate [format %.1f [expr {100 * $route_growth * $planned_utilization}]]%"

write_db [file join $::build_dir 2_floorplan.odb]
