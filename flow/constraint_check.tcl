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
puts "constraint check: $::level $mode: every register clocked and every endpoint timed"
