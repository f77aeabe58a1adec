# The top's scan enable tree, built as a tree of clusters
# Placement's repair_design buffered scan_en along its Steiner tree, which
# gave a chain of over a hundred BUFx16f in series across the die: in shift
# the clock gates' SE pins, which the shift constraints time from the port,
# saw about 10 ns of enable delay at SS (runs/rt_array_route_11.rst). Here
# every buffer that the port's net reaches through buffers is taken out,
# and the sinks (scan flops' SE, clock gates' SE, the tiles' scan_en pins)
# are grouped by recursive bisection of their locations, with one buffer at
# each group's centre, level by level up to one root beside the port.
# Sourced by the top's tree stage in its session; repair_design after it
# mends any long wire of the upper levels.

namespace eval scan_enable_tree {
  variable leaf_size 24
  variable node_size 12
  variable leaf_cell BUFx6f_ASAP7_75t_R
  variable node_cell BUFx12f_ASAP7_75t_R
  variable margin_um 2.0

  # Location of a sink or buffer input in dbu
  proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }

  # Split items {iterm x y} into groups of at most size items
  proc bisect {items size} {
    if {[llength $items] <= $size} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    # Cut so that the first half holds a whole number of groups
    set groups [expr {int(ceil(double([llength $items]) / $size))}]
    set first [expr {int(ceil($groups / 2.0)) * $size}]
    if {$first >= [llength $items]} {
      set first [expr {[llength $items] / 2}]
    }
    return [concat [bisect [lrange $sorted 0 [expr {$first - 1}]] $size] \
      [bisect [lrange $sorted $first end] $size]]
  }

  # Move a point out of every hardened block, to the nearest side
  proc clear_of_blocks {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
          [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best [lindex [lsort -real -index 0 [lmap move $moves {
          list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move
        }]] 0]
        set x [expr {$x + [lindex $best 1]}]
        set y [expr {$y + [lindex $best 2]}]
      }
    }
    return [list $x $y]
  }

  proc build {port_name} {
    variable leaf_size
    variable node_size
    variable leaf_cell
    variable node_cell
    variable margin_um
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {int($margin_um * $dbu)}]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "scan enable tree: no port $port_name"
    }
    set port_net [$bterm getNet]

    # Walk the buffers below the port
    set buffers {}
    set sinks {}
    set nets [list $port_net]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {[llength $sinks] == 0} {
      error "scan enable tree: $port_name reaches no sink"
    }

    # Take the old buffers out
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        $iterm disconnect
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }

    # Hardened blocks, with a margin
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }

    # Build the levels
    set items [lmap iterm $sinks {list $iterm {*}[pin_xy $iterm]}]
    set size $leaf_size
    set cell $leaf_cell
    set level 0
    set count 0
    set counts {}
    while 1 {
      set groups [bisect $items $size]
      set next {}
      foreach group $groups {
        set sx 0
        set sy 0
        foreach item $group {
          set sx [expr {$sx + [lindex $item 1]}]
          set sy [expr {$sy + [lindex $item 2]}]
        }
        lassign [clear_of_blocks [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] $boxes] x y
        if {[llength $groups] == 1} {
          # The root stands beside the port
          set pin_box [$bterm getBBox]
          set core [$block getCoreArea]
          set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2 * $margin)}]
          set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2 * $margin)}]
          set cell $node_cell
        }
        set name scan_enable_tree_${level}_[incr count]
        set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        foreach item $group {
          set iterm [lindex $item 0]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        lappend next [list [$inst findITerm A] [expr {int($x)}] [expr {int($y)}]]
      }
      lappend counts [llength $groups]
      incr level
      set items $next
      set size $node_size
      set cell $node_cell
      if {[llength $items] == 1} {
        break
      }
    }
    set root_input [lindex $items 0 0]
    $root_input connect $port_net
    puts "scan enable tree: [llength $buffers] buffers taken out, [llength $sinks] sinks, buffers by level from the sinks: [join $counts {, }]"
    return [llength $sinks]
  }
}
