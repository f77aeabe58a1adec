# rt_array abstract and timing views

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

# Output views of the top, beside its build folder's databases
set ::array_lef [file join $::build_dir rt_array.lef]
array set ::array_lib [list \
  SS [file join $::build_dir rt_array_SS.lib] \
  TT [file join $::build_dir rt_array_TT.lib] \
  FF [file join $::build_dir rt_array_FF.lib]]

# Load one corner only, with the tile's view of that corner
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set corner $::env(CORNER)
if {![file exists $::tile_lib($corner)]} {
  error "views: $::tile_lib($corner) is missing"
}
read_platform_libs [list $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db [file join $::build_dir $stage.odb]
set_platform_rc

# Read the top constraints without their driving cells
# write_timing_model would count the clock port's driving cell into every
# arc, so the copy read here leaves set_driving_cell out. scan_en and
# test_mode stay free so that the shift paths have arcs too.
set sdc_in [open [file join $::project_dir constraints rt_array.sdc] r]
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

# Time the top as routed on its extracted parasitics
# The parasitics come first, because the port budgets count from the mean
# clock arrival that they give. A database before the route is timed on
# placement estimates instead.
if {$stage eq "final"} {
  read_spef [file join $::build_dir final.spef]
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
write_timing_model -library_name rt_array_$corner -cell_name rt_array $::array_lib($corner)
puts "views: wrote $::array_lib($corner)"

# Write the abstract with the slow corner
if {$corner eq $::slow_corner} {
  write_abstract_lef -bloat_occupied_layers $::array_lef
  puts "views: wrote $::array_lef"
}
