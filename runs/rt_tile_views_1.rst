rt_tile timing views against the tile netlist
=============================================

Flat timing of the top's development routes read the tile-boundary paths
up to 118.6 ps worse for setup and 53.8 ps worse for hold than the top
timed on the tile's Liberty views (runs/rt_array_route_6.rst,
runs/rt_array_route_7.rst). These sessions measure how the views are
built, on the tile's clock-tree database of the current rebuild
(``build/rt_tile/5_cts.odb``, placement parasitics, SS unless named), with
``write_timing_model`` in sessions like ``flow/views_tile.tcl``. The
experiment scripts are not part of the flow and were not committed.

What enters the arcs
--------------------

Views written with the clock uncertainty set to zero, and again with the
timing derates removed, carry the same setup and hold arcs on all 793
input pins and the same clock-to-output tables as the view written from
the tile's constraints. The arcs hold neither the derates nor the
uncertainty, so the top applies each of them once.

Input transition
----------------

The views are written with no driving cell, so every input switches in
zero time. Written again with ``set_input_transition`` on the data inputs
or on ``clk``, the arcs move by about a third of the transition, almost the
same on every pin:

.. list-table::
   :header-rows: 1

   * - View written with
     - Setup arcs, mean (min, max)
     - Hold arcs, mean (min, max)
   * - 40 ps on the data inputs
     - +13.6 ps (+11.0, +14.4)
     - -14.0 ps (-14.2, -12.7)
   * - 80 ps on the data inputs
     - +24.7 ps (+23.0, +26.2)
     - -26.1 ps (-29.5, -22.9)
   * - 160 ps on the data inputs
     - +42.3 ps (+37.8, +54.9)
     - -44.1 ps (-59.8, -37.8)
   * - 40 ps on ``clk``
     - -7.8 ps
     - +7.6 ps
   * - 30 ps on the data inputs, FF
     - +7.9 ps
     - -8.8 ps

With 40 ps on ``clk`` the clock-to-output tables of all 221 outputs also
grow by 7.5 to 8.9 ps. The top drove ``u_tile1/hit_ret_data[41]`` with
218.5 ps at SS on its development route, where the view assumed none, which
accounts for about 55 ps of that pin's setup gap.

Earliest and latest clock to output
-----------------------------------

A view carries one clock-to-output table per edge, taken from the latest
path. The earliest path to each of the 177 functional outputs, without
derates and at the 5 fF load of the tile's constraints, comes 16.1 to
31.2 ps sooner (median 21.1 ps; ``idle`` 469.3 ps against 485.4 ps), so the
top's hold check at a tile output reads that much too well.

Open
----

The views are unchanged by these sessions. A remedy needs the top to
confirm it in flat timing: setup arcs taken at the largest input
transition that the top may give a tile pin, with that transition set as
the pins' limit in the view, hold arcs taken at none, and the tile outputs'
early cell derate at the top widened by the clock-to-output spread.
