rt_array placed for the repairs
===============================

The top's RTL of commit 92ba322 (runs/repairs_1.rst) synthesizes to 30,501
cells (30,633 at commit 6cf1bcc). The top was floorplanned, placed and
stitched on the early views of the tile of runs/rt_tile_route_11.rst, with
the constraints of commit 06c2ca1, at 4 threads (``make stitch-array
ARRAY_EARLY_CORES=4``, as ``make signoff`` sets it; a run at 3 threads gave
the same summary).

::

  rt_array place: setup_wns_ps -298.9
  rt_array place: setup_tns_ps -9809.4
  rt_array place: hold_wns_ps 22.6
  rt_array place: cells 37329
  rt_array place: utilization_outside_tiles 0.2084
  rt_array place: congested_gcells 265
  rt_array stitch: clk: 63 chains of 234 to 235 flops
  rt_array stitch: clk_axi: 1 chains of 166 to 166 flops

The previous RTL placed at -57.7 ps (runs/rt_array_route_5.rst). The worst
endpoints are the tiles' ``root_addr`` inputs of ``u_tile0`` and
``u_tile4`` (-298.9 ps), from the ROOT register at the south end. On
``root_addr[11]`` a BUFx24 repair buffer at (121.7, 179.0) um drives the
four tiles of rows 0 and 1 over 81 fF of wire, with 1,243 ps of slew and
413 ps of wire delay at the tile pin. That is a slew miss of the
placement's repair, which the global-route stage repairs again. The cause
of the change from the previous placement was not traced. The tree,
global route and the rest run on the routed tile's views in the same
``make signoff``.

A first placement with a 520 ps bound on the path from ``rt_pwr_good``
through the isolation clamps missed that bound by 172.4 ps (into
``u_result_arb.u_chain.g_stage[0].u_merge.entries[18]``) and by 207.5 ps
at ``scan_out[279]`` against its port budget, so the bound was dropped for
the one-period bound of the asynchronous inputs (runs/repairs_1.rst). On
the final placement the path group met it with 127.1 ps to spare at
``scan_out[26]``.

Tree and global route on the first form of the mend
---------------------------------------------------

The same ``make signoff`` ran the top's tree on the views of the tile of
runs/rt_tile_route_11.rst (tree 54 s, balance 98 s, hold 67 s; tile
registers at 543.8 ps mean at SS and 367.6 ps at FF, 1,670 delay cells,
hold -15.0 ps before global route) and its global route (2,840 s at 10
threads)::

  grt: axi_clk_en_q setup 40.7 ps, hold 27.9 ps, clock -42.7 ps from the mean at SS
  grt: setup WNS -67.7 ps, TNS -67.7 ps, hold WNS -9.8 ps at SS

The last setup repair began from 9 endpoints at -109.5 ps and left one,
the ``ray_in_ready`` output, at -67.7 ps. A probe on the global-route
database (``estimate_parasitics -global_routing``, which reads longer than
the stage's own estimate) gave -417.5 ps on that port: the register
``ray_in_ready$_SDFF_PP0_`` at 646.0 ps of clock arrival, then an inverter
and four BUFx16 wire buffers (74.4 and 94.9 ps on the longest wires) and
231.8 ps in the output buffer's wire to the pin. The first form of the
mend had given the drain this register as a load, and placement pulled it
toward the power controller. The drain now reads a register of its own
(runs/rtl_changes.rst), and the detailed route of this database was
stopped.

Placement and global route on the second form
---------------------------------------------

On the RTL of commit 741e5dc (30,603 cells) the top was placed and
stitched again (``make stitch-array``, 4 threads) and its tree, balance,
hold and global-route scripts were run by hand on the views of the tile of
runs/rt_tile_route_11.rst, at 10 threads, outside ``make`` so that no
stamp records them (the tile's ECO stage is out of date with the flow of
commit 5123919)::

  rt_array place: setup_wns_ps -317.6   (root_addr of u_tile0 and u_tile4)
  rt_array place: congested_gcells 0
  grt: axi_clk_en_q setup 42.4 ps, hold 26.4 ps, clock -41.6 ps from the mean at SS
  grt: setup WNS -72.1 ps, TNS -133.3 ps, hold WNS 8.5 ps at SS

Tree 57 s, balance 102 s, hold 84 s, global route about 2,800 s. The last
setup repair ended at +0.4 ps (its worst endpoint
``node_clear_valid``), and the stage's closing timing after the
``axi_clk_en_q`` window share read -72.1 ps. The failing endpoints were
not read before the session ended, and no detailed route ran.
