# Timing across the tile boundary

suppress_msg 1212 198
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# Take the session settings
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set result_file $::env(RESULT)
set report_dir [file dirname $result_file]
set clocks $::env(CLOCKS)
set tasks $::env(TASKS)
set hierarchy $::env(HIERARCHY)
if {$hierarchy eq "macro"} {
  set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_LIBERTY)]
} else {
  set inputs [list $::env(TILE_NETLIST) $::env(TILE_SPEF)]
  if {$level eq "rt_array"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
  }
}
foreach path [concat $inputs $::env(SDC_FILES)] {
  if {![file readable $path]} {
    puts "timing: $path is missing"
    exit 1
  }
}

# Report progress with the elapsed time
set start [clock seconds]
proc progress {message} {
  puts "timing: [expr {[clock seconds] - $::start}] s, $message"
}

# Read the corner's cells, one corner a session
foreach lib $::lib_files($corner) {
  read_liberty $lib
}

# Link the top over the tile's own netlist, or over its timing view
# The tile netlist defines module rt_tile, so each u_tileN becomes a
# hierarchical instance of the tile's cells instead of a Liberty macro.
if {$hierarchy eq "macro"} {
  read_liberty $::env(TILE_LIBERTY)
} else {
  read_verilog $::env(TILE_NETLIST)
}
if {$level eq "rt_array"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level
progress "linked $level at $corner, mode $mode, tiles as $hierarchy"

# Read the parasitics, the tile's once for each copy
set tiles {}
if {$level eq "rt_array"} {
  read_spef $::env(TOP_SPEF)
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "rt_tile"} {
      lappend tiles [get_full_name $cell]
    }
  }
  if {[llength $tiles] == 0} {
    puts "timing: no instance of rt_tile in $::env(TOP_NETLIST)"
    exit 1
  }
  if {$hierarchy eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  }
} else {
  read_spef $::env(TILE_SPEF)
}
progress "parasitics read for the top and [llength $tiles] tiles"

# Read the mode's constraints with the clocks as built
# With ::clock_tree_built set, the port budgets of the SDC count from the
# mean clock arrival at the registers, as sign-off reads them.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again, except in the flat top
# set_load in the SDC changes the port nets, which are timed wrongly until
# their parasitics are read afresh. In the flat top a net across a tile pin
# holds both halves, because a SPEF read with -path adds its half to the top
# net's network, and a second top SPEF would put back the top half alone.
# Every SDC here sets its loads before its first timing query, so the flat
# top reads each file once.
if {$level eq "rt_tile"} {
  read_spef $::env(TILE_SPEF)
} elseif {$hierarchy eq "macro"} {
  read_spef $::env(TOP_SPEF)
}
progress "constraints read from [join $::env(SDC_FILES) {, }]"

# Stop on clocks that are not as asked, or without registers
set registers [all_registers -clock_pins]
if {[llength $registers] == 0} {
  puts "timing: no register clock pin found"
  exit 1
}
foreach clock [all_clocks] {
  if {$clocks eq "propagated" && ![get_property $clock is_propagated]} {
    puts "timing: clock [get_name $clock] is not propagated"
    exit 1
  }
}

set result [open $result_file w]
puts $result "registers [llength $registers]"
puts $result "tiles [llength $tiles]"

# Report setup and hold over the whole design
if {[lsearch $tasks slack] >= 0} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts $result "setup_wns_ps $setup_wns"
  puts $result "setup_tns_ps $setup_tns"
  puts $result "hold_wns_ps $hold_wns"
  puts $result "hold_tns_ps $hold_tns"
  progress "setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps, hold WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps"
  set prefix [file join $report_dir ${mode}_${corner}]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $prefix.hold.rpt
}

# Report the worst paths that cross a tile boundary
# Every tile input is registered at its pin and every output comes from a
# register, so a crossing path runs through exactly one tile pin, or two
# from tile to tile.
if {[lsearch $tasks crossing] >= 0 && [llength $tiles] > 0} {
  set boundary {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {[get_property $pin direction] in {input output}} {
        lappend boundary $pin
      }
    }
  }
  set prefix [file join $report_dir ${mode}_${corner}]
  foreach {check kind} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $check -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts $result "crossing_${kind}_wns_ps none"
      progress "no $kind path crosses a tile boundary"
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    puts $result "crossing_${kind}_wns_ps $worst"
    set handle [open $prefix.crossing_$kind.rpt w]
    foreach end $ends {
      puts $handle [format "%10.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $handle
    report_checks -through $boundary -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 >> $prefix.crossing_$kind.rpt
    progress "worst $kind path across a tile boundary [format %.1f $worst] ps"
  }
}

# Report the worst slack through each group of tile pins
# A group is one port of the tile, a bus or a single bit. In the flat run
# the paths through a tile pin are exactly the paths through the leaf pins on
# its far side: the loads inside the tile for an input, and the loads outside
# it for an output, down into a second tile where the net runs on. In the
# hierarchical run the macro pin itself is the endpoint of an input's setup
# and hold arcs, and the end of an output's clock-to-output arc. Pins that
# the top leaves open, such as the view's supply pins, count in neither run.
if {[lsearch $tasks boundary] >= 0 && [llength $tiles] > 0} {
  set boundary_file [file join $report_dir [expr {$hierarchy eq "macro" ? "hier_" : ""}]${mode}_${corner}.boundary.rpt]
  set boundary_report [open $boundary_file w]
  puts $boundary_report [format "%-8s %-20s %-6s %10s  %s" Tile Group Check Slack "Worst pin"]
  set measured 0
  set clock_pins 0
  foreach tile $tiles {
    array unset group_slack
    array unset group_pin
    set groups [dict create]
    foreach pin [get_pins $tile/*] {
      set direction [get_property $pin direction]
      if {$direction ni {input output} || [$pin net] eq "NULL"} {
        continue
      }
      set port [string range [get_full_name $pin] [string length $tile/] end]
      regsub {\[[0-9]+\]$} $port {} group

      # Collect the leaf pins whose paths all pass this tile pin
      set ends {}
      if {$hierarchy eq "macro"} {
        lappend ends $pin
      } elseif {$direction eq "input"} {
        set net NULL
        if {[$pin term] ne "NULL"} {
          set net [[$pin term] net]
        }
        if {$net ne "NULL"} {
          set pins [$net pin_iterator]
          while {[$pins has_next]} {
            set load [$pins next]
            if {[$load is_leaf] && [$load is_load]} {
              lappend ends $load
            }
          }
          $pins finish
        }
      } else {
        set net [$pin net]
        if {$net ne "NULL"} {
          set pins [$net pin_iterator]
          while {[$pins has_next]} {
            set load [$pins next]
            if {[$load is_leaf]} {
              if {[$load is_load]} {
                lappend ends $load
              }
              continue
            }
            if {[$load instance] eq [$pin instance] || [$load term] eq "NULL"} {
              continue
            }

            # Follow the net into the tile that it feeds
            set inner [[$load term] net]
            if {$inner eq "NULL"} {
              continue
            }
            set inner_pins [$inner pin_iterator]
            while {[$inner_pins has_next]} {
              set inner_load [$inner_pins next]
              if {[$inner_load is_leaf] && [$inner_load is_load]} {
                lappend ends $inner_load
              }
            }
            $inner_pins finish
          }
          $pins finish
          set terms [$net term_iterator]
          while {[$terms has_next]} {
            lappend ends [[$terms next] pin]
          }
          $terms finish
        }
      }

      # Leave out the clock pin, whose paths are the tree's
      set on_clock 0
      foreach end $ends {
        if {[sta::is_clock $end]} {
          set on_clock 1
          break
        }
      }
      if {$on_clock} {
        incr clock_pins
        continue
      }
      dict set groups $group 1

      # Keep the worst setup and hold slack of the group
      foreach end $ends {
        foreach {check property} {setup slack_max hold slack_min} {
          set value [get_property $end $property]
          if {![string is double -strict $value] || abs($value) >= 1e29} {
            continue
          }
          incr measured
          if {![info exists group_slack($group,$check)] || $value < $group_slack($group,$check)} {
            set group_slack($group,$check) $value
            set group_pin($group,$check) [get_full_name $pin]
          }
        }
      }
    }
    foreach group [lsort [dict keys $groups]] {
      foreach check {setup hold} {
        if {[info exists group_slack($group,$check)]} {
          puts $result "boundary.$tile.$group.$check $group_slack($group,$check)"
          puts $boundary_report [format "%-8s %-20s %-6s %10.1f  %s" $tile $group $check \
            $group_slack($group,$check) $group_pin($group,$check)]
        } else {
          puts $result "boundary.$tile.$group.$check none"
          puts $boundary_report [format "%-8s %-20s %-6s %10s" $tile $group $check none]
        }
      }
    }
    progress "$tile: [dict size $groups] pin groups"
  }
  close $boundary_report
  progress "boundary slacks from $measured pin slacks, $clock_pins clock pins left out, in $boundary_file"
}

# Report insertion delay and skew of each clock at the register clock pins
# The late arrival of the rising edge at each clock pin is the insertion
# delay, counted from the clock's source port, and the skew is the spread of
# those arrivals.
if {[lsearch $tasks clocks] >= 0} {
  if {$clocks ne "propagated"} {
    puts "timing: the clock report needs propagated clocks"
    exit 1
  }
  array unset arrivals
  array unset slews
  foreach pin $registers {
    foreach clock [get_property $pin clocks] {
      lappend arrivals([get_name $clock]) [get_property $pin arrival_max_rise]
      lappend slews([get_name $clock]) [get_property $pin slew_max_rise]
    }
  }
  if {[array size arrivals] == 0} {
    puts "timing: no clock reaches a register"
    exit 1
  }

  # Count the registers that hang on a clock port's own net
  # After the tree is built every register is driven by a clock buffer or a
  # clock gate, so a register on the port net means that no tree exists.
  set register_pins [dict create]
  foreach pin $registers {
    dict set register_pins [get_full_name $pin] 1
  }
  foreach clock [all_clocks] {
    set on_port 0
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]] == 0} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        if {[dict exists $register_pins [get_full_name $pin]]} {
          incr on_port
        }
      }
    }
    puts $result "clock.[get_name $clock].on_port $on_port"
  }
  foreach name [lsort [array names arrivals]] {
    set values [lsort -real $arrivals($name)]
    set count [llength $values]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / $count}]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $result "clock.$name.registers $count"
    puts $result "clock.$name.mean_ps $mean"
    puts $result "clock.$name.min_ps $low"
    puts $result "clock.$name.max_ps $high"
    puts $result "clock.$name.skew_ps [expr {$high - $low}]"
    puts $result "clock.$name.slew_ps [tcl::mathfunc::max {*}$slews($name)]"
    progress "clock $name at $count registers: insertion mean [format %.1f $mean] ps, min [format %.1f $low], max [format %.1f $high], skew [format %.1f [expr {$high - $low}]]"
  }
}

close $result
progress "wrote $result_file"
