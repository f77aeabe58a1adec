rt_tile sign-off on the rebuilt tile
====================================

``make signoff NUM_CORES=15`` (flow of commit 845cc22, tile netlist of
commit 107512f) took the tile from the routed ECO of
runs/rt_tile_route_9.rst through route repair (no marker, skipped),
finish, GDS, the three views side by side and the hand-off copy, and then
ran ``signoff run -j 5 signoff/rt_tile.toml`` beside the top's tree. The
run took about 24 minutes and ended:

::

  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

It ran without ``--record``, and its ``record`` check passed against the
tile's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - Value
   * - Setup slack, func at SS / TT / FF
     - +14.5 / +125.1 / +179.2 ps
   * - Hold slack, func at SS / TT / FF
     - +11.3 / +10.8 / +3.3 ps
   * - Setup slack, shift at SS
     - +4,605 ps
   * - Clock arrival at SS, skew, port-register skew
     - 286.0 ps, 95.4 ps, 46.7 ps
   * - Clock-pin slew
     - 39.4 ps
   * - Die, core, cell area
     - 15,284.5 um2, 14,744.2 um2, 8,341.7 um2
   * - Utilization (sign-off's figure)
     - 56.96%
   * - Power, workload
     - 13.569 mW (clock 2.423 mW, leakage 0.099 mW)
   * - Static IR drop
     - 0.23% (1.63 mV)
   * - DRC, router violations
     - 0, 0
   * - Node port, workload
     - 97.7 responses per 100 cycles
   * - Coverage, mutants
     - 100% lines and branches, 90% and 85% of mutants

Stage times of the run's tile stages (``build/stage_times.txt``): ECO
3,678 s, repair 1 s, finish 79 s, GDS 10 s, views 199 to 216 s each, side
by side. The route itself was kept from the padded route of
runs/rt_tile_route_8.rst (7,258 s at 14 threads).

The tile's scan shift ran on its ``final.v`` netlist in the same make run:
44 of 44 chains shifted 478 cycles correctly. The project's layout figures ran on the tile
alone (``scripts/layout_figures.py --level rt_tile``, the tile's half of
``make layout-figures``):

::

  Stage      Cells   Taps     LVT     RVT    SLVT  SLVT share   Cell um2   Core um2  Utilization
  sized      43071   1935    9843   33228       0        0.0%     7165.9    14744.2        49.0%
  placed     52022   1935   18105   29915    4002        7.7%     7968.8    14744.2        54.4%
  final      54175   1935   19293   30109    4773        8.8%     8341.7    14744.2        57.0%
  PASS layout figures of rt_tile

Power and flat timing figures follow the top's sign-off run and were not
run when this record was written.

The same make target, started again at commit dce5693 after the top's
global route had failed (runs/rt_array_route_8.rst), ran the tile's
sign-off once more on the unchanged databases, with the views written
again (earliest arrivals without derates). It ended the same way, with the
same figures:

::

  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
