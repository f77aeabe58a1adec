# Clock chain of axi_clk_en_q
# The chain of delay stages below clock_phase_root ends on the register's
# clock pin. The caller has read the constraints of one corner.

set phase_stages 0

# The register's clock against the mean arrival of clk, in ps
proc phase_offset {} {
  set clock_pin [get_pins -of_objects [get_cells {axi_clk_en_q*}] -filter "name == CLK"]
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] != 1} {
    error "phase: expected one corner's mean arrival of clk, found [dict size $means]"
  }
  set mean [lindex [dict values $means] 0]
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $arrival clk]} {
    error "phase: no clk arrival at [get_full_name $clock_pin]"
  }
  set time [lindex [dict values [dict get $arrival clk]] 0]
  return [sta::time_sta_ui [expr {$time - $mean}]]
}

# Move the register's clock by whole stages
# A positive shift adds stages next to the register and a negative one
# takes the last ones off. Returns the stages moved.
proc move_phase {shift} {
  set block [ord::get_db_block]

  # Find the last stage of the chain and the register's clock pin
  set last [$block findInst clock_phase_root]
  while 1 {
    set loads {}
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match clock_*delay_* [$next getName]]} {
      break
    }
    set last $next
  }
  set register_pin [lindex $loads 0]

  # Add stages next to the register, or take the last ones off
  set moved 0
  for {set count 0} {$count < abs($shift)} {incr count} {
    if {$shift > 0} {
      set name clock_phase_delay_[incr ::phase_stages]
      while {[$block findInst $name] ne "NULL"} {
        set name clock_phase_delay_[incr ::phase_stages]
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      set driver_net [$register_pin getNet]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $net
      $register_pin disconnect
      $register_pin connect $net
      $buffer setLocation {*}[[$register_pin getInst] getLocation]
      $buffer setPlacementStatus PLACED
      incr moved
    } elseif {[string match clock_*delay_* [$last getName]]} {
      set input_net [[$last findITerm A] getNet]
      set output_net [[$last findITerm Y] getNet]
      $register_pin disconnect
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set above [$iterm getInst]
        }
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output_net
      $register_pin connect $input_net
      set last $above
      incr moved -1
    }
  }
  return $moved
}
