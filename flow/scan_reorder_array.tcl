# Top scan chains by clock branch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_cell DLLx1_ASAP7_75t_L
set chain_file [file join $::build_dir scan_chains.txt]
set placed_chain_file [file join $::build_dir scan_chains_placed.txt]

# Driver of a net, an output pin or NULL
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the root of a register's clock branch
# It is the clock gate or the root buffer that the register's clock reaches
# first through the tree's buffers.
proc branch_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]
        || [regexp {^clock_(free_root\d+|phase_root)$} $name]} {
      return $name
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Read a chain list
proc read_chains {path} {
  set chains {}
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> in_name out_name domain length]} {
      lappend chains [dict create in $in_name out $out_name domain $domain flops {}]
    } elseif {[regexp {^flop (\S+)} $line -> name]} {
      set chain [lindex $chains end]
      dict lappend chain flops $name
      lset chains end $chain
    }
  }
  close $handle
  return $chains
}

# Check that each chain's first flop takes its bit from the chain's scan_in
proc chains_match {chains} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set net [[[$block findInst [lindex [dict get $chain flops] 0]] findITerm SI] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne [dict get $chain in]} {
      return 0
    }
  }
  return 1
}

# Read the chains as the database holds them
# Stitching writes its chains to scan_chains.txt, which this script then
# rewrites, so a second run on the stitched database reads the copy kept
# from the first.
set chains [read_chains $chain_file]
if {[chains_match $chains]} {
  file copy -force $chain_file $placed_chain_file
} elseif {[file exists $placed_chain_file] && [chains_match [set chains [read_chains $placed_chain_file]]]} {
  puts "scan: chains read from [file tail $placed_chain_file]"
} else {
  error "scan: no chain list matches the stitched database"
}
puts "scan: [llength $chains] chains read"

# Find each chain's entry net and exit pin
# The entry net is the output of the scan input's port buffer, and the exit
# pin is the input of the scan output's port buffer. The repeaters that
# stitching put between them and the old head and tail are left without
# loads, and are removed below.
proc entry_net {net} {
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[llength [$above getBTerms]] > 0} {
      return $net
    }
    set net $above
  }
  return NULL
}
proc exit_pin {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach bterm [$output getBTerms] {
      if {[$bterm getName] eq $port} {
        return $iterm
      }
    }
    set found [exit_pin $output $port]
    if {$found ne ""} {
      return $found
    }
  }
  return {}
}
set anchors {}
foreach chain $chains {
  set first [$block findInst [lindex [dict get $chain flops] 0]]
  set last [$block findInst [lindex [dict get $chain flops] end]]
  set entry [entry_net [[$first findITerm SI] getNet]]
  set exit [exit_pin [[$last findITerm QN] getNet] [dict get $chain out]]
  if {$entry eq "NULL" || $exit eq ""} {
    error "scan: chain [dict get $chain in] has no entry net or exit pin"
  }
  lappend anchors [list $entry $exit]
}

# Gather each domain's flops by branch
array set branch_flops {}
array set domain_branches {}
foreach chain $chains {
  set domain [dict get $chain domain]
  foreach name [dict get $chain flops] {
    set inst [$block findInst $name]
    set root [branch_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock branch found above $name"
    }
    if {![info exists branch_flops($domain,$root)]} {
      lappend domain_branches($domain) $root
    }
    lappend branch_flops($domain,$root) $inst
  }
}

# Centre of a list of instances, in microns
proc flop_centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts] / $::dbu}] [expr {$sum_y / [llength $insts] / $::dbu}]]
}

# Walk a branch's flops from the one nearest a point, nearest first
proc walk_flops {insts from_x from_y} {
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend left [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $inst]
  }
  set order {}
  set x $from_x
  set y $from_y
  while {[llength $left] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Order each domain's flops branch after branch
# The branches are taken in strips of 40 um across the spine, north to
# south and alternating west and east within a strip, so that one branch
# ends near where the next begins. Each branch is walked nearest flop first.
set strip 40.0
array set sequence {}
foreach domain [array names domain_branches] {
  set keyed {}
  foreach root $domain_branches($domain) {
    lassign [flop_centre $branch_flops($domain,$root)] x y
    set band [expr {int(floor($y / $strip))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$band}] $along $root]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  set x 0.0
  set y 1e9
  foreach entry $keyed {
    set root [lindex $entry 2]
    set walked [walk_flops $branch_flops($domain,$root) $x $y]
    lassign [[lindex $walked end] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    lappend order {*}$walked
  }
  set sequence($domain) $order
}

# Put each synchroniser's first stage just ahead of its second stage
# A chain must not end on a first stage, and a first stage that shifts into
# its own second stage adds no new path from the unsynchronised flop.
set synchronisers 0
foreach domain [array names sequence] {
  set order $sequence($domain)
  foreach inst $order {
    set name [$inst getName]
    if {![regexp {\.first_stage\$} $name]} {
      continue
    }
    regsub {\.first_stage\$} $name {.sync_out$} second_name
    set second [$block findInst $second_name]
    if {$second eq "NULL" || [lsearch -exact $order $second] < 0} {
      error "scan: no second stage for $name in its domain"
    }
    set order [lsearch -all -inline -not -exact $order $inst]
    set order [linsert $order [lsearch -exact $order $second] $inst]
    incr synchronisers
  }
  set sequence($domain) $order
}

# Cut each domain's sequence into its chains
# Every chain keeps its scan ports and its domain, and the lengths stay
# within one flop of each other. A cut never falls between a first stage
# and its second stage.
set new_chains {}
foreach domain [lsort [array names sequence]] {
  set indices {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[dict get [lindex $chains $index] domain] eq $domain} {
      lappend indices $index
    }
  }
  set order $sequence($domain)
  set total [llength $order]
  set count [llength $indices]
  set short [expr {$total / $count}]
  set long_left [expr {$total % $count}]
  set start 0
  foreach index $indices {
    set left [expr {$count - [lsearch -exact $indices $index] - 1}]
    set length [expr {$long_left > 0 ? $short + 1 : $short}]
    set end [expr {$start + $length - 1}]
    if {[regexp {\.first_stage\$} [[lindex $order $end] getName]]} {
      set other [expr {$length == $short + 1 ? $short : $short + 1}]
      set rest [expr {$total - $start - $other}]
      set other_long [expr {$long_left - ($other == $short + 1 ? 1 : 0)}]
      if {$other_long < 0 || $other_long > $left || $rest < $short * $left} {
        error "scan: no cut of $domain clear of a synchroniser at chain $index"
      }
      set length $other
      set end [expr {$start + $length - 1}]
    }
    if {$length == $short + 1} {
      incr long_left -1
    }
    set chain [lindex $chains $index]
    dict set chain flops [lrange $order $start $end]
    lappend new_chains [list $index $chain]
    set start [expr {$end + 1}]
  }
  if {$start != $total} {
    error "scan: [expr {$total - $start}] flops of $domain left out of the chains"
  }
}

# Remove a buffer and the nets above it once nothing is left to drive
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [scan_net_driver $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::scan_buffers_removed
    set net $above
  }
}

# Take every chain apart
set loose {}
foreach entry $new_chains {
  lassign $entry index chain
  foreach inst [dict get $chain flops] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend loose [[$si getNet] getName]
      $si disconnect
    }
  }
}
foreach anchor $anchors {
  set exit [lindex $anchor 1]
  lappend loose [[$exit getNet] getName]
  $exit disconnect
}

# Connect the chains, with a lock-up latch at each change of branch
# The latch is open while the launching branch's clock is low, so the next
# flop takes the bit half a cycle after it left, whatever the skew between
# the branches.
set latches 0
foreach entry $new_chains {
  lassign $entry index chain
  lassign [lindex $anchors $index] previous_net exit
  set previous_root {}
  set previous_inst NULL
  foreach inst [dict get $chain flops] {
    set root [branch_root [$inst findITerm CLK]]
    if {$previous_inst ne "NULL" && $root ne $previous_root} {
      set name scan_lockup_[incr latches]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_inst $inst
  }
  $exit connect $previous_net
}
set scan_buffers_removed 0
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
global_connect
detailed_placement
puts "scan: [llength $new_chains] chains stitched again by branch, $latches lock-up latches, $synchronisers synchronisers kept ahead of their second stages, $scan_buffers_removed buffers left without loads removed"

# Write the chains for the shift simulation
# A latch neither inverts nor adds a shift stage, so each chain still
# inverts once for each flop.
set list_file [open $chain_file w]
puts $list_file "# chain SCAN_IN SCAN_OUT DOMAIN FLOPS INVERSIONS, then its flops from scan_in to scan_out"
array set lengths {}
foreach entry [lsort -integer -index 0 $new_chains] {
  lassign $entry index chain
  set length [llength [dict get $chain flops]]
  puts $list_file "chain [dict get $chain in] [dict get $chain out] [dict get $chain domain] $length $length"
  foreach inst [dict get $chain flops] {
    puts $list_file "flop [$inst getName]"
  }
  lappend lengths([dict get $chain domain]) $length
}
close $list_file
foreach domain [lsort [array names lengths]] {
  set sorted [lsort -integer $lengths($domain)]
  puts "scan: $domain, [llength $sorted] chains of [lindex $sorted 0] to [lindex $sorted end] flops"
  if {[lindex $sorted end] - [lindex $sorted 0] > 1 || [lindex $sorted end] > 256} {
    error "scan: chains of $domain unbalanced or too long"
  }
}
