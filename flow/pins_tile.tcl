# rt_tile pins

# Group the ports by interface, in the order of the data flow
# A ray comes in, its node requests go out and their responses come back,
# then leaf requests, hits and the result. The node response is half of the
# pins and runs on M4 along the whole edge; the other groups share M2 along
# the whole edge, north to south in this order. A port in no group stops
# the run.
set pin_groups {
  ray {ray_in_*}
  node_request {node_req_valid node_req_data*}
  node_response {node_rsp_*}
  leaf_request {leaf_req_valid leaf_req_data*}
  hit_return {hit_ret_*}
  result {result_valid result_data*}
  credits {*_credit}
  control {clk rst_n root_addr* idle}
  scan {scan_en scan_in* scan_out*}
}
set wide_groups {node_response}

# Sort a bus by bit index, scalars first
proc bit_order {left right} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $left -> left_base left_bit
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $right -> right_base right_bit
  if {$left_base ne $right_base} {
    return [string compare $left_base $right_base]
  }
  if {$left_bit eq ""} {set left_bit -1}
  if {$right_bit eq ""} {set right_bit -1}
  return [expr {$left_bit - $right_bit}]
}

# Collect the signal ports of each group
set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports [$bterm getName]
}
set placed_ports {}
set ordered_groups {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set matches {}
    foreach port $signal_ports {
      if {[string match $pattern $port] && $port ni $placed_ports} {
        lappend matches $port
      }
    }
    set matches [lsort -command bit_order $matches]
    set members [concat $members $matches]
    set placed_ports [concat $placed_ports $matches]
  }
  lappend ordered_groups $group $members
}
set missing {}
foreach port $signal_ports {
  if {$port ni $placed_ports} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "pins: ports in no interface group: [lrange $missing 0 9]"
}

# Spread each layer's pins evenly along the east edge
# The node response takes M4 alone and the other groups M2, each from the
# north end to the south end, with a gap of four pitches between groups, so
# that the response registers spread along the whole edge instead of
# crowding half of it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set edge_x [expr {double([$die xMax]) / $dbu}]
set edge_top [expr {double([$die yMax]) / $dbu - 2.0}]
set edge_bottom [expr {double([$die yMin]) / $dbu + 2.0}]
set group_gap 4
foreach layer {M2 M4} {
  set layer_pins($layer) 0
  set layer_groups($layer) 0
}
foreach {group members} $ordered_groups {
  set layer [expr {$group in $wide_groups ? "M4" : "M2"}]
  incr layer_pins($layer) [llength $members]
  incr layer_groups($layer)
}
foreach layer {M2 M4} {
  set slots [expr {$layer_pins($layer) + $group_gap * ($layer_groups($layer) - 1)}]
  set pin_pitch($layer) [expr {($edge_top - $edge_bottom) / ($slots - 1)}]
  set slot($layer) 0
}

# Snap a position to the nearest track of a layer
# M2 carries six tracks in each 0.27 um row, and the seventh lies on the rail.
proc track_y {layer y} {
  if {$layer eq "M4"} {
    return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  }
  set row [expr {int(floor($y / 0.27))}]
  set best {}
  foreach row_offset [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    foreach track {0.045 0.081 0.117 0.153 0.189 0.225} {
      set candidate [expr {0.27 * $row_offset + $track}]
      if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
        set best $candidate
      }
    }
  }
  return $best
}

# Draw each pin as a rectangle on its track, flush with the edge
# place_pin snaps M2 pins to the first of M2's seven track patterns only,
# which moves some off the die, so the shapes are made in the database.
set pin_length 0.216
set half_width(M2) 0.009
set half_width(M4) 0.012
set used_tracks {}
foreach {group members} $ordered_groups {
  set layer [expr {$group in $wide_groups ? "M4" : "M2"}]
  foreach port $members {
    set y [track_y $layer [expr {$edge_top - $slot($layer) * $pin_pitch($layer)}]]
    if {"$layer $y" in $used_tracks} {
      error "pins: two pins on track $layer $y"
    }
    lappend used_tracks "$layer $y"
    set bterm [[ord::get_db_block] findBTerm $port]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($edge_x - $pin_length) * $dbu)}] \
      [expr {round(($y - $half_width($layer)) * $dbu)}] \
      [expr {round($edge_x * $dbu)}] \
      [expr {round(($y + $half_width($layer)) * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr slot($layer)
  }
  puts "pins: [format %-14s $group] [format %4d [llength $members]] pins on $layer"
  incr slot($layer) $group_gap
}
foreach layer {M2 M4} {
  puts "pins: $layer_pins($layer) pins on $layer at a pitch of [format %.3f $pin_pitch($layer)] um"
}
