# Top clock balance procedures
# The caller has read the database and set corners.

# Delay cell and its delay into the next cell of a chain
# The chain is built from the LVT buffers of the tile's own tree, so that it
# moves with the tile's insertion from corner to corner.
set delay_cell BUFx2_ASAP7_75t_L
array set stage_delay {SS 17.7 FF 9.8}

# Find the register clock pins below a clock net, through buffers
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set sinks [concat $sinks [branch_sinks $output]]
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Find the branch roots: every spine gate, the free roots and the root of axi_clk_en_q
set roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_cg_tile\d+\.} $name]} {
    lappend roots [list $name GCLK]
  } elseif {[regexp {^clock_(free_root\d+|phase_root)$} $name]} {
    lappend roots [list $name Y]
  }
}
array set root_sinks {}
foreach root $roots {
  lassign $root name pin
  set root_sinks($name) [branch_sinks [[[$block findInst $name] findITerm $pin] getNet]]
}
puts "balance: [llength $roots] branch roots"

# Measure the mean latency of each branch's registers at each corner, in ps
proc measure_branches {} {
  set latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies rt_tile] {
    dict for {pin corners} $pins {
      dict set latency [get_full_name $pin] $corners
    }
  }
  set means [dict create]
  foreach root $::roots {
    set name [lindex $root 0]
    foreach corner $::corners {
      set values {}
      foreach pin $::root_sinks($name) {
        if {[dict exists $latency $pin $corner]} {
          lappend values [dict get $latency $pin $corner]
        }
      }
      if {[llength $values] > 0} {
        dict set means $name $corner [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
      }
    }
  }
  return $means
}

# Read the tile's insertion delay from its view at each corner
# The views give the rising edge's min_clock_tree_path and
# max_clock_tree_path on clk, and the tile's registers see the mean of the
# two.
array set insertion {}
foreach corner $corners {
  set handle [open $::tile_lib($corner) r]
  set view [read $handle]
  close $handle
  set insertion($corner) 0.0
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)\"\\)" $view -> value]} {
      error "balance: no ${kind}_clock_tree_path in $::tile_lib($corner)"
    }
    set insertion($corner) [expr {$insertion($corner) + $value / 2}]
  }
}

# Measure the tile registers' mean latency at each corner, in ps
# It is the latency at each tile's clock pin plus the tile's insertion.
proc tile_targets {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  set tiles 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      error "balance: no clock at [$inst getName]/clk"
    }
    dict for {corner time} [dict get $arrivals clk] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + 1e12 * $time}]
    }
    incr tiles
  }
  set targets [dict create]
  foreach corner $::corners {
    dict set targets $corner [expr {[dict get $sums $corner] / $tiles + $::insertion($corner)}]
  }
  return $targets
}

# Choose the stage count that leaves the smaller error at the worse corner
proc stage_count {needed} {
  set best {}
  set most [expr {int(ceil(max(0.0, [dict get $needed SS]) / $::stage_delay(SS))) + 2}]
  for {set count 0} {$count <= $most} {incr count} {
    set error 0.0
    foreach corner $::corners {
      set error [expr {max($error, abs([dict get $needed $corner] - $count * $::stage_delay($corner)))}]
    }
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $count $error]
    }
  }
  return [lindex $best 0]
}

# Lengthen or shorten the delay chain below a branch root
# The chain stands between the root's output and the loads it had, so a
# closed gate stops its chain too. Cells are added or removed at the end
# next to the loads.
array set chain {}
proc set_chain {name pin count} {
  set block [ord::get_db_block]
  if {![info exists ::chain($name)]} {
    set ::chain($name) {}
  }
  set root [$block findInst $name]
  lassign [$root getLocation] x y
  while {[llength $::chain($name)] < $count} {
    if {[llength $::chain($name)] == 0} {
      set driver_net [[$root findITerm $pin] getNet]
    } else {
      set driver_net [[[$block findInst [lindex $::chain($name) end]] findITerm Y] getNet]
    }
    set loads {}
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set cell clock_delay_[incr ::delay_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::delay_cell] $cell]
    set net [odb::dbNet_create $block ${cell}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::chain($name) $cell
  }
  while {[llength $::chain($name)] > $count} {
    set buffer [$block findInst [lindex $::chain($name) end]]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    set ::chain($name) [lrange $::chain($name) 0 end-1]
  }
}
# Number new delay cells after those that the database holds
set delay_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName]  -> number] && $number > $delay_cells} {
    set delay_cells $number
  }
}

# Find the chain of delay cells below each branch root
# A chain is the run of delay cells below the root, each the only load of
# the net before it.
proc find_chains {} {
  set block [ord::get_db_block]
  array unset ::chain
  foreach root $::roots {
    lassign $root name pin
    set ::chain($name) {}
    set net [[[$block findInst $name] findITerm $pin] getNet]
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![regexp {^clock_delay_\d+$} [$next getName]]} {
        break
      }
      lappend ::chain($name) [$next getName]
      set net [[$next findITerm Y] getNet]
    }
  }
}

# Set every branch's chain to the stage count that meets the tile registers
proc balance_branches {label} {
  lassign [report_balance $label] targets means
  foreach root $::roots {
    lassign $root name pin
    if {![dict exists $means $name]} {
      continue
    }
    set needed [dict create]
    foreach corner $::corners {
      set have [expr {[info exists ::chain($name)] ? [llength $::chain($name)] : 0}]
      dict set needed $corner [expr {[dict get $targets $corner] - [dict get $means $name $corner] \
        + $have * $::stage_delay($corner)}]
    }
    set_chain $name $pin [stage_count $needed]
  }
}

# Report the latencies of the spine and tile registers at each corner
proc report_balance {label} {
  set targets [tile_targets]
  set means [measure_branches]
  foreach corner $::corners {
    set values {}
    dict for {name by_corner} $means {
      lappend values [dict get $by_corner $corner]
    }
    puts "balance: $label, $corner tile registers at [format %.1f [dict get $targets $corner]] ps,\
      branch means [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps"
  }
  return [list $targets $means]
}

