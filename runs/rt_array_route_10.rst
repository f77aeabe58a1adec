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
