rt_array global route with the phase register kept free of hold cells
====================================================================

Two development runs of the top's hold and global-route stages, from the
tree of runs/rt_array_route_3.rst ("rt_array on the 58% tile outline") on the
tile's early views, in a build of their own at two threads. Both keep the
hold stage off the ``s_axi_clk_en`` path and share the window of
``axi_clk_en_q`` again on the final global route. Run 4 also legalized the
slew repair before setup repair. Run 5 drops that step and instead repairs
slew and setup a second time after the repair cells are legalized.

The phase register
------------------

The path from ``s_axi_clk_en`` to ``axi_clk_en_q`` has 830 ps of input
budget in a 1,041.7 ps period, with its minimum at 0, both counted from the
reference register nearest the mean clock arrival. On the global-route
parasitics of run 3 its window was negative by about 92 ps. A report of that
path shows why:

::

  launch (reference register) at SS    614.4 ps late, 533.1 ps early
  capture (axi_clk_en_q)                 677.0 ps early, 772.8 ps late
  clock reconvergence pessimism          0.0
  data path                              170.7 ps max, 122.0 ps min
  (hold31429 BUFx4, input buffer, hold31430 HB4xp67 of 110 ps)

OpenSTA gives no common-path credit between a reference pin and the capture
register, so the early and late delays of both clock paths count in full.
The hold stage had also put two delay cells on the data side, which widened
the gap between its early and late delays by 48.7 ps. The hold stage now
marks the port net, the input buffer and its output net don't-touch, and the
window is shared by the register's own clock chain alone.

.. list-table::
   :header-rows: 1

   * - axi_clk_en_q at SS
     - Run 3
     - Run 4
     - Run 5
   * - After the tree, placement parasitics
     - -51.8 ps setup, -40.6 ps hold
     - -8.2 ps setup, +4.1 ps hold
     - -8.2 ps setup, +4.1 ps hold
   * - Final global route
     - hold -97.7 ps
     - -9.3 ps setup, -19.6 ps hold
     - see below
   * - Hold at FF after the hold stage
     - +12.6 ps (whole top)
     - -51.2 ps (axi_clk_en_q alone, shared at SS afterwards)
     - as run 4

The window is now about -4 ps on placement parasitics and -29 ps on the
global route, against -92 ps. It is still negative. What is left is the
derate on two unshared clock paths of about 600 ps each.

Global route
------------

Run 4 legalized the 3,410 buffers of the slew repair before setup repair.
Setup repair then ended with a single failing endpoint (``axi_clk_en_q``,
-80.5 ps before its window was shared), but hold repair at SS found 2,360
endpoints, the worst -106.3 ps on the response buffer's ``entry_data``
registers from ``node_rsp_data``. It inserted no buffer, because those paths
had no setup slack left, and stopped at -87.1 ps. After the final
legalization and incremental route, setup read -1,648.7 ps: node response
nets of up to 128 fF, whose far loads saw over 900 ps of slew::

  node_rsp_data[383] (in)                      38.7 ps
  wire22285/Y (BUFx16f, fanout 9, 127.8 fF)     61.1 ps
  _33308_/Y (INVx2, input slew 932.6 ps)      1735.9 ps

Run 5 keeps the committed order (slew repair, setup repair, hold repair at
SS, legalization) and repairs slew and setup once more inside an incremental
route after the legalization. Its hold repair at SS met the same
``entry_data`` misses (2,388 endpoints, stopped at -87.5 ps). After the
legalization the second slew repair found 199 nets over their limit and
inserted 391 buffers, and the second setup repair started from 143 failing
endpoints, which confirms that the legalization and incremental route undo
part of the first repair. Run 5 had not ended when this record was written,
so its final figures are not known.

Not run: any detailed route, and either run on the routed tile's views.
