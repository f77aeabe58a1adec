rt_tile routed ECO and whole sign-off run on the 58% outline
=============================================================

``make final-views-tile TILE_CORES=10`` on the routed tile of
runs/rt_tile_route_4.rst ("rt_tile detailed route on the 58% outline"),
tile netlist of commit a4e9444 and flow of commit 60ae976, then
``signoff run -j 10 signoff/rt_tile.toml --record``. The top's placement
and tree stages ran beside it at four threads.

Routed ECO
----------

From build/rt_tile/6_eco.log and reports/eco_summary.rpt:

- edit: slew repair with a 10% margin, 7 buffers on 5 nets; hold repair in
  func, 64 buffers; hold repair in shift, 21 buffers; 182 nets touched and
  their wires removed; 2 nets of the drop list (DRT-1231 pins of the first
  attempt) unrouted as well. Slack in the edit session on estimated wires
  for the new nets: setup +10.6 ps, hold +4.0 ps.
- route: one attempt, 8 passes, 0 markers, no antenna violation, 2 h 12 min
  at 10 threads (markers after each pass: 984, 747, 741, 67, 5, 2, 2, 0).
  The first pass visits the whole tile (28 min).
- finish (flow's own report, SS and FF): setup -69.3 ps, hold -6.5 ps.

Sign-off
--------

SIGNOFF FAIL, 25 groups pass (routing, DRC, LVS, IR, gate-level simulation,
equivalence, RTL check, bench, coverage, mutants, power, clocks, sdc among
them); electrical now passes (slew was over the limit on 5 pins before the
ECO), and record wrote 18 figures to runs/signoff.csv (power 13.559 mW,
die 15,284.5 um2, cell area 8,653.5 um2, 7,497 bench cycles). Both fail only
because their pending rows were still listed; the rows are removed.

slack stays open on three items::

  output_setup/func/SS  -69.2 ps  ray_beat[119]/QN to scan_out[7]; 2 of 221 endpoints
  hold/func/FF           -5.0 ps  node_data_q[139]/QN to u_box_tester.box1[19]/D
  hold/shift/FF          -5.0 ps  the same path

Cause, read from build/rt_tile/reports/final_paths.rpt: the slew repair of
the ECO ran with the hold delay cells already free, and took HB1xp67 as
wire buffers on the two long scan output wires (wire23086/7 and
load_slew23091, wire23090: 117 to 160 ps each at SS, with output slews
over 200 ps). In the edit session those nets had no wires and were timed
on estimates, so setup repair saw +10.6 ps. The hold miss is the branch of
node_data_q[139] to box1[19] that the same buffer split shortened.

flow/eco.tcl now frees the hold delay cells only for hold repair. The tile
has not been rebuilt with it: the ECO stage alone takes about 2.5 hours.

The top on these views
----------------------

Beside the tile's sign-off, ``make cts-array`` ran the top's floorplan,
placement and stitching again on the early abstract of the wider
obstructions, then its tree, balance and hold stages on the routed tile's
views written above (build/rt_array/reports/cts_summary.rpt)::

  tile_registers_SS_ps 526.1   branch_means_SS_ps 513.9 541.9
  tile_registers_FF_ps 355.8   branch_means_FF_ps 341.6 376.1
  delay_cells 1427             hold_wns_ps -39.5

Its placement picture is doc/images/rt_array_place.png, and the tile's
routed picture after this ECO is doc/images/rt_tile_route.png, both made by
flow/place_image.tcl and flow/route_image.tcl run by hand on these databases
(``make route-image-tile`` would first run the ECO again, whose script has
changed since).

Its global route (``make grt-array ARRAY_CORES=5``) had not ended when this
record was written. From build/rt_array/5_grt.log so far: the first global
route has no overflow (1,483,447 um of wire, M3 and M5 at 57.6% of their
resources); slew repair inserted 3,431 buffers on 1,493 nets; setup repair
took 473 failing endpoints down to one, axi_clk_en_q at -46.3 ps; hold
repair at SS then found 2,487 endpoints. The top's final global-route
figures on the routed tile's views are not known.
