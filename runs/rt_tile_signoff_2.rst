rt_tile sign-off, second whole run
==================================

``signoff run signoff/rt_tile.toml -j 5 --record`` on the same routed tile
as runs/rt_tile_signoff_1.rst, after four fixes that changed no placement or
wire of the router:

- ``flow/finish.tcl`` writes the database, DEF and netlists before
  extraction. ``extract_parasitics`` had rewritten every routed wire and
  dropped the router's 90,923 patches (M2 60,334, M3 22,005, M4 7,319, M5
  272), and each router-checker and deck marker of the first run lay on one
  of them. A short stub that extraction merged into the next wire was also
  what KLayout's DEF reader shortened, which lost the 12 wires from the GDS.
  The tile's SPEF, netlist, LEF and Liberty views came out unchanged, so the
  top's checkpoints stood.
- The extra box bench takes its random tree choices in statements of their
  own. Verilator's plain build evaluated a random draw inside a false ``&&``
  operand, its coverage build did not, so the two builds drove different
  trees, and the drain run also restarted its defer timer too early while
  results were held back.
- ``rt_reset_ctrl`` arms its four-cycle reset check after the first cycle out
  of reset (runs/rtl_changes.rst). Both synthesized netlists came out byte
  for byte unchanged.
- The testbench's power_faults run raises ``scan_en`` four cycles after
  ``rst_n`` falls. In the routed netlist the tile's ``ray_credit`` flop is on
  a chain, and shifting before the synchronised reset reached the top handed
  a credit to the dispatch's armed check.

.. list-table::
   :header-rows: 1

   * - Group
     - First run
     - This run
   * - lock, design, bench, mutants, size, placement, grid, power, IR, equivalence, RTL, structure, crossings, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass
   * - routing
     - 22,283 router-checker markers
     - pass, 0
   * - DRC (36 of 140 windows)
     - 12,104 judged markers
     - pass, 0 (15,019 in rules that stock blocks break too)
   * - LVS
     - 12 wires missing from the GDS
     - pass
   * - coverage
     - stopped by the drain run
     - pass, 100% of lines and branches
   * - gate-level simulation
     - every run stopped on the reset check
     - 24 of 24 runs pass (synthesized and routed netlists, 12 tests, 4 starts)
   * - setup
     - +2.1 ps
     - +2.1 ps
   * - hold
     - -4.3 ps func FF, -11.5 ps shift SS
     - unchanged
   * - clocks
     - 62.7 ps slew on 16 pins at TT
     - unchanged
   * - electrical
     - SE pins up to 342 ps, 12 scan inputs without a port buffer
     - unchanged

The verdict printed was ``SIGNOFF FAIL``, with gate-level simulation as the
one failed check: it passed all 24 runs, and failed only because its pending
row, which the fix made obsolete, was removed from ``signoff/pending`` while
the run was going. With the list as committed, the remaining failures
(slack, clocks, electrical) are all pending, so the run stands as
``SIGNOFF OPEN``. The hold, slew and port-buffer items wait for the routed
ECO stage.
