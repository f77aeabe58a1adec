Protea-RTT integration
======================

``rt_array`` is the ray traversal array of one shader core, delivered as a
hard block in ASAP7 at 960 MHz. Eight ``rt_tile`` macros stand in two
columns on either side of a north-south spine of top logic. The tiles run on
VDD_RT, which the board regulator switches at the array's request, and the
spine runs on the always-on VDD. Every port of ``rt_array`` belongs to the
VDD domain, so nothing at the boundary goes unknown when the tiles are off.
One clock, ``clk``, enters on the west edge. The AXI4-Lite registers run on
``clk_axi`` at half that rate, which the array makes from ``clk`` and the
phase input ``s_axi_clk_en``.

Both levels are signed off at this revision. Two project figures that
stay open, idle power and the flat tile-boundary comparison, are listed
under "Open misses" at the end of this guide.

Port formats, the register map and the full power-state table are given in
the Protea-RTT interface, sections Data formats, Registers and Power. How the
outline, the spine and the clock tree were sized is given in the Protea-RTT
specification, sections Floorplan and Clock trees.

Outline
-------

.. figure:: images/rt_array_place.png
   :width: 40%

   ``rt_array`` placed on the current outline on the early abstract of the
   tile (run record "rt_array: both levels rebuilt from an empty folder,
   with the top's ECO steps"), with the placement density over the spine

The figures below are those of the current outline, on which the top's
current layout stands. The origin is the south-west corner of the die, x runs
east and y runs north. The outline and pins below are those that the
floorplan and pin scripts place, and ``make handoff`` gathers the routed
top's LEF and Liberty views.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 253.152 x 641.520 um (162,402 um2, limit 163,400 um2)
   * - Core rows
     - y = 1.08 to 640.44 um, 1.08 um inside the north and south edges
   * - Tiles
     - 101.088 x 151.200 um. ``u_tile0`` to ``u_tile3`` at x = 0 (R0), ``u_tile4`` to ``u_tile7`` at x = 152.064 um (mirrored, MY)
   * - Tile rows, lower edge
     - Row 0 at y = 488.16 um, row 1 at 326.16 um, row 2 at 164.16 um, row 3 at 2.16 um
   * - Spine
     - 50.976 um wide, x = 101.088 to 152.064 um
   * - Channels between tile rows
     - 10.8 um high, y = 477.36 to 488.16 (northern), 315.36 to 326.16 (middle) and 153.36 to 164.16 um (southern)
   * - North and south bands
     - 2.16 um
   * - Routing
     - Signals on M1 to M7, supply straps on M8 and M9

Treat the whole outline as blocked on every layer up to M9. M8 and M9 carry
the array's own supply straps, and the bumps land on M9.

Pins
----

Pins are placed by edge after the power grid, on tracks clear of the straps
of their layer, with at least one free track between neighbours. On the west
and east edges the tracks of every M6 strap pair that crosses a channel
mouth are left free, and two M4 tracks are kept free on either side of
``clk``.

.. list-table:: Pin map
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - North, over the spine
     - ``node_req_valid``, ``node_req_ready``, ``node_req_data[47:0]``, ``node_rsp_valid``, ``node_rsp_tag[7:0]``, ``node_rsp_data[511:0]``, ``node_rsp_credit``
     - 572
     - M5, M7
     - x = 101.09 to 152.06
   * - West, northern channel
     - ``ray_in_valid``, ``ray_in_ready``, ``ray_in_data[67:0]``, ``ray_in_data[203:136]``
     - 138
     - M4, M6
     - y = 477.86 to 487.66
   * - West, middle channel
     - ``ray_in_data[135:68]``, ``ray_in_data[271:204]``
     - 136
     - M4, M6
     - y = 315.86 to 325.66
   * - West, middle channel
     - ``clk``
     - 1
     - M4
     - y = 320.75
   * - West, southern channel
     - ``result_valid``, ``result_ready``, ``result_data[63:0]``
     - 66
     - M4, M6
     - y = 153.86 to 163.66
   * - East, middle channel
     - ``hit_ret_valid``, ``hit_ret_ready``, ``hit_ret_data[79:0]``
     - 82
     - M4, M6
     - y = 315.86 to 325.66
   * - East, southern channel
     - ``leaf_req_valid``, ``leaf_req_ready``, ``leaf_req_data[63:0]``
     - 66
     - M4, M6
     - y = 153.86 to 163.66
   * - South, centred on the spine
     - ``s_axi_*`` (102 pins), ``s_axi_aresetn``, ``s_axi_clk_en``, ``irq``, ``rst_n``, ``rt_pwr_req``, ``rt_pwr_good``, ``scan_en``, ``test_mode``, ``scan_in[415:0]``, ``scan_out[415:0]``
     - 942
     - M5, M7
     - x = 100.74 to 152.41

Bits k and k + 136 of the ray share a channel, because they feed one beat
multiplexer in the dispatch. Each channel span keeps 0.5 um clear of the tile
corners. Place the shader core's ray source opposite the northern and middle
channels of the west edge and its result sink opposite the southern one, the
triangle unit opposite the middle and southern channels of the east edge, the
cache port above the spine, and the register master, reset, power and test
logic below it.

Supplies and bumps
------------------

The array has three supply ports: VDD (the spine, always on), VDD_RT (the
eight tiles, switched) and VSS (shared). Inside each tile, signals use M1 to
M5 and the tile's power pins are on M6. The top's grid is built as follows.

.. list-table:: Top power grid
   :header-rows: 1

   * - Layer
     - Nets
     - Width, spacing, pitch (um)
     - Where
   * - M1, M2
     - VDD, VSS
     - 0.018 rails, 0.54 pitch
     - Spine and channels, along the rows
   * - M5
     - VDD, VSS
     - 0.12, 0.072, 5.4
     - Spine, channels and bands, 2.16 um short of the west and east edges
   * - M6
     - VDD, VSS
     - 0.288, 0.096, 5.4
     - As M5
   * - M7
     - VDD, VSS
     - 0.544, 0.256, 5.4
     - Over the spine
   * - M7
     - VDD_RT, VSS
     - 0.544, 0.256, 5.4
     - Over each tile, landing on the tile's M6 power pins
   * - M8
     - VSS, VDD, VSS, VDD_RT
     - 1.6, 0.8, 12.0
     - Across the whole die. These straps join the eight tile grids into one VDD_RT net and the spine's ground to the tiles'
   * - M9
     - VDD_RT, VSS
     - 1.6, 2.4, 8.0
     - Over the two tile columns
   * - M9
     - VDD, VSS
     - 1.6, 2.4, 8.0
     - Over the spine

Bumps sit on a 50 um array with 16 um pads. One column stands on the spine's
centre line, and each bump feeds the two M9 straps of its net under its pad.
Rows alternate between the supply and VSS, and neighbouring columns start
with the other net. On this outline the rules give 60 bumps in five columns
of twelve rows, at y = 45.76 um and every 50 um above it.

.. list-table:: Bump map
   :header-rows: 1

   * - Column x (um)
     - Over
     - Lowest row, then alternating
     - Bumps
   * - 26.576
     - West tiles
     - VDD_RT, VSS
     - 6 VDD_RT, 6 VSS
   * - 76.576
     - West tiles
     - VSS, VDD_RT
     - 6 VDD_RT, 6 VSS
   * - 126.576
     - Spine centre
     - VDD, VSS
     - 6 VDD, 6 VSS
   * - 176.576
     - East tiles
     - VSS, VDD_RT
     - 6 VDD_RT, 6 VSS
   * - 226.576
     - East tiles
     - VDD_RT, VSS
     - 6 VDD_RT, 6 VSS

The static IR-drop target is 3% per rail at 1.25 times peak power, which is
2.4% at the peak workload. Of that, 2.0% is allowed in ``rt_array`` from the
bumps to the tile pins and 0.4% inside ``rt_tile``, because the drops of the
two levels add. The budget starts at the bumps, so the drop in your package
and board comes on top of it. On the current layout, sign-off measured a
static drop of 1.56% on the worst rail of ``rt_array`` (VSS; VDD_RT 1.41%,
VDD 1.38%) at 124.51 mW, 108.54 mW of it in the tiles at their views'
power, and 0.23% inside the tile (run records "rt_array: the routed ECO
with port-hold and driver steps, and the top's sign-off" and "rt_tile: the
routed ECO again, with the mended clock-leaf split").

Power sequence
--------------

``rt_power_ctrl`` sits on VDD and follows CTRL.PWR_ON. It asks for VDD_RT on
``rt_pwr_req``, a registered output, and takes the regulator's answer on
``rt_pwr_good``, which may change at any time and passes a two-flop
synchroniser. The regulator must:

- raise ``rt_pwr_good`` once VDD_RT is in its operating range after
  ``rt_pwr_req`` rises,
- keep VDD_RT up while ``rt_pwr_req`` is high,
- lower ``rt_pwr_good`` after ``rt_pwr_req`` falls, and at least 4.2 ns
  before VDD_RT leaves its operating range,
- answer each request within PWR_LIMIT ``clk`` cycles.

PWR_LIMIT resets to 65,536 cycles (about 68.3 us at 960 MHz), and software
can set it to any 32-bit value.

Switch-on runs when PWR_ON is set. The controller raises ``rt_pwr_req`` and
waits in WAIT_ON for the synchronised ``rt_pwr_good``. It then runs the tile
clocks with the tile reset held for 16 cycles (RESET), releases the reset,
opens the isolation clamps one cycle later and allows dispatch (ON). Node
credits are handed out and ``ray_in_ready`` can rise only from then on.

Switch-off runs when software clears PWR_ON. The controller stops taking
rays from ``ray_in`` and waits in DRAIN until the ray held in the dispatcher,
if any, has gone to its tile, every tile is idle, every per-tile ray count is
zero and no node, leaf or hit transfer is outstanding. The cache, the triangle unit
and the result consumer must keep working through the drain, because the
rays already taken finish normally. On the edge that ends DRAIN the clamps
close, the tile reset is asserted and ``rt_pwr_req`` falls, and the tile
clock enables fall on the next edge. The controller then waits in WAIT_OFF
for the synchronised ``rt_pwr_good`` to fall and goes to OFF.

Setting PWR_ON again during DRAIN returns to ON. Once ``rt_pwr_req`` has
fallen, the switch-off completes first and a new switch-on follows, so the
tiles never run on a supply that is about to fall. A software write of CTRL
wins over a change of PWR_ON by the controller on the same edge.

Each wait (WAIT_ON, DRAIN, WAIT_OFF) is limited to PWR_LIMIT cycles. If the
synchronised ``rt_pwr_good`` falls in RESET, ON or DRAIN, the tiles are
reset at once, the per-tile ray counts are cleared and the controller goes
to OFF. The clamps close on a ``clk`` edge, from the synchronised
``rt_pwr_good``, so that every register behind them takes a tile transfer
whole or not at all. The time for which the regulator keeps VDD_RT in
range after ``rt_pwr_good`` falls is four ``clk`` periods at 960 MHz: up to one
until the edge on which the synchroniser's first stage samples the fall,
one for its second stage, one for the isolation register and one for the
path from that register through the clamps to the registers behind them,
on whose edge the last values from the tile are taken. Every ray taken
without a result is lost, and software must send it again. Node and leaf
requests already sent stay outstanding at the top, so the cache and the
triangle unit must still answer each of them. Their answers are dropped and
credited, and dispatch waits until every one is back.

.. list-table:: What software sees
   :header-rows: 1

   * - Event
     - STATUS[2:0] after
     - CTRL.PWR_ON
     - STATUS bit set
   * - Switch-on complete
     - 3 (ON), STATUS[3] tiles on
     - 1
     - None
   * - Switch-off complete
     - 0 (OFF)
     - 0
     - None
   * - Time limit in WAIT_ON
     - 0 (OFF), ``rt_pwr_req`` low
     - Cleared
     - [9] PWR_TIMEOUT
   * - Time limit in DRAIN
     - 3 (ON), dispatch resumes
     - Set again
     - [9] PWR_TIMEOUT
   * - Time limit in WAIT_OFF
     - 0 (OFF)
     - Stays 0
     - [9] PWR_TIMEOUT
   * - ``rt_pwr_good`` falls in RESET, ON or DRAIN
     - 0 (OFF)
     - Cleared
     - [10] PWR_LOST

PWR_TIMEOUT and PWR_LOST are cleared by writing 1. ``irq`` is a level output,
high while any STATUS bit from 8 to 10 is set and enabled by the same bit of
IRQ_EN. RAYS_DONE counts the results returned, which tells software how many
rays came back before a supply loss.

CTRL resets to 0x3 (DISPATCH_EN and PWR_ON set), so after ``rst_n`` the array
switches the tiles on by itself. Because ``rst_n`` also drops
``rt_pwr_req``, the controller first waits in OFF until the synchronised
``rt_pwr_good`` is low, or for PWR_LIMIT cycles if the regulator keeps the
supply up, and only then raises ``rt_pwr_req`` again.

With ``test_mode`` high, ``rt_pwr_req`` is held high and the clamps and the
tile reset follow the ``rt_pwr_good`` pin alone, because the synchroniser's
flops carry scan data. The tiles stay isolated and in reset while
``rt_pwr_good`` is low: in functional mode from the second ``clk`` edge
after the one on which the synchroniser's first stage samples the fall, and
in test mode at once.

Isolation and power intent
--------------------------

Every tile output is clamped at the top by an AND gate (AND2x2 of the RVT
library) inside ``rt_iso_clamp``, on the spine side of the tile's pins. A
clamped output reads 0. Each tile has 221 clamped outputs (idle,
``result_valid`` and 64 data bits, ``leaf_req_valid`` and 64 data bits,
``node_req_valid`` and 44 data bits, ``ray_credit`` and 44 ``scan_out``
bits), 1,768 in all. The clamps are ordinary cells kept through synthesis, so
no isolation is inserted by a tool. Tile inputs are driven from VDD and need
no clamp.

.. list-table:: Power intent of ``rt_array``
   :header-rows: 1

   * - Object
     - Definition
   * - Supply ports
     - VDD, VDD_RT and VSS, all inputs
   * - Power domains
     - PD_TOP (the top, supply set SS_TOP on VDD and VSS) and PD_TILE (``u_tile0`` to ``u_tile7``, supply set SS_TILE on VDD_RT and VSS)
   * - Supply states
     - VDD ON at 0.70 V, VDD_RT ON at 0.70 V or OFF, VSS at 0 V
   * - Power states
     - PD_TOP in RUN (tiles on) or TILES_OFF, PD_TILE in ON or OFF (corrupt)
   * - Isolation
     - ISO_TILE0 to ISO_TILE7 on the tile outputs, clamp 0, signal ``iso_pass[i]`` active low, supply SS_TOP, in the parent, mapped onto the existing clamp instances with the interface cell AND2x2
   * - Level shifters
     - None, both supplies are at the same voltage
   * - Power switch
     - None on the chip, the board regulator switches VDD_RT

Load the array's UPF in the scope of its instance. Your own UPF connects VDD
to an always-on supply, VDD_RT to the regulator's switched output and VSS to
ground, and needs no isolation on the array's outputs.

The four-state isolation run, in which every tile output is unknown and no
top output or always-on flop may go unknown, passed on the final netlist of
the top's current layout. Its regulator drops VDD_RT 4.2 ns after
``rt_pwr_good`` falls, with a tile result in the cycle of the fall, and every
result that left the array after the fall was one that a tile had sent
whole.

Clocks
------

``clk`` is the core clock, 1041.667 ps (960 MHz). It enters on M4 at the
middle of the west edge, in the middle channel, and the SDC assumes a BUFx4
driving it. A BUFx16f stands at the pin, and BUFx16f repeaters at most 170 um
apart carry the clock along the channel into the spine, where the trunk
splits for the northern and southern pairs of rows. Every tile clock gate
sits at the same wire length from the port. The specification, section Clock
trees, gives the tree below the gates.

``clk_axi`` is made inside the array. The register ``axi_clk_en_q`` takes
``s_axi_clk_en`` on each ``clk`` edge, and the clock gate ``u_cg_axi`` passes
the next ``clk`` pulse while it is high. If you launch ``s_axi_clk_en`` high
on ``clk`` edge n, ``clk_axi`` rises on edge n + 2. Drive ``s_axi_clk_en``
high and low on alternate cycles, without a break, through every reset as
well, because the AXI4-Lite registers take their reset on ``clk_axi`` and the
enable register has no reset. Your AXI4-Lite master must sample and drive its
AXI signals on the rising edges of ``clk_axi``, so clock it from ``clk`` with
the same phase. The two clocks are synchronous, and every path between them is
timed.

The port budgets count from the mean clock arrival at the array's registers,
not from the ``clk`` pin. Give the partner registers of every interface the
same insertion delay as that mean, at each corner.

The figures below come from the top's sign-off, which counts only the top's
own registers, and from the flat clock report on its current layout (run
record "rt_array: the routed ECO with port-hold and driver steps, and the
top's sign-off"). The budgets are the specification's, except where the
table names the sign-off limit.

.. list-table:: Clock insertion and skew seen from ``clk``
   :header-rows: 1

   * - Figure
     - Corner
     - Budget
     - Current layout, routed
   * - Mean arrival from which the port budgets count
     - SS
     - None stated
     - 606.3 ps
   * - Top registers, mean arrival and skew
     - SS
     - Spine branch means within 20 ps of the tile registers
     - 607.2 ps, 130.0 ps of skew
   * - Registers of both levels, mean arrival and spread
     - FF
     - 220 ps to the tile pins, then 173 ps mean in the tile
     - 439.6 ps, 102.3 ps of spread over 92,891 registers
   * - Port registers against the mean arrival
     - SS
     - 52.1 ps, the sign-off limit
     - 35.5 ps"
   * - Slew at register clock pins
     - TT
     - 60 ps, the sign-off limit
     - 43.1 ps worst

The runs on this layout did not report the insertion at the tile clock pins,
the spine branch means or the spread of the ``clk_axi`` registers.

Resets
------

Every flop has a synchronous reset or none. Keep ``clk`` and
``s_axi_clk_en`` running through every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the pin
     - Hold low for
     - Resets
     - Leaves running
   * - ``rst_n``
     - Asynchronous, two-flop synchroniser, then stretched to at least four ``clk`` cycles
     - 4 ``clk`` cycles
     - The whole array: dispatch, merge stages, response buffer, register values, the power controller (to OFF, ``rt_pwr_req`` low) and the tiles through the tile reset
     - The AXI4-Lite channel logic, so an access accepted before the reset keeps its response, and the ``u_cg_axi`` enable register
   * - ``s_axi_aresetn``
     - Asynchronous, its own two-flop synchroniser on ``clk_axi``
     - 8 ``clk`` cycles (4 ``clk_axi`` cycles)
     - The AXI4-Lite channel logic alone. Any waiting response is dropped
     - Register values, power state and traversal
   * - Tile reset
     - Internal, from ``rt_power_ctrl``
     - 16 cycles in RESET
     - The tiles and the top's credit counters for them
     - The top

While ``rst_n`` is asserted, and until the tiles are on and out of reset, no
traversal port accepts a transfer. ``ray_in_ready`` and ``hit_ret_ready``
are low, ``node_req_valid``, ``leaf_req_valid`` and ``result_valid`` are
low, and no node credit is handed out. The AXI ports follow the rule in the
interface's Resets section. The cache and the
triangle unit must share ``rst_n`` with the array, drop their transfers in
flight with it and send nothing until the array hands out credits or raises
ready again. After ``rst_n`` the array returns its eight node credits, one
per cycle, once it sees ``node_req_ready`` high, so hold ``node_req_ready``
low until the cache's own credit counter is out of reset.

Port budgets, drivers and loads
-------------------------------

Each budget is the time that your logic and wiring outside the array may take,
counted from the mean clock arrival at the array's registers. The minimum is
0 ps on every port, which is the hold budget. Both clocks carry 31 ps of setup
and 8 ps of hold uncertainty, with 5% early and late derates on cells and
nets. The functional mode and the mode with VDD_RT off use the same budgets.

At each corner the budgets on ``clk`` count from that corner's mean arrival
as a number (``mean_clock_arrival``), with no clock path of its own, so the
derates apply to the array's side of each path alone. The AXI budgets on
``clk_axi`` count from the ``clk_axi`` register nearest its mean, because
the timer gives a port on that generated clock the clock's latency up to
its gate already. The flow's repair sessions that load several corners at
once use that nearest register for ``clk`` too, which can lie some tens of
picoseconds off one corner's mean, so their port slack is an estimate; the
routed ECO and sign-off load one corner at a time.

.. list-table:: Functional budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input, max
     - Output, max
   * - Node request and response
     - ``node_req_*``, ``node_rsp_*``
     - ``clk``
     - 520 ps
     - 520 ps
   * - Ray input and result
     - ``ray_in_*``, ``result_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - Triangle unit
     - ``leaf_req_*``, ``hit_ret_*``
     - ``clk``
     - 370 ps
     - 370 ps
   * - AXI4-Lite channels
     - ``s_axi_*`` except ``s_axi_clk_en`` and ``s_axi_aresetn``, and ``irq``
     - ``clk_axi``
     - 830 ps
     - 830 ps
   * - AXI4-Lite phase
     - ``s_axi_clk_en``
     - ``clk``
     - 830 ps
     - None
   * - Power request
     - ``rt_pwr_req``
     - ``clk``
     - None
     - 520 ps
   * - Test controls
     - ``scan_en``, ``test_mode``
     - ``clk``
     - Held at 0
     - None
   * - Scan inputs
     - ``scan_in``
     - None
     - Held at 0
     - None
   * - Scan outputs
     - ``scan_out``
     - ``clk``
     - None
     - 100 ps

In functional operation your test controller must hold ``scan_en``,
``test_mode`` and every ``scan_in`` low, and the constraints take them as
constants. ``scan_out`` still switches then, because each chain ends on a
flop that also holds functional data. Sample it only while ``test_mode`` is
high. Its 100 ps budget is enough for a test multiplexer and a register on
``clk`` beside the south edge.

.. list-table:: Asynchronous inputs
   :header-rows: 1

   * - Port
     - Bound
   * - ``rst_n``, ``s_axi_aresetn``, ``rt_pwr_good``
     - May change at any time. The array bounds its own wire from the pin to the synchroniser's first stage to 1041.7 ps, and no hold is checked

.. list-table:: Drivers and loads, every mode
   :header-rows: 1

   * - Ports
     - Assumed
   * - Every input, ``clk`` included
     - Driven by BUFx4 (RVT), your port buffer
   * - Every output
     - 10 fF, your port buffer through at most 50 um of wire (8.7 fF)

Place your port buffers within 50 um of the array's pins, and drive no input
with a weaker cell than BUFx4.

Scan
----

Both levels have full scan, with chains stitched after placement so that a
chain stays within one clock gate's leaves wherever it can. Each chain holds
flops of one level and one clock domain, and none is longer than 256
flops. At the top the chains are stitched again after the clock tree,
branch by branch, with a lock-up latch (DLLx1, open while ``clk`` is low) at
each hop from one branch to the next. Every clock gate's test bypass is
driven by ``scan_en``, so every gated clock runs in shift, ``clk_axi``
included.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Domain
     - Flops per chain
   * - 44 in each tile i (0 to 7)
     - 44i to 44i + 43
     - Tile ``clk``
     - 221 to 222
   * - 63 of the top
     - 352 to 414
     - ``clk``
     - 234 to 235
   * - 1 of the top
     - 415
     - ``clk_axi``
     - 166

The scan flop (SDFHx1) has only an inverted output, so a chain of odd length
delivers its input inverted. The exact length of each chain is in the chain
list that stitching writes with the layout. The lengths above are those of
the Protea-RTT specification, section Test.

.. list-table:: Scan shift
   :header-rows: 1

   * - Step
     - Condition
   * - Before shift
     - Hold ``rst_n`` low for at least four ``clk`` cycles, so that the synchronised array reset holds the top before the tile chains shift
   * - Through the shift
     - ``scan_en`` and ``test_mode`` high, ``rt_pwr_good`` high so that the tile chains reach their scan outputs
   * - Shift clock
     - ``clk`` at 100 MHz (10 ns) or slower
   * - Scan ports
     - 5 ns outside the array on each side, hold from 0 ps. Every other port also has 5 ns in this mode

The longest chain holds 235 flops, so one load takes 2.35 us at 100 MHz. The
constraints hold three modes (functional, functional with VDD_RT off, and
shift), and no separate capture mode is constrained at this revision. A shift
simulation passed through all 416 chains of the final netlists of the
current layout, 491 shift cycles.

Open misses
-----------

Both levels are signed off: the whole sign-off runs of ``rt_tile`` and
``rt_array`` on the current layout ended in ``SIGNOFF PASS`` (run records
"rt_tile: the routed ECO again, with the mended clock-leaf split" and
"rt_array: the routed ECO with port-hold and driver steps, and the top's
sign-off"). Two project figures stay open, each listed with its figure and
cause in the sign-off pending list (``signoff/pending``) that ships with
this guide: ``idle_power`` (the array idles at 16.1% of its full-load
power at TT, against 15%) and ``flat_timing`` (flat timing meets setup and
hold in every mode, but 240 of 2,208 tile port groups read more than 20 ps
worse flat than through the tile's views).

The array holds about 375,000 cells against the planned 239,000.
