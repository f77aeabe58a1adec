rt_tile detailed route on the 58% outline
=========================================

``make final-views-tile NUM_CORES=13`` on the global-routed tile of
runs/rt_tile_route_3.rst ("rt_tile on the 58% outline"), tile netlist of
commit a4e9444, with the route's pass limit of ten. Nothing else ran on the
machine beside it but two-thread development runs of the top.

Detailed route
--------------

The route ended with no marker after its tenth pass, in 17,046 s (4 h 44 min,
36.5 CPU-hours), with no antenna violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO DPL-0001] Placed 63110 filler instances.

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Markers after it
     - Wall time
   * - 1
     - optimization
     - 19,258
     - 25.6 min
   * - 2
     - optimization
     - 3,508
     - 38.5 min
   * - 3
     - optimization
     - 2,488
     - 38.6 min
   * - 4
     - optimization
     - 192
     - 27.0 min
   * - 5
     - optimization
     - 33
     - 17.1 min
   * - 6, 7
     - guide tiles
     - 26, 26
     - 26.3, 31.9 min
   * - 8
     - stubborn tiles
     - 1
     - 53.0 min
   * - 9
     - guide tiles
     - 1
     - 3.3 min
   * - 10
     - stubborn tiles
     - 0
     - 16.6 min

The guide-tile passes ran on one thread (CPU time equal to wall time) and
moved nothing, while the stubborn-tile passes ran on every thread and
cleared the markers. The previous attempt on this database was stopped at
26 markers during its sixth pass (runs/rt_tile_route_3.rst), one pass short
of the first stubborn-tile pass. The first pass took 25.6 min here against
58 min there, where other simulations loaded the machine.

The routed tile has 308,458 um of signal wire (M2 76,113, M3 149,487, M4
64,796, M5 18,059 um) and 597,904 vias.

Utilization
-----------

The routed tile holds 59.0% of its core (54.4% placed) against the
specification's 58%, as at global route. Of its 3,634 hold cells (2,728
after the tree and 906 at global route), most pad scan hops between clock
gates' branches, whose clocks arrive apart after the tree. Stitching orders
each chain by location only, so about a quarter of its hops cross branches.

A development build on the branch ``tile-stitch-by-gate`` (commit 7737cbb)
orders the chains with a cost of 40 um for a hop that changes clock group,
the net on the flop's clock pin before the tree. The stitching, tree and
global route ran from this pass's placement at ten threads::

  stitch: 2556 of 9689 hops change clock group
  grt: setup WNS -5.6 ps, TNS -14.7 ps, hold WNS -9.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by location (this pass)
     - Chains kept by clock group
   * - Chain wire
     - 17.8 mm
     - 31.7 mm
   * - Hold cells after the tree, at global route
     - 2,728, 906
     - 1,323, 394
   * - Setup, hold after the tree
     - +4.3 ps, +3.8 ps
     - +4.3 ps, +4.0 ps
   * - Setup, hold at global route
     - -2.2 ps, +2.5 ps
     - -5.6 ps, -9.2 ps
   * - Global-route wire, overflow
     - 406,844 um, 0
     - 418,394 um, 0
   * - Utilization at global route
     - 59.0%
     - 57.7%

The change halves the hold cells and brings the tile under 58% at global
route, for 2.8% more wire. It changes the stitching stage's script, so the
tile must be rebuilt from stitching to take it, about six hours with its
detailed route, and it was not merged for this reason. Its detailed route,
and the hold of -9.2 ps at global route, are not yet judged.

Views and the routed ECO
------------------------

Finish from the route's database, GDS and the SS and TT views passed, and
the flow's own look at both corners read setup +10.6 ps and hold -2.1 ps::

  rt_tile final: setup_wns_ps 10.6
  rt_tile final: hold_wns_ps -2.1

The FF view stage then failed the abstract comparison. The routed tile's
obstructions reach 0.391 and 0.256 um from its west and south edges, where
those of the tree's database stopped at 1.08 and 1.057 um, so the routed
abstract differed from the early one that the top is placed on. The views
script now widens every obstruction to the whole outline (commit 86a0a68),
and the early views were written again with it.

The routed ECO (``make eco-tile TILE_CORES=6``) added 7 slew buffers, 64
hold buffers in the functional mode and 21 in shift, and touched 182 nets.
Its first detailed route stopped on DRT-1231 (no access point) at two pins
of untouched nets, ``u_box_tester.g_child[1].u_child.key[22]/D`` and
``g_slot[5].u_slot.u_stack.entry[221]/SI``. The stage put both nets on its
drop list and started the route again, and that route was still in its
first pass, with 675 markers at 60%, when this record was written. A first
pass of the ECO's route visits every region of the tile, so it takes about
as long as the first pass of the full route.

Not run in this record: finish from the ECO's database, its views and its
sign-off. The sign-off of the tile before the ECO is in
runs/rt_tile_signoff_3.rst.
