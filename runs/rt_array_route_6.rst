rt_array balanced again on the global route
===========================================

Development runs of the top's tree, hold and global-route stages on the
routed tile's views (those of runs/rt_tile_route_6.rst, written before the
tile's route repair; the repair changed four of the tile's nets and none of
its pins), from the stitched top of runs/rt_array_route_5.rst (top netlist
of commit 3cab58f, placed on the tile's early abstract, which the routed
abstract matches). Each run used a build folder of its own under
/var/cache and ran ``flow/cts_array.tcl``, ``flow/balance_array.tcl``,
``flow/hold_array.tcl`` and ``flow/global_route_array.tcl`` by hand at
three or four threads beside the tile's repair, so that make's stamps of
the main build were left alone.

Cause taken up
--------------

runs/rt_array_route_5.rst found the north row's spine clock nets about
150 ps slower on the global route after repair than on the placement
estimate that the tree stage balances on, so that the whole row captured
late and hold at SS failed on 2,867 endpoints. The branches are now
balanced a second time in the global-route stage, after the slew repair and
before setup and hold repair, on the route's parasitics at SS, with the
same BUFx2 delay cells as the tree stage (``flow/clock_balance.tcl`` holds
the procedures both stages share). Each branch's chain is set to the stage
count that brings its registers' mean arrival nearest the tile registers',
in two rounds, each followed by an incremental route of the changed nets.

Tree and hold stage
-------------------

From the tree stage's logs (second development build, three threads): 259 branch
roots; on placement parasitics the branch means lie between 526.4 and
551.8 ps at SS against 536.2 ps for the tile registers, and between 347.4
and 374.9 ps at FF against 363.6 ps; 1,565 delay cells, 33 of them moved
ahead of 9 gates for their enables. The hold stage at FF added 2,775 cells
in the functional mode and 30 on the scan inputs and ends at -43.8 ps, on
``axi_clk_en_q`` alone, whose window the global-route stage shares out.
Stage times: tree 60 s, balance 118 s, hold 110 s.

Global route, run 1 (EST-0104)
------------------------------

The first run balanced the branches and then stopped at setup repair::

  balance: global route, SS tile registers at 579.0 ps, branch means 517.4 to 688.1 ps
  balance: rebalanced on the global route, SS tile registers at 579.0 ps, branch means 561.2 to 613.4 ps
  [ERROR EST-0104] inconsistent parasitics state

The same stop was reproduced on the tile's tree database in six short
sessions at four threads (a delay cell added on one clock leaf through the
database, then setup repair), recorded in runs/runs.csv: it follows any cell added through the database inside an
incremental route, whether setup repair then runs after it, inside another
incremental session or inside the same one, and whether or not the hold
cells are kept; it does not occur without the edit, and it goes once the
estimate is built again from the placement before the global-route
estimate. The stage now does that.

Global route, run 2: every hold cell kept through setup repair
--------------------------------------------------------------

Wall time 3,037 s at three threads. From the log and
reports/grt_summary.rpt:

- Global route: no overflow (M2 26.1%, M3 57.4%, M4 33.1%, M5 57.4%,
  M6 12.0%, M7 48.8%).
- Slew repair: 3,421 buffers on 1,473 nets.
- Balance: branch means 517.4 to 688.1 ps against 579.0 ps for the tile
  registers at SS before, 567.6 to 607.6 ps after two rounds; 1,653 delay
  cells in all.
- Setup repair with the 2,806 hold-stage cells held: 660 endpoints
  repaired down to 139.
- Hold repair at SS: 88 endpoints, 21 cells (against 2,867 endpoints in
  runs/rt_array_route_5.rst).
- Final: setup -46.8 ps (TNS -1,167.3 ps), hold -12.4 ps at SS on
  ``axi_clk_en_q`` (window shared out: setup +2.5 ps, hold -12.4 ps).

The worst setup paths run from ``node_rsp_data`` into the spine bus
registers ``u_node_rsp_dist.bus_data_q`` and the response buffer's
``entry_data``. On ``node_rsp_data[319]`` the hold stage's delay cell
(``hold32626``, HB4xp67, 172 ps at SS) drives a wire buffer whose seven
loads include the bus register, so holding that cell costs the bus
register its setup. The second form of the stage below keeps only the hold
cells behind which no setup miss runs.

Global route, run 3: hold cells kept only where setup allows
------------------------------------------------------------

The stage now holds only the hold-stage cells whose output has no setup
miss behind it (``slack_max`` of the cell's output pin at least 0), so that
setup repair may swap the cell on a shared net, and hold repair at SS puts
delay on the registers that need it. Run in a third build folder at four
threads from the same tree database, with the tile's views after its route
repair (the tile registers' target moved from 579.0 to 586.6 ps at SS):

- Balance: branch means 519.5 to 692.3 ps before, 573.9 to 616.8 ps after,
  1,699 delay cells.
- 2,425 of 2,806 hold-stage cells kept through setup repair.
- Hold repair at SS: 1,078 endpoints, 222 cells.
- The second setup repair, inside the incremental route after the repair
  cells were legalized, began at -30.0 ps on ``bus_data_q[399]`` and then
  stopped in the global router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (177, 747) usage=65535 limit=3300

  The usage of 65,535 is the router's counter overflowing, not a demand of
  the design; run 2 passed the same step. The run left no database.

Detailed route of run 2
-----------------------

``flow/route.tcl`` at eight threads on run 2's database, pass limit 20:
2,292 s (38 min). Markers by pass::

  29137, 4942, 4267, 172, 39, 10, 5, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4

The four that remain are one spot at the east edge of ``u_tile1``
(x = 100.93 um, y = 442.85 um): net ``net37068`` shorted to the tile's
obstruction on M4, M5 and M6 and to ``net27117`` on M4. No marker lies at
the west-edge ray pins, where the previous outline's 36 markers stood
before the pins were placed after the grid. No antenna violation; 694,577
vias. Peak memory 18.7 GB.

doc/images/rt_array_route.png is this route's final database, drawn by
flow/route_image.tcl (tiles as their abstracts) and scaled to 500 pixels.

Finish on the routed database (``FINISH_INPUT=6_route``, 106 s) reports
setup -104.3 ps (TNS -11.7 ns) and hold -134.5 ps at SS. That session
loads every corner, and its worst hold path, ``root[8]`` (clocked by
``clk_axi``) to ``root_n_q[8]``, takes the launch clock's delays at the
fast corner while it is reported at SS (the trunk buffer 59.9 ps against
91.6 ps on the capture side), the generated-clock latency mixing that
sign-off avoids by loading one corner at a time. The sign-off run below is
the figure to judge.

Routed ECO at the top
---------------------

``flow/eco.tcl`` at eight threads on the routed database stopped after
326 s, in its edit session. Slew repair (64 buffers) and setup repair (604
endpoints) ran, hold repair in the functional mode added 140 cells
(worst -127.9 ps on ``u_axi_regs.status_q[1]`` before, -26.8 ps on
``axi_clk_en_q`` after), and then reading the shift mode's constraints in
the same session failed::

  Error: rt_array_shift.sdc, 61 s_axi_araddr[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset

The top's functional constraints give the AXI inputs budgets counted from
a reference pin, which OpenSTA cannot replace, so the shift mode's own
budgets cannot follow in one session. At the tile the two modes share no
such port. The shift mode's hold repair has to run in a session of its
own (as sign-off times each mode), which the stage does not yet do; the
ECO is therefore not proven at the top.

Sign-off run on the route without ECO
-------------------------------------

``signoff run -j 7 signoff/rt_array.toml -D array_build=<development
build> -D tile_build=build/rt_tile`` (not recorded), on the finish of the
route above and the signed-off tile's views and GDS, beside the ECO
attempt and the flat timing. Groups and figures:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, placement, structure, design, grid, bench, crossings,
       macros, parasitics, corners, coverage, power, IR, equivalence,
       exceptions, constrained, SDC
     - pass
   * - rtl
     - every comparison item passes; the group fails only on its stale
       pending row, which is removed
   * - slack
     - setup -77.2 ps at SS (``u_power_ctrl.idle_q[7]`` to
       ``u_node_req_arb.tile_reset``; 536 of 36,289 endpoints, 9.3 ns in
       all), scan outputs -43.5 ps; hold -28.0 ps at SS on
       ``s_axi_clk_en`` (16 endpoints), -22.9 ps at TT and -25.9 ps at FF
       (141 endpoints, first-merge-stage hops of the leaf arbiter); shift
       alike
   * - electrical
     - slew over 320 ps on 73 pins at SS, worst 433.5 ps at
       ``u_node_rsp_dist.u_bus_cg.u_icg/SE``
   * - clocks
     - clock-pin slew 65.3 ps at TT on ``scan_lockup_110/CLK``, 1 of
       15,193 pins; the port-register skew items pass (49.2 ps at SS on
       clk against 52.1 ps, 6.5 ps on clk_axi); clk's registers arrive at
       586.9 / 470.1 / 403.3 ps mean at SS / TT / FF, skew 146.7 ps
   * - ir
     - VDD 1.22%, VDD_RT 1.41%, VSS 1.72% against 2%
   * - lvs
     - 1 short, ``net27117`` to ``net37068`` (the router's marker); no
       short at the west-edge pins
   * - routing
     - the same short on V4 at (100.956, 442.860) um; the rules item ended
       with openroad killed by signal 9 (memory, with flat timing running
       beside it), so it was run again alone: ``signoff run -j 4 ... --only
       routing`` (680 s) fails only on the four router markers (shorts on
       M4, M5 and M6 between ``net37068`` and the tile's obstruction or
       ``net27117``) and the short on V4; every other item passes
   * - gatesim
     - 23 of 24; ``power_faults`` stops at seeds 1, 2, 3 and ones on the
       tile's RTL check ``a_hit_slot_range`` once the test enters test mode,
       after every power fault has passed. Probable cause, not confirmed:
       in test mode the top's chains shift arbitrary values into the tiles'
       hit inputs while the tile's check stays armed
   * - drc
     - pass on the 338 of 1,690 windows that the deck drew (3,980 s); it
       fails only on its stale pending row, which is removed
   * - levels
     - pass (rt_tile's whole run passed); fails only on its stale pending
       row, which is removed
   * - record
     - the figures differ from those recorded for the previous outline
       (die 162,400 um2 against 138,570, cell area 10,369 um2, power
       124.8 mW, wire 1,373,100 um), as they must until a recorded run on
       this outline

The run printed ``SIGNOFF FAIL rt_array (not signed off): 20 passed``.

Scan shift
----------

``scripts/scan_shift.py --level rt_array`` on this route's netlist and the
signed-off tile's, with the chains as the tree stage stitched them again
(lock-up latches at the hops between branches)::

  scan_shift: 416 of 416 chains shifted 491 cycles correctly, 0 failed, in 735 s
  scan_shift: PASS

Idle power
----------

``make power-figures`` with the top's netlist and SPEF of this route and
the signed-off tile (build/figures_dev/power/power_figures.txt)::

  Level     Corner  Full load mW   Idle mW  Idle/full  Idle leakage mW  Idle clock tree mW
  rt_tile   TT            47.227     0.137       0.3%           0.1353              0.0107
  rt_array  TT            23.466     3.687      15.7%           0.1209              2.2323
  rt_array  SS            19.919     3.950      19.8%           1.0506              1.9513

The top's idle share fell from 25.4% (previous layout, delay chains ahead
of the gates) to 15.7%, still above 15%. The clock tree is 2.23 mW of the
3.69 mW idle: trunk, spine, row taps, feeders and the four free-register
branches, which run whether the gates are open or not.

Flat timing
-----------

``make flat-timing`` with the same inputs (build/figures_dev/flat,
wall time about 35 minutes at two jobs)::

  Mode     Corner  Setup WNS   Setup TNS  Hold WNS  Hold TNS  Crossing setup  Crossing hold
  func     SS          -83.7    -13363.0     -20.4    -122.9           -26.0           51.5
  func     FF           64.0         0.0     -25.9    -699.0           323.7           13.7
  rt_off   SS          -83.4    -13133.1     -20.4    -120.9             9.6           71.8
  rt_off   FF           64.4         0.0     -25.9    -684.3           370.2           24.1
  shift    SS          715.6         0.0     -10.8     -10.8            none           none
  shift    FF          812.4         0.0     -11.7     -51.3            none           none

The tile-boundary comparison lists 347 failures; 342 are port groups
whose flat slack lies more than the bound (20 ps setup, 25 ps hold) below
the hierarchical run's, up to 118.6 ps (``u_tile1`` ``hit_ret_data`` setup
at SS) and 53.8 ps for hold (``u_tile4`` ``idle`` at SS). Most setup
groups sit 30 to 60 ps below, so the tile's views read its boundary paths
more optimistically than its netlist does in the flat run. The cause has
not been traced; the views are written one corner a session, without the
clock port's driving cell.

CI from a fresh clone
---------------------

``.ci/run`` in a fresh clone of commit 4abd0dc with an empty build folder
and an empty HOME, at three cores on the loaded machine: PASSED, 9 of 9
steps, 62 min 12 s (checks of rt_array 3,705 s on one core, of rt_tile
2,057 s). The 20-minute aim is for the whole machine; the last run at full
width took 764 s.
