rt_tile rebuilt on a new machine, and the route's last passes
=============================================================

The machine that held the build folder was replaced, so every database of
both levels was gone. ``make signoff NUM_CORES=15`` started from an empty
build folder on commit 8f4a9f2, with the tile's stages at 10 threads and
the top's early stages at 5. Its figure targets started at once and failed
on missing final files; they now wait for both levels and for the top's
sign-off run (commit deac0e1).

Reproduced build
----------------

The tile's stages gave the build of runs/rt_tile_route_6.rst again: 43,071
cells from synthesis, 35,926 um of chain wire, tree stage setup +3.8 ps
and hold +4.0 ps, global route setup -0.4 ps and hold +6.0 ps, and a
detailed route whose marker count after each pass equals that record's
(16,262 in the first pass, 21 after the tenth).

.. list-table:: Wall time, build/stage_times.txt
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Tile synthesis, floorplan, grid, scan swap
     - 10
     - 60 s
   * - Tile placement, stitching
     - 10
     - 477 s, 58 s
   * - Tile tree, early views at three corners
     - 10
     - 294 s, 75 s
   * - Tile global route
     - 10
     - 400 s
   * - Top synthesis, floorplan, grid, placement, stitching
     - 5
     - 24 s, 6 s, 95 s, 241 s, 45 s
   * - Tile detailed route
     - 10
     - 7,331 s

Where the route spends its time
-------------------------------

From build/rt_tile/6_route.log, the passes after the fourth each took 8 to
10 minutes with about 1.5 threads busy (pass 9: CPU 15 min 8 s in 9 min
48 s), and the tenth about 20 minutes, while fewer than 150 markers were
left::

  [INFO DRT-0199]   Number of violations = 116.
  [INFO DRT-0267] cpu time = 00:15:08, elapsed time = 00:09:48, memory = 17150.94 (MB), peak = 20653.58 (MB)

Every one of the 21 markers left in reports/route_drc.rpt lies between
x = 55.4 and 61.0 um and y = 30.1 and 41.3 um, beside the VDD and VSS via
stacks at x = 55.5 and 60.8 um: spacing, end-of-line and short markers on
M2 to M4 among signal nets, the rails and three gated clock nets of the
slot stacks. The 5 um square from (55, 30) to (60, 35) is the densest of
the tile after global route, 93% of it covered by cells (the pin strip
along the east edge reaches 82 to 89%). It holds the clock gates of five
slots' stack entries and 16 to 19 BUFx12 that start their subtrees, with
36 scan flops. A pass works those few markers in one or two workers, so
the whole tile waits on them, and the routed ECO and the route repair pay
the same passes again.

Try: room beside the tree's cells
---------------------------------

The tree stage and the global-route stage were given a placement padding
of three sites on each side of every clock buffer and clock gate. The
square then held 89% at the tree stage and at global route, against 93%
at global route without it, because the padding moves only the padded
cells' neighbours by a few sites. The route, at 14 threads, kept the same pace and
about the same markers, so the padding was taken out again:

.. list-table::
   :header-rows: 1

   * - After pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers, reproduced build (10 threads)
     - 20,992
     - 4,191
     - 3,192
     - 551
     - 214
     - 148
   * - Markers, with the padding (14 threads)
     - 20,721
     - 4,158
     - 3,271
     - 634
     - 262
     - 133
   * - Minutes for the pass, reproduced build
     - 
     - 5.3
     - 14.7
     - 13.0
     - 9.0
     - 8.7
   * - Minutes for the pass, with the padding
     - 8.7
     - 11.7
     - 10.3
     - 14.0
     - 11.4
     - 7.7

Open
----

- The routed ECO of the reproduced build was stopped in its first session
  to give its cores to the try, and the route with the padding was stopped
  in its seventh pass (over 18 minutes) when the session's time ran out.
  The tile has no routed ECO, repair, views or sign-off run on this
  machine.
- The hot square is set by where the placer puts the slot stacks' registers
  and gates, not by the tree alone. Spreading those registers themselves,
  for example with a lower density target or a soft blockage over the
  square before global placement, has not been tried.
- With the route, ECO and repair at about two hours each, ``make signoff``
  cannot finish within six hours until these passes are cut.
