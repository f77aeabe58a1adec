Design review
=============

The specification was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the specification before the RTL was written. The last column names
the testbench run (a plusargs entry of the ``rt_array`` bench), assertion or
flow run that covers the case. A second review of the specification added
the cases S1 to S6, writing the reference model added M1, and the four-state
reset run on the netlists added P1 and P2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 256-bit beats per node on a bus per column let each column take a node only every other cycle. With random tile order the node port accepted a node in 85 to 89% of cycles, 74% with two cycles of cache reaction, and two buffer entries freed together lost a credit.
     - high
     - One 512-bit spine bus to every tile, a node per cycle and per tile at most one every two cycles. ``NRSP_DEPTH`` = 8 from the credit loop (4), cache reaction (2) and tile conflicts (2). A counter keeps credits freed together.
     - ``+test=workload`` (FIGURE node_port_pct, goal 90), one-column bursts in ``+test=tags``, credit conservation in the cache model in every run
   * - R2
     - A 30 um spine crossed by about 1,440 wires between rows 0 and 1 used 75% of its vertical tracks before local routing and straps.
     - high
     - Node requests, leaf requests and results merged row by row, row registers fed from the bus as it runs south, spine width from a cut count (about 45 um).
     - Cut count under "Floorplan" in the specification, and ``rt_array`` global route without overflow
   * - R3
     - At peak traffic ``rst_n`` cleared the response buffer without credit pulses, the cache kept a count of zero, and every ray waited for its root node. Old tags could be answered to new rays, and hits held across the reset reached tiles still in reset.
     - high
     - Partners share ``rst_n`` and drop transfers with it, the array hands out its credits after reset, ``hit_ret_ready`` stays low until the tiles are out of reset, unexpected tags are dropped, credited and flagged.
     - ``+test=reset``, ``+test=tags`` (BAD_TAGS, STATUS.BAD_TAG), port checker (no transfer or credit in reset)
   * - R4
     - With valid registered in the tile and ready registered in the top, a request was taken twice, and a registered "holding register empty" ready lost a request instead.
     - medium
     - Credit-based tile links with receiver queues as deep as the credit loop.
     - ``+test=backpressure`` with every request answered exactly once, and tile and spine credit assertions
   * - R5
     - The ``u_cg_axi`` enable register was reset to 0, so ``clk_axi`` passed at most one edge during reset and the AXI4-Lite registers missed half of all resets. The idle-gated tile clock hid a reset from the tile's flops.
     - medium
     - The phase register has no reset, every functional clock gate is open while its domain's reset is asserted, and ``rst_n`` is stretched to at least four cycles.
     - ``+test=reset`` in both ``clk_axi`` phases, and the four-state reset run
   * - R6
     - A regulator that never raised or dropped ``rt_pwr_good`` hung the power controller, and ``test_mode`` released isolation over a supply still ramping.
     - medium
     - Time limits on every wait with PWR_TIMEOUT and ``irq``, an on request cancels an off, tiles isolated and in reset while the synchronised ``rt_pwr_good`` is low, and while the pin is low in ``test_mode``.
     - ``+test=power_faults``
   * - R7
     - A ray sent to an idle tile in the two cycles before dispatch stopped was not yet visible on its ``idle`` output, so the tiles were switched off with the ray inside.
     - medium
     - Rays counted per tile, power-off only at zero.
     - ``+test=power`` (off request one and two cycles after a dispatch)
   * - R8
     - At SS 100 C a tile at the allowed 32% SLVT idles at about 0.49 mW against 1.5 to 2 mW at its share of peak, 20 to 25% idle.
     - medium
     - Power at the typical corner that sign-off uses, idle at SS 100 C reported beside it, and a Vt plan with SLVT only where a path needs it.
     - Idle against full-load power from ``+test=idle`` and ``+test=workload``, and the SLVT share per level
   * - R9
     - A 64-bit result with a distance left 14 bits for the primitive id, so ids of 16,384 and above were truncated.
     - medium
     - The result carries ray id, status and a 32-bit primitive id, without the distance.
     - ``+test=tags`` (ids up to 2^32 - 1), primary case ids crossing 2^16
   * - R10
     - A clock entering at the south edge gave a trunk of about 470 um to the north node ports.
     - low
     - ``clk`` enters on the west edge in the middle channel, the trunk starts at the spine centre.
     - Clock-tree report of insertion and skew at both levels
   * - S1
     - An on request during power-off restarted the tiles on a supply that the regulator was about to remove, because ``rt_pwr_good`` was still high.
     - high
     - An on request cancels an off only before ``rt_pwr_req`` drops. After that the controller waits for ``rt_pwr_good`` to fall before a new switch-on.
     - ``+test=power_faults`` with a regulator slow to fall
   * - S2
     - The eight initial node credits were lost when the cache left reset after the array.
     - high
     - Credits are handed out only once ``node_req_ready`` has been seen high, and the cache holds it low until its credit counter is out of reset.
     - ``+test=credits`` (cache out of reset 37 and 23 cycles late)
   * - S3
     - A ray lying in a box face with a zero direction component was reported missed, because the clamped inverse gave an empty slab.
     - high
     - Axes whose inverse-direction component has the exponent field 255 (infinity or NaN) are parallel. On such an axis the child passes when the box spans the origin's coordinate, and the axis sets no limit.
     - Box-test vectors (face cases), and ``+test=tags`` with the parallel case
   * - S4
     - Scan data in the ``rt_pwr_good`` synchroniser clamped every tile scan output during shift.
     - high
     - In ``test_mode`` the isolation and tile-reset override comes from the ``rt_pwr_good`` pin directly.
     - ``+test=power_faults`` (isolation off in test_mode), and the scan shift run through every chain once the chains are stitched
   * - S5
     - ``rst_n`` alone discarded an accepted AXI4-Lite access and hung its master.
     - medium
     - The channel logic is reset by ``s_axi_aresetn`` only, and a response accepted before ``rst_n`` is kept.
     - ``+test=reset`` with a write and a read waiting
   * - S6
     - An idle tile's stopped clock lost a returning credit pulse, and after ``LINK_DEPTH`` losses the tile hung.
     - medium
     - A tile clock stops only after eight quiet cycles with its ray count zero, nothing of the tile in a spine queue and no credit pulse on its way.
     - ``+test=backpressure`` with long gaps between results
   * - M1
     - A leaf spilled to the stack and dropped on overflow was lost when a restart's carry passed its node, which lost the closest hit on a five-level tree.
     - high
     - Spilled leaves are pushed above the node's inner candidates and popped before the slot goes deeper, so only inner entries are ever dropped.
     - Model unit test of the five-level tree, ``+test=deep`` and ``+test=leafheavy``
   * - P1
     - A four-cycle ``s_axi_aresetn`` from power-up left the AXI ready and response signals and ``irq`` unknown for up to three cycles after it, because the channel logic takes the reset on ``clk_axi`` edges after its synchroniser.
     - low
     - The interface asks for ``s_axi_aresetn`` low for at least eight ``clk`` cycles.
     - ``make reset-run`` (four-state, synthesized netlists), which fails with four cycles and passes with eight
   * - P2
     - A chip test multiplexer would see unknown values on ``scan_out`` after reset, because most chains end on a data flop without a reset.
     - low
     - None in the design. ``scan_out`` is read only in shift, and the reset run does not count it as a control output.
     - ``make reset-run`` on the stitched netlists

The review found no fault in the zero-direction boundary touch once parallel
axes are handled, in tmin greater than tmax, in the restart trail with
postponed leaves beyond M1, in the ``rt_off`` constraints, in the 10-cycle
response latency, in the one-cycle vote loop (about 28 of 37 FO4 at SS), in
the tile pin count or outline, or in the split of the IR-drop target.
