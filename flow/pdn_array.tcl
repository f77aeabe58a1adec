# rt_array power grid

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_db [file join $::build_dir 2_floorplan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the tiles to VDD_RT and every other cell to VDD
# The first rule that matches a pin wins, so the tile rule comes first.
add_global_connection -net VDD_RT -inst_pattern {^u_tile[0-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RT

# Find the spine between the tile columns
set spine_west 1e9
set spine_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rt_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_west [expr {min($spine_west, double([$box xMax]) / $dbu)}]
  } else {
    set spine_east [expr {max($spine_east, double([$box xMin]) / $dbu)}]
  }
}
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Keep the M5 and M6 straps 2.16 um off the west and east edges
# Without the blockages the grid runs its M6 straps out to the die edge,
# with supply pins there, and puts an M5 strap and its via stacks beside the
# ray, result and link pins. The blockages cover the edge strips of the
# channels and bands while the grid is built and are removed after it, so
# the strips stay open to signal routing.
set pin_strip [expr {round(2.16 * $dbu)}]
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rt_tile" && [$inst getOrient] eq "R0"} {
    lappend tile_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set strip_blockages {}
set gap_low [$die yMin]
foreach row [concat [lsort -integer -index 0 $tile_rows] [list [list [$die yMax] [$die yMax]]]] {
  lassign $row row_low row_high
  foreach layer {M5 M6} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend strip_blockages \
      [odb::dbObstruction_create $block $tech_layer [$die xMin] $gap_low [expr {[$die xMin] + $pin_strip}] $row_low] \
      [odb::dbObstruction_create $block $tech_layer [expr {[$die xMax] - $pin_strip}] $gap_low [$die xMax] $row_low]
  }
  set gap_low $row_high
}

# Spine and channel grid
# Rails on M1 and M2 and straps on M5 and M6 feed the spine's cells and the
# repeaters in the channels. M6 runs east-west through the channels to the
# spine, where M7 takes VDD and VSS up.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# Place VDD and VSS straps on M7 over the spine only
set m7_pitch 5.4
set m7_count [expr {int(floor(($spine_east - $spine_west - 1.0) / $m7_pitch))}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch \
  -offset [expr {$spine_west + 0.5}] -number_of_straps $m7_count -nets {VDD VSS}

# Run M8 across the whole die with all three nets
# VSS is shared, so its M8 straps join the spine's ground to the tiles'.
# VDD_RT straps also join the eight tile grids into one net.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 12.0 -offset 1.0 \
  -nets {VSS VDD VSS VDD_RT}

# Place M9 straps by region, VDD and VSS over the spine, VDD_RT and VSS over the tiles
# Each pair repeats every 8 um, so a 16 um bump covers two straps of each net.
set m9_pitch 8.0
set west_count [expr {int(floor(($spine_west - 1.0) / $m9_pitch))}]
set spine_count [expr {int(floor(($spine_east - $spine_west - 1.0) / $m9_pitch))}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch $m9_pitch \
  -offset 1.0 -number_of_straps $west_count -nets {VDD_RT VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch $m9_pitch \
  -offset [expr {$spine_west + 0.5}] -number_of_straps $spine_count -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch $m9_pitch \
  -offset [expr {$spine_east + 1.0}] -number_of_straps $west_count -nets {VDD_RT VSS}

# Connect the layers
# Cut pitches keep V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile grid, M7 straps landing on the tile M6 pins
define_pdn_grid -name tiles -macro -cells rt_tile -voltage_domains CORE \
  -grid_over_boundary -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0 \
  -nets {VDD_RT VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen
foreach blockage $strip_blockages {
  odb::dbObstruction_destroy $blockage
}

# Check that every supply is one connected net
foreach net {VDD VDD_RT VSS} {
  check_power_grid -net $net
}

# Place the pins by edge, clear of the straps
source [file join [file dirname [info script]] pins_array.tcl]

# Write the bump feed points for sign-off
# Bumps sit on a 50 um array with one column over the spine centre. Rows
# alternate VDD and VSS over the spine and VDD_RT and VSS over the tiles,
# and neighbouring columns start with the other net. Each bump feeds every
# M9 strap of its net under its 16 um pad.
set pad 16.0
set bump_pitch 50.0
set spine_centre [expr {($spine_west + $spine_east) / 2.0}]
set first_column [expr {$spine_centre - $bump_pitch * floor(($spine_centre - $pad / 2) / $bump_pitch)}]
set first_row [expr {fmod($die_height / 2.0 - $bump_pitch / 2.0, $bump_pitch)}]
if {$first_row < $pad / 2} {
  set first_row [expr {$first_row + $bump_pitch}]
}
array unset m9_straps
foreach net {VDD VDD_RT VSS} {
  set m9_straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend m9_straps($net) [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set m9_straps($net) [lsort -real -unique $m9_straps($net)]
}
array unset sources
set bumps 0
set column 0
for {set x $first_column} {$x <= $die_width - $pad / 2} {set x [expr {$x + $bump_pitch}]} {
  set over_spine [expr {$x > $spine_west && $x < $spine_east}]
  set row 0
  for {set y $first_row} {$y <= $die_height - $pad / 2} {set y [expr {$y + $bump_pitch}]} {
    set supply [expr {$over_spine ? "VDD" : "VDD_RT"}]
    set net [expr {($row + $column) % 2 == 0 ? $supply : "VSS"}]
    set points 0
    foreach strap $m9_straps($net) {
      if {abs($strap - $x) <= $pad / 2} {
        lappend sources($net) [format {["M9", %.3f, %.3f]} $strap $y]
        incr points
      }
    }
    if {$points == 0} {
      error "pdn: no M9 strap of $net under the bump at $x $y"
    }
    incr bumps
    incr row
  }
  incr column
}
set fragment [open [file join $::build_dir power_sources.toml] w]
puts $fragment "# Bump feed points of rt_array on M9, written by flow/pdn_array.tcl"
foreach net {VDD VDD_RT VSS} {
  puts $fragment "sources.$net = \[[join $sources($net) {, }]\]"
}
close $fragment
puts "pdn: $bumps bumps, feed points VDD [llength $sources(VDD)], VDD_RT [llength $sources(VDD_RT)], VSS [llength $sources(VSS)]"

write_db [file join $::build_dir 3_pdn.odb]
