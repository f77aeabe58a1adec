# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_platform_libs {SS}
read_db [file join $::build_dir 4_place.odb]
set_platform_dont_use
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_chain 256

# Driver of a net, an output pin or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a pin back through buffers, inverters and, if asked, clock gates
# Returns the source (a port, an instance or {}), the inversion and the gates.
proc trace_back {iterm {through_gates 0}} {
  set inverted 0
  set gates {}
  set net [$iterm getNet]
  for {set step 0} {$step < 1000} {incr step} {
    if {$net eq "NULL"} {
      return [list {} $inverted $gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gates]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list {} $inverted $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted $gates]
    }
  }
  return [list {} $inverted $gates]
}

# Centre of an instance or a port pin, in microns
proc centre {object} {
  set box [$object getBBox]
  set scale [expr {0.5 / $::dbu}]
  return [list [expr {$scale * ([$box xMin] + [$box xMax])}] [expr {$scale * ([$box yMin] + [$box yMax])}]]
}

# Hold every clock gate's SE to scan_en
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "stitch: no scan_en port"
}
set gates 0
set wrong_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  lassign [trace_back [$inst findITerm SE]] source inverted
  if {$source ne "scan_en" || $inverted} {
    lappend wrong_gates [$inst getName]
  }
}
puts "stitch: $gates clock gates, [llength $wrong_gates] with SE off scan_en"
if {[llength $wrong_gates] > 0} {
  error "stitch: clock gates with SE off scan_en, first [lindex $wrong_gates 0]"
}

# Collect the scan flops and sort them by clock domain
# A flop's domain is the port at the root of its clock, except behind
# u_cg_axi, where clk_axi is a domain of its own.
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "stitch: [llength $plain] flops without scan, first [lindex $plain 0]"
}
array set domain_flops {}
array set flop_gate {}
foreach inst $flops {
  lassign [trace_back [$inst findITerm CLK] 1] source inverted clock_gates
  set flop_gate([$inst getName]) [expr {[llength $clock_gates] ? [lindex $clock_gates 0] : $source}]
  if {$source eq "" || [$block findBTerm $source] eq "NULL" || $inverted} {
    error "stitch: [$inst getName] has no clock from a port (root '$source')"
  }
  set domain $source
  foreach gate $clock_gates {
    if {[string match u_cg_axi.* $gate]} {
      set domain clk_axi
    }
  }
  lappend domain_flops($domain) $inst
}
set domains [lsort [array names domain_flops]]
foreach domain $domains {
  puts "stitch: domain $domain, [llength $domain_flops($domain)] flops"
}

# Find the level's own scan ports
# An own scan_out is still driven by the RTL's constant, through its port
# buffer. The other scan_out ports carry a tile's chain and stay as they are.
set pairs {}
set ::added_in_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  set port_buffer NULL
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set port_buffer [$driver getInst]
    set driver [net_driver [[$port_buffer findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set in_term [$block findBTerm "scan_in\[$index\]"]
  if {$in_term eq "NULL"} {
    error "stitch: scan_out\[$index\] has no scan_in"
  }

  # Take the scan input after its port buffer, if it has one
  set in_net [$in_term getNet]
  set loads {}
  foreach iterm [$in_net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set in_buffer [[lindex $loads 0] getInst]
    set in_net [[$in_buffer findITerm Y] getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
      [$in_buffer findITerm Y] connect $in_net
    }
    set loads {}
    foreach iterm [$in_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] > 0} {
    error "stitch: scan_in\[$index\] already has loads"
  }

  # Buffer a scan input that synthesis left without a port buffer
  # The chain head would otherwise be driven straight from the port, whose
  # input delay then sets its hold slack in shift.
  if {$in_net eq [$in_term getNet]} {
    set in_buffer [odb::dbInst_create $block [$db findMaster $::buffer_cell] "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set in_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$in_buffer findITerm Y] connect $in_net
    set box [$in_term getBBox]
    $in_buffer setLocation [$box xMin] [$box yMin]
    $in_buffer setPlacementStatus PLACED
    incr ::added_in_buffers
  }
  lappend pairs [dict create index $index in_term $in_term in_net $in_net out_term $bterm \
    out_buffer $port_buffer tie_output $driver]
}
if {[llength $pairs] == 0} {
  error "stitch: no scan_out port is left to stitch"
}
set pairs [lsort -command {apply {{left right} {
  expr {[dict get $left index] - [dict get $right index]}
}}} $pairs]
puts "stitch: [llength $pairs] scan port pairs of the level's own, from scan_in\[[dict get [lindex $pairs 0] index]\], $::added_in_buffers scan inputs buffered"

# Share the ports among the domains
# Each domain takes the chains that its flop count needs, and the spare
# pairs go one by one to the domain with the longest chains.
array set chain_count {}
set used 0
foreach domain $domains {
  set chain_count($domain) [expr {max(1, int(ceil([llength $domain_flops($domain)] / double($max_chain))))}]
  incr used $chain_count($domain)
}
if {$used > [llength $pairs]} {
  error "stitch: $used chains of at most $max_chain flops needed, [llength $pairs] port pairs"
}
while {$used < [llength $pairs]} {
  set longest {}
  set longest_length 0
  foreach domain $domains {
    set length [expr {int(ceil([llength $domain_flops($domain)] / double($chain_count($domain))))}]
    if {$length > $longest_length && $chain_count($domain) < [llength $domain_flops($domain)]} {
      set longest $domain
      set longest_length $length
    }
  }
  if {$longest eq ""} {
    break
  }
  incr chain_count($longest)
  incr used
}

# Cost of a hop between two flops, in microns
# A hop between the leaves of two clock gates costs gate_penalty more than its
# wire. Their clocks arrive apart after the tree, so such a hop needs hold
# cells, and the reorder trades up to that much wire to avoid it.
set gate_penalty 40.0
proc hop {x0 y0 g0 x1 y1 g1} {
  expr {abs($x1 - $x0) + abs($y1 - $y0) + ($g0 ne $g1 && $g0 ne "" && $g1 ne "" ? $::gate_penalty : 0.0)}
}

# Measure a path of points, with its ends
proc path_length {xs ys} {
  set total 0.0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set total [expr {$total + abs([lindex $xs $index] - [lindex $xs $index-1]) \
      + abs([lindex $ys $index] - [lindex $ys $index-1])}]
  }
  return $total
}

# Count the hops that leave one gate's leaves
proc gate_crossings {names} {
  set count 0
  for {set index 2} {$index < [llength $names] - 1} {incr index} {
    if {$::flop_gate([lindex $names $index]) ne $::flop_gate([lindex $names $index-1])} {
      incr count
    }
  }
  return $count
}

# Shorten a path by reversing short stretches, keeping both ends
# Each move reverses at most 'window' flops, which keeps the work linear.
proc shorten_path {names xs ys {window 24} {passes 12}} {
  set count [llength $names]
  set gs [lmap name $names {expr {[info exists ::flop_gate($name)] ? $::flop_gate($name) : ""}}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      set before [expr {$first - 1}]
      set x0 [lindex $xs $before]
      set y0 [lindex $ys $before]
      set g0 [lindex $gs $before]
      set x1 [lindex $xs $first]
      set y1 [lindex $ys $first]
      set g1 [lindex $gs $first]
      set old_front [hop $x0 $y0 $g0 $x1 $y1 $g1]
      set last_limit [expr {min($count - 2, $first + $window)}]
      for {set last [expr {$first + 1}]} {$last <= $last_limit} {incr last} {
        set x2 [lindex $xs $last]
        set y2 [lindex $ys $last]
        set g2 [lindex $gs $last]
        set x3 [lindex $xs $last+1]
        set y3 [lindex $ys $last+1]
        set g3 [lindex $gs $last+1]
        set gain [expr {$old_front + [hop $x2 $y2 $g2 $x3 $y3 $g3] \
          - [hop $x0 $y0 $g0 $x2 $y2 $g2] - [hop $x1 $y1 $g1 $x3 $y3 $g3]}]
        if {$gain > 1e-6} {
          set names [lreplace $names $first $last {*}[lreverse [lrange $names $first $last]]]
          set xs [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
          set ys [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
          set gs [lreplace $gs $first $last {*}[lreverse [lrange $gs $first $last]]]
          set x1 [lindex $xs $first]
          set y1 [lindex $ys $first]
          set g1 [lindex $gs $first]
          set old_front [hop $x0 $y0 $g0 $x1 $y1 $g1]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [list $names $xs $ys]
}

# Cut a list into parts of sizes that differ by one at most
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Lay a band out in lanes, out and back, ending at the end it started
# Points are {cut run name x y}. Lanes are cut by the first coordinate and
# run along the second, the first lane away from run_start.
proc lane_order {members lanes run_start} {
  set members [lsort -real -index 0 $members]
  set runs [lsort -real [lmap point $members {lindex $point 1}]]
  set outward [expr {abs([lindex $runs 0] - $run_start) <= abs([lindex $runs end] - $run_start)}]
  set ordered {}
  set lane 0
  foreach group [split_even $members $lanes] {
    set direction [expr {($lane % 2 == 0) == $outward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -real $direction -index 1 $group]
    incr lane
  }
  return $ordered
}

# Depth of a point from a die edge and its position along that edge
proc edge_frame {edge x y} {
  global die_x0 die_y0 die_x1 die_y1
  switch $edge {
    west {return [list [expr {$x - $die_x0}] $y]}
    east {return [list [expr {$die_x1 - $x}] $y]}
    south {return [list [expr {$y - $die_y0}] $x]}
    north {return [list [expr {$die_y1 - $y}] $x]}
  }
}

# Order each domain's flops into chains by location
# The flops are cut into bands of balanced counts, either parallel to the
# edge that holds the domain's scan ports (nearest band first) or across it.
# Each band is laid out in an even number of lanes, so that its chain starts
# near its scan_in pin and ends near its scan_out pin. The lane count and the
# band direction with the shortest wire are kept, and short stretches of the
# result are then reversed where that shortens it.
set die [$block getDieArea]
lassign [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] die_x0 die_y0 die_x1 die_y1
set chains {}
set next_pair 0
set total_wire 0.0

# Index of the point nearest x y in a list of {name x y}
proc nearest_point {points x y} {
  set best_index 0
  set best_distance Inf
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  return $best_index
}

# Make a chain from the shortest of several orders of {name x y}
# The chain runs from the pair's scan_in pin to its scan_out pin, and short
# stretches of it are then reversed where that makes it cheaper.
proc finish_chain {pair domain orders} {
  lassign [centre [dict get $pair in_term]] in_x in_y
  lassign [centre [dict get $pair out_term]] out_x out_y
  set best {}
  foreach ordered $orders {
    set xs [concat [list $in_x] [lmap point $ordered {lindex $point 1}] [list $out_x]]
    set ys [concat [list $in_y] [lmap point $ordered {lindex $point 2}] [list $out_y]]
    set wire [path_length $xs $ys]
    if {$best eq "" || $wire < [lindex $best 0]} {
      set best [list $wire $ordered $xs $ys]
    }
  }
  lassign $best wire ordered xs ys
  set names [concat [list scan_in] [lmap point $ordered {lindex $point 0}] [list scan_out]]
  lassign [shorten_path $names $xs $ys] names xs ys
  return [dict create pair $pair domain $domain flops [lrange $names 1 end-1] \
    wire [path_length $xs $ys] crossings [gate_crossings $names]]
}

# Keep the cheaper of two orders, counting each gate crossing as gate_penalty
proc consider_order {domain wording order_chains} {
  upvar best best
  set wire 0.0
  set crossings 0
  foreach chain $order_chains {
    set wire [expr {$wire + [dict get $chain wire]}]
    incr crossings [dict get $chain crossings]
  }
  set cost [expr {$wire + $::gate_penalty * $crossings}]
  puts "stitch: domain $domain, $wording, chain wire [format %.0f $wire] um, $crossings gate crossings"
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $wording $order_chains $wire]
  }
}

foreach domain $domains {
  set domain_pairs [lrange $pairs $next_pair [expr {$next_pair + $chain_count($domain) - 1}]]
  incr next_pair $chain_count($domain)

  # Find the edge that holds the domain's ports
  set port_x 0.0
  set port_y 0.0
  foreach pair $domain_pairs {
    foreach term [list [dict get $pair in_term] [dict get $pair out_term]] {
      lassign [centre $term] x y
      set port_x [expr {$port_x + $x / (2.0 * [llength $domain_pairs])}]
      set port_y [expr {$port_y + $y / (2.0 * [llength $domain_pairs])}]
    }
  }
  set edges [list \
    west [expr {$port_x - $die_x0}] east [expr {$die_x1 - $port_x}] \
    south [expr {$port_y - $die_y0}] north [expr {$die_y1 - $port_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

  # Express flops and pins as depth from that edge and position along it
  set flop_frames {}
  foreach inst $domain_flops($domain) {
    lassign [centre $inst] x y
    lappend flop_frames [list {*}[edge_frame $edge $x $y] [$inst getName] $x $y]
  }
  set pin_frames {}
  foreach pair $domain_pairs {
    lassign [centre [dict get $pair in_term]] in_x in_y
    lassign [centre [dict get $pair out_term]] out_x out_y
    lassign [edge_frame $edge [expr {($in_x + $out_x) / 2.0}] [expr {($in_y + $out_y) / 2.0}]] depth along
    lappend pin_frames [list $pair $depth $along $in_x $in_y $out_x $out_y]
  }
  set count [llength $flop_frames]
  set bands $chain_count($domain)

  set best {}
  foreach direction {parallel across} {
    # Cut the bands, and match them to the pins along the edge when across
    if {$direction eq "parallel"} {
      set points $flop_frames
      set band_pins $pin_frames
    } else {
      set points [lmap frame $flop_frames {list [lindex $frame 1] [lindex $frame 0] {*}[lrange $frame 2 end]}]
      set band_pins [lsort -real -index 2 $pin_frames]
    }
    set points [lsort -real -index 0 $points]

    set direction_chains {}
    set band 0
    foreach members [split_even $points $bands] {
      set size [llength $members]
      lassign [lindex $band_pins $band] pair depth along
      incr band
      set run_start [expr {$direction eq "parallel" ? $along : 0.0}]

      # Keep the lane count with the shortest path between the pins
      set orders {}
      for {set lanes 2} {$lanes <= 12 && $lanes <= $size} {incr lanes 2} {
        lappend orders [lmap point [lane_order $members $lanes $run_start] {lrange $point 2 4}]
      }
      lappend direction_chains [finish_chain $pair $domain $orders]
    }
    set wording [expr {$direction eq "parallel" ? "parallel to" : "across"}]
    consider_order $domain "bands $wording the $edge edge" $direction_chains
  }

  # Order the flops gate by gate, then cut the sequence into chains
  # Gates are visited nearest first and each gate's flops nearest first, so
  # that a chain leaves a gate's leaves only where the gate runs out.
  array unset gate_members
  foreach frame $flop_frames {
    lappend gate_members($::flop_gate([lindex $frame 2])) [lrange $frame 2 4]
  }
  set centres {}
  foreach gate [array names gate_members] {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $gate_members($gate) {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set size [llength $gate_members($gate)]
    lappend centres [list $gate [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  lassign [lindex [lsort -real -index 2 $pin_frames] 0] pair depth along x y
  set sequence {}
  while {[llength $centres] > 0} {
    set nearest [nearest_point $centres $x $y]
    lassign [lindex $centres $nearest] gate
    set centres [lreplace $centres $nearest $nearest]
    set left $gate_members($gate)
    while {[llength $left] > 0} {
      set index [nearest_point $left $x $y]
      lassign [lindex $left $index] name x y
      lappend sequence [list $name $x $y]
      set left [lreplace $left $index $index]
    }
  }
  set pieces {}
  foreach piece [split_even $sequence $bands] {
    set size [llength $piece]
    set sum 0.0
    foreach member $piece {
      set sum [expr {$sum + [lindex [edge_frame $edge [lindex $member 1] [lindex $member 2]] 1]}]
    }
    lappend pieces [list [expr {$sum / $size}] $piece]
  }
  set pieces [lsort -real -index 0 $pieces]
  set band_pins [lsort -real -index 2 $pin_frames]
  set gate_chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set piece [lindex $pieces $band 1]
    set pair [lindex $band_pins $band 0]
    lappend gate_chains [finish_chain $pair $domain [list $piece [lreverse $piece]]]
  }
  consider_order $domain "gate by gate" $gate_chains

  lassign $best cost direction direction_chains wire
  puts "stitch: domain $domain, $count flops in $bands chains, $direction"
  set total_wire [expr {$total_wire + $wire}]
  lappend chains {*}[lsort -command {apply {{left right} {
    expr {[dict get $left pair index] - [dict get $right pair index]}
  }}} $direction_chains]
}

# Put each synchroniser's first stage just ahead of its second stage
# A chain must not end on a first stage, and a first stage that shifts into
# its own second stage adds no new path from the unsynchronised flop.
array set place_of {}
set chain_index 0
foreach chain $chains {
  set position 0
  foreach name [dict get $chain flops] {
    set place_of($name) [list $chain_index $position]
    incr position
  }
  incr chain_index
}
proc swap_flops {left right} {
  global chains place_of
  lassign $place_of($left) left_chain left_position
  lassign $place_of($right) right_chain right_position
  set chain [lindex $chains $left_chain]
  dict set chain flops [lreplace [dict get $chain flops] $left_position $left_position $right]
  lset chains $left_chain $chain
  set chain [lindex $chains $right_chain]
  dict set chain flops [lreplace [dict get $chain flops] $right_position $right_position $left]
  lset chains $right_chain $chain
  set place_of($left) [list $right_chain $right_position]
  set place_of($right) [list $left_chain $left_position]
}
set synchronisers 0
foreach name [array names place_of] {
  if {![regexp {\.first_stage\$} $name]} {
    continue
  }
  regsub {\.first_stage\$} $name {.sync_out$} second
  if {![info exists place_of($second)]} {
    error "stitch: no second stage for $name"
  }
  lassign $place_of($second) second_chain second_position
  if {$second_position == 0} {
    swap_flops $name [lindex [dict get [lindex $chains $second_chain] flops] 1]
    swap_flops $name $second
  } else {
    set ahead [lindex [dict get [lindex $chains $second_chain] flops] $second_position-1]
    if {$ahead ne $name} {
      swap_flops $name $ahead
    }
  }
  incr synchronisers
}
foreach chain $chains {
  if {[regexp {\.first_stage\$} [lindex [dict get $chain flops] end]]} {
    error "stitch: chain ends on synchroniser stage [lindex [dict get $chain flops] end]"
  }
}
puts "stitch: $synchronisers synchronisers, each first stage ahead of its second"

# Remove a driver and the nets above it once nothing is left to drive
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|TIE)} $master]} {
      return
    }
    set above NULL
    if {[$inst findITerm A] ne "NULL"} {
      set above [[$inst findITerm A] getNet]
    }
    puts "stitch: removing $master [$inst getName], left without loads"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::removed
    set net $above
  }
}

# Connect the chains
set removed 0
set added 0
set loose {}
foreach chain $chains {
  set pair [dict get $chain pair]
  set previous_net [dict get $pair in_net]
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      error "stitch: $name drives nothing from QN"
    }
  }

  # Drive the scan output from the tail, through its port buffer
  set out_buffer [dict get $pair out_buffer]
  if {$out_buffer ne "NULL"} {
    set buffer_input [$out_buffer findITerm A]
    lappend loose [[$buffer_input getNet] getName]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    set tie_output [dict get $pair tie_output]
    set port_net [$tie_output getNet]
    if {[llength [$port_net getITerms]] > 1} {
      error "stitch: [$port_net getName] has loads besides its tie cell"
    }
    $tie_output disconnect
    odb::dbInst_destroy [$tie_output getInst]
    incr removed
    set index [dict get $pair index]
    set buffer [odb::dbInst_create $block [$db findMaster $::buffer_cell] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    set box [[dict get $pair out_term] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
puts "stitch: [llength $chains] chains connected, $removed cells left without loads removed, $added buffers added"

# Repair slew and load, then legalize
# Heads and tails reach their pins over long wires, up to the die's height at
# the top. Shift runs at 100 MHz, but the slew limit holds in every mode.
read_sdc [file join $::project_dir constraints $::level.sdc]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect
write_db [file join $::build_dir 4_stitch.odb]

# Write the chains for the shift simulation and the summary
# Every SDFH has only QN, so a chain inverts once for each flop.
set list_file [open [file join $::build_dir scan_chains.txt] w]
puts $list_file "# chain SCAN_IN SCAN_OUT DOMAIN FLOPS INVERSIONS, then its flops from scan_in to scan_out"
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-12s %-12s %-8s %7s %10s %8s %9s" scan_in scan_out domain flops "wire um" inverts crossings]
set total_crossings 0
array set lengths {}
foreach chain $chains {
  set pair [dict get $chain pair]
  set in_name [[dict get $pair in_term] getName]
  set out_name [[dict get $pair out_term] getName]
  set length [llength [dict get $chain flops]]
  set domain [dict get $chain domain]
  puts $list_file "chain $in_name $out_name $domain $length $length"
  foreach name [dict get $chain flops] {
    puts $list_file "flop $name"
  }
  puts $report [format "%-12s %-12s %-8s %7d %10.0f %8s %9d" $in_name $out_name $domain $length \
    [dict get $chain wire] [expr {$length % 2 ? "odd" : "even"}] [dict get $chain crossings]]
  incr total_crossings [dict get $chain crossings]
  lappend lengths($domain) $length
}
close $list_file
puts $report ""
foreach domain $domains {
  set domain_lengths [lsort -integer $lengths($domain)]
  set line "$domain: [llength $domain_lengths] chains of [lindex $domain_lengths 0] to [lindex $domain_lengths end] flops"
  puts $report $line
  puts "stitch: $line"
  if {[lindex $domain_lengths end] - [lindex $domain_lengths 0] > 1 || [lindex $domain_lengths end] > $max_chain} {
    error "stitch: chains of $domain unbalanced or too long"
  }
}
puts $report "clock gates: $gates, every SE on scan_en"
puts $report "chain wire: [format %.0f $total_wire] um between flop centres and pins"
puts $report "hops between two clock gates' leaves: $total_crossings"
puts "stitch: hops between two clock gates' leaves: $total_crossings"
close $report
