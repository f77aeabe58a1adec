RTL changes after the freeze
============================

The RTL was frozen at commit 18d40a6. Each later change is listed here with
the report or failing test that called for it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Effect on the netlists
   * - ``rt_reset_ctrl``: the check that the array reset lasts four cycles is
       armed by the first cycle out of reset
     - Gate-level simulation (``signoff ... --only gatesim``) of ``rt_tile``
       stopped in every run on this check. The bench starts from random
       register values, so a reset pulse already running at power-up had no
       known start and the length counter began at a random value.
     - None. The check is simulation-only, and ``flow/synth.tcl`` wrote
       byte-identical netlists of both levels after the change, so every
       later stage kept its checkpoint.
   * - Tile units (``rt_leaf_buffer``, ``rt_leaf_issue``, ``rt_node_stack``,
       ``rt_result``, ``rt_slot_state``, ``rt_tile``, ``rt_tile_child_ring``,
       ``rt_tile_credit``, ``rt_tile_io``, ``rt_tile_node_step``): each
       unit's checks are armed after four consecutive cycles of reset and
       are kept out of synthesis
     - Gate-level simulation of ``rt_array`` stopped in the first cycles of
       every run on ``rt_result`` ``a_ready_done``. The checks were armed by
       the tile's reset input alone, and in the top's gate-level run that
       input comes from top registers that start at random, so the checks
       saw tile state that had never been reset. Armed by a first low cycle,
       they stopped on ``rt_tile_credit`` ``a_credit_high`` two cycles in,
       after a one-cycle low pulse from an unreset top register. Every tile
       reset lasts at least four cycles and resets the top's credit counters
       for the tile with it, so four cycles mark a real reset.
     - The synthesized tile changed from 43,055 to 43,071 cells when the
       checks left synthesis (the 16-cell difference was not traced to
       single cells). The four-cycle arming left both netlists byte for byte
       unchanged. Both levels were rebuilt from synthesis.
   * - ``rt_row_merge``: a first stage of a chain (one without an upstream
       queue) no longer registers the tile-number bits that both of its
       tiles share, and drives them as constants
     - Sign-off's RTL check found 20 registers of the second merge stages
       whose next state differed from the RTL. Synthesis had folded the
       first stages' output registers for those bits to their constants
       (``out_data_n_q[50]``, ``[51]``, ``[56]``, ``[57]`` of the leaf and
       result chains) and merged ``out_data_n_q[45]`` into ``[44]`` in the
       node request chain, while the RTL's registers held a random value
       until their first load. The second stages' entries then loaded
       different values.
     - The synthesized top changed from 30,364 to 30,527 cells and from
       14,938 to 14,937 registers. The RTL check of the new netlist passes
       every comparison item, and the testbench passes 15 of 15 runs.
   * - ``rt_ray_dispatch``: ``ray_in_ready`` comes from a register that
       rises in the cycle after ``ray_in_valid`` when the holding register
       will be free, and that register is the enable of ``u_hold_cg``.
       ``rt_node_rsp_buf``: the line clock of each entry opens for the lowest
       free entry while any node request is outstanding.
       ``rt_node_rsp_dist``: ``u_bus_cg`` opens while a buffered entry can go
       or a request is outstanding, and the bus tile, slot and same-tile
       registers keep their load enable on D. ``rt_array`` carries the
       outstanding term from the buffer to the bus. ``doc/interface.rst``
       describes the registered ready.
     - The top's global route on the new floorplan missed setup by 47.7 ps
       from ``ray_in_valid`` into the enable of ``u_ray_dispatch.u_hold_cg``.
       That gate's clock arrives about 290 ps before its registers', so an
       enable taken from a port through logic cannot meet the 470 ps input
       budget. The entry gates of ``rt_node_rsp_buf`` (from ``node_rsp_valid``
       and, through the bypass, ``node_rsp_tag``) and ``u_bus_cg`` (from
       ``node_rsp_valid``) had the same structure behind the 520 ps budget
       of the node ports. Every enable of the three now comes from
       registers alone. The first ray after a gap is taken one cycle later,
       and back-to-back rays keep their rate.
     - The synthesized top changed from 30,527 to 30,633 cells and from
       6,043.1 to 6,054.5 um2, with 14,937 registers and 170 ``ICGx2``
       cells in both. In the new netlist the enable of ``u_hold_cg`` is the
       ready register through one inverter, and the cones of the entry
       gates and ``u_bus_cg`` hold registers only. The testbench's
       ``test=power`` expected the ray to be taken in the cycle it is
       offered, so its check that PWR_ON is cleared one and two cycles
       after a ray is taken now times the write from the taken ray, and the
       port checker checks the new ready rule and that a ray on offer is
       held until it is taken. The testbench passes 12 of 12 runs and the
       box testbench 7 of 7. Sign-off's bench, coverage (lines 100%,
       branches 99.8%) and mutants (29 of 30 caught, 17 of 20 in control)
       pass. The other gates whose enable comes from a port through logic
       (``u_hit_route.u_port_cg`` and the last merge stage of each
       arbiter) had 55 ps or more of setup slack at global route on the
       previous floorplan, so they are left as they are.
   * - Tile units (the ten of the four-cycle arming above): each unit's
       checks are disarmed while ``scan_en`` is high and are armed again
       only by four cycles of reset after the shift. ``rt_result`` and
       ``rt_tile_credit``, which have no ``scan_en`` input, read their
       parent's (``rt_tile``, ``rt_tile_io``) by an upward reference inside
       the checks' simulation-only block
     - Sign-off's gate-level run of the routed top (development route 2,
       ``test=power_faults``) stopped in every seed on ``rt_leaf_issue``
       ``a_hit_slot_range`` during the bench's scan shift in test mode.
       The tile there is its RTL, and in the top's netlist the tile's reset
       and its input registers are scan flops, so the shift drives the
       tile's reset high at random and hands the tile chain data that no
       functional partner would send. The checks describe functional
       operation, which a shift suspends until the next reset.
     - None: ``flow/synth.tcl`` writes netlists of both levels that are
       byte for byte those of the current builds (``cmp``). A first
       version gave the two units a ``scan_en`` input: the tile's netlist
       stayed the same, but the top's changed (30,633 to 30,604 cells),
       because reading the tile's ports for its black box shifts Yosys's
       internal numbering; inputs declared outside synthesis only were
       refused by sign-off's design check. On the final version sign-off's
       design, bench, coverage and mutant groups pass at both levels
       (mutants: rt_tile 27 of 30 and 17 of 20, rt_array 29 of 30 and 17 of
       20; coverage of rt_array 100% of lines and 99.8% of branches), and
       its gate-level run of
       the top's development route passes every test (24 of 25 items, the
       25th being the pending row that this change settles).
   * - ``rt_ray_dispatch``: the lock and send of a held ray wait only for
       the orphan wait and the tile reset, and the round robin moves on at
       the first beat. ``rt_power_ctrl``: DRAIN ends only with no ray held
       and ``ray_in_ready`` low, and the isolation clamps close straight
       from the ``rt_pwr_good`` pin in every mode
     - The testbench's drain cases (``+test=drain_held``, also at the end
       of ``+test=power``): a ray taken one or two cycles before PWR_ON was
       cleared stayed in the holding register while the array switched off,
       a ray taken in DRAIN's first cycle did the same, and a ray taken
       before a DISPATCH_EN clear got no result until DISPATCH_EN was set
       again, then went to the second tile after the last one served. The
       isolation run with VDD_RT and ``rt_pwr_good`` lost together 100 ps
       after a ``clk`` edge found the tiles isolated three edges after the
       loss and 7,182 always-on flops unknown.
     - The synthesized top is 30,501 cells (30,633 at commit 6cf1bcc). Both levels
       were laid out again from synthesis (the tile's netlist is byte for
       byte the same). The twelve bench runs and the isolation and reset
       runs pass on the new RTL (runs/repairs_1.rst).
   * - ``rt_power_ctrl``: DRAIN waits for ``dispatch_allowed`` of the
       cycle before, registered in the controller, instead of for
       ``ray_in_ready``
     - The top's global route on the first repair (runs/rt_array_route_10.rst)
       missed setup by 67.7 ps at the ``ray_in_ready`` port: the ready
       register, which the drain now read as well, was placed toward the
       power controller and its port path crossed the spine on four wire
       buffers (-417.5 ps in a probe on global-route estimates).
       ``ray_in_ready`` is registered from ``dispatch_allowed``, so it can be
       high only in a cycle after one with ``dispatch_allowed`` high, and the
       controller's own copy of that register tells the drain the same.
     - The synthesized top is 30,603 cells. The twelve bench runs, the drain
       cases at two more seeds and the isolation run pass on it.
   * - ``rt_power_ctrl``: in functional mode the isolation clamps close
       from the isolation register, which follows the synchronised
       ``rt_pwr_good``; in test mode the pin still decides
     - With the clamps closed straight from the pin between ``clk`` edges,
       a register behind a clamp could see the fall on an edge of its own,
       so one tile transfer could be taken half clamped. With 300 ps
       from the clamp to the merge queue on ``result_valid``, 150 ps on
       the data bits and ``rt_pwr_good`` falling 850 ps after the edge on
       which tile 3 raised a result, the queue takes the valid bit
       unclamped and the data already clamped, and a zero result leaves
       the port in ON and is counted as returned. No gate-delay simulation
       of the case was run here. The untimed-endpoint check on the previous top's final database
       found ``rt_pwr_good`` reaching 5,530 endpoints in the functional
       mode, 5,529 of them past the synchroniser's first stage.
     - The synthesized top is 30,609 cells. The twelve bench runs pass
       (``signoff run --only lock,design,bench``), and the isolation run
       with VDD_RT lost 4.2 ns after ``rt_pwr_good`` and a result in the
       fall's cycle passes; with VDD_RT lost at the fall or one period
       after it the run fails on a result that no tile sent
       (runs/rt_array_route_12.rst).
