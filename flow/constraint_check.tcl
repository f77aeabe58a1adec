# Untimed endpoint check

source [file join [file dirname [info script]] common.tcl]

# Check each mode in a session of its own
# The modes' case analysis differs, and the port budgets carry reference
# pins that cannot be unset, so one session cannot read two modes. The top's
# rt_off mode is left out, because there the clamps hold the enables of the
# gates behind the tile outputs at 0, which stops those registers' clocks.
if {![info exists ::env(CHECK_MODE)]} {
  set modes {func shift}
  if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
  }
  set failed {}
  foreach mode $modes {
    set ::env(CHECK_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -threads [expr {min($::num_cores, 4)}] -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $mode
    }
  }
  if {[llength $failed] > 0} {
    error "constraint check: failed in [join $failed {, }]"
  }
  puts "constraint check: every register clocked and every endpoint timed in [join $modes {, }]"
  exit 0
}

# Load the slow corner and the database
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set_thread_count [expr {min($::num_cores, 4)}]
read_platform_libs [list $::slow_corner]
read_db [file join $::build_dir $stage.odb]
set_platform_rc

# Read the mode's constraints in sign-off's order
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : [file join $::project_dir constraints]}]
read_sdc [file join $sdc_dir ${::level}_$mode.sdc]
if {$mode ne "shift"} {
  read_sdc [file join $sdc_dir $::level.sdc]
}
set_propagated_clock [all_clocks]

# List unclocked registers and unchecked endpoints
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [sta::redirect_string_end]
set report_dir [file join $::build_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir constraint_check_$mode.rpt] w]
puts $report "$::level $stage, mode $mode, corner $::slow_corner"
puts $report $text
close $report

# rt_pwr_good enters the top's functional mode at the synchroniser alone
# The pin may fall at any moment between clk edges. A register that takes
# it, or takes a clamp that it closes, can see the fall on an edge of its
# own and take one tile transfer half clamped, so in this mode the clamps
# close from the synchronised copy. Every path from the pin that reaches a
# register or an output must end at the synchroniser's first stage. A
# path may also stop at a gate input that test_mode's case analysis holds
# constant, which OpenSTA lists as an internal endpoint.
set stray_ends {}
if {$::level eq "rt_array" && $mode eq "func"} {
  set first_stage {u_power_ctrl.u_sync_good.first_stage$_DFF_P_/D}
  array set register_input {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set register_input([get_full_name $pin]) 1
  }
  set ends {}
  foreach path_end [find_timing_paths -from [get_ports rt_pwr_good] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [[$path_end path] pin]]
  }
  set ends [lsort -unique $ends]
  foreach end $ends {
    if {$end ne $first_stage && [info exists register_input($end)]} {
      lappend stray_ends $end
    }
  }
  set report [open [file join $report_dir constraint_check_$mode.rpt] a]
  puts $report "rt_pwr_good ends: [llength $ends]"
  foreach end $ends {
    puts $report "  $end"
  }
  close $report
  if {$first_stage ni $ends} {
    puts "constraint check: $::level $mode: rt_pwr_good does not reach $first_stage"
    exit 1
  }
  puts "constraint check: $::level $mode: rt_pwr_good reaches [llength $ends] endpoints, [llength $stray_ends] of them registers or outputs past the synchroniser's first stage"
  foreach end [lrange $stray_ends 0 9] {
    puts "constraint check: $::level $mode: rt_pwr_good reaches $end"
  }
}

# Fail on any line, and show the first names
set names [lsearch -all -inline [split $text "\n"] "  *"]
set counts [regexp -all -inline {There (?:are|is) [0-9]+ [a-z/ ]+} $text]
if {[string trim $text] ne ""} {
  puts "constraint check: $::level $mode: [join $counts {, }]"
  foreach name [lrange $names 0 9] {
    puts "constraint check: $::level $mode: [string trim $name]"
  }
  exit 1
}
if {[llength $stray_ends] > 0} {
  exit 1
}
puts "constraint check: $::level $mode: every register clocked and every endpoint timed"
