# rt_array pins

# Sort the signal ports into edges
# A port that matches no edge stops the run.
set edge_patterns {
  north {node_req_* node_rsp_*}
  west_ray {ray_in_*}
  west_clock {clk}
  west_result {result_*}
  east_leaf {leaf_req_*}
  east_hit {hit_ret_*}
  south {s_axi_* irq rst_n rt_pwr_req rt_pwr_good scan_en test_mode scan_in* scan_out*}
}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
array unset edge_ports
set sorted {}
foreach {edge patterns} $edge_patterns {
  set edge_ports($edge) {}
  foreach port $signal_ports {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $port ni $sorted} {
        lappend edge_ports($edge) $port
        lappend sorted $port
      }
    }
  }
  set edge_ports($edge) [lsort -dictionary $edge_ports($edge)]
}
if {[llength $sorted] != [llength $signal_ports]} {
  set missing {}
  foreach port $signal_ports {
    if {$port ni $sorted} {
      lappend missing $port
    }
  }
  error "pins: ports on no edge: [lrange $missing 0 9]"
}

# Span a list of ports along the spine, centred on it
# Pins take at most half of the M5 and M7 tracks, and never less than the
# spine's width.
set spine_pins_per_um 0.0
foreach layer {M5 M7} {
  set spine_pins_per_um [expr {$spine_pins_per_um + $dbu / 2.0 / [[[ord::get_db_tech] findLayer $layer] getPitch]}]
}
proc spine_span {ports} {
  global spine_west spine_east spine_pins_per_um
  set length [expr {max($spine_east - $spine_west, [llength $ports] / $spine_pins_per_um)}]
  set centre [expr {($spine_west + $spine_east) / 2.0}]
  return [list [expr {$centre - $length / 2.0}] [expr {$centre + $length / 2.0}]]
}

# Node ports on the north edge over the spine
lassign [spine_span $edge_ports(north)] low high
set_io_pin_constraint -pin_names $edge_ports(north) -region top:$low-$high

# AXI4-Lite, reset, power and scan on the south edge
lassign [spine_span $edge_ports(south)] low high
set_io_pin_constraint -pin_names $edge_ports(south) -region bottom:$low-$high

# Ray, result and clock pins on the west edge opposite the channels
# The ray bus is split over the two northern channels, the clock enters in
# the middle channel and the results leave through the southern one. Bits k
# and k + 136 of the ray feed one beat multiplexer in the dispatch, so they
# share a channel, and no beat net has to cross a tile. Each range keeps
# 0.5 um off the tile corners.
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rt_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend tile_rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set tile_rows [lsort -real -decreasing -index 0 $tile_rows]
proc channel_range {index} {
  global tile_rows
  set top [lindex $tile_rows $index 0]
  set bottom [lindex $tile_rows [expr {$index + 1}] 1]
  return "[expr {$bottom + 0.5}]-[expr {$top - 0.5}]"
}
set ray_data [lsearch -all -inline $edge_ports(west_ray) {ray_in_data*}]
set ray_beat [expr {[llength $ray_data] / 2}]
set ray_north {}
set ray_south {}
foreach port $edge_ports(west_ray) {
  if {[regexp {^ray_in_data\[(\d+)\]$} $port -> bit] && ($bit % $ray_beat) >= $ray_beat / 2} {
    lappend ray_south $port
  } else {
    lappend ray_north $port
  }
}
set_io_pin_constraint -pin_names $ray_north -region left:[channel_range 0]
set_io_pin_constraint -pin_names $ray_south -region left:[channel_range 1]
set_io_pin_constraint -pin_names $edge_ports(west_result) -region left:[channel_range 2]

# Triangle links on the east edge opposite the channels
# Leaf requests, like results, leave the row merge chain after its southern
# stage, so they take the southern channel. Hit returns go to every tile and
# enter in the middle channel.
set_io_pin_constraint -pin_names $edge_ports(east_leaf) -region right:[channel_range 2]
set_io_pin_constraint -pin_names $edge_ports(east_hit) -region right:[channel_range 1]

# Put the clock in the middle of the middle channel
lassign [split [channel_range 1] -] low high
place_pin -pin_name clk -layer M4 -location [list 0 [expr {($low + $high) / 2.0}]] \
  -pin_size {0.216 0.024} -force_to_die_boundary

# Leave the tracks of the M6 straps free at the west and east edges
# Every strap that runs through a channel blocks its own height, the
# wide-metal spacing and half a pin on either side. Pins on those tracks
# shorted to the straps, because the router could not step their wires off
# the strap tracks in a full channel mouth.
set strap_spacing 0.072
set exclusions {}
foreach net {VDD VDD_RT VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M4 M6}} {
        continue
      }
      set keepout [expr {$strap_spacing + [[$wire getTechLayer] getWidth] / 2.0 / $dbu}]
      set low [format %.3f [expr {double([$wire yMin]) / $dbu - $keepout}]]
      set high [format %.3f [expr {double([$wire yMax]) / $dbu + $keepout}]]
      if {[$wire xMin] < $spine_west * $dbu} {
        lappend exclusions -exclude left:$low-$high
      }
      if {[$wire xMax] > $spine_east * $dbu} {
        lappend exclusions -exclude right:$low-$high
      }
    }
  }
}

# Keep the tracks beside the clock pin free
# The placer blocks only the slot under a fixed pin, and the middle of the
# channel can fall on the track between two of its slots.
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
set clock_keepout [expr {2.0 * [[[ord::get_db_tech] findLayer M4] getPitch] / $dbu}]
lappend exclusions -exclude left:[format %.3f [expr {$clock_y - $clock_keepout}]]-[format %.3f [expr {$clock_y + $clock_keepout}]]

# Keep one free track between pins, which the edges are sized for
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$exclusions
puts "pins: [expr {[llength $exclusions] / 2}] intervals left free on the west and east edges"
foreach {edge patterns} $edge_patterns {
  puts "pins: [format %-12s $edge] [format %4d [llength $edge_ports($edge)]] pins"
}
