# Route steps shared by the routed ECO and the route repair

# Signal nets at a router report's markers
# A marker names nets (net:NAME) or pins (iterm:INST/PIN); a pin stands for
# its net. The sources are split on blanks: Tcl list parsing would drop the
# escapes in bus names such as clknet_0_g_slot\[5\]..., and the net would
# not be found. A source that names nothing in the design stops the stage.
proc marker_nets {block report_file} {
  set nets {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {^iterm:(.*)$} $source -> name]} {
        set iterm [$block findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } else {
        continue
      }
      if {$net eq "NULL" || $net eq ""} {
        error "marker source $source is not in the design"
      }
      if {![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# Run a route session again while it stops on pins without access
# The router can stop on DRT-1231 at a pin whose access points lie outside
# the worker that reaches it. Each such pin goes on the drop list, whose
# nets the route session unroutes, and the session runs again, at most four
# times. Returns the number of attempts.
proc route_until_access {run log_file list_file label} {
  set attempts 0
  while 1 {
    incr attempts
    file delete -force $log_file
    if {![catch {uplevel #0 $run} failure]} {
      return $attempts
    }
    set found {}
    if {[file exists $log_file]} {
      set log [open $log_file]
      set found [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $log]]
      close $log
    }
    if {[llength $found] == 0 || $attempts == 4} {
      error "$label: detailed route failed: $failure"
    }
    set list [open $list_file a]
    foreach {line pin} $found {
      puts $list $pin
      puts "$label: DRT-1231 at $pin, its net goes on the drop list"
    }
    close $list
  }
}

# Stop on a net that a route left without wires
# The detailed router skips a net that has no guide without a word.
proc stop_on_unrouted_nets {block stage} {
  set left {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend left [$net getName]
    }
  }
  if {[llength $left] > 0} {
    error "$stage: [llength $left] nets left without wires after the route: [lrange $left 0 9]"
  }
}
