# rt_tile pins

# Group the ports by interface, north to south
# The order follows the buses of the spine, so that each tile interface
# meets its bus with few crossings. A port in no group stops the run.
set pin_groups {
  node_response {node_rsp_*}
  node_request {node_req_valid node_req_data*}
  leaf_request {leaf_req_valid leaf_req_data*}
  hit_return {hit_ret_*}
  result {result_valid result_data*}
  ray {ray_in_*}
  credits {*_credit}
  control {clk rst_n root_addr* idle}
  scan {scan_en scan_in* scan_out*}
}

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

# Spread the pins evenly along the east edge, one gap of four pitches between groups
# Pins alternate between M4 and M2, so each layer carries every second one.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set edge_x [expr {double([$die xMax]) / $dbu}]
set edge_top [expr {double([$die yMax]) / $dbu - 2.0}]
set edge_bottom [expr {double([$die yMin]) / $dbu + 2.0}]
set group_gap 4
set slots [expr {[llength $placed_ports] + $group_gap * ([llength $ordered_groups] / 2 - 1)}]
set pin_pitch [expr {($edge_top - $edge_bottom) / ($slots - 1)}]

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
set slot 0
set index 0
set used_tracks {}
foreach {group members} $ordered_groups {
  foreach port $members {
    set layer [expr {$index % 2 == 0 ? "M4" : "M2"}]
    set y [track_y $layer [expr {$edge_top - $slot * $pin_pitch}]]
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
    incr slot
    incr index
  }
  puts "pins: [format %-14s $group] [format %4d [llength $members]] pins"
  incr slot $group_gap
}
puts "pins: [llength $placed_ports] pins at a pitch of [format %.3f $pin_pitch] um"
