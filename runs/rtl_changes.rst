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
