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
# With one corner loaded, as in sign-off and in the views, each budget on clk
# counts from the mean arrival of its registers as a number. With several
# corners loaded, as in the flow's repair sessions, one number cannot serve
# them all, and the register nearest the mean stands in as a reference pin.
# That register's own clock path then takes the early and late derates
# wherever it does not share the port register's path, and the register
# nearest the mean can lie on the other spine, 470 ps of tree away: on the
# first routed top this cost s_axi_clk_en into axi_clk_en_q about 42 ps of
# its window and left it at -13.8 ps at SS (setup +14.2 ps, hold -28.0 ps).
# In the flow's sessions the reference register is the one nearest the
# mean over all loaded corners, which can lie some way off one corner's
# mean (43 ps late at SS on that top), so the flow's port timing there is
# an estimate, and the one-corner runs decide.
# clk_axi keeps the reference pin in every session. It is generated behind
# u_cg_axi, and OpenSTA gives a port on a generated clock that clock's
# source latency (clk to the gate, about 400 ps at SS), so a number would
# count that part twice: the AXI outputs then missed hold by 275 ps.
source /opt/signoff/sdc.tcl
set one_corner [expr {[llength [sta::scenes]] == 1}]
array unset budget_origin
set budget_origin(clk_axi) [at_mean_arrival clk_axi]
if {$one_corner} {
  set budget_origin(clk) [mean_clock_arrival clk]
} else {
  set budget_origin(clk) [at_mean_arrival clk]
}
proc port_budget {direction clock budget ports} {
  if {$::one_corner && $clock eq "clk"} {
    set mean $::budget_origin($clock)
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $mean}] $ports
      set_input_delay -clock $clock -min $mean $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
      set_output_delay -clock $clock -min [expr {-$mean}] $ports
    }
  } else {
    set outside $::budget_origin($clock)
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max $budget $ports
      set_input_delay {*}$outside -min 0 $ports
    } else {
      set_output_delay {*}$outside -max $budget $ports
      set_output_delay {*}$outside -min 0 $ports
    }
  }
}

# Node request and node response, 520 ps
set node_inputs [get_ports node_* -filter "direction == input"]
set node_outputs [get_ports node_* -filter "direction == output"]
port_budget input clk 520 $node_inputs
port_budget output clk 520 $node_outputs

# Ray input and result, 470 ps
set ray_inputs [get_ports {ray_in_* result_*} -filter "direction == input"]
set ray_outputs [get_ports {ray_in_* result_*} -filter "direction == output"]
port_budget input clk 470 $ray_inputs
port_budget output clk 470 $ray_outputs

# Triangle links, 370 ps
set link_inputs [get_ports {leaf_req_* hit_ret_*} -filter "direction == input"]
set link_outputs [get_ports {leaf_req_* hit_ret_*} -filter "direction == output"]
port_budget input clk 370 $link_inputs
port_budget output clk 370 $link_outputs

# AXI4-Lite channels and irq, 830 ps against clk_axi
set axi_inputs {}
foreach port [get_ports s_axi_* -filter "direction == input"] {
  if {[get_full_name $port] ni {s_axi_clk_en s_axi_aresetn}} {
    lappend axi_inputs $port
  }
}
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
port_budget input clk_axi 830 $axi_inputs
port_budget output clk_axi 830 $axi_outputs

# AXI4-Lite clock phase, 830 ps against clk
# The master drives s_axi_clk_en in the clk cycle ahead of each clk_axi edge,
# and it is registered on clk, so its budget counts from clk.
# Its one load, axi_clk_en_q, is clocked at the mean arrival.
port_budget input clk 830 [get_ports s_axi_clk_en]

# Power request, half the period
port_budget output clk 520 [get_ports rt_pwr_req]

# Test inputs
# The mode files hold scan_en, test_mode and every scan_in at 0, so none of
# them is timed in these modes. The flow reads this file alone while it
# buffers the scan enable tree, and half the period then times scan_en and
# test_mode. scan_in has no delay here and is timed in shift.
port_budget input clk 520 [get_ports {scan_en test_mode}]

# Scan outputs, 100 ps outside
# Each scan_out carries its chain's last flop, whose value is functional data
# outside shift, and the integrator samples it only while test_mode is high
# (Protea-RTT interface, Ports). The budget still lets the chip's test
# multiplexer and a register on clk beside the south edge meet timing in
# these modes: AO22x1 (45 ps at SS) and the setup of SDFHx1 (37 ps) come to
# 82 ps, rounded up.
port_budget output clk 100 [get_ports scan_out*]

# Asynchronous inputs
# A zero input delay on clk only anchors the paths, which the bound below
# then replaces.
# The input delay has no reference pin, because -ignore_clock_latency would
# not remove the reference pin's clock latency from the bound.
set async_inputs [get_ports {rst_n s_axi_aresetn rt_pwr_good}]
set_input_delay -clock clk 0 $async_inputs
# rst_n, s_axi_aresetn and rt_pwr_good may change at any time and enter
# through two-flop synchronisers, so the wire to the first stage is bounded
# by one core period instead of a budget. With test_mode low the isolation
# clamps close from the synchronised rt_pwr_good, so the synchroniser's
# first stage is the pin's only load in timing, which the flow's constraint
# check holds.
set_max_delay 1041.7 -ignore_clock_latency -from $async_inputs
# The first synchroniser stage resolves whatever arrives, so no hold check.
set_false_path -hold -from $async_inputs
