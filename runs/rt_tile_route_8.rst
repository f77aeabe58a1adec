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
48 s), and the last, on guide tiles, 11.5 minutes on one thread, while
fewer than 150 markers were left::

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

Room beside the tree's cells
----------------------------

The tree stage and the global-route stage now give every clock buffer and
clock gate a placement padding of three sites on each side. The square
then held 89% at the tree stage and at global route, against 93% at
global route without it, because the padding moves only the padded cells'
neighbours by a few sites. The route, at 14 threads, took about as long
(7,258 s against 7,331 s) but ended with 2 markers instead of 21, and from
the sixth pass on it left half or fewer of the reproduced build's markers:

.. list-table:: Markers after each pass, and the pass's minutes (from build/rt_tile/6_route.log)
   :header-rows: 1

   * - Pass
     - Reproduced build, 10 threads
     - With the padding, 14 threads
   * - 1
     - 20,992 (11.5)
     - 20,721 (8.7)
   * - 2
     - 4,191 (15.7)
     - 4,158 (11.7)
   * - 3
     - 3,192 (14.6)
     - 3,271 (10.4)
   * - 4
     - 551 (12.9)
     - 634 (13.8)
   * - 5
     - 214 (9.3)
     - 262 (11.5)
   * - 6
     - 148 (8.6)
     - 133 (7.4)
   * - 7
     - 137 (8.1)
     - 63 (7.6)
   * - 8
     - 116 (9.0)
     - 26 (20.5, guide tiles on one thread)
   * - 9
     - 116 (9.8)
     - 14 (11.0, guide tiles)
   * - 10
     - 95 (8.8)
     - 14 (10.9, guide tiles)
   * - 11
     - 21 (11.5, guide tiles)
     - 2 (5.8, guide tiles)

doc/images/rt_tile_route.png is this route, drawn by flow/route_image.tcl
from build/rt_tile/6_route.odb and scaled to 500 pixels. The route
picture of the signed-off build went with that build.

The two markers left are M3 and M4 spacing to the rails, at (55.43,
31.30) um, still in the hot square, and at (66.32, 44.52) um. The passes
on guide tiles run on one thread, so the route's wall time hardly moved;
the gain is in what the routed ECO and the route repair inherit.

Open
----

- The routed ECO of the reproduced build was stopped in its first session
  to give its cores to this route. The routed ECO on the padded route
  found no setup miss at SS and no slew to mend, and added 93 hold
  buffers (2 at SS and 71 at FF in the functional mode, 12 at FF and 8 at
  SS in shift), touching 186 nets. Its route session stopped twice on
  DRT-1231, each time at the SE pin of a scan flop of slot 0
  (``g_slot[0].u_slot.u_stack.entry[37]``, then
  ``g_slot[0].u_slot.hit_prim[24]``), whose nets went on the drop list,
  and its third attempt was stopped at the end of the session. Each
  attempt spends about 15 minutes on pin access and its first pass before
  it stops. The tile has no repair, views or sign-off run
  on this machine.
- The hot square is set by where the placer puts the slot stacks' registers
  and gates, not by the tree alone. Spreading those registers themselves,
  for example with a lower density target or a soft blockage over the
  square before global placement, has not been tried.
- With the route, ECO and repair at about two hours each, ``make signoff``
  cannot finish within six hours until these passes are cut.
