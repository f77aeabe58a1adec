# Top steps of the routed ECO
# flow/eco.tcl sources this file in each of its sessions at the top.

source [file join [file dirname [info script]] clock_phase.tcl]

# Rounds and hold margin
# On the layout of runs/rt_array_route_12.rst the second round's route left
# hold -12.2 ps at FF on a port path that its FF session had read at
# +4.1 ps, and two place buffers over the slew limit that its SS sessions
# had not seen; the first round's route had moved the worst hold path by
# 7 ps. A third round takes up what the second one's route leaves, and the
# hold sessions after the first round keep 8 ps of margin.
set rounds 3
set late_hold_margin 8

# Steps of a round and checks of its routed result
set edit_steps {{edit SS} {phase SS} {hold SS} {hold FF} {shift FF} {shift SS} {hold TT} {setup SS} {hold FF}}
set check_steps {{check SS} {check FF} {check TT} {shift_check FF} {phase_check SS}}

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
