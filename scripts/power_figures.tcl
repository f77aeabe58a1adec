# Idle and full-load power of one level

suppress_msg 1212 198
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# Take the session settings
set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set prefix $::env(ACTIVITY_PREFIX)
set result_file $::env(RESULT)
foreach name {NETLIST SPEF} {
  if {![file readable $::env($name)]} {
    puts "power: $name $::env($name) is missing"
    exit 1
  }
}

# Read the cells of the corner, and the tile as a macro at the top
foreach lib $::lib_files($corner) {
  read_liberty $lib
}
if {$level eq "rt_array"} {
  if {![file readable $::env(TILE_LIB)]} {
    puts "power: tile Liberty $::env(TILE_LIB) is missing"
    exit 1
  }
  read_liberty $::env(TILE_LIB)
}
puts "power: $level at $corner, netlist $netlist"
read_verilog $netlist
link_design $level
read_spef $spef

# Read the functional constraints for drivers, loads and case analysis
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# Redefine the clock without a source pin
# Every clock pin then takes its activity from simulation, through the
# clock port and the clock gates' outputs. A clock on the port would toggle
# every register at the full rate, even in a tile whose clock is stopped at
# the top.
set period [get_property [get_clocks clk] period]
foreach clock [all_clocks] {
  delete_clock $clock
}
create_clock -name clk -period $period

# Read an activity table of the testbench
# Each line holds an RTL bit's name below the testbench's array instance,
# its toggle count and its time at 1 within the window.
proc read_activity {path prefix} {
  set handle [open $path r]
  set table [dict create]
  set duration 0
  set length [string length $prefix]
  while {[gets $handle line] >= 0} {
    lassign $line name toggles high
    if {$name eq "duration_ps"} {
      set duration $toggles
      continue
    }
    if {$length > 0 && [string range $name 0 [expr {$length - 1}]] ne $prefix} {
      continue
    }
    set key [string range $name $length end]
    if {$length == 0 && [string match u_tile* $key] && [string first . $key] > 0} {
      continue
    }
    dict set table $key [list $toggles $high]
  }
  close $handle
  if {$duration <= 0} {
    error "$path has no window length"
  }
  return [list $duration $table]
}

# Find a bit in the table under its own name or its one-bit variant
proc find_bit {table key} {
  if {[dict exists $table $key]} {
    return $key
  }
  if {[string match {*\[0\]} $key] && [dict exists $table [string range $key 0 end-3]]} {
    return [string range $key 0 end-3]
  }
  if {[dict exists $table "$key\[0\]"]} {
    return "$key\[0\]"
  }
  return ""
}

# Turn a netlist name into the RTL name it came from
# Synthesis names each flop after the net that it drives, with the cell type
# of the generic flop appended ($_DFF_P_ and the like).
proc rtl_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return [string map {/ .} [string map {\\ {}} $name]]
}

# Load both windows
set tests [split $::env(TESTS)]
foreach test $tests {
  lassign [read_activity $::env(ACTIVITY_$test) $prefix] duration($test) table($test)
  puts "power: $test window [format %.1f [expr {$duration($test) / 1000.0}]] ns, [dict size $table($test)] RTL bits below '$prefix'"
}
set reference [lindex $tests 0]

# Match the register outputs
# A register that synthesis encoded afresh (a state machine made one-hot)
# keeps its RTL name but not its bits. Every bit of a register whose name
# has a bit missing in the dump is therefore left to propagation.
set groups [dict create]
foreach register [all_registers -cells] {
  set name [rtl_name [get_full_name $register]]
  regsub {\[[0-9]+\]$} $name {} base
  dict lappend groups $base [list $register $name]
}
set matches {}
set unmatched {}
dict for {base members} $groups {
  set found {}
  foreach member $members {
    lassign $member register name
    set key [find_bit $table($reference) $name]
    set output [get_pins -of_objects $register -filter "direction == output"]
    if {$key eq "" || [llength $output] != 1} {
      set found {}
      break
    }
    lappend found [list $output $key [expr {[get_property $output lib_pin_name] eq "QN"}] pin]
  }
  if {[llength $found] == 0} {
    foreach member $members {
      lappend unmatched [get_full_name [lindex $member 0]]
    }
  }
  lappend matches {*}$found
}
set registers [llength [all_registers -cells]]
set registers_matched [llength $matches]
puts "power: $registers_matched of $registers register outputs match an RTL bit"
foreach name [lrange $unmatched 0 99] {
  puts "power:   no RTL bit for $name"
}

# Match the outputs of cells that the RTL instantiates
# Clock gates and isolation clamps keep their RTL instance names, so their
# output pins match the ports of the kit cell models in the dump. Tile
# outputs at the top match the same way.
set scopes [dict create]
foreach key [dict keys $table($reference)] {
  dict set scopes [join [lrange [split $key .] 0 end-1] .] 1
}
set cells_matched 0
foreach cell [get_cells -hierarchical *] {
  set instance [rtl_name [get_full_name $cell]]
  if {![dict exists $scopes $instance]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set key "$instance.[get_property $pin lib_pin_name]"
    if {[dict exists $table($reference) $key]} {
      lappend matches [list $pin $key 0 pin]
      incr cells_matched
    }
  }
}
puts "power: $cells_matched outputs of instantiated kit cells and macros match"

# Match the input ports, the clock among them
set ports_matched 0
set inputs 0
foreach port [all_inputs] {
  incr inputs
  set key [find_bit $table($reference) [get_full_name $port]]
  if {$key ne ""} {
    lappend matches [list $port $key 0 port]
    incr ports_matched
  }
}
puts "power: $ports_matched of $inputs input ports match"
foreach port {clk} {
  if {[find_bit $table($reference) $port] eq ""} {
    puts "power: the clock port $port has no activity in the dump"
    exit 1
  }
}

# Split a hierarchical path at its unescaped dividers
proc path_parts {path} {
  set parts {}
  set part ""
  set escaped 0
  foreach char [split $path ""] {
    if {$escaped} {
      append part $char
      set escaped 0
    } elseif {$char eq "\\"} {
      append part $char
      set escaped 1
    } elseif {$char eq "/"} {
      lappend parts $part
      set part ""
    } else {
      append part $char
    }
  }
  lappend parts $part
  return $parts
}

# Tell whether a path names a hierarchical instance of the netlist
proc is_scope {path} {
  if {![info exists ::scope_known($path)]} {
    set cell [get_cells -quiet $path]
    set ::scope_known($path) [expr {[llength $cell] == 1 && [get_property $cell is_hierarchical]}]
  }
  return $::scope_known($path)
}

# Write the annotation of one window as SAIF
# The SAIF reader takes names made of letters, digits, '_', '$', '[', ']'
# and '.', and it drops a pin below an instance that it does not find
# without a word. A flat name that holds a '/' would be read as a path, so
# a pin under any such name is set by set_power_activity instead.
proc write_saif {path design duration table matches} {
  set tree [dict create]
  set others {}
  foreach match $matches {
    lassign $match object key invert kind
    lassign [dict get $table $key] toggles high
    if {$invert} {
      set high [expr {$duration - $high}]
    }
    set low [expr {$duration - $high}]
    set parts [path_parts [get_full_name $object]]
    set plain 1
    foreach part $parts {
      if {![regexp {^[A-Za-z_][A-Za-z0-9_$\[\].]*$} $part]} {
        set plain 0
      }
    }
    for {set index 0} {$plain && $index < [llength $parts] - 2} {incr index} {
      if {![is_scope [join [lrange $parts 0 $index] /]]} {
        set plain 0
      }
    }
    if {!$plain} {
      lappend others [list $object $kind $toggles $high]
      continue
    }
    dict lappend tree [join [lrange $parts 0 end-1] /] [list [lindex $parts end] $low $high $toggles]
  }
  set handle [open $path w]
  puts $handle "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"$design\")"
  puts $handle "(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)"
  puts $handle "(INSTANCE $design"
  foreach scope [lsort [dict keys $tree]] {
    set depth 0
    if {$scope ne ""} {
      foreach part [split $scope /] {
        puts $handle "(INSTANCE $part"
        incr depth
      }
    }
    puts $handle "(NET"
    foreach entry [dict get $tree $scope] {
      lassign $entry name low high toggles
      puts $handle "($name (T0 $low) (T1 $high) (TC $toggles))"
    }
    puts $handle ")"
    puts $handle [string repeat ")" $depth]
  }
  puts $handle ")\n)"
  close $handle
  return $others
}

# Find the clock tree: buffers, inverters and clock gates from the clock port
proc clock_tree_cells {port} {
  set found [dict create]
  set queue [get_nets $port]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $found $name]} {
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
          || [string match ICG* [get_property $cell ref_name]]} {
        dict set found $name $cell
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  return [dict values $found]
}
set clock_tree [clock_tree_cells clk]
puts "power: [llength $clock_tree] buffers, inverters and clock gates in the clock tree"

# Annotate each window and sum the power
# design_power gives internal, switching, leakage and total for all cells,
# then sequential, combinational, clock, macro and pad cells, in that order.
set scene [sta::cmd_scene]
set nets [llength [get_nets -hierarchical *]]
set result [open $result_file w]
puts $result "registers $registers"
puts $result "registers_annotated $registers_matched"
puts $result "cell_outputs_annotated $cells_matched"
puts $result "inputs $inputs"
puts $result "inputs_annotated $ports_matched"
puts $result "nets $nets"
puts $result "nets_annotated [llength $matches]"
foreach test $tests {
  set saif [file join [file dirname $result_file] ${level}_${corner}_$test.saif]
  set others [write_saif $saif $level $duration($test) $table($test) $matches]
  read_saif -scope $level $saif
  foreach other $others {
    lassign $other object kind toggles high
    set density [expr {double($toggles) / $duration($test)}]
    set duty [expr {double($high) / $duration($test)}]
    if {$kind eq "port"} {
      set_power_activity -input_ports $object -density $density -duty $duty
    } else {
      set_power_activity -pins $object -density $density -duty $duty
    }
  }
  puts "power: $test annotated, [llength $others] pins by set_power_activity"
  report_activity_annotation
  report_power
  set power [sta::design_power $scene]
  set tree_power 0.0
  foreach cell $clock_tree {
    set tree_power [expr {$tree_power + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  lassign [lrange $power 0 3] internal switching leakage total
  set macro [lindex $power 19]
  puts $result "$test.internal_w $internal"
  puts $result "$test.switching_w $switching"
  puts $result "$test.leakage_w $leakage"
  puts $result "$test.total_w $total"
  puts $result "$test.macro_w $macro"
  puts $result "$test.clock_tree_w $tree_power"
  puts "power: $test [format %.3f [expr {1000 * ($total - $macro)}]] mW of cells, leakage [format %.3f [expr {1000 * $leakage}]] mW, clock tree [format %.3f [expr {1000 * $tree_power}]] mW"
}
close $result
puts "power: wrote $result_file"
