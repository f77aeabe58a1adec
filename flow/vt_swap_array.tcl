# Setup by threshold swap on the routed top
# The routed ECO of runs/rt_array_route_14.rst ended with setup -5.6 ps at
# SS on four endpoints behind leaf_clear_index[1] and -2.7 ps on one scan
# output, with hold, slew and the clock checks met; its third round stopped
# OpenROAD inside repair_timing. The ASAP7 flavours of a cell share one
# layout and differ in their implants, so a regular-threshold cell swapped
# for its low-threshold twin changes neither placement nor wires: this
# stage needs no route. On each failing setup path at SS in the functional
# mode, the regular-threshold cells with the largest delay (not hold
# cells, registers or clock gates) take their low-threshold twins, one
# path at a time, until setup meets its margin or
# no cell is left; the result is then timed for hold at FF in the
# functional and shift modes, and the stage fails if either misses.

source [file join [file dirname [info script]] common.tcl]

set input_db [file join $::build_dir 6_repair.odb]
set output_db [file join $::build_dir 6_vt.odb]
set spef [file join $::build_dir vt_in.spef]
set report_dir [file join $::build_dir reports]
set summary_file [file join $report_dir vt_summary.rpt]
set setup_margin 2.0
set swaps_per_path 3
set max_swaps 60
file mkdir $report_dir

if {![info exists ::env(VT_STEP)]} {
  file delete -force $output_db
  foreach {step mode} {extract "" swap func check func check shift} {
    set ::env(VT_STEP) $step
    set ::env(VT_MODE) $mode
    exec openroad -no_init -no_splash -threads $::num_cores -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}

# Extract the routed top in a session of its own
# extract_parasitics rewrites the routed wires, so this session writes no
# database.
if {$::env(VT_STEP) eq "extract"} {
  read_db $input_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  exit
}

# Read a mode at one corner on the extracted wires
proc open_mode {db_file corner mode} {
  read_platform_libs [list $corner]
  read_db $db_file
  set_platform_rc
  read_spef $::spef
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    read_sdc [file join $::project_dir constraints rt_array_shift.sdc]
  } else {
    read_sdc [file join $::project_dir constraints rt_array_func.sdc]
    read_sdc [file join $::project_dir constraints rt_array.sdc]
  }
  set_propagated_clock [all_clocks]
  read_spef $::spef
}

# Swap cells on the failing setup paths at SS
if {$::env(VT_STEP) eq "swap"} {
  open_mode $input_db SS func
  set block [ord::get_db_block]
  set before [sta::format_time [sta::worst_slack_cmd max] 1]
  puts "vt: setup $before ps at SS before the swap"
  set swapped 0
  set tried {}
  while {$swapped < $max_swaps} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    set done_one 0
    foreach path_end $paths {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $tried $endpoint]} {
        continue
      }
      # Rank the path's regular-threshold cells by their delay
      set candidates {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && $db_pin ne "" && [$db_pin isOutputSignal] && $previous ne ""} {
          set inst [$db_pin getInst]
          set master [[$inst getMaster] getName]
          # Hold cells, registers and clock gates keep their flavour
          if {[regexp {^(.+)_ASAP7_75t_R$} $master -> base] && ![regexp {^(HB|SDF|DFF|DHL|DLL|ICG)} $base]
              && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]] > 0} {
            lappend candidates [list [expr {$arrival - $previous}] [$inst getName] ${base}_ASAP7_75t_L]
          }
        }
        set previous $arrival
      }
      set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$swaps_per_path - 1}]]
      if {[llength $candidates] == 0} {
        puts "vt: no regular-threshold cell left on the path to $endpoint at [format %.1f [get_property $path_end slack]] ps"
        dict set tried $endpoint 1
        continue
      }
      foreach candidate $candidates {
        lassign $candidate delay name twin
        replace_cell [get_cells $name] $twin
        puts "vt: $name to $twin ([format %.1f $delay] ps) on the path to $endpoint at [format %.1f [get_property $path_end slack]] ps"
        incr swapped
      }
      set done_one 1
      break
    }
    if {!$done_one} {
      break
    }
  }
  set after [sta::format_time [sta::worst_slack_cmd max] 1]
  puts "vt: $swapped cells swapped, setup $after ps at SS"
  report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $report_dir vt_setup_SS.rpt]
  set summary [open $summary_file w]
  puts $summary "setup_before_ss_ps $before"
  puts $summary "swapped_cells $swapped"
  puts $summary "setup_after_ss_ps $after"
  close $summary
  write_db $output_db
  exit
}

# Time hold on the result at FF in one mode
if {$::env(VT_STEP) eq "check"} {
  set mode $::env(VT_MODE)
  open_mode $output_db FF $mode
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]
  puts "vt: hold $hold ps at FF in $mode after the swap"
  set summary [open $summary_file a]
  puts $summary "hold_ff_${mode}_ps $hold"
  close $summary
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $report_dir vt_hold_FF_$mode.rpt]
  if {$hold < 0} {
    file delete -force $output_db
    error "vt: the swap leaves hold at $hold ps at FF in $mode"
  }
  exit
}

error "vt: unknown step $::env(VT_STEP)"
