rt_array: both levels rebuilt from an empty folder, with the top's ECO steps
===========================================================================

The build folder was empty at the start of this run, so ``make signoff
NUM_CORES=15`` rebuilt both levels from synthesis, at commit 75153c9 for
the tile's stages and the top's early stages and commit 640e3f8 for the
top's stages from the tree on (both RTLs are those of
runs/rt_array_route_12.rst).

Changes to the routed ECO
-------------------------

``flow/eco.tcl`` starts each round's drop list from
``flow/eco_drop_pins.txt``, the pins on which each level's ECO route
stopped with DRT-1231 on earlier builds, so that an empty folder does not
spend a first route attempt finding them again. The database holds those
names with their brackets escaped, and the list takes both forms::

  eco: u_child_ring.entry[407]$_DFF_P_/D of the drop list is not in the design
  eco: 1 nets of the drop list unrouted

The top's ECO takes its steps from ``flow/eco_array.tcl``: up to three
rounds, 8 ps of hold margin in the hold sessions after the first round,
a step after the SS edit that moves ``axi_clk_en_q``'s clock back by
whole stages when it lies more than 40 ps from the mean at SS and setup
allows it, an SS hold session after that step, and routed checks of hold
in shift at FF and of that register's clock (a miss past 46 ps). The
chain code of ``axi_clk_en_q`` moved to ``flow/clock_phase.tcl``, shared
with the global route.

Before the run reached the top's ECO, the step and its checks were run on
a scratch copy of the top's tree database (early tile views, one thread,
estimated parasitics standing in for the extraction). The first form
converted path slack to ps a second time, and was mended (commit
640e3f8)::

  eco: axi_clk_en_q clock -122.6 ps from the mean at SS, setup -62.9 ps in and 736.0 ps out
  eco: axi_clk_en_q clock moved by 5 stages of about 17.7 ps
  eco: routed result, axi_clk_en_q clock -35.2 ps from the mean at SS
  phase_SS -35.2 met

Two stages taken off again read -69.9 ps and a ``miss``. The global
route's window share printed the same two lines with the old and the new
form of the chain code on that database.

rt_tile
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Result
   * - Placement, stitching
     - 11
     - 422 s, 37 s
     - setup -6.0 ps at SS on placement estimates, hold +38.3 ps, 52,022 cells; 35,926 um of chain wire
   * - Tree, global route
     - 11
     - 303 s, 457 s
     - setup +3.8 ps; setup -0.9 ps, hold +5.9 ps
   * - Detailed route
     - 14
     - 8,144 s
     - 20,689 markers after the first pass, 379 after the fourth, 11 after the seventh, 0 after the tenth
   * - Routed ECO, one round
     - 14
     - 4,847 s
     - the seeded pin's net unrouted, one route attempt, 0 markers
   * - Finish, GDS, views
     - 14, 11
     - 60 s, 7 s, about 190 s for each corner

The placement, tree and global route read the same figures as
runs/rt_tile_route_11.rst, and the detailed route's marker counts differ
from that build's. The ECO's edits were those of runs/rt_tile_route_12.rst
(one net buffered for slew, the leaf ``clkbuf_2_2__f_g_slot\[3\].u_slot.node_clk``
split with 1 of 9 sinks at 58.291 ps at TT, setup +8.7 ps after the hold
sessions), and its routed result read::

  eco: routed result, setup 9.1 ps and 0 pins over their slew limit at SS
  eco: routed result, hold 3.9 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.4 ps
  eco: round 1 routed, 0 of the checks missed

The tile's scan shift (44 of 44 chains, 478 cycles) and untimed-endpoint
check passed, and its sign-off (5 threads, beside the top's tree and
global route) ended in::

  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +9.07 ps at SS, hold +3.87 ps at FF (func and shift), shift
setup +3,293 ps, clock-pin slew 43.36 ps, port-register skew 43.8 ps,
54,163 cells placed, 8,340.7 um2 of cells, 57.0% utilization, 13.568 mW
at TT, 0.23% of static drop and 322,758 um of wire, the figures of
runs/rt_tile_route_12.rst; its record check passed on them (20 of 20).
From an empty folder the tile's views were ready about 4 hours and
5 minutes after the start.

rt_array
--------

The top's stages up to the detailed route gave the figures of
runs/rt_array_route_12.rst:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Result
   * - Placement, stitching (early tile views)
     - 4
     - 299 s, 46 s
     - 89,345 um of chain wire
   * - Tree, balance, hold
     - 10
     - 53 s, 95 s, 72 s
     - 411 stems split, 2,254 hold cells and 25 on the scan inputs, hold -3.6 ps in the stage's report
   * - Global route
     - 10
     - 2,157 s
     - setup +0.1 ps, hold +13.3 ps at SS, no overflow; ``axi_clk_en_q`` -30.9 ps from the mean
   * - Detailed route
     - 10
     - 1,997 s (beside the tile's sign-off)
     - 28,771 markers after the first pass, 4 after the last

The routed ECO with the new steps started at once. Its first round::

  eco: 44 nets buffered for slew at SS
  eco: axi_clk_en_q clock -51.2 ps from the mean at SS, setup 9.9 ps in and 536.1 ps out
  eco: axi_clk_en_q clock moved by 1 stages of about 17.7 ps
  eco: clock leaf clkbuf_2_1__f_u_node_req_arb.u_chain.g_stage\[1\].u_merge.out_clk split, 1 of 10 sinks to clock_split_0, 61.44 ps at TT
  eco: setup WNS -93.1 ps at SS after the hold sessions
  eco: 841 nets touched, 841 nets without wires before detailed route
  eco: entry_data[1592]$_DFF_P_/D of the drop list is not in the design
  eco: 1 nets of the drop list unrouted

The detailed route had moved ``axi_clk_en_q`` from -30.9 ps to -51.2 ps of
the mean, and the new step took it back one stage. The route ran once
(38 minutes for the round, against 42 with the failed attempt on
runs/rt_array_route_12.rst), and the routed result read::

  eco: routed result, setup -39.6 ps and 43 pins over their slew limit at SS
  eco: routed result, hold -3.2 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  eco: routed result, shift hold -3.5 ps at FF
  eco: routed result, axi_clk_en_q clock -35.6 ps from the mean at SS
  eco: round 1 routed, 4 of the checks missed

Setup, slew and hold are those of the first round on
runs/rt_array_route_12.rst (-39.7 ps, 43 pins, -2.9 ps), and
``axi_clk_en_q`` now stands 35.6 ps ahead of the mean, inside sign-off's
52.1 ps. The worst hold paths at FF run from ``hit_ret_data`` bits through
their port buffers into ``u_hit_route.port_data_q``, the family of the
last sign-off's miss. The second round started at once.

Second round, on the first round's extraction: the SS edit read setup
+6.0 ps and hold +13.0 ps, the new step left ``axi_clk_en_q`` where it
was (-35.6 ps, setup 24.2 ps in and 518.2 ps out), hold at FF was
repaired to +8.1 ps (8 ps margin), shift hold to +5.5 ps at FF and
+14.9 ps at SS, and the SS session after the hold sessions went from
-26.6 ps to +6.0 ps. The edits touched 297 nets (88 on the second round of
runs/rt_array_route_12.rst, with 4 ps of margin). The routed result::

  eco: routed result, setup -14.2 ps and 2 pins over their slew limit at SS
  eco: routed result, hold -6.9 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  eco: routed result, shift hold -7.1 ps at FF
  eco: routed result, axi_clk_en_q clock -35.7 ps from the mean at SS
  eco: round 2 routed, 4 of the checks missed

The two slew pins are the outputs of ``place27452`` (326.2 ps) and
``place27408`` (324.4 ps), the same two as after the second round of
runs/rt_array_route_12.rst. The ECO's slew mend buffers input pins over
300 ps and leaves the tiles' pins alone, and its ``repair_design`` has not
taken up these two drivers in either build, so another round does not
reach them; why ``repair_design`` passes them was not read. The worst hold
path at FF is again a ``hit_ret_data`` bit into ``u_hit_route.port_data_q``
(bit 55), which the round's FF session had left at +8.1 ps or more: on
this family of paths the routed result came out 15 ps below the session's
figure in this round and 16 ps in the second round of
runs/rt_array_route_12.rst, so the larger margin did not cover it. The
third round started at once (82 nets touched).

A probe session (FF alone, the second round's routed database and its own
extraction, run by hand) shows that path without any hold cell::

  414.7  input external delay (the mean arrival at FF)
  420.6  hit_ret_data[55] (in)
  442.1  input28952/Y (BUFx2_ASAP7_75t_R)
  450.5  u_hit_route.port_data_q[55]$_DFF_P_/D
  447.3  its clock pin, through clock_feeder29, u_hit_route.u_port_cg and
         the chain clock_delay_18 to clock_delay_22
  457.4  required (8.0 ps uncertainty, 2.1 ps hold time); slack -6.9 ps

Since the FF session ended with every endpoint at +8.1 ps or more and put
no cell on this path, it must have timed the path at least 15 ps better
than this extraction: its mean arrival, the register's clock or the two
data nets differed from the routed ones. The probe did not reach which,
and the session's own reports of the path were not kept.

The third round (82 nets touched) routed to::

  eco: routed result, setup 6.0 ps and 2 pins over their slew limit at SS
  eco: routed result, hold -5.4 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  eco: routed result, shift hold -5.7 ps at FF
  eco: routed result, axi_clk_en_q clock -35.6 ps from the mean at SS
  eco: round 3 routed, 3 of the checks missed

The route repair found no marker, and the finish (96 s) and GDS (19 s)
ran. The finish stage's own report, with SS and FF loaded in one session,
read setup -100.2 ps and hold -126.5 ps; with both corners loaded the
clock latencies mix the corners, and the ECO's one-corner checks above are
the figures of this layout. The top's views, the reset run and the scan
shift were running when the session ended; the top's sign-off and the
figures did not run, so this layout has no sign-off.

.. list-table::
   :header-rows: 1

   * - Routed ECO check
     - runs/rt_array_route_12.rst, round 2
     - This run, round 3
   * - Setup at SS
     - +0.3 ps
     - +6.0 ps
   * - Pins over the slew limit at SS
     - 2 (``place27452``, ``place27408``)
     - the same 2
   * - Hold at FF, func / shift
     - -12.2 ps / not checked
     - -5.4 ps / -5.7 ps
   * - ``axi_clk_en_q`` against the mean at SS
     - not checked (52.6 ps ahead in sign-off)
     - 35.6 ps ahead

doc/images/rt_array_route.png and doc/images/rt_array_place.png were drawn
from this run's final and placed databases, and doc/images/rt_tile_route.png
from the rebuilt tile's final database (flow/route_image.tcl and
flow/place_image.tcl, by hand with their build folders pointed at those
databases, scaled to 500 pixels).

After the build, ``make route-image-tile`` started the tile's ECO stage
again (why its input hash differed was not read) and was stopped; the stage
deletes ``6_eco.odb`` when it starts, so the tile's ECO database is gone,
while its repair, final and GDS databases stand. The next ``make`` reruns
the tile's ECO.
