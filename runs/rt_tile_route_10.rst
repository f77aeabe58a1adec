rt_tile rebuilt from an empty build folder, with the new routed ECO
=================================================================

The machine was replaced again and its build folder was empty, so
``make signoff NUM_CORES=15`` started from synthesis at commit d9a55e6,
and took the flow changes of commits 33f5297 to b8741f1 at each stage's
start (a stage hashes its scripts when it starts). The tile's stages before
the ECO have no change since runs/rt_tile_route_8.rst and rebuilt the same
tile: 43,071 cells from synthesis, 35,926 um of chain wire, and a detailed
route whose marker count after each pass equals that record's (20,721
after the first, 14 after the ninth).

Wall time
---------

From ``build/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Synthesis, floorplan, grid, scan swap
     - 11
     - 71 s
   * - Placement, stitching
     - 11
     - 471 s, 39 s
   * - Tree, early views (three corners side by side)
     - 11
     - 270 s, 132 s
   * - Global route
     - 11
     - 397 s
   * - Detailed route
     - 14
     - 8,436 s
   * - Routed ECO
     - 14
     - 4,227 s
   * - Route repair, finish, GDS
     - 14
     - 0 s (no marker), 68 s, 8 s
   * - Final views (three corners side by side)
     - 11
     - 204 to 219 s

The detailed route took 8,436 s against 7,258 s in runs/rt_tile_route_8.rst
for the same passes: for its first 80 minutes a development run of the
top's tree and global route (runs/rt_array_route_9.rst) ran beside it at
6 threads.

The routed ECO
--------------

The ECO ran with the merged parasitics, the SS session after the hold
sessions and the check of the routed result
(runs/rt_array_route_9.rst):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets extracted / estimated
     - Result
   * - SS, functional
     - 54,446 / 0
     - setup +13.9 ps, hold +8.3 ps; nothing to repair
   * - FF, functional
     - 54,444 / 4
     - hold +4.0 ps
   * - FF and SS, shift
     - 54,373 / 146, 54,361 / 170
     - hold +3.1 and +3.0 ps
   * - TT, functional
     - 54,353 / 186
     - hold +10.6 ps, no clock leaf to relieve
   * - SS after the hold sessions
     - 54,353 / 186
     - setup +13.9 ps, no slew to mend, nothing to repair
   * - FF, last
     - 54,353 / 186
     - hold +4.0 ps, nothing added
   * - Routed result, extracted again
     - 54,539 / 0
     - setup +14.5 ps and no pin over 320 ps of slew at SS, hold +3.3 ps at FF: no miss, so no second round

It touched 186 nets, as in runs/rt_tile_route_9.rst, and its route ran in
one attempt to 0 violations after nine passes (68 minutes of the stage).
The check's figures equal the tile's last sign-off run (setup +14.5 ps,
hold +3.3 ps at FF, runs/rt_tile_signoff_4.rst).

Sign-off
--------

``signoff run -j 5 signoff/rt_tile.toml`` in the same make run, beside the
top's tree and global route, ended in::

  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures of runs/rt_tile_signoff_4.rst: setup +14.455 ps, hold
+3.306 ps, cell area 8,341.7 um2 in 14,744 um2 of core, 43,071 cells from
synthesis, power 13.569 mW. The rebuild from an empty folder reproduces the
signed-off tile.
