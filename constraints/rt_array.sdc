# rt_array constraints

# Core clock
create_clock -name clk -period 1041.667 [get_ports clk]

# AXI4-Lite clock
# u_cg_axi passes one clk pulse in two, opened by s_axi_clk_en registered
# on clk, so clk_axi is clk divided by two with the high phase of clk:
# rising at edges 1 and 5 of clk and falling at edge 2.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins {u_cg_axi.u_icg/GCLK}]

# Uncertainty of both clocks
set_clock_uncertainty -setup 31 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Partner blocks drive the array through their own port buffers, modelled
# as BUFx4. Each output drives the partner's port buffer through up to
# 50 um of wire (8.7 fF), so 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [all_outputs]

# Budgets at the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival clk_axi]

# Node request and node response, 520 ps
set node_inputs [get_ports node_* -filter "direction == input"]
set node_outputs [get_ports node_* -filter "direction == output"]
set_input_delay {*}$outside -max 520 $node_inputs
set_input_delay {*}$outside -min 0 $node_inputs
set_output_delay {*}$outside -max 520 $node_outputs
set_output_delay {*}$outside -min 0 $node_outputs

# Ray input and result, 470 ps
set ray_inputs [get_ports {ray_in_* result_*} -filter "direction == input"]
set ray_outputs [get_ports {ray_in_* result_*} -filter "direction == output"]
set_input_delay {*}$outside -max 470 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 470 $ray_outputs
set_output_delay {*}$outside -min 0 $ray_outputs

# Triangle links, 370 ps
set link_inputs [get_ports {leaf_req_* hit_ret_*} -filter "direction == input"]
set link_outputs [get_ports {leaf_req_* hit_ret_*} -filter "direction == output"]
set_input_delay {*}$outside -max 370 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 370 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# AXI4-Lite channels and irq, 830 ps against clk_axi
set axi_inputs {}
foreach port [get_ports s_axi_* -filter "direction == input"] {
  if {[get_full_name $port] ni {s_axi_clk_en s_axi_aresetn}} {
    lappend axi_inputs $port
  }
}
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$outside_axi -max 830 $axi_inputs
set_input_delay {*}$outside_axi -min 0 $axi_inputs
set_output_delay {*}$outside_axi -max 830 $axi_outputs
set_output_delay {*}$outside_axi -min 0 $axi_outputs

# AXI4-Lite clock phase, 830 ps against clk
# The master drives s_axi_clk_en in the clk cycle ahead of each clk_axi edge,
# and it is registered on clk, so its budget counts from clk.
set_input_delay {*}$outside -max 830 [get_ports s_axi_clk_en]
set_input_delay {*}$outside -min 0 [get_ports s_axi_clk_en]

# Power request, half the period
set_output_delay {*}$outside -max 520 [get_ports rt_pwr_req]
set_output_delay {*}$outside -min 0 [get_ports rt_pwr_req]

# Test inputs
# The mode files hold scan_en, test_mode and every scan_in at 0, so none of
# them is timed in these modes. The flow reads this file alone while it
# buffers the scan enable tree, and half the period then times scan_en and
# test_mode. scan_in has no delay here and is timed in shift.
set_input_delay {*}$outside -max 520 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Scan outputs, 100 ps outside
# Each scan_out carries its chain's last flop, whose value is functional data
# outside shift, and the integrator samples it only while test_mode is high
# (Protea-RTT interface, Ports). The budget still lets the chip's test
# multiplexer and a register on clk beside the south edge meet timing in
# these modes: AO22x1 (45 ps at SS) and the setup of SDFHx1 (37 ps) come to
# 82 ps, rounded up.
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous inputs
# A zero input delay on clk only anchors the paths, which the bound below
# then replaces.
# The input delay has no reference pin, because -ignore_clock_latency would
# not remove the reference pin's clock latency from the bound.
set async_inputs [get_ports {rst_n s_axi_aresetn rt_pwr_good}]
set_input_delay -clock clk 0 $async_inputs
# rst_n, s_axi_aresetn and rt_pwr_good may change at any time and enter
# through two-flop synchronisers, so the wire to the first stage is bounded
# by one core period instead of a budget.
set_max_delay 1041.7 -ignore_clock_latency -from $async_inputs
# The first synchroniser stage resolves whatever arrives, so no hold check.
set_false_path -hold -from $async_inputs
