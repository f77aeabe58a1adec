# Top steps of the routed ECO
# flow/eco.tcl sources this file in each of its sessions at the top.

source [file join [file dirname [info script]] clock_phase.tcl]

# Rounds and hold margin
# On the layout of runs/rt_array_route_12.rst the second round's route left
# hold -12.2 ps at FF on a port path that its FF session had read at
# +4.1 ps, and two place buffers over the slew limit that its SS sessions
# had not seen; the first round's route had moved the worst hold path by
# 7 ps. The hold sessions after the first round keep 8 ps of margin.
# With the port-hold and driver steps below, the second round of
# runs/rt_array_route_14.rst met hold, shift hold, slew and the clock
# checks and missed setup by 5.6 ps at SS; the third round's SS edit then
# stopped OpenROAD with signal 11 inside repair_timing's pin swap
# (SwapPinsMove, in GlobalRouter::addDirtyNet) before it changed the
# database. The top's ECO ends after two rounds.
set rounds 2
set late_hold_margin 8

# Steps of a round and checks of its routed result
set edit_steps {{edit SS} {phase SS} {hold SS} {hold FF} {port_hold FF} {shift FF} {shift SS} {hold TT} {setup SS} {drivers SS} {hold FF} {port_hold FF}}
set check_steps {{check SS} {check FF} {check TT} {shift_check FF} {phase_check SS}}

# Hold margin of the input ports at FF
# The ECO's detailed route keeps the untouched nets' wires in its first
# passes but may route them again later. The nets from the hit_ret_data
# port buffers to u_hit_route.port_data_q run about 100 um, and their
# routed delay moved between rounds: in the third round of
# runs/rt_array_route_13.rst the FF session timed hit_ret_data[17] at
# +11.0 ps with net28909 at 20.4 fF (31.9 ps) on the second round's
# extraction, and the route left that untouched net at 12.3 fF (15.4 ps),
# so the path read -5.4 ps. The same family came out 15 to 16 ps below the
# session's figure in the second rounds of that run and of
# runs/rt_array_route_12.rst. After each FF hold session a session of its
# own therefore times the input ports on clk with their minimum input delay
# 12 ps below the mean arrival, on top of the round's hold margin;
# sign-off's constraints are not changed.
# repair_timing -hold, given the lowered input delays, took the worst port
# paths up to +4.5 ps and then undid all but one of its 80 buffers
# (RSZ-0064) on the third round's database, so the port paths get delay
# cells of their own: each pass puts one in front of every register or
# tile input that is still short of the margin, where that input's setup
# slack at the session's corner leaves room for it.
set port_hold_margin 12.0
set port_hold_cell HB1xp67_ASAP7_75t_R
set port_hold_passes 4

# Input ports whose budgets count from the mean arrival of clk
# s_axi_clk_en is left out: its one register's window is shared by the
# phase step.
proc port_hold_inputs {} {
  return [get_ports {node_* ray_in_* result_* leaf_req_* hit_ret_*} -filter "direction == input"]
}

# Put delay cells on the port paths short of the margin
# This runs in a session of its own after a hold session: repair_timing
# leaves estimated parasitics on the nets that it tried and gave up, and
# on the third round's database a hold session that inserted no cell left
# u_result_arb's entries[621] at -11.6 ps where the extraction reads
# +5.5 ps.
proc eco_step_port_hold {corner} {
  set margin [expr {$::eco_round > 1 ? $::late_hold_margin : $::hold_margin}]
  set block [open_session $::work_db $corner]
  read_mode func
  reread_parasitics
  set ports [port_hold_inputs]
  set minimum [expr {$::budget_origin(clk) - $::port_hold_margin}]
  set_input_delay -clock clk -min $minimum $ports
  puts "eco: [llength $ports] input ports timed for hold from [format %.1f $minimum] ps at $corner, [format %.1f $::port_hold_margin] ps before the mean"
  # Every register data input and tile input is looked at; the lowered
  # input delays reach only the port paths, and an input short of the
  # round's margin on any path takes a cell too.
  set endpoints [all_registers -data_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend endpoints $pin
      }
    }
  }
  set inserted 0
  set dbu [$block getDbUnitsPerMicron]
  array unset cells_at
  for {set pass 1} {$pass <= $::port_hold_passes} {incr pass} {
    set short {}
    set worst ""
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        error "eco: no hold slack on [get_full_name $pin]: $slack"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack >= $margin} {
        continue
      }
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < $::hold_setup_margin($corner) + 2 * ($margin - $slack)} {
        puts "eco: port path to $name at [format %.1f $slack] ps left, setup slack $setup ps at $corner"
        continue
      }
      lappend short $pin
    }
    puts "eco: port hold pass $pass, worst [format %.1f $worst] ps with the port margin over [llength $endpoints] inputs, [llength $short] of them short of $margin ps"
    if {[llength $short] == 0} {
      break
    }
    foreach pin $short {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set index 0
      while {[$block findInst hold_port_$index] ne "NULL" || [$block findNet hold_port_net_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $::port_hold_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_port_$index -net_name hold_port_net_$index
      incr inserted
    }
  }
  puts "eco: $inserted port hold cells at $corner"
  set summary [open $::summary_file a]
  puts $summary "port_hold_cells_$corner $inserted"
  close $summary
  report_worst_slack -max -digits 1
  write_db $::work_db
}

# Upsize the drivers whose output slew nears the limit
# mend_slew buffers input pins, and repair_design judges a net by its own
# wire estimate: on the layouts of runs/rt_array_route_12.rst and
# runs/rt_array_route_13.rst two BUFx2 place buffers drove about 48 fF of
# routed wire to a pair of tile pins at 324 to 326 ps of slew at SS, against
# the 320 ps limit, through every round; the ECO's SS session read the
# worst at 316.1 ps where sign-off's read 325.9 ps. A driver whose output is
# over 290 ps on the session's parasitics takes the smallest size of its cell
# with at least twice its drive that the platform does not bar.
set driver_slew_bound 290.0
proc larger_cell {master} {
  if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive fast suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\[0-9\]+)f?_$suffix\$" $name -> size]} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && $size >= 2 * $drive && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}
proc eco_step_drivers {corner} {
  open_session $::work_db $corner
  read_mode func
  reread_parasitics
  set upsized 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::driver_slew_bound} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, no larger $master"
      continue
    }
    replace_cell [get_cells [$inst getName]] $larger
    puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, $master upsized to $larger"
    incr upsized
  }
  puts "eco: $upsized drivers upsized for slew at $corner"
  report_worst_slack -max -digits 1
  write_db $::work_db
}

# Keep axi_clk_en_q's clock near the mean arrival
# The global route shares this register's window of setup and hold by
# whole stages of its clock chain, within 46 ps of the mean at SS, and on
# the layout of runs/rt_array_route_12.rst the detailed route and the ECO
# moved it a further 21.7 ps, to 52.6 ps ahead of the mean against sign-off's
# 52.1 ps. On the extracted route, a clock more than 40 ps from the mean
# at SS is moved back by whole stages where setup allows it, and the hold
# sessions that follow, at SS first, mend the hold that the move takes.
set phase_bound 40.0
set phase_check_bound 46.0
set phase_stage_delay 17.7
set phase_setup_margin 5.0

# Worst slack of the paths into or out of axi_clk_en_q, in ps
proc phase_slack {kind direction} {
  set register [get_cells {axi_clk_en_q*}]
  if {$direction eq "in"} {
    set paths [find_timing_paths -to [get_pins -of_objects $register -filter "name == D"] -path_delay $kind]
  } else {
    set paths [find_timing_paths -from [get_pins -of_objects $register -filter "name == CLK"] -path_delay $kind]
  }
  if {[llength $paths] == 0} {
    error "eco: no $kind path $direction of axi_clk_en_q"
  }
  return [get_property [lindex $paths 0] slack]
}

# Move the clock of axi_clk_en_q by whole stages at its register
proc eco_step_phase {corner} {
  open_session $::work_db $corner
  read_mode func
  reread_parasitics
  set offset [phase_offset]
  set in_setup [phase_slack max in]
  set out_setup [phase_slack max out]
  puts "eco: axi_clk_en_q clock [format %+.1f $offset] ps from the mean at $corner, setup [format %.1f $in_setup] ps in and [format %.1f $out_setup] ps out"
  if {abs($offset) <= $::phase_bound} {
    return
  }

  # Stages to add (later clock) or take off (earlier)
  set stages [expr {int(ceil((abs($offset) - $::phase_bound) / $::phase_stage_delay))}]
  if {$offset < 0} {
    set slack [expr {$out_setup - $stages * $::phase_stage_delay}]
  } else {
    set slack [expr {$in_setup - $stages * $::phase_stage_delay}]
    set stages [expr {-$stages}]
  }
  if {$slack < $::phase_setup_margin} {
    puts "eco: axi_clk_en_q left as it is, moving it by $stages stages would leave [format %.1f $slack] ps of setup"
    return
  }

  set moved [move_phase $stages]
  if {$moved != $stages} {
    puts "eco: axi_clk_en_q has no stage left to take off"
  }
  puts "eco: axi_clk_en_q clock moved by $moved stages of about $::phase_stage_delay ps"
  write_db $::work_db
}

# Time the routed result: hold in shift
proc eco_step_shift_check {corner} {
  open_session $::eco_db $corner
  read_mode shift
  reread_parasitics
  set hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]
  set checks [open $::check_file a]
  puts $checks "hold_shift_$corner $hold_ps [expr {$hold_ps < 0 ? "miss" : "met"}]"
  close $checks
  puts "eco: routed result, shift hold $hold_ps ps at $corner"
  report_checks -path_delay min -group_path_count 5 -digits 1 \
    > [file join $::report_dir eco_check_shift_$corner.rpt]
}

# Time the routed result: axi_clk_en_q against the mean
proc eco_step_phase_check {corner} {
  open_session $::eco_db $corner
  read_mode func
  reread_parasitics
  set offset [phase_offset]
  set checks [open $::check_file a]
  puts $checks "phase_$corner [format %.1f $offset] [expr {abs($offset) > $::phase_check_bound ? "miss" : "met"}]"
  close $checks
  puts "eco: routed result, axi_clk_en_q clock [format %+.1f $offset] ps from the mean at $corner"
}
