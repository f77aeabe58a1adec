rt_tile on the 58% outline
==========================

``make final-views-tile NUM_CORES=12`` on the tile netlist of commit a4e9444
(43,071 synthesized cells), with the flow of commit 5c16fce: the outline
sized for 58% of the routed tile, every pin along the spine edge and the
placement density taken from the floorplan.

Outline and pins
----------------

The core holds the netlist, its scan growth and the taps (7,222 um2) grown
by 1.184 and divided by 0.58. The die is 101.088 x 151.200 um (15,285 um2)
against 93.312 x 138.240 um before, and the netlist fills 49.0% of the core.
The node response pins run alone on M4 at 0.285 um and the other 529 pins on
M2 at 0.265 um, both along the whole east edge::

  floorplan: die 101.088 x 151.200 um, 15285 um2
  floorplan: netlist utilization 49.0%, routed estimate 58.0%

The 4 um placement blockage of the previous pass was left out. With the pins
spread along the edge, global route found no overflowing edge, so it is not
brought back.

Placement
---------

The first placement on this outline kept the old target density of 0.66.
The cells packed against the pin edge at that density and left the west
fifth of the tile empty, which the placement picture showed plainly, so the
run was stopped after its tree had started. The density now follows the
floorplan (movable cell area over the free core, plus 0.08)::

  place: 7165.9 um2 of movable cells in 14687.8 um2, target density 0.568

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous outline (runs/rt_tile_route_2.rst)
     - Density 0.66
     - Density 0.568
   * - Setup WNS, TNS after placement
     - -29.8 ps, -436.0 ps
     - -14.2 ps, -27.3 ps
     - -6.0 ps, -7.7 ps
   * - Placed utilization
     - 64.6%
     - 54.2%
     - 54.4%

The placement picture of the run at density 0.568 is
``doc/images/rt_tile_place.png`` (``make image-tile``). The routed pictures
in ``doc/images`` are still those of the previous outline, the last routed
databases.

Tree and global route
---------------------

::

  rt_tile cts: setup_wns_ps 4.3
  rt_tile cts: hold_wns_ps 3.8
  rt_tile grt: setup_wns_ps -2.2
  rt_tile grt: setup_tns_ps -7.5
  rt_tile grt: hold_wns_ps 2.5
  Total          1778921        533967           30.02%             0 /  0 /  0

The tree step added 2,728 hold cells and global route 906. Global route has
no overflow on any layer (M2 45%, M3 48%, M4 19%, M5 8%), against 124
overflowing edges along the node response pins in the previous pass.

Utilization
-----------

The cells fill 58.3% of the core after the tree and 59.0% after global
route (8,700.9 um2), so the growth from the netlist to global route is
1.205, not the 1.184 that the outline was sized with. Of the cells added
after placement, 3,261 hold cells (332.8 um2, 2.3 points of the core) drive
an SI pin: they repair hold on scan hops between registers whose clocks
arrive apart. The die cannot grow to absorb them within its 15,300 um2, so
the fix is in the chains: reordered after the tree so that each hop stays
among registers of one clock gate, as the specification's clocking section
plans for the top, the hops need few hold cells. That is not done in this
pass.

Chains stitched again after the tree
------------------------------------

The hold cells on scan hops come from the derate on the part of the clock
path that launch and capture do not share, not from nominal skew. At FF the
insertion is 145 to 192 ps, and a hop between two gates' branches loses
common-path credit near the root. Measured on this tile's tree database:

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - Hold cells after the tree
     - Hold cells after global route
   * - Within one leaf
     - 2,741
     - 0
     - 0
   * - One gate, two leaves
     - 973
     - 13
     - 23
   * - Between two gates
     - 5,396
     - 2,022
     - 2,828
   * - Root tree to a gate
     - 579
     - 384
     - 412

A development run stitched the chains again after the tree, by gate, then
leaf, then distance, with a lock-up latch (DLLx1) on each hop between leaves
with under 10 ps of hold slack. It kept the 44 chains of 221 to 222 flops
on their port pairs, and the shift simulation passed on all 44 chains of a
netlist written from its tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass, tree
     - Restitched, tree
     - This pass, global route
     - Restitched, global route
   * - Hold cells
     - 2,728
     - 380
     - 3,634
     - 513
   * - Lock-up latches
     - 0
     - 96
     - 0
     - 96
   * - Utilization
     - 58.3%
     - 56.9%
     - 59.0%
     - 57.0%
   * - Setup WNS, hold WNS
     - +4.3 ps, +3.8 ps
     - +4.5 ps, +4.0 ps
     - -2.2 ps, +2.5 ps
     - -96.4 ps, -26.3 ps

After global route the restitched tile misses setup on paths from
``g_slot[1].u_slot.u_stack.first_place[4]`` through a hold cell and a net of
277 ps slew, and hold on one hop whose capture clock moved from 163 to
224 ps. The cause is not found, so the step is kept on the branch
``tile-scan-reorder`` and is not in this pass's flow.

Detailed route
--------------

The detailed route started from the global route without overflow, at 12
threads on a machine shared with other runs (load average 12 to 25 on its
15 cores):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Wall time
   * - 0
     - 19,258
     - 58 min
   * - 1
     - 3,508
     - 63 min
   * - 2
     - 2,488
     - 43 min
   * - 3
     - 192
     - 31 min
   * - 4
     - 33
     - 17 min
   * - 5
     - 26
     - 25 min

The previous pass, from 124 overflowing edges, stood at 25,040, 6,347 and
6,033 after its first three passes and was stopped. This route falls much
faster, but it stood at 27 and 26 markers through its fifth pass, and each
late pass takes 17 to 25 minutes for a few dozen markers. The router stops
only at zero markers or after its 64th pass and writes nothing before, so
the run had not ended when this record was committed, and the tile has no
routed database, views or sign-off run from this pass yet. The tile's
route now ends after ten passes, as the top's does after twenty, so that a
route whose last markers stand still ends with a database whose markers
the report lists and an ECO can mend.
