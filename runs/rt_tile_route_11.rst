rt_tile laid out again for the repairs
======================================

The build folder was empty at the start, so the tile was rebuilt from
synthesis for the repairs of runs/repairs_1.rst. The tile's RTL did not
change, and its synthesized netlist is byte for byte that of
runs/rt_tile_route_10.rst (43,071 cells). The stages up to the detailed
route ran as ``make route-tile early-views-tile`` with 14 threads a stage,
where ``make signoff`` gives them 11, so placement and routing differ from
the previous build: a later ``make signoff`` from an empty folder, with 11
threads, will not rebuild this tile exactly. The ECO and the stages after
it ran in ``make signoff NUM_CORES=15``, which kept the earlier stages by
their input hashes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Result
   * - Placement, stitching
     - 14
     - 425 s, 40 s
     - setup -6.0 ps at SS on placement estimates, hold +38.3 ps, 52,022 cells, 54.4% placed; 35,926 um of chain wire
   * - Tree
     - 14
     - 316 s
     - setup +3.8 ps, hold +4.0 ps
   * - Global route
     - 14
     - 485 s
     - setup -0.9 ps, hold +5.9 ps
   * - Detailed route
     - 14
     - 8,992 s
     - 15,971 markers after the first pass, 362 after the fourth, 11 after the eighth, 0 after the ninth

The route ran mostly alone; the top's placement (4 threads) and the CI
run from a fresh clone (3 cores) overlapped parts of it.

Routed ECO
----------

The edit sessions, on the merged parasitics of the routed tile, in round 1:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - SS, functional
     - one net buffered for slew (8 loads over 300 ps), setup +8.7 ps, hold +8.4 ps
   * - FF, functional
     - 74 endpoints under the hold margin, 36 hold buffers, hold +4.4 ps
   * - FF, shift (clock now through the gates)
     - one endpoint, one hold buffer
   * - SS, shift
     - no hold miss
   * - TT, functional
     - hold +10.1 ps, one clock leaf split (5 of 9 sinks, 58.3 ps at TT)
   * - SS after the hold sessions, FF last
     - setup +8.7 ps, nothing to repair; hold +4.4 ps

The edits touched 81 nets. The route unrouted them and the 369 scan-enable
nets, and stopped after its second pass on DRT-1231 at
``u_child_ring.entry[407]$_DFF_P_/D`` (a kept net's pin without an access
point in its worker). That net went on the drop list and the route ran
again from the start: 3,795 markers after the first pass, 35 after the
fifth, 10 after the seventh.
The second attempt ended with no marker after the eighth pass, and the
routed result, extracted again, read setup +9.0 ps and no pin over its
slew limit at SS and hold +2.7 ps at FF, so no second round ran. The stage
took 9,069 s (148 minutes, two route attempts) against 4,227 s on the
previous build, whose route ran once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
   * - Route repair, finish, GDS
     - 14
     - 0 s (no marker), 74 s, 7 s
   * - Final views (three corners side by side)
     - 11
     - 175 to 186 s

The untimed-endpoint check on the final database then passed in func and
shift, and the tile's sign-off run started beside the top's tree and
global route.

Sign-off
--------

``signoff run -j 5 signoff/rt_tile.toml`` in the same make run, beside the
top's tree and global route (1,604 s to its mutants), ended in::

  FAIL  clocks       8 of 10 items passed, 1232 s
        fail slew/func/TT: 74.596 ps (at most 60), g_slot[3].u_slot.level[3]$_DFF_P_/CLK; 1 of 9733 pins over
        fail slew/shift/TT: 74.596 ps (at most 60), g_slot[3].u_slot.level[3]$_DFF_P_/CLK; 1 of 9733 pins over
  SIGNOFF FAIL rt_tile (not signed off): 27 passed; failed: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous build (runs/rt_tile_route_10.rst)
     - This build
   * - Setup, func, SS
     - +14.5 ps
     - +9.0 ps
   * - Hold, func, FF
     - +3.3 ps
     - +2.7 ps
   * - Hold, shift, SS / FF
     - registers behind gates untimed
     - +9.4 ps / +2.7 ps (clock through the gates)
   * - Cell area, utilization
     - 8,341.7 um2, 57.0%
     - 8,340.6 um2, 57.0%
   * - Power, IR drop
     - 13.569 mW, 0.23%
     - 13.568 mW, 0.23%
   * - Clock-pin slew at TT
     - met
     - 74.6 ps on 1 pin (limit 60)

The slew miss is on ``clock_split_net_0``, the net of the copy that the
ECO's TT session made when it split the leaf
``clkbuf_2_2__f_g_slot[3].u_slot.node_clk`` (58.3 ps on placement
estimates in the session). The copy, a BUFx12 at (71.3, 43.9) um, took the
five sinks furthest from the leaf: four flops of ``node_address`` 5 to 15
um east of it and ``level[3]`` 33 um west. Commit 5123919 cuts the sinks at
the widest gap along the axis of their largest spread and adds the TT
clock-pin slew to the routed check. Run on a copy of this tile's routed
database, the check read 1 pin at 74.6 ps, and the TT session moved
``level[3]`` alone to a new copy beside it. The tile's ECO has not run
again with it.
