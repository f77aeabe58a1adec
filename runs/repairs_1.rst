Held ray, isolation on supply loss and shift timing through clock gates
=======================================================================

Three faults of the laid-out design were mended in the RTL and the
constraints at commits 92ba322 (RTL, constraints, flow) and ca908e1 (bench
and isolation run), and both levels were laid out again with them in one
``make signoff`` (runs/rt_tile_route_11.rst, runs/rt_array_route_10.rst).

A ray held through a drain or a DISPATCH_EN clear
-------------------------------------------------

``rt_ray_dispatch`` gated the lock and the send of a ray already in its
holding register with ``dispatch_en && dispatch_allowed``, so a stop of
dispatch also stopped the sending of a taken ray. ``rt_power_ctrl`` ended
DRAIN without looking at the holding register, and ``ray_in_ready``, which
is registered from ``dispatch_allowed``, was still high in DRAIN's first
cycle. When the slot was given back before the first beat, the round robin
kept the tile that had been picked and never served.

The lock and send now wait only for the orphan wait and the tile reset,
DRAIN ends only with no ray held and no ray that can still be taken, and the round
robin moves on at the first beat. The bench's new cases, on the RTL of
commit 6cf1bcc and on the mended RTL:

.. code-block:: text

   before  ERROR cycle 139: rt_pwr_req fell with 1 rays taken from ray_in and no result, 1 results so far
   before  ERROR cycle 449: DISPATCH_EN cleared 1 cycles after ray 1 was taken: no result within 300 cycles, STATUS 0000000b
   before  ERROR cycle 503: ... the ray went to tile 2 with 1 node requests, expected one from tile 1 after tile 0
   after   PASS test=drain_held  0.2 s

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After
   * - PWR_ON cleared 1, 2 or 3 cycles after a ray is taken
     - Fails at 1 and 2 (the array switches off with the ray held). Passes at 3, where the first beat leaves one edge before dispatch stops
     - Passes at each offset, result about 4 cycles before ``rt_pwr_req`` falls
   * - DISPATCH_EN set and PWR_ON cleared in one write, ray waiting
     - Fails: the ray is taken on the edge that ends DRAIN
     - Passes: taken in DRAIN's first cycle, result out before switch-off
   * - DISPATCH_EN cleared 1, 2 or 3 cycles after a ray is taken
     - Fails at each offset: no result, STATUS 0x00B
     - Passes: result within 300 cycles, next ray to the tile after the last one served
   * - ``+test=power`` with the new monitor
     - ``BENCH FAIL 10 errors``
     - Passes (8,311 cycles)

The first form of the mend read ``ray_in_ready`` itself in the drain. The
top's global route then missed setup by 67.7 ps at the ``ray_in_ready``
port, whose register the new load had pulled toward the power controller
(runs/rt_array_route_10.rst), so the drain now reads the controller's own
copy of ``dispatch_allowed`` from the cycle before, from which
``ray_in_ready`` is registered. The twelve runs and the drain cases at
seeds 3 and 4 pass on that form too.

The other eleven runs of ``tb/runs.txt`` pass on the mended RTL
(``workload`` node_port_pct 97.7), and seeds 2 to 6 of ``power``,
``power_faults``, ``reset``, ``credits``, ``backpressure`` and
``drain_held`` pass, 30 of 30. The case with PWR_ON cleared three cycles
after the take passes on both RTL versions and stays as a boundary check.

Isolation three edges after a supply loss
-----------------------------------------

The clamp enable came from the synchronised ``rt_pwr_good`` through the
isolation copy registers, three ``clk`` edges after the pin. Only test mode
took it from the pin. It now comes from the pin in every mode, ANDed with
the copy register. The path from the pin through the clamps falls under the
constraints' one-period bound on the asynchronous inputs. A first version
bounded it to 520 ps on its own: on the top's placed database (early tile
views, placement estimate) the worst path came to 668.6 ps, from the
south-edge pin to the clamps of ``u_tile0`` and into
``u_result_arb.u_chain.g_stage[0].u_merge.entries[18]``, 172.4 ps over,
and through the scan-output clamps to ``scan_out[279]`` 207.5 ps over
against the port budget. The pin's one net reaches 1,768 clamps along the
whole spine, so the half-period bound was dropped before the layout. The four-state isolation run on the
synthesized top, with VDD_RT and ``rt_pwr_good`` lost together 100 ps after
a ``clk`` edge in traffic:

.. code-block:: text

   before  [5664] loss: tiles isolated 3 edges after the supply fell
   before  always-on state that went unknown while isolated or after the supply loss: 7182
   before  BENCH FAIL: 7356 errors / ISOLATION RUN FAIL
   after   tiles isolated 0 edges after the supply falls, STATUS 00000410
   after   ISOLATION RUN PASS (151 s)

The run detects unknown values only. It cannot tell a spurious transfer of
known values from a legitimate one, though no node request, leaf request or
result left the array after the loss. The loss is tried at one moment, with
the tiles as RTL behind the supply model. A ``clk`` edge that reaches a
register less than one period after the fall can still take a tile's
outputs from the moment of the fall, and the integration guide says so.

Shift timing stopped at every clock gate
----------------------------------------

The shift constraints held ``scan_en`` at 1 by case analysis, and OpenSTA
passes no clock through an ICG whose SE is constant, so every register
behind a gate, the tiles at the top and the whole ``clk_axi`` domain were
untimed in shift. The constraints of both levels now hold the scan flops'
SE pins, and ``scan_en`` itself stays free. ``flow/constraint_check.tcl``
(``make constraint-check-tile``, ``constraint-check-array``) lists
unclocked registers and unconstrained endpoints in ``func`` and ``shift``
and fails on any. Each level's sign-off waits for it, and CI runs it on the
placed tile. On the shift constraints of commit 6cf1bcc and the new ones:

.. list-table::
   :header-rows: 1

   * - Database
     - Unconstrained endpoints in shift, before
     - After
   * - rt_tile placed (``4_place``)
     - 10,565 (first: ``leaf_req_data[0]``)
     - 0
   * - rt_array after the scan swap (``3_scan``)
     - 27,837 (first: ``irq``, ``s_axi_arready``)
     - 0

The top's ``rt_off`` mode is left out of the check. There the clamps hold
the enables of the gates behind the tile outputs at 0, which stops those
registers' clocks (4,800 scan inputs unclocked on ``3_scan``, first
``u_leaf_arb.u_chain.g_stage[0].u_merge.east_entries[0]``).
