rt_tile rebuilt with chains kept within clock gates' leaves
===========================================================

The build folder started empty on a new machine, so the tile was rebuilt
from the committed files: ``make place-tile`` at 12 threads, then
``make grt-tile`` and ``make final-views-tile`` at 12 threads, tile netlist
of commit a4e9444. The top's synthesis, floorplan, placement and stitching
ran beside it at three threads.

Synthesis and placement repeat the earlier build exactly (52,022 cells,
54.4% placed, setup -6.0 ps at SS), as the thread counts are pinned.

Stitching
---------

Stitching in placement order left 5,975 of the tile's 9,733 scan hops
between the leaves of two different clock gates. Each such hop needs hold
cells once the tree is built, and the tree stage of the earlier build added
2,728 of them (runs/rt_tile_route_4.rst, "rt_tile detailed route on the 58%
outline"). The stitching now weights such a hop as 40 um of wire and also
tries an order that visits the gates nearest first and cuts that sequence
into chains. From build/rt_tile/4_stitch.log:

.. list-table::
   :header-rows: 1

   * - Order
     - Chain wire (um)
     - Hops between gates
   * - Bands across the spine edge, by wire alone (previous flow)
     - 17,824
     - 5,975
   * - Bands across, 40 um a crossing, reversal window 24
     - 31,221
     - 2,629
   * - Bands across, 40 um a crossing, reversal window 64
     - 32,956
     - 2,153
   * - Bands across, 150 um a crossing, reversal window 64
     - 34,745
     - 2,136
   * - Gate by gate, kept
     - 35,926
     - 110

The three middle rows were development runs of the stitch stage alone on
the same placed database, which showed that reversing stretches of a band
cannot bring the crossings much below 2,100, since the leaves of the slots'
stack entries and ray registers overlap across the whole west half.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier build (route 3 and 4)
     - This build
   * - Hold cells added by the tree stage
     - 2,728
     - 440
   * - Tree stage, setup / hold at SS / FF (ps)
     - +4.3 / +3.8
     - +3.8 / +4.0
   * - Global route, setup / hold (ps)
     - -2.2 / +2.5
     - -0.4 / +6.0
   * - Utilization at global route
     - 59.0%
     - 56.9%

The first global route of this build ended at -133.9 ps setup (two
``mask`` registers behind a 23 fF net on an AND4x1, 264 ps of slew) and
-22.3 ps hold at FF on stack-entry scan hops, both on the route made after
the repair cells were legalized, which nothing repaired. The stage now
repairs slew, setup and hold in both modes once more inside an incremental
route after that legalization (7 setup endpoints, 11 hold cells), and ends
at the figures above with no overflow.

``scripts/scan_shift.py --level rt_tile --odb build/rt_tile/5_grt.odb``
shifted every chain of the globally routed netlist in Icarus: 44 of 44
chains correct over 478 cycles, PASS. The shift run on the final netlist
(``make scan-shift-tile``) has not been made.

The wall times were 26 s for synthesis, 6.4 min for placement, 37 s for
stitching, 4.5 min for the tree and 6.1 min for the global route.

Detailed route
--------------

The route ran at 12 threads beside the top's development runs at three and
stopped at its pass limit in 7,742 s (2 h 9 min, against 4 h 44 min at 13
threads for the earlier build), with 21 markers and no antenna violation::

  [INFO DRT-0199]   Number of violations = 21.
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 63248 filler instances.

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Markers, this build
     - 16,262
     - 3,813
     - 2,905
     - 545
     - 214
     - 148
     - 137
     - 116
     - 116
     - 95
     - 21
   * - Markers, earlier build
     - 19,258
     - 3,508
     - 2,488
     - 192
     - 33
     - 26
     - 26
     - 1
     - 1
     - 0
     -

The first passes ran about three times as fast as the earlier build's,
which had 1,500 more hold cells and a loaded machine in its first pass.
The late passes stalled near 100 markers, more than the earlier build's 26,
which the longer chain wire (35,926 um against 17,824 um) may explain but
which was not traced. The routed tile has 323,095 um of wire (M2 76,222 um,
M3 156,415 um, M4 69,569 um, M5 20,887 um) and 599,414 vias. The routed
ECO unroutes the nets at the markers and routes them again.

Routed ECO
----------

From build/rt_tile/6_eco.log and reports/eco_summary.rpt: the edit session
on extracted parasitics found no setup miss (+6.9 ps) and added 9 hold
cells in func and 18 in shift; slew needed no repair. It touched 54 nets,
and the route step also unrouted the 7 nets at the route's markers. The
first route attempt stopped on DRT-1231 at ``leaf_req_data[24]$_DFF_P_/SE``,
whose net then went on the drop list, and the second attempt ran its ten
passes (markers 929, 770, 763, 100, 67, 43, 15, 15, 2, 2). The stage took
125 minutes, and two markers remain (reports/eco_drc.rpt)::

  Short          net _00846_ and VDD on M3 at (55.527, 31.573)
  Metal Spacing  VDD and clknet_0_g_slot[5].u_slot.u_stack.g_entry[3].u_cg.gated_clk on M4 at (60.920, 41.256)

The first pass visits the whole tile again even though only 62 nets lack
wires, and leaves 929 markers, which makes the ECO nearly as long as the
route. That was not traced in this run.

Finish and utilization
----------------------

The flow's own report after finish: setup +7.5 ps, hold +1.8 ps. The
project's layout figures on the final database::

  Stage      Cells   Taps     LVT     RVT    SLVT  SLVT share   Cell um2   Core um2  Utilization
  placed     52022   1935   18105   29915    4002        7.7%     7968.8    14744.2        54.4%
  final      54116   1935   19303   30010    4803        8.9%     8335.8    14744.2        56.9%
  layout: rt_tile: the routed tile holds 56.9% of its core (sized 49.0%, placed 54.4%), at most 58%
  PASS layout figures of rt_tile

The routed tile meets the 58% utilization target, against 59.0% in the
previous build. doc/images/rt_tile_route.png was drawn from this final
database by flow/route_image.tcl and scaled to 500 pixels; it has since been
drawn again from the repaired database of runs/rt_tile_route_7.rst.

Wall time of the tile's stages
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Synthesis to placement
     - 12
     - 7.4 min
   * - Stitching, tree, global route
     - 12
     - 11.3 min
   * - Detailed route
     - 12
     - 129 min
   * - Routed ECO
     - 12
     - 126 min
   * - Finish, GDS, three views
     - 12
     - 2.7 min

Sign-off
--------

``signoff run -j 14 signoff/rt_tile.toml --record`` on this database took
632 s and ended SIGNOFF FAIL with 24 groups passed, among them electrical,
clocks, DRC, IR, gate-level simulation, equivalence, RTL check, bench,
coverage and mutants. It wrote 18 figures to runs/signoff.csv (setup slack
+7.5 ps, hold slack +4.0 ps, power 13.574 mW, cell area 8,335.8 um2,
323,234 um of wire). Three groups failed::

  FAIL  slack    nothing fails under the pending row rt_tile:slack: remove the row
  FAIL  lvs      fail shorts: 1 shorts: VDD to _00846_
  FAIL  routing  fail rules/Short/M3: 1 ... VDD and _00846_ at 55.529 31.590 um

Figures of the passing groups, from build/signoff/rt_tile/report.json:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Clock insertion at SS / TT / FF
     - 283.2 / 208.3 / 166.3 ps mean, skew 103.2 ps
   * - Port-register skew
     - 50.3 ps at SS against 52.1 ps, 0 of 1,010 port registers over
   * - Clock-pin slew at TT
     - 52.7 ps against 60 ps
   * - Static IR drop
     - VDD 0.240%, VSS 0.257% against 0.4%
   * - Coverage
     - lines 100%, branches 100%
   * - Mutants
     - 27 of 30 caught, 17 of 20 in control
   * - Bench
     - 15 of 15 runs, node port 97.7 per 100 cycles

Setup and hold are now met in every mode and corner, so the slack row is
removed from signoff/pending. The one short is the M3 marker that the ECO's
route left, and it is listed under rt_tile:routing and rt_tile:lvs. The M4
spacing marker is not a deck violation. Routing that net again needs a
whole ECO route of about two hours, which has not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build (route 5)
     - This build
   * - Setup slack
     - -69.2 ps
     - +7.5 ps
   * - Hold slack
     - -5.0 ps
     - +4.0 ps
   * - Cell area
     - 8,653.5 um2
     - 8,335.8 um2
   * - Utilization, routed
     - 59.0%
     - 56.9%
   * - Failing groups
     - slack
     - routing, lvs (one short)

A later attempt at the short (development, after the sign-off run)
unrouted net ``_00846_`` on a copy of the ECO's database and ran the
detailed router on it at 12 threads. It stopped in its first pass on the
same pin-access error as the ECO's first attempt::

  [ERROR DRT-1231] Pin leaf_req_data\[24\]$_DFF_P_/SE does not have access point

That pin's net must be unrouted with the short's net, as the ECO's drop
list does. The attempt was not repeated.
