# rt_tile scan shift mode

# Hold scan shift on
# scan_en is high through the whole shift. It is held at the scan flops' SE
# pins rather than at the port, because OpenSTA passes no clock through a
# clock gate whose test enable is constant and would leave every register
# behind a gate untimed. The gates' SE pins stay free and are timed from the
# port like the other inputs.
# A synthesized netlist, which the early checks read, has no scan flops yet.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] > 0} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads, as in the functional mode
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]

# Port budgets
# The shift is slow, so the tester and the top get half of the 10 ns period
# on each side. Scan inputs come from the top's pins and are held from zero.
# Every other input comes from a spine register in shift as well, so it
# holds for 20 ps as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set register_inputs {}
foreach port $data_inputs {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend register_inputs $port
  }
}
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -min 20 $register_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
