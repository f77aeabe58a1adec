rt_tile sign-off on the 58% outline, before the ECO
===================================================

``signoff run -j 8 -D tile_build=COPY --out OUT signoff/rt_tile.toml`` on a
copy of the routed tile of runs/rt_tile_route_4.rst ("rt_tile detailed route
on the 58% outline") as finish wrote it from the route's database, before the
routed ECO. It ran without ``--record`` and took 2,061 s.

::

  SIGNOFF FAIL rt_tile (not signed off): 24 passed; failed: clocks, record;
  open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, placement, size, structure, design, grid, parasitics, corners, crossings, lvs, equiv, coverage, bench, routing, exceptions, sdc, drc, power, gatesim, ir, rtl, mutants, goals
     - pass
   * - slack
     - setup met everywhere (+10.6 ps); hold -0.5 ps at FF in func (2 endpoints), -7.1, -10.4 and -13.7 ps in shift at SS, TT and FF from ``scan_in[40]`` into ``child_write[150]/SI``
   * - electrical
     - 5 pins over the 320 ps slew limit at SS, worst 360.3 ps at ``_73625_/A``
   * - clocks
     - every clock figure met; the group failed only because the pending row of the previous outline's 62.7 ps clock-pin slew had nothing left to cover, and the row is removed
   * - record
     - ``runs/signoff.csv`` still holds the previous outline's die, core, power and bench figures

Figures of the run: die 15,285 um2, core 14,744 um2, cell area 8,644.4 um2,
power 13.558 mW, wire 308,460 um, node port 97.7 responses per 100 cycles.

The routed tile passes routing, DRC and LVS on this outline. What remains is
the hold and slew that the ECO repairs (it added 85 hold buffers in func and
shift and 7 slew buffers on this database) and a recorded run of the ECO'd
tile. The ECO's detailed route visits every region of the tile in its first
pass, about as long as the first pass of the full route, and had not
finished when this record was written.
