# Routed ECO for hold, slew and port buffers

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_steps.tcl]
set_thread_count $::num_cores

# The first round edits the detailed route, a second the first round's result
set routed_db [file join $::build_dir 6_route.odb]
set eco_db [file join $::build_dir 6_eco.odb]
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) > 1} {
  set input_db $eco_db
} else {
  set input_db $routed_db
}
set check_file [file join $::build_dir eco_check.txt]
set work_db [file join $::build_dir 6_eco_work.odb]
set placed_db [file join $::build_dir 6_eco_placed.odb]
set before_file [file join $::build_dir eco_before.tcl]
set eco_spef [file join $::build_dir eco_in.spef]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set drop_list [file join $::build_dir eco_dropped_pins_round$eco_round.txt]
set eco_guides [file join $::build_dir eco_route.guide]
set report_dir [file join $::build_dir reports]
set route_log [file join $report_dir eco_route.log]
set summary_file [file join $report_dir eco_summary.rpt]
file mkdir $report_dir

# Run each step in a session of its own
# extract_parasitics rewrites every routed wire in its own order and drops
# the router's patches, and the router then finds the whole tile in breach
# and routes every net again. The edits read the SPEF of an extraction
# session instead, and the route reads the edited database in a session of
# its own, which leaves the timer's memory to the router.
# The edits run one corner and one mode a session, as sign-off times them.
# With several corners loaded, the top's clk_axi, which is generated behind
# a clock gate, takes the slow corner's latency up to that gate at the fast
# corner too, so hold repair at the top began from 971 false misses on the
# AXI registers (-127.9 ps at u_axi_regs.status_q), and the top's port
# budgets count from the register nearest the mean over all loaded corners,
# 43 ps off the slow corner's mean on the first routed top, instead of from
# each corner's own mean. The shift constraints cannot follow the
# functional ones in one session either: the port budgets' input delays
# carry a reference pin, which OpenSTA can neither replace nor unset, and
# the top's shift mode times the AXI inputs against clk where its
# functional modes time them against clk_axi.
# Setup is repaired at SS, hold at SS, FF and TT in the functional mode and
# at FF and SS in shift, and the TT session relieves the clock leaves. A
# session of one fast corner cannot see setup at SS, so its hold repair
# keeps a setup margin at its own corner. That keeps its delay cells off
# the paths near their setup limit, but it is no bound on setup at SS: the
# top's first whole sign-off run found node_rsp_data paths 63.3 ps short of
# setup and 462.6 ps of slew at SS, where the ECO's SS session, the first,
# had read +5.1 ps (runs/rt_array_route_8.rst). An SS session after the
# hold sessions therefore repairs slew and setup again with every hold cell
# kept, and a last FF session takes up the hold misses that this leaves.
#
# After the route, the routed result is extracted again and timed at SS
# (setup, slew) and FF (hold) in the functional mode. The edits time the
# nets that they touch on the placement estimate, and the top's first whole
# sign-off run found its misses on nets that the ECO had rerouted
# (runs/rt_array_route_8.rst). Where the check finds a miss, a second round
# edits the first round's routed result on its own extraction. ECO_ROUNDS
# sets the number of rounds (default 2).
#
# A level can add steps and checks of its own (flow/eco_array.tcl).
set edit_steps {{edit SS} {hold FF} {shift FF} {shift SS} {hold TT} {setup SS} {hold FF}}
set check_steps {{check SS} {check FF} {check TT}}
set rounds 2
set hold_margin 4
set late_hold_margin 4
if {$::level eq "rt_array"} {
  source [file join [file dirname [info script]] eco_array.tcl]
}
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}

# Start a round's drop list from the pins that stopped earlier builds
# A build folder keeps its drop lists, but an empty one would spend a
# first route attempt to find each pin again. The database may hold a
# name with its brackets escaped, so both forms go on the list.
proc seed_drop_list {drop_list round} {
  set seeds [open [file join $::project_dir flow eco_drop_pins.txt]]
  set list [open $drop_list w]
  foreach line [split [read $seeds] \n] {
    if {[string match #* $line] || [llength $line] != 3} {
      continue
    }
    lassign $line level seed_round pin
    if {$level eq $::level && $seed_round == $round} {
      puts $list $pin
      set escaped [string map {[ \\[ ] \\]} $pin]
      if {$escaped ne $pin} {
        puts $list $escaped
      }
    }
  }
  close $list
  close $seeds
}

if {![info exists ::env(ECO_STEP)]} {
  proc run_step {step {corner ""}} {
    set ::env(ECO_STEP) $step
    set ::env(ECO_CORNER) $corner
    exec openroad -no_init -no_splash -threads $::num_cores -exit [info script] >@ stdout 2>@ stderr
  }
  set start [clock seconds]
  file delete -force $eco_db $check_file
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    puts "eco: round $round"
    run_step extract
    foreach step $edit_steps {
      run_step {*}$step
    }
    run_step place

    # Route, unrouting a kept net that stops the router
    # The router keeps the wires of every untouched net in its first passes,
    # but it can stop on DRT-1231 at a pin of a kept net whose access points
    # lie outside the worker that reaches the pin. The pin goes on the drop
    # list, whose nets the route step unroutes, and the route runs again. The
    # list stays in the build folder, so that a later run skips the failed try.
    set drop_list [file join $::build_dir eco_dropped_pins_round$round.txt]
    if {![file exists $drop_list]} {
      seed_drop_list $drop_list $round
    }
    set attempts [route_until_access {run_step route} $route_log $drop_list eco]
    set summary [open $summary_file a]
    puts $summary "round $round"
    puts $summary "route_attempts $attempts"
    puts $summary "minutes [expr {([clock seconds] - $start) / 60}]"
    close $summary
    file copy -force $summary_file [file join $report_dir eco_summary_round$round.rpt]

    # Time the routed result on its own extraction
    set ::env(ECO_ROUND) [expr {$round + 1}]
    run_step extract
    foreach step $check_steps {
      run_step {*}$step
    }
    set checks [open $check_file]
    set misses [regexp -all -line {^\S+ \S+ miss$} [read $checks]]
    close $checks
    file copy -force $check_file [file join $report_dir eco_check_round$round.txt]
    file delete -force $check_file
    puts "eco: round $round routed, $misses of the checks missed"
    if {$misses == 0} {
      break
    }
  }
  exit
}

# A net's pins, as the records keep them
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Extract the routed tile
if {$::env(ECO_STEP) eq "extract"} {
  read_db $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $eco_spef
  exit
}

# Route the edited tile
if {$::env(ECO_STEP) eq "route"} {
  read_platform_libs {SS}
  read_db $placed_db
  set_platform_rc
  set block [ord::get_db_block]

  # Unroute the nets on the drop list
  set list [open $drop_list]
  set pins [split [string trim [read $list]] \n]
  close $list
  set dropped 0
  set found 0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "eco: $pin of the drop list is not in the design"
      continue
    }
    incr found
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  puts "eco: $dropped nets of the drop list unrouted"

  # Unroute every net after three stops on DRT-1231
  # The top's ECO route stopped at three different pins of kept nets in a
  # row (D and SI pins of registers beside new hold cells), and each attempt
  # costs a first pass. With every wire gone the router routes the whole
  # block from the edit session's guides, about as long as its first route.
  if {$found >= 3} {
    set all_dropped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr all_dropped
      }
    }
    puts "eco: $found pins of the drop list in the design, so every net is unrouted ($all_dropped)"
  }

  # Unroute the scan-enable nets
  # The tile's ECO route stopped four times on DRT-1231, each time at the SE
  # pin of a scan flop on a kept scan-enable net, and the pin's net routed
  # once its wires were gone. The 369 nets are short and off every
  # functional path.
  set enable_nets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set enable_dropped 0
  dict for {name net} $enable_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr enable_dropped
    }
  }
  puts "eco: $enable_dropped of [dict size $enable_nets] scan-enable nets unrouted"

  # Unroute the nets at the markers that the route left
  # The router's last passes work one marker region at a time on a single
  # thread and left the same markers pass after pass, so their nets are
  # routed again from their guides here.
  set route_markers [file join $report_dir route_drc.rpt]
  set marker_nets 0
  if {[file exists $route_markers]} {
    foreach net [marker_nets $block $route_markers] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr marker_nets
      }
    }
  }
  puts "eco: $marker_nets nets at the route's markers unrouted"

  # Route the nets without wires
  # The guides of the edit session's global route come with the database.
  # Without them the router has no guide for the kept nets and routes the
  # whole block again.
  set_routing_layers \
    -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
  read_guides $eco_guides
  set ::route_args {}
  if {[info exists ::env(ROUTE_END_ITER)]} {
    lappend ::route_args -droute_end_iter $::env(ROUTE_END_ITER)
  }
  proc route_eco {} {
    detailed_route \
      -output_drc [file join $::report_dir eco_drc.rpt] \
      -or_seed 42 \
      -verbose 1 \
      {*}$::route_args
  }

  # Skip the route when every net keeps its wires
  # The router visits the whole tile in its first pass even then, which
  # takes about half an hour (runs/rt_tile_route_5.rst).
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set antenna_rounds 0
  if {$unrouted == 0} {
    puts "eco: every net keeps its wires, so the route is skipped"
    set violations "skipped, as routed"
  } else {
    tee -file $route_log route_eco

    # Repair antennas on the routed nets
    while {[check_antennas] && $antenna_rounds < 3} {
      repair_antennas
      tee -file $route_log route_eco
      incr antenna_rounds
    }
    set violations [drt::detailed_route_num_drvs]
  }
  check_antennas -report_file [file join $report_dir eco_antennas.rpt]

  # Stop on a net that the route left without wires
  stop_on_unrouted_nets $block eco

  # Fill the rows again
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose

  write_db $eco_db
  set summary [open $summary_file a]
  puts $summary "dropped_nets $dropped"
  puts $summary "scan_enable_nets $enable_dropped"
  puts $summary "marker_nets $marker_nets"
  puts $summary "antenna_rounds $antenna_rounds"
  puts $summary "router_violations $violations"
  close $summary
  if {$unrouted > 0} {
    puts "eco: $violations router violations left, listed in [file join $report_dir eco_drc.rpt]"
  }
  exit
}

# Open a corner's session on a database
# A net that an earlier session changed or added has no extracted network,
# and read_spef drops the placement estimate of every net that its SPEF
# leaves out: a probe on the tile read such a net with no wire capacitance
# after estimate_parasitics and read_spef. Each session therefore writes the
# placement estimate of every net and reads a merge of both, in which a net
# keeps its extracted network only where its pins are those it had when it
# was extracted (flow/spef_merge.py).
set merged_spef [file join $::build_dir eco_merged.spef]
proc open_session {db_file corner} {
  read_platform_libs [list $corner]
  read_db $db_file
  set_platform_dont_use
  set_platform_rc
  set estimate [file join $::build_dir eco_estimate.spef]
  estimate_parasitics -placement -spef_file $estimate
  puts [exec python3 [file join $::project_dir flow spef_merge.py] \
    --routed $::eco_spef --estimate $estimate --out $::merged_spef]
  read_spef $::merged_spef
  set ::clock_tree_built 1
  return [ord::get_db_block]
}

# Read the parasitics again after the constraints
# A load that the constraints set after the SPEF was read is timed wrongly
# until the SPEF is read again.
proc reread_parasitics {} {
  read_spef $::merged_spef
}

# Buffer the load pins whose slew on the extracted wires nears the limit
# repair_design judges a net by its own wire estimate, and left a load of
# the top 136 um down a BUFx5's net at 420 ps of slew at SS, against the
# 320 ps of the cell library, through two ECOs. Every cell input pin over
# the limit less 20 ps at the session's corner gets a BUFx4 halfway from
# its driver, which drives the net's pins over that bound. A tile's pins
# carry no slew limit in its views, and are left alone here.
proc mend_slew {corner {pass ""}} {
  set bound 300
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open [file join $::report_dir eco_slew_$corner$pass.rpt] w]
  set mended 0
  foreach net [get_nets *] {
    set pins {}
    set x 0
    set y 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $bound} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] ok load_x load_y
      incr x $load_x
      incr y $load_y
      lappend pins $pin
      puts $report "[get_full_name $pin] $slew"
    }
    if {[llength $pins] == 0} {
      continue
    }
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set count [llength $pins]
    set mid_x [expr {($driver_x + $x / $count) / 2.0 / $dbu}]
    set mid_y [expr {($driver_y + $y / $count) / 2.0 / $dbu}]
    set index 0
    while {[$block findInst slew_mend_$index] ne "NULL" || [$block findNet slew_mend_net_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -load_pins $pins \
      -location [list $mid_x $mid_y] -buffer_name slew_mend_$index -net_name slew_mend_net_$index
    puts "eco: $count loads of [get_full_name $net] over $bound ps, buffered at $mid_x $mid_y um"
    incr mended
  }
  close $report
  puts "eco: $mended nets buffered for slew at $corner"
  return $mended
}

# Read a mode's constraints in sign-off's order
proc read_mode {mode} {
  if {$mode eq "shift"} {
    read_sdc [file join $::project_dir constraints ${::level}_shift.sdc]
  } else {
    read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
    read_sdc [file join $::project_dir constraints $::level.sdc]
  }
  set_propagated_clock [all_clocks]
}

# Setup margin of hold repair at each corner
array set hold_setup_margin {SS 0 TT 120 FF 250}

# Repair hold in one mode at one corner
proc repair_hold_session {mode corner margin} {
  set block [open_session $::work_db $corner]
  free_hold_cells
  read_mode $mode
  reread_parasitics
  if {$mode ne "shift"} {
    mend_slew $corner
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::hold_setup_margin($corner) -repair_tns 100
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return $block
}

# Edit the routed tile at SS in the functional mode
if {$::env(ECO_STEP) eq "edit"} {
set block [open_session $input_db SS]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints with scan_en free
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]

# Record every cell's place and master, and every net's pins
# The place session reads them back to find the nets that the edits touched.
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set net_before([$net getName]) [net_pins $net]
  }
}

# Buffer the scan inputs that reach a chain head directly
# A hold delay cell counts as the port buffer where hold repair put one.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $::buffer_cell -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name scan_input_buffer_$suffix -net_name scan_input_$suffix
  incr port_buffers
}
puts "eco: $port_buffers scan inputs buffered at their pins"

# Repair slew with a margin
# scan_en is free here. Under either mode's case analysis the scan enable
# tree is constant and repair_design leaves it alone.
mend_slew SS
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold, in the functional mode
read_mode func
# The 5 ps of margin are for the wires of the ECO's own route, which came
# out 3.4 ps longer than the estimate on the top's second ECO. Buffers stay:
# on the top's third ECO the repair removed 20, and the routed nets behind
# two of them reached 812 ps of slew at the isolation clamps of u_tile4.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
# The hold delay cells are freed for hold repair alone. Freed earlier, the
# slew repair took HB1xp67 as wire buffers on long scan output wires, whose
# 200 ps and more of delay each cost the tile 69 ps of setup at SS
# (runs/rt_tile_route_5.rst).
free_hold_cells
repair_timing -hold -hold_margin 4 -repair_tns 100
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $work_db
set records [open $before_file w]
puts $records [list array set cell_before [array get cell_before]]
puts $records [list array set net_before [array get net_before]]
close $records
set summary [open $summary_file w]
puts $summary "port_buffers $port_buffers"
close $summary
exit
}

# Repair hold at a fast or typical corner in the functional mode
if {$::env(ECO_STEP) eq "hold"} {
set corner $::env(ECO_CORNER)
set block [repair_hold_session func $corner [expr {$eco_round > 1 ? $late_hold_margin : $hold_margin}]]
set summary [open $summary_file a]
if {$corner eq $::typical_corner} {

# Relieve the clock leaves whose register pins are near the slew limit
# The limit is 60 ps at TT. A leaf is relieved from 57 ps, so that the
# wires of the ECO do not bring it back. It is upsized where the clock
# buffer list has a larger size, and otherwise split: the sinks are cut in
# two at the widest gap along the axis over which they spread most, and a
# copy of the leaf on the same parent net takes the group whose centre lies
# further from it. Taking the sinks furthest from the leaf instead gave the copy sinks on
# both sides of it, 33 um apart, and 74.6 ps of routed slew.
# This comes after timing repair. A net whose pins change loses its
# extracted parasitics in this session, and a split parent net would show
# its whole branch early and call for hold cells it does not need.
set clock_slew_limit 57.0
set typical [sta::find_scene $corner]
array unset leaf_slew
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge $typical max 0 3]
    if {![string is double -strict $slew]} {
      error "eco: no TT slew on [get_full_name $pin]: $slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [[$driver getInst] getName]
  if {![info exists leaf_slew($leaf)] || $worst > $leaf_slew($leaf)} {
    set leaf_slew($leaf) $worst
  }
}
set resized_leaves 0
set split_leaves 0
foreach leaf [lsort [array names leaf_slew]] {
  if {$leaf_slew($leaf) <= $clock_slew_limit} {
    continue
  }
  set inst [$block findInst $leaf]
  set master [$inst getMaster]
  set size [lsearch -exact $::clock_buffer_cells [$master getName]]
  if {$size < 0} {
    error "eco: clock leaf $leaf ([$master getName]) is not a clock buffer"
  }
  if {$size < [llength $::clock_buffer_cells] - 1} {
    set larger [lindex $::clock_buffer_cells [expr {$size + 1}]]
    replace_cell [get_cells $leaf] $larger
    puts "eco: clock leaf $leaf upsized to $larger, $leaf_slew($leaf) ps at TT"
    incr resized_leaves
    continue
  }

  # Split the leaf
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] origin_x origin_y
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      lappend sinks [list $sink_x $sink_y $iterm]
    }
  }
  if {[llength $sinks] < 2} {
    puts "eco: clock leaf $leaf drives one register, left as it is at $leaf_slew($leaf) ps at TT"
    continue
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $sinks]
  set cut 0
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index $axis] - [lindex $ordered [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set cut $index
      set widest $gap
    }
  }
  set halves [list [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]]
  set far {}
  set far_distance -1
  foreach half $halves {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 0}]] / [llength $half]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}]
    set distance [expr {abs($centre_x - $origin_x) + abs($centre_y - $origin_y)}]
    if {$distance > $far_distance} {
      set far $half
      set far_distance $distance
    }
  }
  # The copy and its net take distinct names, since a netlist cannot give a
  # cell and a wire the same one, and an index that no earlier ECO used.
  set index 0
  while {[$block findInst clock_split_$index] ne "NULL" || [$block findNet clock_split_net_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block $master clock_split_$index]
  set copy_net [odb::dbNet_create $block clock_split_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach sink $far {
    lassign $sink sink_x sink_y iterm
    incr x $sink_x
    incr y $sink_y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "eco: clock leaf $leaf split, [llength $far] of [llength $sinks] sinks to clock_split_$index, $leaf_slew($leaf) ps at TT"
  incr split_leaves
}

puts $summary "resized_clock_leaves $resized_leaves"
puts $summary "split_clock_leaves $split_leaves"
}
close $summary
write_db $work_db
exit
}

# Time the routed result: setup and slew at SS, hold at FF
if {$::env(ECO_STEP) eq "check"} {
set corner $::env(ECO_CORNER)
open_session $eco_db $corner
read_mode func
reread_parasitics
set checks [open $check_file a]
if {$corner eq $::slow_corner} {
  set setup [sta::worst_slack_cmd max]
  # Slew is judged against the Liberty and constraint limits, as sign-off
  # does; the tile's pins carry none. Counting every input over 320 ps
  # read 308 pins on the top's first round, 249 of them tile pins.
  set slew_report [file join $report_dir eco_check_slew_$corner.rpt]
  report_check_types -max_slew -violators > $slew_report
  set file [open $slew_report]
  set over [regexp -all -line {\(VIOLATED\)\s*$} [read $file]]
  close $file
  set setup_ps [sta::format_time $setup 1]
  puts $checks "setup_$corner $setup_ps [expr {$setup_ps < 0 ? "miss" : "met"}]"
  puts $checks "slew_$corner $over [expr {$over > 0 ? "miss" : "met"}]"
  puts "eco: routed result, setup [sta::format_time $setup 1] ps and $over pins over their slew limit at $corner"
} elseif {$corner eq $::typical_corner} {
  # Count the register clock pins over sign-off's 60 ps limit at TT. The
  # TT session's leaf relief works on estimates, and a split leaf's routed
  # wire once reached 74.6 ps (runs/rt_tile_route_11.rst).
  set over 0
  set worst 0.0
  set typical [sta::find_scene $corner]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $typical max 0 3]
      if {![string is double -strict $slew]} {
        error "eco: no TT slew on [get_full_name $pin]: $slew"
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > 60.0} {
        incr over
        break
      }
    }
  }
  puts $checks "clock_slew_$corner $over [expr {$over > 0 ? "miss" : "met"}]"
  puts "eco: routed result, $over register clock pins over 60 ps of slew at $corner, worst [format %.1f $worst] ps"
} else {
  set hold [sta::worst_slack_cmd min]
  set hold_ps [sta::format_time $hold 1]
  puts $checks "hold_$corner $hold_ps [expr {$hold_ps < 0 ? "miss" : "met"}]"
  puts "eco: routed result, hold [sta::format_time $hold 1] ps at $corner"
}
close $checks
if {$corner ne $::typical_corner} {
  report_checks -path_delay [expr {$corner eq $::slow_corner ? "max" : "min"}] -group_path_count 5 -digits 1 \
    > [file join $report_dir eco_check_$corner.rpt]
}
exit
}

# Repair slew and setup at SS after the hold sessions
# The hold sessions' cells are kept, as in the global-route stage, so that
# setup repair works round them instead of swapping them for fast buffers.
if {$::env(ECO_STEP) eq "setup"} {
set block [open_session $::work_db SS]
read_mode func
reread_parasitics
set before [sta::worst_slack_cmd max]
puts "eco: setup WNS [sta::format_time $before 1] ps at SS after the hold sessions"
set mended [mend_slew SS _after_hold]
set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_dont_touch $hold_cells
report_worst_slack -max -digits 1
set summary [open $summary_file a]
puts $summary "setup_wns_ss_after_hold_ps [sta::format_time $before 1]"
puts $summary "slew_nets_ss_after_hold $mended"
puts $summary "setup_wns_ss_final_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
close $summary
write_db $work_db
exit
}

# Repair hold in shift at one corner
if {$::env(ECO_STEP) eq "shift"} {
repair_hold_session shift $::env(ECO_CORNER) 3
write_db $work_db
exit
}

# Run a step that the level adds
if {[info procs eco_step_$::env(ECO_STEP)] ne ""} {
  eco_step_$::env(ECO_STEP) $::env(ECO_CORNER)
  exit
}

# Legalize the edits and route them globally
if {$::env(ECO_STEP) ne "place"} {
  error "eco: unknown step $::env(ECO_STEP)"
}
read_platform_libs {SS}
read_db $work_db
set_platform_rc
set block [ord::get_db_block]
source $before_file

set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer
remove_fillers

# Legalize the ECO cells only
# Every other cell is locked, so that no routed cell moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists cell_before($name)]} {
    continue
  }
  if {$cell_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Find the touched nets
# A net is touched when one of its cells was added, moved or resized, when
# its pins changed, or when it has no wires, as a net that an earlier ECO
# left unrouted would have.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![info exists net_before($name)] || $net_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched $name $net
  }
}

# Drop the touched nets' wires and route every net globally
# The detailed router needs a guide for every net, and keeps the wires of
# the untouched ones. The edits came in earlier sessions, so an
# incremental global route started here would not see them: one started
# before legalization gave no guide to 87 of the 678 touched nets of the
# top's fifth development build and 88 of 166 in its sixth (the nets whose
# cells legalization did not move), and marking the nets by taking a pin
# off and putting it back did not change that. A whole global route guides
# every net.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -allow_congestion
write_guides $eco_guides
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: [dict size $touched] nets touched, $unrouted nets without wires before detailed route"

write_db $placed_db
set summary [open $summary_file a]
puts $summary "touched_nets [dict size $touched]"
puts $summary "unrouted_nets $unrouted"
close $summary
