rt_array detailed route, passes 1 and 2
=======================================

Pass 1
------

The top of runs/rt_array_route_1.rst was routed again with the router's
search ended after 20 passes (``ARRAY_ROUTE_PASSES`` in ``flow/pnr.mk``), at
eight threads in 64 minutes. The router's count fell as in the first
attempt and stopped at 113 markers::

  22256, 3638, 2818, 255, ... 116, 116, 113

Every one of the 113 lay on the west or east edge, within 0.22 um of the die
boundary, among the ray, leaf request and hit return pins (shorts on M4 to
M6, end-of-line keep-outs on M5, cut spacing on V4 and V5). ``place_pins``
had put those pins on neighbouring tracks of M4 and M6 at the channel mouths,
whose 6.48 um had been sized for the wires in the channel and not for the
pins at its mouth.

``signoff run signoff/rt_array.toml -D array_build=build/rt_array_pass1``
was started on this layout and stopped by hand after 40 minutes, once its
timing checks had reported and while the deck ran on the 279 windows that
a die of this size gets. Its findings were the input to pass 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Pass 1
     - Cause
   * - structure, equiv, rtl, crossings, power, ir
     - could not read the netlist
     - the trunk and delay buffers had the names of their own output nets
       (``clock_delay_0`` and nine more), which Verilog does not allow
   * - parasitics
     - 10 nets without parasitics
     - the same ten names
   * - slack, func SS
     - setup -108.9 ps (``scan_in[2]`` to ``u_tile0``), hold -159.8 ps (tile
       outputs into the node request merge)
     - hold repaired at FF alone, and the gated branches of the tree spread
       by 85 ps between the 5th and 95th percentile
   * - electrical
     - slew up to 1.89 ns on 312 pins
     - one TIELO cell drove 39 pins across the spine; the rest were repair
       buffers 1 to 4 ps over the limit
   * - lvs
     - 3 shorts
     - the edge pins above
   * - slack, shift
     - output setup -4.87 ns, ``rt_pwr_good`` to ``scan_out``
     - in test mode ``rt_pwr_good`` opens the isolation directly, and the
       shift mode left it free

Pass 2
------

The flow changes, each in the top's own scripts, so that the tile's
checkpoints stand:

- ``flow/floorplan_array.tcl`` widens the channels until each mouth holds its
  pins at every other track (137 ray pins, 8.64 um), and ``place_pins`` keeps
  a free track between pins. The die grows from 576.72 to 583.20 um.
- ``flow/cts_array.tcl`` gives every tie load its own tie cell (38 TIELO),
  buffers the 12 scan inputs that reached chain heads directly, and splits the
  11 clock gates of more than 300 registers into groups of 64 (85 copies). A
  gate of 500 registers sat about 160 ps ahead of them in the tree, so its
  enable from the ``node_rsp_tag`` pins missed by 57 ps after the tree.
- ``flow/balance_array.tcl`` delays each gated branch whose registers see the
  clock earlier than the free registers, by a chain of BUFx12 ahead of its
  gate (121 of 247 branches, 159 stages). Register latency at SS then
  spreads by 40 ps between the 5th and 95th percentile, against 85 ps.
- ``flow/global_route_array.tcl`` repairs hold at SS as well, and repairs
  slew and capacitance with 15% margins.
- Buffers and nets of the trunk, the tile branch and the delay chains take
  different names.
- The shift mode holds ``rt_pwr_good`` high by case analysis, which the
  interface now asks of the tester.

At global route, at SS on the global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1
     - Pass 2
   * - Setup WNS
     - -84.4 ps
     - -97.4 ps
   * - Setup TNS
     - -716.9 ps
     - -122.1 ps
   * - Hold cells after the tree
     - 8,489
     - 7,433
   * - Overflow
     - 0
     - 0

The worst path of pass 2 is the ``ray_in_ready`` output, from the dispatch's
beat register to the west-edge pin: its port buffer sits at the pin, and the
wire to it from the spine was left with 282 ps. A trial of pass 2 with 5%
repair margins and without the tie-cell repair had this path at -38.5 ps, so
it moves with the buffering of that one net. The next group, the
``ray_in_valid`` enable of the dispatch's clock gate, is at -17.5 ps, and
the ``node_rsp_tag`` enables of the split gates are within 3 ps.

Detailed route and sign-off of pass 2
-------------------------------------

The router at eight threads took 60 minutes and stopped after 18 passes at
36 markers::

  22805, 3714, ... 163, 38, 42, 39, 36, 36

All 36 lie at the west edge around the ray pins near y = 293 and 439 um:
shorts and end-of-line keep-outs on M5 and M6 where pins on M6 sit under the
M6 straps of the grid, which run through the channel mouths to the die edge
every 5.4 um. The pins were placed before the grid existed. The edge shorts
of pass 1 between neighbouring pins are gone.

``signoff run signoff/rt_array.toml -j 7 --record`` on this layout, with the
top's power sources taken again from the new grid, took 84 minutes, most of
them in the deck on 284 windows. It printed ``SIGNOFF FAIL``: 7 checks passed
outright, 14 failed only because their pending rows from before routing were
still listed, and the rest are the open items below, each now in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass
   * - equiv, structure, placement, grid, antenna, macros, parasitics, corners, power, IR
     - pass, and each named its pending row for removal; IR drop 1.31% on VDD, 1.28% on VDD_RT, 0.77% on VSS
   * - crossings
     - 7 of 8; the entry for the shift mode matched nothing, since that mode is not searched. Without the entry the check passes (``build/rt_array_rtl``)
   * - slack
     - setup -58.6 ps at SS (``ray_in_valid`` into the dispatch's clock gate, and ``bus_valid_q`` into the node bus registers), output setup -33.8 ps on scan outputs, hold -75.5 ps on ``s_axi_clk_en`` and 1,072 endpoints below zero at FF
   * - electrical
     - slew up to 674 ps on the tile clock gates' SE pins, 329 pins over at SS; 2 pins over the capacitance limit
   * - lvs
     - 2 shorts, the edge pins above
   * - gatesim
     - every run stops in its first cycles on a tile RTL check that is armed by the tile's reset alone, which at the top comes from registers that start at random
   * - routing, drc
     - 36 markers and 16 shorts; 4 M5.S.2 and 5 M6.AUX.3 deck markers; all at the same west-edge pins
   * - clocks
     - clock-pin slew up to 174 ps at TT on 80 pins, on leaves whose registers lie far away; port-register skew 56.7 ps against 52.1 ps
   * - rtl
     - 20 registers of the second merge stages differ, downstream of 4 first-stage output registers that synthesis removed as constant; a ``[[retimed]]`` entry for them did not settle it in a separate run (``build/rt_array_rtl``)
   * - mutants, goals
     - pass
   * - levels
     - rt_tile has not passed a whole run

The project's scripts on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-shift-array``
     - pass, 416 chains, 491 shift cycles, 1,230 s
   * - ``make isolation-run ISOLATION_NETLIST=build/rt_array/final.v``
     - pass
   * - ``make reset-run`` with both final netlists
     - pass (the tile bench no longer counts ``scan_out`` as a control output, as the top's bench already did: once stitched it carries a data flop without reset)
   * - ``make check-floorplan-array``
     - pass, 20 checks, after the power sources were copied again
   * - ``make layout-figures``
     - SLVT 2.0% at the top, 7.9% in the tile
   * - ``make power-figures``
     - idle at TT: rt_tile 0.3%, rt_array 25.4% of full load (5.52 of 21.76 mW, 4.07 mW of it in the clock tree)
   * - ``make flat-timing``
     - func at SS: setup -139.9 ps, hold -182.9 ps, -118.5 ps across the tile boundary; shift hold -78.8 ps; the port budgets count from the mean of all 92,802 registers
   * - ``make clock-report``
     - clk at SS across both levels: mean 628.9 ps, 514.6 to 833.6 ps over 92,636 registers; inside the tile 63.6 ps of skew; clk_axi 4.7 ps

Next pass: pins placed after the grid with the M6 slots under straps left
free, a routed ECO stage at the top for hold and slew, smaller delay cells for
the branch delay chains, and the SE pins of the tile gates buffered after
the gates move.
