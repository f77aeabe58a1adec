# Placement picture

source [file join [file dirname [info script]] common.tcl]

read_db [file join $::build_dir 4_place.odb]

# Show the cells, tiles and pins without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Show the top's spine as placement density
# Its cells are below one pixel at this scale and would not be drawn.
if {$::level eq "rt_array"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Render the whole die about 1,200 pixels tall
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {double([$die yMax]) / $dbu / 1200}]
save_image -area $area -resolution $resolution [file join $::build_dir place.png]
puts "image: wrote [file join $::build_dir place.png]"
exit
