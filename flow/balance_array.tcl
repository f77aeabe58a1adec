# Top clock balance between the tiles and the spine, at the slow corner

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

read_platform_libs {SS}
read_db [file join $::build_dir 5_cts_tree.odb]
set_platform_dont_use
set_platform_rc
set_wire_rc -clock -layer M5
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set trunk_master [[ord::get_db] findMaster $::clock_root_buffer_cell]
set trunk_net [$block findNet clock_trunk_3]
set branch_net [$block findNet clock_tiles]
set tile_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cg_tile\d+\.u_icg$} [$inst getName]]} {
    lappend tile_gates $inst
  }
}

# Balance the gated branches against the free registers
# The tree builder balances the branches below clock gates only coarsely:
# they came out from 63 ps ahead of the free registers to 90 ps behind them,
# and the gates themselves ahead of their enables' input budget. A chain of
# delay cells in front of each early gate delays the gate and its registers
# together.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Measure the mean latency of the free registers and of each gated branch
proc measure_branches {block tile_gates} {
  set register_latency [dict create]
  dict for {clock pins} [::clock_arrival::latencies rt_tile] {
    dict for {pin corners} $pins {
      dict set register_latency [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  set gated [dict create]
  set branches {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $tile_gates $gate] >= 0} {
      continue
    }
    set latencies {}
    foreach pin [branch_sinks [[$gate findITerm GCLK] getNet]] {
      dict set gated $pin 1
      if {[dict exists $register_latency $pin]} {
        lappend latencies [dict get $register_latency $pin]
      }
    }
    if {[llength $latencies] > 0} {
      lappend branches [list $gate [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    }
  }
  set free_latencies {}
  dict for {pin latency} $register_latency {
    if {![dict exists $gated $pin]} {
      lappend free_latencies $latency
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free_latencies] / [llength $free_latencies]}]
  return [list $free_mean $branches]
}

# Delay cells for the gated branches, with their rising delay at SS
# A chain ahead of a clock gate toggles every cycle, enabled or not, and the
# BUFx12 chains of the last pass were half of the top's idle power. A delay
# cell gives three times the delay of a BUFx12 for a seventh of its power.
# Each figure is the cell's delay into the next cell of a chain.
set delay_cells {
  HB4xp67_ASAP7_75t_L 74
  HB3xp67_ASAP7_75t_L 60
  HB2xp67_ASAP7_75t_L 46
  HB1xp67_ASAP7_75t_L 33
  BUFx2_ASAP7_75t_L 22
}

# Choose the chain nearest a delay, the fewest cells among equals
proc chain_cells {delay} {
  lassign $::delay_cells longest longest_delay
  set tails [list {}]
  foreach {cell cell_delay} [lrange $::delay_cells 2 end] {
    lappend tails [list $cell]
    foreach {other other_delay} [lrange $::delay_cells 2 end] {
      lappend tails [list $cell $other]
    }
  }
  set best {}
  set best_error $delay
  set most [expr {int($delay / $longest_delay) + 1}]
  for {set count [expr {max(0, $most - 2)}]} {$count <= $most} {incr count} {
    foreach tail $tails {
      set total [expr {$count * $longest_delay}]
      foreach cell $tail {
        set total [expr {$total + [dict get $::delay_cells $cell]}]
      }
      set error [expr {abs($delay - $total)}]
      set cells [concat $tail [lrepeat $count $longest]]
      if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && [llength $cells] < [llength $best])} {
        set best $cells
        set best_error $error
      }
    }
  }
  return $best
}

# Put a chain of cells ahead of a clock pin
proc delay_pin {block clock_pin cells} {
  set inst [$clock_pin getInst]
  set driver_net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  foreach cell $cells {
    set name "[$inst getName]_delay[incr ::delay_stage]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_clk]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin disconnect
  $clock_pin connect $driver_net
}

# Rebuild the tree builder's delay chains of delay cells
# The tree builder's latency balance strings BUFx12 delay buffers
# (delaybuf_*) into the ungated part of the tree, 87 of them in the last
# pass, and they toggle every cycle. Each run of them is replaced by delay
# cells of the same delay. The last buffer of a run stays where it drives
# more than one pin, or a pin of a register.
set ::delay_stage 0
set delay_runs {}
foreach head [$block getInsts] {
  if {![string match delaybuf_* [$head getName]]} {
    continue
  }
  set input_net [[$head findITerm A] getNet]
  set upstream NULL
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set upstream [$iterm getInst]
    }
  }
  if {$upstream ne "NULL" && [string match delaybuf_* [$upstream getName]]
      && [llength [$input_net getITerms]] == 2} {
    continue
  }
  set run [list $head]
  while 1 {
    set loads {}
    foreach iterm [[[[lindex $run end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    lappend run [[lindex $loads 0] getInst]
  }
  set end_pin [[lindex $run end] findITerm A]
  if {[llength $loads] == 1 && [regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set end_pin [lindex $loads 0]
  } elseif {[llength $run] == 1} {
    continue
  } else {
    set run [lrange $run 0 end-1]
  }
  set end [list [[$end_pin getInst] getName] [[$end_pin getMTerm] getName]]
  set end_arrival [get_property [get_pins [string map {\\ {}} [join $end /]]] arrival_max_rise]
  set head_arrival [get_property [get_pins [$head getName]/A] arrival_max_rise]
  set delay [expr {$end_arrival - $head_arrival}]
  lappend delay_runs [list [lmap buffer $run {$buffer getName}] $end $delay]
}

# Replace the runs
# Each was measured above, since the timer is stale after the first edit.
set replaced 0
foreach entry $delay_runs {
  lassign $entry run end delay
  set head [$block findInst [lindex $run 0]]
  set input_net [[$head findITerm A] getNet]
  set last_pin [[$block findInst [lindex $end 0]] findITerm [lindex $end 1]]
  foreach name $run {
    set buffer [$block findInst $name]
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    incr replaced
  }
  $last_pin connect $input_net
  delay_pin $block $last_pin [chain_cells $delay]
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $replaced delay buffers in [llength $delay_runs] runs replaced by $::delay_stage delay cells"

# Find the root buffer of the free registers' tree
# The tree builder gives the registers on the trunk a tree of their own,
# apart from the clock gates, below a net named after the trunk.
set register_root_net [$block findNet [$trunk_net getName]_regs]
if {$register_root_net eq "NULL"} {
  error "cts: no register tree below [$trunk_net getName]"
}
set register_root NULL
foreach iterm [$register_root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set register_root [[$iterm getInst] findITerm A]
  }
}

# Choose the latency that every branch is brought to
# It is the free registers' latency or, if later, that of the 95th
# percentile of the gated branches. The latest few branches are left late,
# because delaying every other branch to meet them costs more delay cells
# than their skew is worth.
lassign [measure_branches $block $tile_gates] free_mean branches
set means [lsort -real [lmap branch $branches {lindex $branch 1}]]
set target [expr {max($free_mean, [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]])}]
set root_cells [chain_cells [expr {$target - $free_mean}]]
if {[llength $root_cells] > 0} {
  delay_pin $block $register_root $root_cells
}
puts "cts: free registers at [format %.1f $free_mean] ps, gated branches\
  [format %.1f [expr {[lindex $means 0] - $free_mean}]] to [format %.1f [expr {[lindex $means end] - $free_mean}]] ps\
  from them, target [format %.1f $target] ps, [llength $root_cells] delay cells at the register root"

# Delay the early branches, then once more by what is left
# The second round takes up the wire and slew that the cell figures leave
# out, at the register root too.
foreach round {1 2} {
  if {$round == 2} {
    lassign [measure_branches $block $tile_gates] free_mean branches
    set root_cells [chain_cells [expr {$target - $free_mean}]]
    if {[llength $root_cells] > 0} {
      delay_pin $block $register_root $root_cells
    }
  }
  set delayed_gates 0
  set spread {}
  foreach branch $branches {
    lassign $branch gate mean
    lappend spread [expr {$mean - $target}]
    set cells [chain_cells [expr {$target - $mean}]]
    if {[llength $cells] == 0} {
      continue
    }
    delay_pin $block [$gate findITerm CLK] $cells
    incr delayed_gates
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "cts: round $round, target [format %.1f $target] ps, gated branches\
    [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps\
    from it, $delayed_gates of [llength $branches] delayed, $::delay_stage delay cells in all"
}
lassign [measure_branches $block $tile_gates] free_mean branches
set spread [lmap branch $branches {expr {[lindex $branch 1] - $free_mean}}]
puts "cts: gated branches [format %.1f [tcl::mathfunc::min {*}$spread]] to\
  [format %.1f [tcl::mathfunc::max {*}$spread]] ps from the free registers at [format %.1f $free_mean] ps"

# Balance the tiles' registers against the spine's
# A tile's registers see the clock at its pin plus its own insertion delay,
# which its Liberty view gives as min_clock_tree_path and
# max_clock_tree_path. A chain of BUFx12 delays whichever side is earlier:
# the spine's tree at its root, or the tile branch below its first repeater.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Measure the mean clock latency at the tile pins
# OpenSTA reports no rising arc through a clock gate as a data path, so each
# latency is the reported arrival less the time of the clock edge that
# launched it.
proc tile_pin_latency {gates report} {
  set latencies {}
  foreach gate $gates {
    regexp {^u_cg_(tile\d+)\.} [$gate getName] -> tile
    report_checks -unconstrained -path_delay max -to [get_pins u_$tile/clk] -digits 3 > $report
    set handle [open $report r]
    set text [read $handle]
    close $handle
    if {![regexp {([-0-9.]+)\s+([-0-9.]+)\s+[v^] clk \(in\)} $text -> delay time]
        || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "cts: no clock arrival at u_$tile/clk"
    }
    lappend latencies [expr {$arrival - ($time - $delay)}]
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
set pin_report [file join $report_dir cts_tile_pin.rpt]

# Read the tile's insertion delay of the falling edge from its slow view
set handle [open $::tile_lib(SS) r]
set view [read $handle]
close $handle
set insertion 0.0
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"\[0-9.\]+\"\\)\[^v\]*values\\(\"(\[0-9.\]+)\"" $view -> value]} {
    error "cts: no ${kind}_clock_tree_path in $::tile_lib(SS)"
  }
  set insertion [expr {$insertion + $value / 2}]
}
set tile_registers [expr {[tile_pin_latency $tile_gates $pin_report] + $insertion}]
set spine_registers [mean_clock_arrival clk]
puts "cts: tile registers at [format %.1f $tile_registers] ps ([format %.1f $insertion] ps inside), spine registers at [format %.1f $spine_registers] ps"

# Insert the delay chain on the earlier side
set stage_delay 24.0
set delay_stages [expr {int(round(abs($tile_registers - $spine_registers) / $stage_delay))}]
if {$tile_registers > $spine_registers} {
  set delayed_net $trunk_net
  set kept clock_tiles_buffer
} else {
  set delayed_net $branch_net
  set kept {}
}
set moved {}
foreach iterm [$delayed_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne $kept} {
    lappend moved $iterm
  }
}
set driver_net $delayed_net
for {set stage 0} {$stage < $delay_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master clock_delay_buffer_$stage]
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_delay_$stage]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  $buffer setLocation [expr {$centre_x + [$trunk_master getWidth]}] [expr {$pin_y - ($stage + 1) * [$trunk_master getHeight]}]
  $buffer setPlacementStatus PLACED
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $driver_net
}
global_connect
detailed_placement
estimate_parasitics -placement
set tile_registers [expr {[tile_pin_latency $tile_gates $pin_report] + $insertion}]
set spine_registers [mean_clock_arrival clk]
puts "cts: $delay_stages delay stages, tile registers at [format %.1f $tile_registers] ps, spine registers at [format %.1f $spine_registers] ps"

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# is only known now.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the functional mode
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -digits 1 > [file join $report_dir cts_balanced_paths.rpt]
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

write_db [file join $::build_dir 5_cts_balanced.odb]

# Report the tree
estimate_parasitics -placement
report_clock_latency -clock clk > [file join $report_dir cts_latency.rpt]
report_clock_skew -setup > [file join $report_dir cts_skew.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 3 > [file join $report_dir cts_paths.rpt]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts "cts: setup WNS [sta::format_time $wns 1] ps, TNS [sta::format_time $tns 1] ps"
set summary [open [file join $report_dir cts_summary.rpt] w]
puts $summary "setup_wns_ps [sta::format_time $wns 1]"
puts $summary "setup_tns_ps [sta::format_time $tns 1]"
close $summary
