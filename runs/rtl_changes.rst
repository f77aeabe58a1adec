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
       unit's checks are armed by a first reset and kept out of synthesis
     - Gate-level simulation of ``rt_array`` stopped in the first cycles of
       every run on ``rt_result`` ``a_ready_done``. The checks were armed by
       the tile's reset input alone, and in the top's gate-level run that
       input comes from top registers that start at random, so the checks
       saw tile state that had never been reset.
     - The synthesized tile changed from 43,055 to 43,071 cells (the
       16-cell difference was not traced to single cells). Both levels were
       rebuilt from synthesis.
