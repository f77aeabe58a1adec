# rt_array scan shift mode

# Hold scan and test on
# scan_en and test_mode are high through the whole shift. scan_en is held at
# the scan flops' SE pins rather than at the port, because OpenSTA passes no
# clock through a clock gate whose test enable is constant and would leave
# the tiles and every register behind a gate untimed. The gates' SE pins and
# the tiles' scan_en pins stay free and are timed from the port like the
# other inputs.
# A synthesized netlist, which the early checks read, has no scan flops yet.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}
set_case_analysis 1 [get_ports test_mode]

# Hold the tiles powered
# In test mode rt_pwr_good opens the isolation clamps directly, and the
# tester keeps it high through the shift so that the tile chains reach
# their scan outputs.
set_case_analysis 1 [get_ports rt_pwr_good]

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads, as in the functional modes
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Port budgets at the mean clock arrival
# As in the functional modes (rt_array.sdc): with one corner loaded the
# budgets count from the mean arrival as a number, and with several from
# the register nearest the mean.
source /opt/signoff/sdc.tcl
if {[llength [sta::scenes]] == 1} {
  set mean_arrival [mean_clock_arrival clk]
  proc port_budget {direction budget ports} {
    if {$direction eq "input"} {
      set_input_delay -clock clk -max [expr {$budget + $::mean_arrival}] $ports
      set_input_delay -clock clk -min $::mean_arrival $ports
    } else {
      set_output_delay -clock clk -max [expr {$budget - $::mean_arrival}] $ports
      set_output_delay -clock clk -min [expr {-$::mean_arrival}] $ports
    }
  }
} else {
  set outside [at_mean_arrival clk]
  proc port_budget {direction budget ports} {
    set_${direction}_delay {*}$::outside -max $budget $ports
    set_${direction}_delay {*}$::outside -min 0 $ports
  }
}

# Scan inputs and outputs, half the shift period
# The tester drives and samples the scan ports in this mode alone, at
# 100 MHz, so each side gets 5 ns and hold counts from zero.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
port_budget input 5000 $scan_inputs
port_budget output 5000 $scan_outputs

# Other ports, half the shift period
# The logic around the array shifts too, so these ports move on clk as well.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {rst_n s_axi_aresetn rt_pwr_good} && ![string match scan_in* $name]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
port_budget input 5000 $other_inputs
port_budget output 5000 $other_outputs

# Asynchronous inputs
# A zero input delay on clk only anchors the paths, which the bound below
# then replaces.
set async_inputs [get_ports {rst_n s_axi_aresetn rt_pwr_good}]
set_input_delay -clock clk 0 $async_inputs
# rst_n, s_axi_aresetn and rt_pwr_good may change at any time and enter
# through two-flop synchronisers, so the wire to the first stage is bounded
# by one core period instead of a budget.
set_max_delay 1041.7 -ignore_clock_latency -from $async_inputs
# The first synchroniser stage resolves whatever arrives, so no hold check.
set_false_path -hold -from $async_inputs
