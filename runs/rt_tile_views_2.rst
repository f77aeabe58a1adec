rt_tile timing views over transition and load
=============================================

The views measured in runs/rt_tile_views_1.rst took every check arc at
zero input transition and every clock-to-output arc from the latest path.
``flow/views_tile.tcl`` now writes, in each corner's session, one
``write_timing_model`` for each pair of clock transition (5, 30, 60 and
120 ps) and data transition (5, 40, 80, 160 and 320 ps), and finds the
earliest arrival at each output for each clock transition and load.
``scripts/tile_views.py`` merges them into the corner's view:

- setup and hold arcs become tables over the clock pin's and the data
  pin's transition;
- clock-to-output arcs become tables over the clock pin's transition and
  the load, and each output gets a second arc with the earliest arrival;
- the clock tree path arcs stay single values, taken at 30 ps on ``clk``,
  because the top's clock balance (``flow/clock_balance.tcl``) reads them
  so. A first form that made tables of them would have stopped the top's
  balance stage, which found no single value.

OpenSTA keeps only the first of two unconditioned arcs between the same
pins, so the latest arc carries the condition ``!clk`` and the earliest
``clk``. The clock is never constant, so the timer keeps both and takes
the larger for late arrivals and the smaller for early ones.

Trial on the tree database
--------------------------

The script ran on the clock-tree database of the current rebuild
(``5_cts.odb``, placement parasitics). The SS view, and the scalar view
that the early-views stage wrote from the same database, were read by
``sta`` in
a test netlist of one tile with 30 ps at ``clk``, 80 ps at
``ray_in_valid``, 5.76 fF on ``result_valid`` and propagated clocks:

.. list-table::
   :header-rows: 1

   * - Arc
     - Scalar view
     - Table view
     - Table entry
   * - setup, ``ray_in_valid``
     - -6.95 ps
     - 25.51 ps
     - 25.51 ps (30 ps, 80 ps)
   * - hold, ``ray_in_valid``
     - 191.61 ps
     - 172.23 ps
     - 172.23 ps (30 ps, 80 ps, fall)
   * - ``result_valid``, max path
     - 480.67 ps (fall)
     - 487.45 ps (fall)
     - 487.45 ps
   * - ``result_valid``, min path
     - 480.52 ps (rise)
     - 445.53 ps (rise)
     - 445.53 ps, the earliest arrival

With both clock-to-output arcs unconditioned, the min path took the
latest arc (487.31 ps), which is why the conditions are there. The FF
view of the same database took 4 min 19 s with two threads, against about
30 s for one model.

The merge stops with an error, and writes nothing, on a missing part
(``c60_d80.lib`` removed), on a missing earliest arrival (the rise of
``result_valid`` at 60 ps removed) and on an arc type that it does not
know (one ``setup_rising`` renamed). Those three inputs were tried.

What was not run
----------------

The views of the routed tile have not been written in this form yet, and
the top has not been timed on them. Whether sign-off reads the paired arcs
as the timer does is seen only at the top's sign-off run. The earliest
arc takes the latest arc's output transitions.

Routed tile
-----------

The views of the routed tile were written by this form in ``make
signoff`` (flow of commit 845cc22), and the top's tree, global route and
what followed in that run were built on them. Their earliest arcs came out
47.6 to 65.8 ps before the latest at SS (median 55.2 ps; 30 ps on ``clk``,
5.76 fF, rising edge). The search for the earliest arrivals ran with the
tile's 5% derates, while ``write_timing_model`` leaves them out of every
arc, so the earliest arcs held the tile's early derate and the top adds its
own. Written again without the derates (``unset_timing_derate`` before the
search, in a scratch folder from the same ``final.odb`` and
``final.spef``), the earliest arcs lie 27.6 to 42.8 ps before the latest
(median 34.3 ps). The views that the top was built on in that run are
therefore pessimistic for hold at the tile outputs, by about 21 ps at SS,
and the next run of the views stage writes them without the derates.
