# Top clock tree and setup repair, at the slow corner alone

source [file join [file dirname [info script]] common.tcl]
set_thread_count $::num_cores

# Load the slow corner only
# clk_axi is generated from clk, and with two corners loaded its latency
# mixes them, so hold at the fast corner would be judged on slow clock
# delays. Hold is repaired in a session of the fast corner.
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] scan_input_buffer_$suffix]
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

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers \
  -signal $::min_routing_layer-$::max_routing_layer \
  -clock $::min_clock_routing_layer-$::max_routing_layer

# Define the core clock alone
# With clk_axi defined as a generated clock at u_cg_axi, the tree builder
# delayed that gate's branch by about 500 ps against the rest. Without it
# the AXI registers are one more gated branch of clk, balanced like the
# others.
create_clock -name clk -period 1041.667 [get_ports clk]

# Lay the top's clock trunk
# Buffers and nets take different names, because a netlist cannot give a
# cell and a wire the same one.
# The clock enters at the middle of the west edge, in the middle channel,
# and runs east along the channel to the spine centre, where the tree of the
# spine registers, the tile clock gates and the AXI clock gate starts. Four
# BUFx12 repeaters split the 119 um run into even segments on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_term [$block findBTerm clk]
set clock_net [$clock_term getNet]
set clock_sinks [$clock_net getITerms]
lassign [$clock_term getFirstPinLocation] found pin_x pin_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $::clock_root_buffer_cell]
set trunk_stages 4
set driver_net $clock_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$stage]
  [$buffer findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_trunk_$stage]
  $driver_net setSigType CLOCK
  [$buffer findITerm Y] connect $driver_net
  set x [expr {$pin_x + ($centre_x - $pin_x) * ($stage + 1) / $trunk_stages - [$trunk_master getWidth]}]
  $buffer setLocation $x [expr {$pin_y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
}
foreach iterm $clock_sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
global_connect
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}
puts "cts: clock trunk of $trunk_stages buffers from the clk pin to the spine centre, [llength $clock_sinks] sinks moved to [$driver_net getName]"

# Put each tile gate on the spine beside its tile's clock pin
# Placement pulls the gates to the power controller at the spine centre,
# which would leave up to 250 um of gated clock wire to each tile. The gates
# are taken off the clock until the spine's tree is built, so that the tree
# builder neither balances nor buffers the tile branch.
set trunk_net $driver_net
set tile_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cg_tile\d+\.u_icg$} [$inst getName]]} {
    lappend tile_gates $inst
  }
}
if {[llength $tile_gates] != 8} {
  error "cts: expected 8 tile clock gates, found [llength $tile_gates]"
}
set gate_offset [expr {2 * $dbu}]
foreach gate $tile_gates {
  regexp {^u_cg_(tile\d+)\.} [$gate getName] -> tile
  set pin_box [[[$block findInst u_$tile] findITerm clk] getBBox]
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
  [$gate findITerm CLK] disconnect
}
detailed_placement

# Split the largest clock gates by location
# A gate of 500 registers sits about 160 ps ahead of them in the tree, and
# the node response entries' gates take their enables from the node_rsp_tag
# pins, 520 ps after the registers' clock. Copies of such a gate, one for
# each group of at most 64 registers, shorten the tree below each copy.
# Smaller gates keep one enable load, since copies spread their enable wire.
set split_above 300
set split_size 64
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
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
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

# Build the spine's tree
# Clusters of at most 20 sinks within 30 um keep the leaf nets short. Each
# gated branch below a clock gate gets a tree of its own. The tree's own
# non-default rule is left off, because setup repair on this tree stops on
# it (ODB-0445).
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $::clock_buffer_cells \
  -root_buf $::clock_root_buffer_cell \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Split the leaves that reach far
# The free registers lie thinly along the spine, and the builder left leaves
# of 20 of them over up to 160 um, whose far registers saw 153 ps of clock
# slew at TT against 60 ps. Every leaf whose registers span more than 40 um
# is cut by location, and each further part gets a copy of the leaf buffer,
# driven from the same net.
set leaf_span [expr {40 * $dbu}]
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
proc split_span {sinks span} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $span} {
    return [list $sinks]
  }
  set halves [split_sinks $sinks [expr {([llength $sinks] + 1) / 2}]]
  return [concat [split_span [lindex $halves 0] $span] [split_span [lindex $halves 1] $span]]
}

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
# Each further part of a leaf hangs on the leaf's own parent net, and one
# such net came to drive 36 leaf buffers over 177 um, with 400 ps of slew at
# SS on their inputs. A parent net whose leaf buffers span more than 90 um
# is cut by location too, and each further part gets a copy of the parent
# buffer, driven from the parent's input net.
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

# Branch the tile gates off the trunk's end
# One repeater at the spine centre feeds one for the northern and one for
# the southern four gates, so that the tile pins see the clock well ahead of
# the spine registers. The tiles add their own insertion delay behind the
# pin.
set branch_root [odb::dbInst_create $block $trunk_master clock_tiles_buffer]
[$branch_root findITerm A] connect $trunk_net
set branch_net [odb::dbNet_create $block clock_tiles]
$branch_net setSigType CLOCK
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation [expr {$centre_x - [$trunk_master getWidth] / 2}] [expr {$pin_y + [$trunk_master getHeight]}]
$branch_root setPlacementStatus PLACED
set branch_buffers [list $branch_root]
foreach side {north south} {
  set gates {}
  set y_sum 0
  foreach gate $tile_gates {
    lassign [$gate getLocation] x y
    if {($side eq "north") == ($y > $pin_y)} {
      lappend gates $gate
      set y_sum [expr {$y_sum + $y}]
    }
  }
  set buffer [odb::dbInst_create $block $trunk_master clock_tiles_buffer_$side]
  [$buffer findITerm A] connect $branch_net
  set net [odb::dbNet_create $block clock_tiles_$side]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $gates {
    [$gate findITerm CLK] connect $net
  }
  $buffer setLocation [expr {$centre_x - [$trunk_master getWidth] / 2}] [expr {($pin_y + $y_sum / [llength $gates]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend branch_buffers $buffer
}
global_connect
detailed_placement
foreach buffer $branch_buffers {
  $buffer setPlacementStatus FIRM
}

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
