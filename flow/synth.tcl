# Synthesis with Yosys
yosys -import

set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set rtl_files $::env(RTL_FILES)
set period_ps $::env(PERIOD_PS)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $build_dir

# Unpack the slow-corner Liberty that mapping and the area report read
set lib_cache [file join $build_dir synth_lib]
file mkdir $lib_cache
proc unpacked {name} {
  global lib_dir lib_cache
  set source [file join $lib_dir $name]
  if {[file extension $name] ne ".gz"} {
    return $source
  }
  set target [file join $lib_cache [file rootname $name]]
  if {![file exists $target]} {
    exec gzip -dc $source > $target.part
    file rename -force $target.part $target
  }
  return $target
}
set logic_libs {}
foreach group {AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
  lappend logic_libs [unpacked asap7sc7p5t_$group.lib.gz]
}
set flop_lib [unpacked asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set cell_libs [concat $logic_libs [list $flop_lib [unpacked asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]]]

# Load kit cells as black boxes for the cells that the RTL instantiates
foreach lib $cell_libs {
  read_liberty -lib $lib
}

# Stand in a port-only rt_tile at the top, since the tile is hardened
if {$level eq "rt_array"} {
  puts "synth: reading the rt_tile ports for its black box"
  read_slang -j $threads --top rt_tile {*}$rtl_files
  blackbox rt_tile
  set rtl_files [lsearch -all -inline -not $rtl_files */rt_tile.sv]
}

# Elaborate with one module per unit instance
puts "synth: elaborating $level"
read_slang -j $threads --keep-hierarchy --top $level {*}$rtl_files
hierarchy -check -top $level

# Drop assertions, which are for simulation only
chformal -remove

# Keep the clamps and synchronisers whole
setattr -mod -set keep_hierarchy 1 rt_iso_clamp*
setattr -mod -set keep_hierarchy 1 rt_sync2*

# Run the generic passes without the stock adder map or a first ABC
puts "synth: generic synthesis"
synth -top $level -noabc -run :fine

# Stop on latches, naming them first
select -list t:\$dlatch* t:\$adlatch* t:\$dlatchsr*
select -assert-none t:\$dlatch* t:\$adlatch* t:\$dlatchsr*

# Stop on asynchronous resets, naming them first
select -list t:\$adff* t:\$dffsr* t:\$aldff*
select -assert-none t:\$adff* t:\$dffsr* t:\$aldff*

# Map to generic gates and report them by unit
# Carry chains become Han-Carlson prefix trees. A ripple carry through the
# box tester's wide adds was about 340 ps slower at SS, and the trees cost
# about 1% more cells.
synth -top $level -noabc -extra-map +/choices/han-carlson.v -run fine:check
tee -q -o [file join $build_dir synth_unit_stat.txt] stat -width

# Flatten all but the clamps and synchronisers
# ABC then maps across unit boundaries, where the flop outputs' inverters
# and the port buffers of a unit-by-unit mapping cost about 10% of cells.
puts "synth: flattening"
flatten
opt_clean -purge

# Name each flop after the net that it drives
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to DFFHQNx1 LVT
# Every other flop is kept out: DFFHQx4 has no scan twin, and no scan flop has
# an asynchronous reset. Synchronous resets and enables become logic in front.
puts "synth: mapping flops"
set flop_args {}
foreach pattern {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*} {
  lappend flop_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$flop_args
opt -purge

# Map logic to RVT with ABC against a delay target
# The target is the period less the flop's clock-to-output and setup (about
# 90 ps at SS) and the setup uncertainty of 31 ps, over the 5% derate, less
# 30 ps for wires that ABC does not see. ABC gets no drive constraints, so
# it neither buffers nor sizes: placement repairs both with real wires.
set delay_target [expr {int(($period_ps - 90.0 - 31.0) / 1.05) - 30}]
puts "synth: mapping logic, delay target $delay_target ps"
set abc_args {}
foreach lib $logic_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
  lappend abc_args -dont_use $pattern
}
# The script maps with the delay-oriented &nf mapper after choice
# computation. The stock script turned prefix adders back into slow chains:
# a 25-bit add of the box tester mapped at about 1,050 ps with it and 460 ps
# with this one.
set abc_script "+strash;&get,-n;&st;&dch;&nf,-D,$delay_target;&put;buffer;upsize,-D,$delay_target;dnsize,-D,$delay_target"
if {[info exists ::env(ABC_STOCK)]} {
  abc {*}$abc_args -D $delay_target
} else {
  abc {*}$abc_args -D $delay_target -script $abc_script
}
opt_clean -purge

# Flatten the clamps and synchronisers, then tie constants and buffer feed-throughs
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# Report the level's cells and area
set area_args {}
foreach lib $cell_libs {
  lappend area_args -liberty $lib
}
tee -o [file join $build_dir synth_stat.txt] stat -width {*}$area_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir synth.v]
puts "synth: wrote [file join $build_dir synth.v]"
