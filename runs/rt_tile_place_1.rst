rt_tile placement, first netlists
=================================

Three placements of the whole tile through ``flow/floorplan_tile.tcl``,
``flow/pdn_tile.tcl``, ``flow/scan_swap.tcl`` and ``flow/place.tcl``, read at
SS with the functional constraints and placement parasitics, clock ideal.
They followed the RTL as it changed. Run 1 took the first tile netlist, whose
152 assertion cells (``$check``) were deleted from a scratch copy before
OpenROAD read it, because synthesis still left them in. Runs 2 and 3 are
``make place-tile`` on the next two netlists, which have none.

Outline
-------

The floorplan sizes the core from the synthesized area, the growth of the
scan swap and the taps, at 58% and 1.5:1, with a 1.08 um margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Synthesized cells
     - 77,032
     - 57,076
     - 47,519
   * - Synthesized cell area
     - 9,780 um2
     - 8,182 um2
     - 6,963 um2
   * - Flops swapped to SDFHx1
     - 10,748
     - 10,745
     - 10,215
   * - Scan growth
     - 784 um2
     - 783 um2
     - 745 um2
   * - Die
     - 112.752 x 168.480 um
     - 104.112 x 155.520 um
     - 96.768 x 144.720 um
   * - Planned utilization
     - 57.8%
     - 57.8%
     - 57.6%

The plan expected about 75 x 112 um. Run 3 is still 1.67 times that area, so
the array grows to about 224 x 611 um instead of 200 x 480 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Setup WNS
     - -1,634 ps
     - -849 ps
     - -1,464 ps
   * - Setup TNS
     - -1,545 ns
     - -1,230 ns
     - -571 ns
   * - Hold WNS
     - 18.3 ps
     - 18.3 ps
     - 18.3 ps
   * - Placed cells, taps aside
     - 92,131
     - 75,201
     - 59,656
   * - Cell area with taps
     - 11,876 um2
     - 10,559 um2
     - 8,800 um2
   * - Utilization after repair
     - 64.6%
     - 67.5%
     - 65.2%
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Placement run time
     - 18 min
     - 6.4 min
     - 5.5 min

Global route in run 3 used 45% of M2, 53% of M3, 20% of M4 and 9% of M5 with
no overflow, so the tile is not short of routing at this density. Repair and
port buffers add 7 to 10 points of utilization to the 58% floorplan.

Timing
------

All failing endpoints are register inputs inside the tile, and no output port
fails. Failing endpoints of run 3 by module, from
``build/rt_tile/reports/place_modules.rpt``:

.. list-table::
   :header-rows: 1

   * - Module
     - Endpoints
     - Worst
   * - ``u_box_tester`` (``s3_upper_limit``, ``s3_lower_limit``)
     - 151
     - -1,464 ps
   * - ``u_box_tester.g_stage4``, ``g_stage2``
     - 272
     - -1,299 ps
   * - ``u_box_tester.g_child_compare``, ``g_interval``, ``g_child_plane``
     - 363
     - -1,020 ps
   * - ``g_slot[*].u_slot``
     - 168
     - -239 ps
   * - ``u_io`` credit counters and output gates
     - 8
     - -178 ps
   * - ``u_leaf_issue.u_arbiter``, ``u_fetch.u_arbiter``
     - 14
     - -152 ps
   * - ``u_node_step``
     - 12
     - -142 ps

The worst path of run 3 runs 51 cells from
``u_box_tester.s2_limit_exponent[15]`` to ``u_box_tester.s3_upper_limit[18]``.
In run 2 it ran 41 cells from
``u_box_tester.g_child[0].g_axis[0].u_far.base_frame[0]`` to
``u_box_tester.far_exponent[8]``, and in run 1 60 cells from
``u_box_tester.h4_step_negative[0]`` to
``u_box_tester.g_child[1].g_axis[0].u_far.exponent_q[9]``. In runs 1 and 2 the
slot paths ran from ``u_node_step.pending_second`` through a comparator chain
into ``g_slot[k].u_slot.u_stack.trail`` (1.58 ns, -648 ps). In run 3 they are
down to -239 ps. Placement cannot recover paths of 40 to 60 cells at about
30 ps each, so the box tester's limit stage needs another pipeline stage or
less logic per cycle.

Scan
----

``scripts/check_floorplan.py`` passes on run 3: 10,215 scan flops, all on
``clk``, need 40 chains of at most 256, which is every chain the tile has.
One more flop needs a 41st chain. With ``--utilization 0.50`` the check fails
as it should::

  FAIL utilization/floorplan: 57.6% of the core before placement, target 50.0% within 1.0 points
  check_floorplan: 15 passed, 1 failed

A fourth netlist (36,800 cells, 5,630 um2) gave an 87.264 x 129.600 um tile,
setup WNS -781 ps, TNS -226 ns, 46,180 placed cells at 65.6% and no
overflow.

What was not checked
--------------------

The clock is ideal, and hold is only the placement estimate. Timing was read
at SS alone. The tile grid was not analysed for drop with a workload; a
vectorless run on the run 1 placement (inputs at 0.2 activity, 214 mW at TT,
fed over the whole M6 grid) gave 30 mV worst and 2.5 mV average on VDD. The
0.4% budget then holds only for a tile peak below about 16 mW.
