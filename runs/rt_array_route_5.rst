rt_array global route on the rebuilt tile's early views (development)
=====================================================================

A development run of the top's stages on a new machine, in a build folder of
its own at three threads beside the tile's route of runs/rt_tile_route_6.rst
("rt_tile rebuilt with chains kept within clock gates' leaves"): ``make
stitch-array`` (synthesis, floorplan, placement and stitching on the tile's
early views, top netlist of commit 3cab58f), then flow/cts_array.tcl,
flow/balance_array.tcl, flow/hold_array.tcl and flow/global_route_array.tcl
by hand on the same early views. The tile's routed views did not exist yet.

Placement
---------

From build/rt_array/reports/place_summary.rpt: setup -57.7 ps (TNS
-315.7 ps) and hold +22.1 ps at SS on placement parasitics, 37,684 cells
and 6,383 taps, 21.0% of the core outside the tiles, and 530 congested
gcells. The stitching kept 160 hops between clock gates' leaves for
85,975 um of chain wire. doc/images/rt_array_place.png is this placement,
drawn by flow/place_image.tcl and scaled to 500 pixels.

Tree and hold stage
-------------------

From reports/cts_summary.rpt::

  tile_registers_SS_ps 551.5   branch_means_SS_ps 542.3 570.8
  tile_registers_FF_ps 378.2   branch_means_FF_ps 356.2 384.7
  delay_cells 1877             hold_wns_ps -52.3 (axi_clk_en_q alone)

The hold stage added 3,108 cells in the functional mode and 82 on the scan
inputs. Stitching kept 160 hops between clock gates' leaves at the top.

Global route
------------

Slew repair added 3,448 buffers on 1,490 nets, and setup repair left two
endpoints (``axi_clk_en_q`` at -75.3 ps). Hold repair at SS then began from
2,867 endpoints with 110.7 ns of negative slack, the worst -107.9 ps on the
response buffer's ``entry_data`` registers from ``node_rsp_data``, and
inserted nothing in its first 100 minutes, so the run was stopped.

Cause
-----

A second session reran the stage up to its setup repair and reported that
path at SS. Against the same path on the tree stage's placement estimate,
two things changed::

                                        placement      after setup repair
  capture: clock_row0_spine/Y            84.5 ps        169.4 ps
  capture: clock_feeder7/Y               74.7 ps        136.6 ps
  data: hold31975 (hold stage's cell)    HB4xp67, 107.0 ps   BUFx4 SLVT, 25.0 ps
  hold slack                            +117.5 ps      -107.9 ps
  setup slack                           +134.8 ps      +338.6 ps

- The north row's clock nets are about 150 ps slower on global-route
  parasitics than on the placement estimate (M5 resistance for clock wires),
  so the whole north row captures late against the reference register at
  the mean arrival. The tree is balanced on the estimate, and nothing
  balances it again on the route. A global route of the tree stage's
  database before any repair gave +99.3 ps on this path and -40.1 ps at
  worst, so the spine nets probably slow down further once repair has
  filled the north band; that was not traced.
- Setup repair swapped the hold stage's delay cell on ``node_rsp_data[193]``
  for a fast buffer, since the same port net feeds the spine bus register
  ``bus_data_q``, whose setup was short, and the delay cells are free to
  be swapped at that stage.

A third session globally routed the tree stage's database and reported the
spine nets. ``clock_row0_spine_clk`` drives 19 loads, the north row's
feeders and gates, and its guides run about 205 um on M4, 170 um on M5 and
50 um on M6 and M7. Its wire capacitance rises only from 58.9 fF to 66.5 fF
between the two estimates, so the doubled delay probably comes from the resistance
of one long M4 and M5 tree that serves every load in series, not from its
length. ``clock_spine_north_1_clk`` is alike (205 um on M4, 175 um on M5).

Both point at the next changes: balance the top's branches on
global-route parasitics of the clock nets (or route the spine and feeder
nets on M6 and M7, whose resistance is lower, with fewer loads each), and split each
``node_rsp_data`` net so that the response buffer's registers hang on a
branch of their own, whose delay cells setup repair of the bus register
cannot remove. Neither has been run.
