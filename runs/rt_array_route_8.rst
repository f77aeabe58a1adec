rt_array tree and global route on the signed-off tile
=====================================================

``make signoff NUM_CORES=15`` (flow of commit 845cc22) built the top's tree
on the signed-off tile's views (runs/rt_tile_signoff_4.rst) at 10 threads.
The tree, balance and hold stages ran in 51, 91 and 100 s. The global-route
stage failed after about 60 minutes:

::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  rt_array 5_grt: FAILED, see build/rt_array/5_grt.log

What the stage had found on its way:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Hold stage (FF)
     - 8,062 endpoints, worst -227.1 ps (``ray_in_data[120]`` into ``u_ray_dispatch.hold_data_q[120]``), 5,508 hold cells and 57 on the scan inputs
   * - First route
     - no overflow (M3 58.7%, M5 56.7%)
   * - Slew repair
     - 1,878 violations, 3,536 buffers in 1,702 nets
   * - Setup repair, all 5,458 hold cells held
     - 5,041 endpoints, ended at -419.7 ps (``entry_data[1245]``)
   * - Second setup repair
     - 5,026 endpoints, ended at -425.6 ps
   * - ``axi_clk_en_q`` window at SS
     - setup +155.4 ps, hold -58.4 ps, with no delay stage left to take off

The development builds of runs/rt_array_route_6.rst had needed about
3,000 hold cells and ended setup repair at -46.8 ps.

Cause
-----

The hold stage loads FF alone. With one corner loaded, the top's port
budgets count from the mean clock arrival of its registers as a number
(``mean_clock_arrival``), and that number is taken when the constraints
are read. The stage read them before any wire estimate, so the clock tree
had no wire delay and the mean came out at 180 ps, while the registers
arrive at about 375 ps at FF once the wires are estimated. Every input on
``clk`` then arrived about 195 ps early for hold. A probe on the balanced
tree database with the FF view:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Mean arrival, FF
     - Hold endpoints missed
     - Worst
   * - before the wire estimate (as the stage did)
     - 180.1 ps
     - 5,606
     - -227.1 ps
   * - after it
     - 374.8 ps
     - 405
     - -32.4 ps

The delay cells sat on the ``clk`` inputs, ``node_rsp_data`` among them,
and were held through setup repair, so the response buffer's registers
could not meet setup and repair buffered around them until global routing
no longer fit. The same probe with a single-model view of the tile (as
written before runs/rt_tile_views_2.rst) gave the same 5,606 endpoints,
so the views did not cause it. The first window share of ``axi_clk_en_q``
in the global-route stage read the constraints before its estimate too
(setup +357.2 ps, hold -289.1 ps).

Fix
---

Both stages now estimate the wires before they read the constraints
(commit dce5693). The make run was started again from the tree.

Second start
------------

``make signoff NUM_CORES=15`` again at commit dce5693. The tile's views
were written again without derates in their earliest search, which changed
the early views too, so the top's floorplan, placement and stitching ran
again before the tree (``build/stage_times.txt``: tree 50 s, balance 96 s,
hold 67 s, global route 3,066 s).

.. list-table::
   :header-rows: 1

   * - Step
     - First start
     - Second start
   * - Hold stage (FF), cells added
     - 5,508 and 57 on the scan inputs
     - 2,123 and 19 on the scan inputs, hold -19.1 ps left (``axi_clk_en_q``, which the stage leaves to the global route)
   * - Slew repair at global route
     - 3,536 buffers in 1,702 nets
     - 3,416 buffers in 1,489 nets
   * - Setup repair at global route
     - 5,041 endpoints, ended at -419.7 ps
     - 218 endpoints, ended at +0.056 ps
   * - Hold repair at SS
     - none
     - none needed
   * - ``axi_clk_en_q`` window at SS, final
     - setup +155.4 ps, hold -58.4 ps
     - setup +34.2 ps, hold +40.2 ps
   * - Final
     - GRT-0116
     - no overflow (M3 56.9%, M5 57.8%, M7 49.7%); setup +0.4 ps, TNS 0, hold +12.2 ps at SS on the global-route parasitics

This is the first global route of the top on this outline that meets
setup and hold at SS before the detailed route. The detailed route
started at once in the same make run.

Detailed route and routed ECO
-----------------------------

The detailed route (``ROUTE_END_ITER`` 20, 10 threads) took 1,788 s and
left 7 router markers, falling from 28,333 after the first pass to 11
through several passes and 7 at the last. The routed ECO followed in the
same make run:

.. list-table::
   :header-rows: 1

   * - Session
     - Found
     - Repair
   * - SS, functional
     - 31 nets over the slew limit, 195 setup endpoints
     - 29 buffers in 42 nets; setup repaired to +5.1 ps (139 cells resized, 3 buffers)
   * - FF, functional
     - 124 hold endpoints
     - 95 hold buffers, hold +4.2 ps
   * - shift sessions
     - 2 hold endpoints
     - 1 hold buffer, hold +4.6 ps
   * - TT, functional
     - one clock leaf at 65.5 ps of clock-pin slew
     - leaf split, 4 of 8 sinks to the copy

631 nets touched, 563 scan-enable nets and 2 nets at the route's markers
unrouted. Its route stopped once on DRT-1231, at a D pin this time
(``entry_data[3341]``), whose net went on the drop list, and the second
attempt was running when this record was written. The ECO's route, the
route repair, finish, views and the top's sign-off run had not ended.

The fourth route attempt ended with no violation after 52 minutes of the
stage's route in all (``eco_summary.rpt``: 4 attempts, 3 dropped nets, 0
router violations), and the ECO stage took 3,131 s. The script now
unroutes every net once its drop list holds three pins (commit d4f9e57),
which this run did not use. The route repair had no marker, and finish
(94 s), GDS (21 s) and the three views (58 to 69 s each) followed. The
finish report, which loads SS and FF together and so times the ports
against a reference register, read setup -107.4 ps (``node_rsp_data[178]``
into ``u_node_rsp_dist.bus_data_q[178]``) and hold -133.0 ps; sign-off,
one corner at a time, decides. The reset run on both final netlists and
the isolation run on the top's ended in RESET RUN PASS and ISOLATION RUN
PASS. The top's sign-off run started at about 21:50 in the same make run.

Sign-off run
------------

``signoff run -j 10 signoff/rt_array.toml`` in the same make run, the
first whole sign-off run of the top on this outline, took about 55
minutes (DRC 3,090 s):

::

  SIGNOFF FAIL rt_array (not signed off): 26 passed; failed: clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack
     - setup -63.3 ps at SS on 10 endpoints (``node_rsp_data[178]`` to ``u_node_rsp_dist.bus_data_q[178]``), outputs -43.6 ps on 7 (``u_tile4/scan_out[9]`` to ``scan_out[185]``), hold -5.6 ps at FF on 9 (``node_rsp_data[144]`` to ``entry_data[3216]``)
   * - electrical
     - 19 pins over 320 ps at SS, worst 462.6 ps at ``entry_data[2924]/D``; one pin at 330.5 ps at TT
   * - clocks
     - port-register skew 56.6 ps against 52.1 ps on ``axi_clk_en_q`` alone (552.1 ps against the mean 608.7 ps at SS), which the global-route stage moves to share its window
   * - record
     - runs/signoff.csv still holds the previous outline's figures
   * - lvs, drc, routing, equiv, gatesim, bench, coverage, mutants, ir, power, levels, goals and the rest
     - pass

Figures: die 162,402 um2, cell area 10,306 um2 (82.0% of the core with
the eight tiles), power 124.39 mW, static IR drop 1.60%, clock skew
144.4 ps, clock-pin slew 53.2 ps. The ECO's own sessions had read setup
+5.1 ps at SS and hold +4.2 ps at FF; the misses sit on ``node_rsp_data``
nets that its route rerouted, whose wires it had timed on the estimate.

``make power-figures`` then failed on its own target: idle 16.3% of full
load at TT (3.737 of 22.918 mW, 2.313 mW of it the top's clock tree),
against 15%. ``make layout-figures`` passed at both levels. Flat timing
and the clock report had not ended when this record was written.

``make flat-timing`` on the final databases then ran: func setup -60.8 ps
at SS and hold -10.5 ps at FF (rt_off alike). The tile-boundary comparison
failed on 146 of 2,208 port groups (12 of them hold), by at most 29.1 ps
for setup (``rst_n``) and 34.5 ps for hold against the 20 ps bound; on the
development builds with the single-model views it had missed by up to
91.1 ps. The clock report passed (every clock propagated to its registers
at SS and FF).

The scan shift through all 416 chains of the top's final netlists passed
(491 cycles, 818 s). doc/images/rt_array_route.png was drawn from this
run's ``final.odb`` by ``flow/route_image.tcl``. An attempt to draw it
through ``make route-image-array`` started the tile's ECO stage again,
whose script had changed since (commit d4f9e57), and was stopped after
ten minutes; the tile's final files were left untouched, and its ECO stamp
is gone, so the next make run routes the tile's ECO again.
