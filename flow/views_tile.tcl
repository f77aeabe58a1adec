# rt_tile abstract and timing views

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

# Load one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
read_platform_libs [list $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "4_place"}]
read_db [file join $::build_dir $stage.odb]
set_platform_rc

# Read the tile constraints without their driving cells
# write_timing_model would count the clock port's driving cell into every
# arc, so the copy read here leaves set_driving_cell out. scan_en stays free
# so that the shift paths have arcs too.
set sdc_in [open [file join $::project_dir constraints rt_tile.sdc] r]
set sdc_text {}
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend sdc_text $line
  }
}
close $sdc_in
set view_sdc [file join $::build_dir views_$corner.sdc]
set sdc_out [open $view_sdc w]
puts $sdc_out [join $sdc_text "\n"]
close $sdc_out

# Time the tile as placed, or as routed on its extracted parasitics
# The parasitics come first, because the port budgets count from the mean
# clock arrival that they give.
if {$stage eq "final"} {
  read_spef [file join $::build_dir final.spef]
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $view_sdc
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write one model for the placement views
# They serve only the top's early checks, so one model a corner is enough.
if {$stage eq "4_place"} {
  write_timing_model -library_name rt_tile_$corner -cell_name rt_tile $::tile_lib($corner)
} else {
  # Write the timing model of this corner over transitions and loads
  # write_timing_model takes each check at the transitions set when it runs,
  # and its clock-to-output arcs follow the latest path only. A model is
  # written for each pair of clock and data transitions, and the earliest
  # arrival at each output for each clock transition and load; the merge
  # makes tables of the checks and gives each output an earliest arc beside
  # its latest (scripts/tile_views.py). The clock tree path arcs are taken
  # at 30 ps on clk, near what the top's tree gives the tile's clock pin.
  set clock_slews {5 30 60 120}
  set data_slews {5 40 80 160 320}
  set parts [file join $::build_dir views_${corner}_parts]
  file delete -force $parts
  file mkdir $parts
  set data_inputs [get_ports [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      write_timing_model -library_name rt_tile_$corner -cell_name rt_tile [file join $parts c${clock_slew}_d${data_slew}.lib]
    }
  }

  # Earliest arrival at each output, at the model's loads
  # write_timing_model leaves the derates out of its arcs and the top
  # applies its own, so the search runs without them too. With them, the
  # earliest arcs of the routed tile came out 48 to 66 ps before the latest
  # at SS, about 21 ps of it the tile's own early derate.
  unset_timing_derate
  set lib_in [open [file join $parts c[lindex $clock_slews 0]_d[lindex $data_slews 0].lib]]
  if {![regexp {lu_table_template\(template_1\)[^\}]*index_1\("([^"]*)"\)} [read $lib_in] -> load_text]} {
    error "views: no load template in the model"
  }
  close $lib_in
  set outputs [all_outputs]
  set csv [open [file join $parts earliest.csv] w]
  puts $csv "output,edge,clock_slew,load,arrival"
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach load [lmap value [split $load_text ,] {string trim $value}] {
      set_load $load $outputs
      foreach edge {rise fall} {
        set found 0
        foreach path_end [find_timing_paths -path_delay min -${edge}_to $outputs -group_path_count 100000 -endpoint_path_count 1] {
          set point [lindex [get_property $path_end points] end]
          puts $csv "[get_full_name [get_property $path_end endpoint]],$edge,$clock_slew,$load,[get_property $point arrival]"
          incr found
        }
        if {$found != [llength $outputs]} {
          error "views: $found earliest $edge arrivals for [llength $outputs] outputs"
        }
      }
    }
  }
  close $csv
  exec python3 [file join $::project_dir scripts tile_views.py] --parts $parts \
    --earliest [file join $parts earliest.csv] --clock-slews [join $clock_slews ,] \
    --data-slews [join $data_slews ,] --tree-clock-slew 30 --library rt_tile_$corner \
    --out $::tile_lib($corner) >@ stdout 2>@ stderr
}
puts "views: wrote $::tile_lib($corner)"

# Write the abstract with the slow corner
# Every obstruction is widened to the whole outline. The routed tile's
# wires reach 0.26 um from its edges where the tree's database reached
# 1.06 um, and the top is placed on the early abstract, so both must block
# the same area and the top must keep clear of the tile's margin.
if {$corner eq $::slow_corner} {
  write_abstract_lef -bloat_occupied_layers $::tile_lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lef_in [open $::tile_lef r]
  set lines [split [read $lef_in] "\n"]
  close $lef_in
  set in_obstruction 0
  set widened 0
  set lef_lines {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [string match "RECT *" [string trim $line]]} {
      set line "     $outline"
      incr widened
    }
    lappend lef_lines $line
  }
  if {$widened == 0} {
    error "views: no obstruction found in $::tile_lef"
  }
  set lef_out [open $::tile_lef w]
  puts -nonewline $lef_out [join $lef_lines "\n"]
  close $lef_out
  puts "views: wrote $::tile_lef, $widened obstructions widened to the outline"
}
