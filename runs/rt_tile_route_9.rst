rt_tile routed ECO with the scan-enable nets rerouted
====================================================

The routed ECO of the padded route (runs/rt_tile_route_8.rst) stopped on
DRT-1231 four times in all, twice in the previous session and twice in
this one, each time at the SE pin of a scan flop on a scan-enable net
that the ECO had kept:

::

  [ERROR DRT-1231] Pin g_slot\[0\].u_slot.u_stack.entry\[37\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin g_slot\[0\].u_slot.hit_prim\[24\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin best_t\[40\]$_DFF_P_/SE does not have access point

The last came in the route's third pass, 25 minutes into its attempt.
Each pin's net routed once its wires were gone, but the next attempt
stopped at another SE pin, and the stage allows four attempts.

Fix
---

The route session of ``flow/eco.tcl`` now unroutes every net that reaches
an SE pin before it routes (commit 845cc22). The tile has 369 such nets
with 10,580 pins, all leaves of the ``scan_en`` tree, short and off every
functional path. The drop list was emptied, so that the run began as it
would from an empty build folder.

Result
------

``make eco-tile`` at 12 threads on the padded ``6_route.odb`` (stamp of the
route unchanged), 3,678 s for the stage, 61 minutes of it in the route:

.. list-table::
   :header-rows: 1

   * - Session
     - Found
     - Repair
   * - SS, functional
     - no setup miss, 2 hold endpoints
     - 2 hold buffers
   * - FF, functional
     - 180 hold endpoints
     - 71 hold buffers
   * - FF, shift
     - 12 hold endpoints
     - 12 hold buffers
   * - SS, shift
     - 8 hold endpoints
     - 8 hold buffers
   * - TT, functional
     - no hold miss, no clock leaf to relieve
     -

186 nets touched, 369 scan-enable nets and 1 net at the route's markers
unrouted. The route ran in one attempt:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 5,657
     - 1,203
     - 1,038
     - 91
     - 16
     - 3
     - 2
     - 2
     - 0

No antenna repair was needed, and the route repair stage had no marker
to take up. Finish: setup WNS +14.5 ps, hold WNS +0.3 ps in the flow's
own report (SS, func).

What this does not show
-----------------------

This is one run. Whether unrouting the scan-enable nets prevents the stop
on every database, or only moved the router past this one, is not known.
The top's ECO uses the same script and has not been run with it.
