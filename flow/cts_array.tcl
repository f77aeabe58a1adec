# Top clock tree, at the slow corner alone

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

# Load the slow corner only
# clk_axi is generated from clk, and with two corners loaded its latency
# mixes them. The branches are balanced at both corners in the next stage,
# with clk alone.
read_platform_libs {SS}
read_db [file join $::build_dir 4_stitch.odb]
set_platform_dont_use
set_platform_rc
set report_dir [file join $::build_dir reports]
file mkdir $report_dir

# Give every tie load a tie cell of its own
# Synthesis left one TIELO driving 39 pins across the spine, whose routed
# net reached 1.9 ns of slew.
repair_tie_fanout -separation 1 $::tie_lo_cell/$::tie_lo_port
repair_tie_fanout -separation 1 $::tie_hi_cell/$::tie_hi_port

# Buffer the scan inputs at their pins
# Stitching connects the top's chain heads straight to their scan_in pins on
# the south edge, up to 450 um away, and hold repair at FF could not add
# enough delay on such a wire without a driver of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  set buffer [odb::dbInst_create $block [$db findMaster $::buffer_cell] scan_input_buffer_$suffix]
  set inner [odb::dbNet_create $block scan_input_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers scan inputs buffered at their pins"

# Build the scan enable tree again as a tree of clusters
source [file join $::project_dir flow scan_enable_tree.tcl]
scan_enable_tree::build scan_en
detailed_placement

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer

# Define the core clock alone
# With clk_axi defined as a generated clock at u_cg_axi, the tree builder
# treats that gate's branch apart from the rest. Without it the AXI
# registers are one more gated branch of clk.
create_clock -name clk -period 1041.667 [get_ports clk]

# Centre of a group of pins or instances, in database units
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach object $group {
    if {[string match *dbITerm* $object]} {
      set object [$object getInst]
    }
    lassign [$object getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Cut a list of pins in two halves by location, along the longer span
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Span of a list of pins, the longer side of their box
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Cut a list of pins by location until every part spans at most span
proc split_span {sinks span} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $span} {
    return [list $sinks]
  }
  set halves [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]]
  return [concat [split_span [lindex $halves 0] $span] [split_span [lindex $halves 1] $span]]
}

# Place a clock buffer between a net and a new net of its own
# The net's name differs from the buffer's, because a netlist cannot give a
# cell and a wire the same one.
proc clock_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::tree_buffers $buffer
  return $output_net
}

# Run a repeated wire from a net to a point, east or west first
# Repeaters stand evenly at most stage_length apart along the bent path,
# and the last one sits at the point. Returns the net of the last repeater.
proc clock_wire {name input_net from_x from_y to_x to_y} {
  set across [expr {abs($to_x - $from_x)}]
  set length [expr {$across + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $::stage_length)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= $across} {
      set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? $along - $across : $across - $along)}]
    }
    set net [clock_buffer $::trunk_buffer_cell ${name}_$stage $net $x $y]
  }
  return $net
}

# Space the trunk's repeaters up to 170 um apart
# On the previous floorplan, BUFx16f repeaters up to 150 um apart brought
# the tile pins to 244 ps at SS, against 262 ps at 90 um and 306 ps with
# BUFx12 at 90 um. Each segment of this floorplan is 163 um or less.
set stage_length [expr {170 * $dbu}]
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set tree_buffers {}

# Split the largest clock gates by location
# A gate of 500 registers sits about 160 ps ahead of them in the tree, and
# its enable has the shorter time. Copies of such a gate, one for each group
# of at most 64 registers, shorten the tree below each copy. Smaller gates
# keep one enable load, since copies spread their enable wire. The tree
# builder copies a gate of 273 registers over 130 um by itself and leaves
# the copy's net without a tree, so every gate over 200 is split here.
set split_above 200
set split_size 64
set tile_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cg_tile\d+\.u_icg$} [$inst getName]]} {
    lappend tile_gates $inst
  }
}
if {[llength $tile_gates] != 8} {
  error "cts: expected 8 tile clock gates, found [llength $tile_gates]"
}
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $tile_gates $gate] >= 0} {
    continue
  }

  # Keep the AXI gate whole, since clk_axi is defined on its output
  if {[$gate getName] eq "u_cg_axi.u_icg"} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $split_above} {
    continue
  }
  set groups [split_sinks $sinks $split_size]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_split$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr gate_copies
  }
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  incr split_gates
}
global_connect
detailed_placement
puts "cts: $split_gates clock gates over $split_above registers split, $gate_copies copies added"

# Take every sink off the clock net
# The trunk and the spine tree below are laid by hand. The clock gates and
# the free registers are hung on them again further down.
set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
set gates {}
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    error "cts: [$inst getName] hangs on the clock port directly"
  }
  if {[string match ICG* [$master getName]]} {
    if {[lsearch -exact $tile_gates $inst] < 0} {
      lappend gates $iterm
    }
  } else {
    lappend free_registers $iterm
  }
  $iterm disconnect
}
foreach gate $tile_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
}
puts "cts: [llength $gates] spine clock gates, [llength $tile_gates] tile clock gates, [llength $free_registers] free registers"

# Put each tile gate on the spine beside its tile's clock pin
# Placement pulls the gates to the power controller at the spine centre,
# which would leave up to 250 um of gated clock wire to each tile. The gate
# becomes an ICGx5, because it drives the tile's clock pin (12.6 fF), which
# took the RTL's ICGx2 66 ps at SS.
set tile_gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set gate_offset [expr {2 * $dbu}]
array set row_tiles {}
foreach gate $tile_gates {
  regexp {^u_cg_tile(\d+)\.} [$gate getName] -> tile
  $gate swapMaster $tile_gate_master
  set pin_box [[[$block findInst u_tile$tile] findITerm clk] getBBox]
  set pin_centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  if {$pin_centre_x < $centre_x} {
    set gate_x [expr {$pin_centre_x + $gate_offset}]
  } else {
    set gate_x [expr {$pin_centre_x - $gate_offset - $width}]
  }
  $gate setLocation $gate_x $pin_centre_y
  $gate setPlacementStatus PLACED
  lappend row_tiles([expr {$tile % 4}]) [list $gate $pin_centre_y]
}

# Find the height of each tile row's clock pins
# A row is one west and one east tile, whose clock pins meet the spine at
# nearly the same height. The row taps of the spine tree stand there.
set rows [lsort -integer [array names row_tiles]]
array set row_y {}
foreach row $rows {
  set sum 0
  foreach entry $row_tiles($row) {
    incr sum [lindex $entry 1]
  }
  set row_y($row) [expr {$sum / [llength $row_tiles($row)]}]
}

# Lay the trunk from the clk pin to the spine
# The clock enters at the middle of the west edge, in the middle channel,
# and runs east along that channel to the spine. The first repeater stands
# at the pin so that the port drives no long wire. The rows north of the
# trunk share one side of the spine tree and the rows south of it the other,
# and each side runs to the middle of its rows and splits there. The tile
# clock pins sit near the south end of their tiles, so the middles of the
# two sides lie at different distances from the channel: the trunk turns
# along the spine to the point halfway between them. Every row tap is then
# the same wire length and the same number of repeaters from the pin.
lassign [$clock_term getFirstPinLocation] found pin_x pin_y
set port_x [expr {$pin_x + 2 * $dbu}]
set port_net [clock_buffer $trunk_buffer_cell clock_port_buffer $clock_net $port_x $pin_y]
array set side_rows {north {} south {}}
array set middle_y {}
foreach row $rows {
  lappend side_rows([expr {$row_y($row) > $pin_y ? "north" : "south"}]) $row
}
foreach side {north south} {
  if {[llength $side_rows($side)] > 0} {
    set ys [lmap row $side_rows($side) {set row_y($row)}]
    set middle_y($side) [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
}
set split_y $pin_y
if {[array size middle_y] == 2} {
  set split_y [expr {($middle_y(north) + $middle_y(south)) / 2}]
}
set split_net [clock_wire clock_trunk $port_net $port_x $pin_y $centre_x $split_y]

# Lay the spine tree from the trunk's end to the row taps
# The last repeater before a row drives the row's two tile gates directly
# and one buffer at the row tap, which drives the row's feeders. The tile
# side is the longer one, since the tile adds its own insertion, so it
# gets no stage that it does not need.
array set row_net {}
array set row_spine_net {}
foreach side [array names middle_y] {
  set middle_net [clock_wire clock_spine_$side $split_net $centre_x $split_y $centre_x $middle_y($side)]
  foreach row $side_rows($side) {
    set stages [expr {max(1, int(ceil(double(abs($row_y($row) - $middle_y($side))) / $stage_length)))}]
    set net $middle_net
    if {$stages > 1} {
      set last_y [expr {$middle_y($side) + ($row_y($row) - $middle_y($side)) * ($stages - 1) / double($stages)}]
      set net [clock_wire clock_row$row $middle_net $centre_x $middle_y($side) $centre_x $last_y]
    }
    set row_net($row) $net
    set row_spine_net($row) [clock_buffer $trunk_buffer_cell clock_row${row}_spine $net $centre_x $row_y($row)]
  }
}
puts "cts: trunk and spine tree of [llength $tree_buffers] repeaters to [llength $rows] row taps"

# Hang each tile gate on the last repeater above its row
foreach row $rows {
  foreach entry $row_tiles($row) {
    [[lindex $entry 0] findITerm CLK] connect $row_net($row)
  }
}

# Assign each spine gate and each free register to the nearest row tap
proc nearest_row {y} {
  set best {}
  foreach row $::rows {
    set distance [expr {abs($y - $::row_y($row))}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  return [lindex $best 0]
}
array set row_gates {}
array set row_free {}
foreach row $rows {
  set row_gates($row) {}
  set row_free($row) {}
}
foreach iterm $gates {
  lappend row_gates([nearest_row [lindex [[$iterm getInst] getLocation] 1]]) $iterm
}

# Clock the s_axi_clk_en register from its own root
# Its budget counts from the mean clock arrival through a reference
# register with no common clock path, so the derates on both paths narrow
# the window of its setup and hold slack. The register is moved beside its
# input pin, and the next stage sets the latency of this root to share the
# window out evenly.
set phase_register [$block findInst {axi_clk_en_q$_DFF_P_}]
if {$phase_register eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match {axi_clk_en_q*} [$inst getName]]} {
      set phase_register $inst
    }
  }
}
if {$phase_register eq "NULL"} {
  error "cts: no axi_clk_en_q register"
}
set phase_pin [$phase_register findITerm CLK]
set free_registers [lsearch -all -inline -not -exact $free_registers $phase_pin]
set phase_term [$block findBTerm s_axi_clk_en]
set phase_box [$phase_term getBBox]
$phase_register setLocation [$phase_box xMin] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
$phase_register setPlacementStatus PLACED
foreach iterm $free_registers {
  lappend row_free([nearest_row [lindex [[$iterm getInst] getLocation] 1]]) $iterm
}

# Give each row's free registers a root of their own
# The free registers of a row become one more branch, with a root buffer at
# their centre. Like a gate, the root hangs on a feeder, and the next stage
# puts the branch's delay between the root and its tree.
set free_roots {}
foreach row $rows {
  if {[llength $row_free($row)] == 0} {
    continue
  }
  lassign [group_centre $row_free($row)] x y
  set root [odb::dbInst_create $block [$db findMaster $::clock_root_buffer_cell] clock_free_root$row]
  set net [odb::dbNet_create $block clock_free$row]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  foreach iterm $row_free($row) {
    $iterm connect $net
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend row_gates($row) [$root findITerm A]
  lappend free_roots $net
}
set phase_root [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_phase_root]
set phase_net [odb::dbNet_create $block clock_phase]
$phase_net setSigType CLOCK
[$phase_root findITerm Y] connect $phase_net
$phase_pin connect $phase_net
$phase_root setLocation {*}[$phase_register getLocation]
$phase_root setPlacementStatus PLACED
set phase_row [nearest_row [lindex [$phase_register getLocation] 1]]
lappend row_gates($phase_row) [$phase_root findITerm A]
global_connect
detailed_placement

# Feed the gates and free roots of each row
# The row's spine buffer drives one feeder for every group of at most 12
# gate pins within 40 um, placed at the group's centre, so every spine gate
# is one feeder below its row tap.
set feeder_size 12
set feeder_span [expr {40 * $dbu}]
set feeders 0
foreach row $rows {
  set groups {}
  foreach group [split_sinks $row_gates($row) $feeder_size] {
    lappend groups {*}[split_span $group $feeder_span]
  }
  foreach group $groups {
    lassign [group_centre $group] x y
    set net [clock_buffer BUFx8_ASAP7_75t_L clock_feeder[incr feeders] $row_spine_net($row) $x $y]
    foreach iterm $group {
      $iterm connect $net
    }
  }
}
global_connect
detailed_placement
foreach buffer [concat $tree_buffers $tile_gates] {
  $buffer setPlacementStatus FIRM
}
puts "cts: $feeders feeders below the row taps, [llength $free_roots] free register roots and one for axi_clk_en_q"

# Build a tree below every gate and free root
# Each listed net is built alone, and the gated branches are balanced in the
# next stage by delay after each gate, so the builder adds no insertion
# delay and no dummy loads of its own. Clusters of at most 20 sinks within
# 30 um keep the leaf nets short. The builder's wire buffers are left off:
# on a leaf they hid far registers from the leaf split below, which then
# saw up to 151 ps of clock slew at TT. The tree's own non-default rule is
# left off too, because setup repair on this tree stops on it (ODB-0445).
set branch_nets $free_roots
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $tile_gates $inst] < 0} {
    lappend branch_nets [[$inst findITerm GCLK] getNet]
  }
}
set branch_names [lmap net $branch_nets {$net getName}]
proc build_branch_trees {names} {
  clock_tree_synthesis \
    -clk_nets [join $names " "] \
    -buf_list $::clock_buffer_cells \
    -root_buf $::clock_root_buffer_cell \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -apply_ndr none \
    -no_insertion_delay \
    -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  detailed_placement
}
build_branch_trees $branch_names
puts "cts: trees below [llength $branch_names] branch roots"

# Build the trees that the builder's own gate copies left out
set missed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $tile_gates $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[lsearch -exact $branch_names [$net getName]] < 0} {
    lappend missed [$net getName]
  }
}
if {[llength $missed] > 0} {
  build_branch_trees $missed
}
puts "cts: [llength $missed] gate copies of the tree builder given trees"

# Split a clock buffer's sinks by location
# Each group after the first gets a copy of the buffer, driven from the
# buffer's own input net and placed at the group's centre. Returns the
# number of copies.
proc split_buffer {buffer sinks span} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set groups [split_span $sinks $span]
  set copy 0
  foreach group [lrange $groups 1 end] {
    set name "[$buffer getName]_part[incr copy]"
    set clone [odb::dbInst_create $block [$buffer getMaster] $name]
    [$clone findITerm A] connect $input_net
    set part_net [odb::dbNet_create $block ${name}_clk]
    $part_net setSigType CLOCK
    [$clone findITerm Y] connect $part_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part_net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
  }
  $buffer setLocation {*}[group_centre [lindex $groups 0]]
  return $copy
}

# Split the leaves that reach far
# Every leaf whose registers span more than 40 um is cut by location, and
# each further part gets a copy of the leaf buffer, driven from the same
# net.
set leaf_span [expr {40 * $dbu}]
set split_leaves 0
set leaf_copies 0
set parent_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {[regexp {^(BUF|HB|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
  }
  if {$driver eq "NULL" || !$registers_only || [llength $sinks] < 2
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [sink_span $sinks] <= $leaf_span} {
    continue
  }
  set leaf_buffer [$driver getInst]
  lappend parent_nets [[$leaf_buffer findITerm A] getNet]
  incr leaf_copies [split_buffer $leaf_buffer $sinks $leaf_span]
  incr split_leaves
}
global_connect
detailed_placement
puts "cts: $split_leaves leaves over 40 um split, $leaf_copies leaf buffers added"

# Split the parents of the split leaves
# Each further part of a leaf hangs on the leaf's own parent net. A parent
# net whose leaf buffers span more than 90 um is cut by location too, and
# each further part gets a copy of the parent buffer.
set parent_span [expr {90 * $dbu}]
set split_parents 0
set parent_copies 0
foreach net [lsort -unique $parent_nets] {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [sink_span $sinks] <= $parent_span} {
    continue
  }
  incr parent_copies [split_buffer [$driver getInst] $sinks $parent_span]
  incr split_parents
}
global_connect
detailed_placement
puts "cts: $split_parents parent nets over 90 um split, $parent_copies parent buffers added"

# Stitch the top's chains again by clock branch
# Stitching ordered the chains by location alone, so neighbours in a chain
# often hang on different gates. Two branches share nothing below their row
# tap, so a hop between them sees a whole branch delay as uncommon clock
# path. The chains are stitched again branch by branch, with a lock-up latch
# at each hop from one branch to another.
source [file join $::project_dir flow scan_reorder_array.tcl]

# Repair slew and load with scan_en free
# Placement buffered the scan enable tree before the tile gates moved beside
# the tile clock pins and the split gates beside their registers, which left
# their SE pins up to 674 ps of slew at SS. Under the functional mode's case
# analysis the enable is a constant that repair_design leaves alone.
read_sdc [file join $::project_dir constraints $::level.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_connect

write_db [file join $::build_dir 5_cts_tree.odb]
