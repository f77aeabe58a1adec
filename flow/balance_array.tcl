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

# Bring every gated branch up to the free registers
# The tree builder balances the branches below clock gates only coarsely: a
# gate's registers came out up to 250 ps ahead of the free ones, and the
# gate itself ahead of its enable's input budget. A chain of BUFx12 in front
# of each early gate delays the gate and its registers together.
set ::clock_tree_built 1
read_sdc [file join $::project_dir constraints ${::level}_func.sdc]
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [dict create]
dict for {clock pins} [::clock_arrival::latencies rt_tile] {
  dict for {pin corners} $pins {
    dict set register_latency [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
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
set stage_delay 24.0
set delayed_gates 0
set gate_stages 0
foreach branch $branches {
  lassign $branch gate mean
  set stages [expr {int(round(($free_mean - $mean) / $stage_delay))}]
  if {$stages < 1} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set driver_net [$clock_pin getNet]
  lassign [$gate getLocation] gate_x gate_y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "[$gate getName]_delay$stage"
    set buffer [odb::dbInst_create $block $trunk_master $name]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block ${name}_clk]
    $driver_net setSigType CLOCK
    [$buffer findITerm Y] connect $driver_net
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin disconnect
  $clock_pin connect $driver_net
  incr delayed_gates
  incr gate_stages $stages
}
global_connect
detailed_placement
puts "cts: free registers at [format %.1f $free_mean] ps, $delayed_gates of [llength $branches] gated branches delayed by $gate_stages stages"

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
