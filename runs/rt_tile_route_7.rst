rt_tile route repair and sign-off
=================================

The tile of runs/rt_tile_route_6.rst ("rt_tile rebuilt with chains kept
within clock gates' leaves") ended its routed ECO with two router markers,
and its sign-off run failed routing and LVS on one of them, a short between
net ``_00846_`` and VDD on M3. This run adds a route repair stage after the
ECO and takes the tile to ``SIGNOFF PASS``. Tile netlist of commit a4e9444;
every stage up to the ECO was kept from that build, since their inputs did
not change.

Cause of the short
------------------

The signal wire ran on the M3 track at x = 55.521 um from y = 31.356 to
32.013 um. At y = 31.590 um that track passes the M3 landing pad of a VDD
via stack (x 55.527 to 55.617 um), which it overlaps by 3 nm. Every M3
track from 55.485 to 56.061 um carries another net somewhere between the
wire's two ends, so the short cannot be mended by moving the wire one
track; the net has to be routed again.

Route repair stage
------------------

``flow/route_repair.tcl`` (``make repair-tile``, stage 6_repair, between
the ECO and finish at both levels) reads the ECO's marker report, unroutes
every signal net named at a marker together with the nets on the ECO's
drop list, reads the ECO's route guides and runs the detailed router with
the same pass limit. If the router stops on DRT-1231 at a pin without
access point, that pin's net is unrouted too and the route runs again. With
no marker the ECO's database passes on unchanged.

Reading the marker report split the net names on blanks, since Tcl list
parsing drops the escapes in bus names (``clknet_0_g_slot\[5\]...``); the
first try stopped on that, as it must when a marker net is not found.
``flow/eco.tcl`` reads the main route's markers the same way as a list
and skips a name it cannot find, so three clock nets at the route's 21
markers were not unrouted by the ECO of this build; one of them is the
clock net of the ECO's second marker.

From build/rt_tile/6_repair.log and reports/repair_summary.rpt, at 12
threads:

- Unrouted: ``_00846_``, ``net867`` (the scan-enable net on the ECO's drop
  list), ``clknet_0_g_slot\[5\].u_slot.u_stack.g_entry\[3\].u_cg.gated_clk``
  (the ECO's M4 marker).
- The first attempt stopped in its second pass on DRT-1231 at
  ``g_slot\[4\].u_slot.u_stack.entry\[177\]$_DFF_P_/D``; its net
  ``net10720`` was unrouted too and the second attempt ran its ten passes::

    585, 528, 521, 46, 35, 18, 5, 3, 3, 1, 1

- Wall time 129 minutes. The first pass visits the whole tile again, as in
  the ECO, even though only four nets lack wires.
- One marker remains, the same M4 spacing marker between VDD and the clock
  net that the ECO left, which sign-off's routing rules and deck do not
  flag. The short is gone.

Finish and views
----------------

``make final-views-tile`` then ran finish (60 s, flow's own figures setup
+7.4 ps, hold +1.0 ps on its extraction), GDS (7 s) and the three views,
one corner a session (35, 32 and 30 s). The abstract is unchanged.

``make route-image-tile`` then drew the final database (3 s), and
doc/images/rt_tile_route.png is that picture scaled to 500 pixels.
``make handoff-tile`` gathered the tile's ten hand-off files into
build/handoff/rt_tile with their manifest entries.

Sign-off
--------

A first ``signoff run -j 12 signoff/rt_tile.toml --record`` failed routing
and LVS only because their pending rows were still listed ("nothing fails
under the pending row"); the rows were removed from signoff/pending and the
second run, with ``--record``, ended::

  SIGNOFF PASS rt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures from build/signoff/rt_tile/report.json:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func and shift
     - +7.37 ps at SS (``node_select[0]`` to a box-test stage-2 register);
       +123.7 ps at TT, +179.8 ps at FF
   * - Hold, func and shift
     - +7.05 ps at SS, +7.41 ps at TT, +3.12 ps at FF
       (``child_write[9]`` to ``u_child_ring.entry[189]``)
   * - Routing
     - 0 violations, 0 shorts, 0 of 54,511 signal nets open, 323,245 um of
       wire, 599,915 vias
   * - LVS (metal traced to cell pins; the kit has no LVS deck)
     - 0 shorts, 0 of 54,513 nets open, 0 of 1,048 ports unlabelled
   * - Clock insertion at SS / TT / FF
     - 283.0 / 208.1 / 166.1 ps mean, skew 103.7 ps
   * - Port-register skew
     - 50.7 ps at SS against 52.1 ps, 0 of 1,010 port registers over
   * - Clock-pin slew at TT
     - 52.7 ps against 60 ps, 0 of 9,733 pins over
   * - Static IR drop
     - VDD 0.240%, VSS 0.257% against 0.4%
   * - Power
     - 13.574 mW
   * - Bench, coverage, mutants, gate-level simulation, RTL check,
       equivalence, DRC
     - pass (15 of 15 bench runs, node port 97.7 per 100 cycles)

The run took about 13 minutes at 12 threads (its slowest group, the RTL
check, reported at 770 s).

Wall time of the stages of this run
-----------------------------------

From build/stage_times.txt:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Route repair (6_repair)
     - 12
     - 7,778 s (two attempts, the first stopped on DRT-1231)
   * - Finish, GDS
     - 12
     - 60 s, 7 s
   * - Views at SS, TT, FF, one session each
     - 12
     - 35 s, 32 s, 30 s
   * - Sign-off run
     - 12
     - about 13 min
   * - Scan shift on the final netlist
     - 1
     - 102 s

Scan shift on the final netlist
-------------------------------

``make scan-shift-tile`` on build/rt_tile/final.v::

  scan_shift: 44 of 44 chains shifted 478 cycles correctly, 0 failed, in 102 s
  scan_shift: PASS

Open
----

- The ECO of this build read the route's marker report as a Tcl list and
  skipped escaped names, as above. Both stages now share one reading that
  splits on blanks and stops on a name that is not in the design (commit
  4abd0dc, checked on this build's two reports: 10 nets at the route's
  markers instead of 7, and an error on a report that names a missing net).
  The tile's stamped ECO and repair come from the earlier scripts, so a
  rebuild runs both again.
- The ECO and the repair each spend their first pass on the whole tile
  (about 10 minutes of 12 threads) and then work down several hundred
  markers that the router itself makes there; the cause is not traced, and
  the two stages together take over four hours.
