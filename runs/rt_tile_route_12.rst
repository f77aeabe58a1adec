rt_tile: the routed ECO again, with the mended clock-leaf split
==============================================================

The build folder of runs/rt_tile_route_11.rst survived to this session.
Its routed ECO had split a clock leaf by giving the copy sinks on both
sides of it, and the tile's sign-off failed on that one clock pin (74.6 ps
of slew at TT against 60 ps). Commit 5123919 changed ``flow/eco.tcl``, so
the ECO stage's input hash changed and ``make final-views-tile`` (thread
counts of ``make signoff``: 14 for the ECO, 11 for the views) ran the ECO
again from the same routed database; every stage before it was kept by its
input hash. The tile's RTL and netlist are those of runs/rt_tile_route_11.rst.

Routed ECO
----------

Round 1, on the merged parasitics of the routed tile:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - SS, functional
     - one net buffered for slew (8 loads over 300 ps), setup +8.7 ps, hold +8.4 ps
   * - FF, functional
     - 74 endpoints under the hold margin, 36 hold buffers, hold +4.4 ps
   * - FF, shift
     - one endpoint, one hold buffer
   * - SS, shift
     - no hold miss
   * - TT, functional
     - hold +10.1 ps; the leaf ``clkbuf_2_2__f_g_slot[3].u_slot.node_clk`` split at its widest gap, 1 of 9 sinks to the copy (58.3 ps at TT on placement estimates)
   * - SS after the hold sessions, FF last
     - setup +8.7 ps, nothing to repair; one hold buffer, hold +4.4 ps

The edits touched 83 nets. The route unrouted them, the 369 scan-enable
nets and the one net on the drop list that the previous run had left in
the build folder (``u_child_ring.entry[407]$_DFF_P_/D``, the pin that
stopped that run on DRT-1231), and ran once: 3,869 markers after the first
pass, 57 after the fifth, 0 after the ninth. A run from an empty build
folder has no drop list and would stop once on DRT-1231 first, as in
runs/rt_tile_route_11.rst. The routed result, extracted again, read:

::

  eco: routed result, setup 9.1 ps and 0 pins over their slew limit at SS
  eco: routed result, hold 3.9 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.4 ps
  eco: round 1 routed, 0 of the checks missed

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Routed ECO (one route attempt)
     - 14
     - 5,432 s
   * - Route repair, finish, GDS
     - 14
     - 0 s (no marker), 67 s, 7 s
   * - Final views, one corner a session
     - 11
     - 186 s, 155 s, 156 s

The finish stage's own report, SS and FF loaded in one session, read setup
+9.1 ps and hold +0.4 ps; with both corners loaded the clock latencies mix
the corners, and sign-off times each corner alone.

Sign-off
--------

``make signoff NUM_CORES=15`` then kept every tile stage by its hash and
ran the untimed-endpoint check on the final database (every register
clocked and every endpoint timed in func and shift), the scan shift of the
final netlist (44 of 44 chains shifted 478 cycles correctly) and
``signoff run -j 5 signoff/rt_tile.toml`` beside the top's tree and global
route. That run passed every check and failed the clocks group on one
item alone: the row ``rt_tile:clocks`` of ``signoff/pending`` named a miss
that no longer failed ("nothing fails under the pending row rt_tile:clocks:
remove the row"). The row was removed and the same command run again
(1,312 s to its mutants, 5 threads, beside the top's global route)::

  PASS  clocks       10 of 10 items passed, 809 s
  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/rt_tile_route_11.rst
     - This run
   * - Setup, func, SS
     - +9.0 ps
     - +9.1 ps
   * - Hold, func, FF
     - +2.7 ps
     - +3.9 ps
   * - Hold, shift, SS / FF
     - +9.4 ps / +2.7 ps
     - +9.7 ps / +3.9 ps
   * - Setup, shift, SS
     - +3,290 ps
     - +3,293 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 74.6 ps on 1 pin
     - 43.4 ps worst, met
   * - Clock latency at SS, skew, port-register skew
     - 94.4 ps skew, 43.8 ps port skew
     - 285.2 ps, 93.8 ps, 43.8 ps
   * - Cells, cell area, utilization
     - 54,162, 8,340.6 um2, 57.0%
     - 54,163, 8,340.7 um2, 57.0%
   * - Power at TT, static drop
     - 13.568 mW, 0.23%
     - 13.568 mW, 0.23%
   * - Wire, DRC
     - 0 violations
     - 322,758 um, 0 violations
   * - Mutants (all, control), coverage
     - 27 of 30, 17 of 20; 100% and 100%
     - 90%, 85%; 100% and 100%

The tile is signed off on the repaired RTL and shift constraints at this
revision.
