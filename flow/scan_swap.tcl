# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {min($::num_cores, 4)}]

read_db [file join $::build_dir 3_pdn.odb]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan: no scan_en port"
}
set scan_en_net [$scan_en_term getNet]

# Collect the flops to swap
# Only DFFHQNx<n> has a scan twin (SDFHx<n>, same QN polarity). Any other
# flop or latch left in the netlist is an error, because it would leave a
# gap in the chains.
set swaps {}
set foreign {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive tag]} {
    lappend swaps $inst SDFHx${drive}_ASAP7_75t_${tag}
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend foreign "[$inst getName] $name"
  }
}
if {[llength $foreign] > 0} {
  error "scan: [llength $foreign] flops without a scan twin, first [lindex $foreign 0]"
}

# Replace each flop by its scan twin under the same name
# SE goes to scan_en. SI is tied to the flop's own QN until the chains are
# stitched, so that each QN already carries the one SI load it will drive
# in a chain and placement sees no extra net.
set swapped 0
foreach {inst scan_name} $swaps {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  set qn_net [dict get $nets QN]
  if {$qn_net eq "NULL"} {
    error "scan: flop $name drives nothing"
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}

# Connect the new cells to the supply
global_connect

puts "scan: swapped $swapped flops to scan flops, SE on [$scan_en_net getName]"
write_db [file join $::build_dir 3_scan.odb]
