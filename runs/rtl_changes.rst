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
