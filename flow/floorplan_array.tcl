# rt_array floorplan

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_platform_lefs
read_platform_libs {SS}
read_verilog [file join $::build_dir synth.v]
link_design rt_array
set_platform_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles by master, sorted by name
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rt_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 rt_tile instances, found [llength $tiles]"
}
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Count routing tracks per micron in each direction
set vertical_tracks 0.0
foreach layer {M3 M5 M7} {
  set vertical_tracks [expr {$vertical_tracks + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
set horizontal_tracks 0.0
foreach layer {M4 M6} {
  set horizontal_tracks [expr {$horizontal_tracks + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
set bus_share 0.6

# Size the spine from the wires that cross it between two tile rows
# The specification counted about 1,050 (the node bus, one merged bus each
# of node requests, leaf requests and results, the ray and hit buses, scan
# and control). The placed top crosses 1,892 to 1,946 at the three row
# boundaries, with the row registers' copies of the node bus, the tile scan
# chains and the per-tile links (scripts/check_floorplan.py counts them), so
# the larger figure sizes the spine. The wires may take 60% of the vertical
# tracks of M3, M5 and M7, and the rest is left to the spine's own logic and
# the power straps.
set crossing_wires 1950
set cut_width [expr {$crossing_wires / ($vertical_tracks * $bus_share)}]

# Check the spine against its own cells, scan flops included
# The spine must hold them at 40% so that repair, the clock tree and the
# isolation clamps beside the tile pins still find room.
set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${tag}]
  }
  set top_cell_area [expr {$top_cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the channels from the ray bus
# Half of the ray bus runs east through each of the two northern channels
# on M4 and M6, at 60% of their tracks.
set ray_wires 0
foreach bterm [$block getBTerms] {
  if {[string match ray_in_* [$bterm getName]]} {
    incr ray_wires
  }
}
set channel [expr {2.16 * ceil(($ray_wires + 1) / 2 / ($horizontal_tracks * $bus_share) / 2.16)}]

# Widen the channels until their mouths hold the pins at half the tracks
# With pins on neighbouring tracks the router left about 100 shorts and
# end-of-line markers at the west and east pins. Each mouth keeps 0.5 um off
# the tile corners. The pins also leave free the tracks of every M6 strap
# pair that crosses a mouth, on M4 too, since the pin placer blocks an
# interval on every layer. A pair of the grid is 0.672 um high every 5.4 um,
# or 0.848 um with the wide-metal spacing and half a pin on either side.
set mouth_pins [expr {($ray_wires + 1) / 2}]
foreach pattern {result_* leaf_req_* hit_ret_*} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  set mouth_pins [expr {max($mouth_pins, $count)}]
}
set strap_pitch 5.4
set strap_band 0.848
while {1} {
  set mouth [expr {$channel - 1.0}]
  set mouth_straps [expr {floor($mouth / $strap_pitch) + 1}]
  set mouth_slots [expr {int(($mouth - $mouth_straps * $strap_band) * $horizontal_tracks / 2.0)}]
  if {$mouth_slots >= $mouth_pins} {
    break
  }
  set channel [expr {$channel + 2.16}]
}

# Size the bands from the pins that do not fit over the spine
# North and south pins sit on M5 and M7 at half their tracks. Those beyond
# the spine's width turn into the band on M4 and M6, half on each side.
set spine_pins_per_um [expr {(double($dbu) / [[$tech findLayer M5] getPitch] + double($dbu) / [[$tech findLayer M7] getPitch]) / 2.0}]
set edge_pins(north) 0
set edge_pins(south) 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match node_* $name]} {
    incr edge_pins(north)
  } elseif {[regexp {^(s_axi_|irq|rst_n|rt_pwr_|scan_|test_mode)} $name]} {
    incr edge_pins(south)
  }
}

# Settle the spine width, then the bands that depend on it
set cell_width 0.0
set spine_width [expr {0.864 * ceil($cut_width / 0.864)}]
set band 2.16
for {set pass 0} {$pass < 2} {incr pass} {
  set die_height [expr {4 * $tile_height + 3 * $channel + 2 * $band}]
  set cell_width [expr {$top_cell_area / 0.4 / $die_height}]
  set spine_width [expr {0.864 * ceil(max($cut_width, $cell_width) / 0.864)}]
  set band 2.16
  foreach edge {north south} {
    set spill [expr {max(0.0, $edge_pins($edge) - $spine_pins_per_um * $spine_width) / 2.0}]
    set band [expr {max($band, 2.16 * ceil($spill / ($horizontal_tracks * $bus_share) / 2.16))}]
  }
}
set die_height [expr {4 * $tile_height + 3 * $channel + 2 * $band}]
set die_width [expr {2 * $tile_width + $spine_width}]

# Keep the core 1.08 um inside the north and south edges
# A rail on the die edge would lose its vias and be left unconnected.
set core_inset 1.08
initialize_floorplan \
  -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $::make_tracks_tcl

# Place the tiles, west column as drawn and east column mirrored
# The mirrored copies face their pins west to the spine. Every origin is on
# the 2.16 um step of the tile outline, so the pins of both columns meet
# the same M2 and M4 tracks.
set spine_west $tile_width
set spine_east [expr {$tile_width + $spine_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$die_height - $band - ($row + 1) * $tile_height - $row * $channel}]
  place_macro -macro_name [lindex $tiles $row] -location [list 0 $y] -orientation R0 -exact
  place_macro -macro_name [lindex $tiles [expr {$row + 4}]] -location [list $spine_east $y] -orientation MY -exact
}
foreach name $tiles {
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the tiles and insert taps
# The halo keeps cells 1.08 um off the tile edges, clear of the tile pins.
set tile_halo 1.08
set tap_distance 25
tapcell \
  -distance $tap_distance \
  -tapcell_master $::tap_cell \
  -endcap_master $::tap_cell \
  -halo_width_x $tile_halo \
  -halo_width_y $tile_halo

# Keep logic out of the channels and bands beside the tiles
# They carry the ray, result and link buses to the spine. The blockages are
# soft, so only global placement keeps out, and the port buffers and
# repeaters still legalize there. Without them the ray dispatch registers
# crowd the west channel mouths beyond what legalization can spread.
set soft_blockages 0
set columns [list [list 0 $spine_west] [list $spine_east $die_width]]
set gaps [list [list [expr {$die_height - $band}] $die_height] [list 0 $band]]
for {set row 0} {$row < 3} {incr row} {
  set top [expr {$die_height - $band - ($row + 1) * $tile_height - $row * $channel}]
  lappend gaps [list [expr {$top - $channel}] $top]
}
foreach gap $gaps {
  foreach column $columns {
    set blockage [odb::dbBlockage_create $block \
      [expr {round([lindex $column 0] * $dbu)}] [expr {round([lindex $gap 0] * $dbu)}] \
      [expr {round([lindex $column 1] * $dbu)}] [expr {round([lindex $gap 1] * $dbu)}]]
    $blockage setSoft
    incr soft_blockages
  }
}

# Record the outline and how it was reached
set report [open [file join $::build_dir floorplan.rpt] w]
puts $report "level rt_array"
puts $report "tile_um [format %.3f $tile_width] [format %.3f $tile_height]"
puts $report "vertical_tracks_per_um [format %.1f $vertical_tracks]"
puts $report "horizontal_tracks_per_um [format %.1f $horizontal_tracks]"
puts $report "bus_share $bus_share"
puts $report "crossing_wires $crossing_wires"
puts $report "cut_width_um [format %.2f $cut_width]"
puts $report "top_cell_area_um2 [format %.1f $top_cell_area]"
puts $report "cell_width_um [format %.2f $cell_width]"
puts $report "spine_width_um [format %.3f $spine_width]"
puts $report "ray_wires $ray_wires"
puts $report "mouth_pins $mouth_pins"
puts $report "mouth_slots $mouth_slots"
puts $report "channel_um $channel"
puts $report "north_pins $edge_pins(north)"
puts $report "south_pins $edge_pins(south)"
puts $report "band_um $band"
puts $report "tile_halo_um $tile_halo"
puts $report "soft_blockages $soft_blockages"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "tap_distance_um $tap_distance"
close $report
puts "floorplan: spine [format %.2f $spine_width] um (cut [format %.2f $cut_width], cells [format %.2f $cell_width]), channels $channel um, bands $band um"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

write_db [file join $::build_dir 2_floorplan.odb]
