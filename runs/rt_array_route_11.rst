rt_array: the repaired RTL in make signoff
==========================================

The top's RTL of commit 741e5dc (30,603 cells), placed and stitched as in
runs/rt_array_route_10.rst (``rt_array place: setup_wns_ps -317.6``, no
congested gcell; those stages were kept by their input hashes), on the
views of the signed-off tile of runs/rt_tile_route_12.rst.

The global route's closing timing
---------------------------------

The hand-run global route of runs/rt_array_route_10.rst had ended at -72.1
ps after its last setup repair had read +0.4 ps. Its report
(``reports/grt_paths.rpt`` of that database) gave four failing endpoints
in the ``clk`` group:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - What the path shows
   * - ``node_rsp_data[221]`` to ``u_node_rsp_dist.bus_data_q[221]``
     - -72.1 ps
     - an AND3x1 driving 18.3 fF at 294.6 ps of slew (143 ps of delay); on placement estimates the same net was 9.1 fF
   * - ``node_rsp_data[357]`` to ``u_node_rsp_dist.bus_data_q[357]``
     - -38.6 ps
     - 181.7 ps from a BUFx16f through a long wire into an INVx1
   * - ``u_tile4`` to ``scan_out[195]``
     - -20.0 ps
     - four small place buffers in a row, 153 and 127 ps of slew, then the clamp
   * - ``node_rsp_tag[6]`` to ``u_node_rsp_dist.g_same[0].same_q``
     - -2.6 ps
     -

Every repair of the stage times its edits on its own estimate, and the
incremental route after it (and after the ``axi_clk_en_q`` window share)
routes them for real, so nothing timed the last routes. Commit 8b88e27
adds up to three closing rounds at the end of the stage (slew, setup with
the hold-stage cells kept, hold at SS, legalization, incremental route)
until setup and hold at SS are met. The first run of it in ``make
signoff`` stopped on EST-0104 (inconsistent parasitics state) at the first
round, since the window share edits the clock through the database;
commit 840e390 builds the estimate again from the placement before each
round. A probe that routed the old database again at 2 threads to try the
rounds outside the flow had not finished its global route after an hour
and was stopped by its time-out.

``make signoff NUM_CORES=15`` (10 threads for the top's stages):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Tree, balance, hold
     - 47 s, 81 s, 64 s
     - 1,629 delay cells; tile registers at 545.0 ps (SS) and 368.9 ps (FF); 2,318 hold cells and 25 on the scan inputs; hold -15.0 ps in the stage's report
   * - Global route
     - 2,329 s
     - no overflow; 3,338 slew buffers in 1,473 nets; 1,731 delay cells after the balance on the route; 161 hold cells at SS

The stage's own lines::

  grt: axi_clk_en_q setup 43.6 ps, hold 24.1 ps, clock -39.8 ps from the mean at SS
  grt: closing round 1 on setup -121.2 ps, hold -7.2 ps at SS
  grt: closing round 2 on setup -60.2 ps, hold -2.4 ps at SS
  grt: closing round 3 on setup 0.2 ps, hold -2.4 ps at SS
  grt: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -2.4 ps at SS

Every setup repair in the rounds ended at +0.157 ps on its own estimate,
and the routes after them read -121.2 ps, then -60.2 ps, then +0.2 ps:
each round repaired what the last route had shown, on fewer nets (17 slew
buffers and 14 setup endpoints in round 1, 5 and 1 in round 2). The hold
repair at SS left ``entry_data[3351]`` at -2.4 ps in every round
(RSZ-0064, the repair found no move within the margin); the routed ECO
repairs hold on extracted wires.

Detailed route and the shift sessions of the ECO
------------------------------------------------

The detailed route of that global route took 1,288 s at 10 threads and
ended with no violation. The routed ECO's first round then read, on the
merged parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - SS, functional
     - 48 nets buffered for slew, 205 setup endpoints repaired to +5.2 ps, 39 hold buffers, hold -13.5 ps
   * - FF, functional
     - 448 hold endpoints, 250 hold buffers, hold +4.0 ps
   * - FF, shift
     - setup -760.1 ps, hold +3.9 ps
   * - SS, shift
     - 14 hold endpoints, 5 hold buffers; setup -4,293.5 ps
   * - SS after the hold sessions
     - setup -156.0 ps, repaired to +5.2 ps (31 endpoints)

The ECO repairs hold alone in shift, and a shift setup miss of 4.3 ns
would have failed sign-off whatever the rest. A probe of the routed
database (``6_route.odb``, shift constraints, SS, placement estimates, 2
threads) showed the cause: ``scan_en`` runs from its port buffer through a
chain of more than a hundred ``load_slew*`` and ``wire*`` BUFx16f in
series, each with 13 to 36 loads, to the clock gates' SE pins, which the
shift constraints now time from the port (the flops' SE pins are held by
case analysis). Placement's ``repair_design`` had buffered the net along
its Steiner tree; in the functional modes ``scan_en`` is a constant and no
setup repair saw the chain, and until commit 92ba322 the shift
constraints held the gates' SE pins too. The tile's own enable net is not
affected: its shift setup is +3,293 ps at SS.

Commit e26b7ba takes every buffer below the port out in the top's tree
stage (``flow/scan_enable_tree.tcl``) and builds the enable again as a
tree of clusters: recursive bisection of the sink locations, 24 sinks to a
BUFx6f leaf and 12 inputs to a BUFx12f node, each buffer at its group's
centre moved clear of the tiles, the root beside the port. On the
stitched database (scratch session, 3 threads, ``repair_design`` after
it as in the stage, placement estimates, shift at SS)::

  scan enable tree: 553 buffers taken out, 15116 sinks, buffers by level from the sinks: 630, 53, 5, 1

and the worst enable path took about 560 ps from the port to the gate
``u_hit_route.u_port_cg.u_icg`` (five buffers, two of them repeaters
that ``repair_design`` added on the root's wire). The ECO in progress was
stopped in its detailed route and ``make signoff`` started again; the
tree stage and every top stage after it ran again.

The top again, with the enable tree
-----------------------------------

``make signoff NUM_CORES=15`` at commit e26b7ba kept the tile and the
top's placement and stitching by their hashes, ran the tile's sign-off
again beside the top (``SIGNOFF PASS``, as in runs/rt_tile_route_12.rst)
and the top's stages from the tree on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Tree, balance, hold
     - 45 s, 82 s, 68 s
     - enable tree of 689 buffers in four levels for 15,116 sinks; 1,630 delay cells; 2,275 hold cells and 27 on the scan inputs
   * - Global route
     - 2,745 s
     - no overflow; 3,391 slew buffers in 1,482 nets; 134 hold cells at SS

::

  grt: axi_clk_en_q setup 48.7 ps, hold 17.2 ps, clock -34.1 ps from the mean at SS
  grt: closing round 1 on setup -23.8 ps, hold 8.3 ps at SS
  grt: closing round 2 on setup -118.7 ps, hold -29.5 ps at SS
  grt: closing round 3 on setup 0.1 ps, hold 8.3 ps at SS
  grt: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 8.3 ps at SS

The rounds did not close monotonically here: the route after round 1
read -118.7 ps, worse than the -23.8 ps that round 1 had repaired, and the
third round met setup. Three rounds are the limit, so a build whose third
route misses would go to the detailed route with that miss and leave it
to the routed ECO.

The detailed route took 1,851 s at 10 threads (5,224 violations after the
first optimization pass, 201 after the third, none at the end), and the
routed ECO followed in the same run.

The routed ECO's first round, in the same run:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - FF, shift
     - setup +805.7 ps, hold +3.9 ps
   * - SS, shift
     - setup +683.4 ps, hold +0.2 ps
   * - TT, functional
     - hold +3.9 ps; one clock leaf split (7 of 8 sinks to the copy, 58.9 ps at TT)
   * - SS after the hold sessions
     - setup -140.2 ps; 6 nets buffered for slew; setup repair ended at -4.0 ps
   * - FF last
     - hold +4.0 ps

The edits touched 1,830 nets. The route stopped on DRT-1231 at
``entry_data[2171]$_DFF_P_/SI``, whose net went on the drop list, and ran
again, with no violation at its end. The routed result, extracted again::

  eco: routed result, setup -82.0 ps and 44 pins over their slew limit at SS
  eco: routed result, hold -27.9 ps at FF

The worst setup paths are again ``node_rsp_data`` into the spine bus
register ``u_node_rsp_dist.bus_data_q`` (-82.0 ps at bit 305, -51.2 ps at
bit 278) and ``bus_valid_q`` to the same register (-66.5 ps), and the
slew misses are hold cells of the response buffer's ``entry_data``
inputs and the D pins they drive (416.2 ps at ``entry_data[824]``, against
320 ps), the same places as in runs/rt_array_route_8.rst: the node
response nets feed both the response buffer, whose inputs need hold cells
at FF, and the bus register, whose setup is short at SS. The check missed,
so the ECO's second round started on its own extraction.

The worst path shows why (``reports/eco_check_SS.rpt`` of the round)::

  1138.7 1138.7 v input external delay
   138.4 1285.5 v hold38300/Y (HB4xp67_ASAP7_75t_R)
    70.0 1355.5 v hold37320/Y (BUFx2_ASAP7_75t_R)
    45.1 1400.6 v wire22365/Y (BUFx12_ASAP7_75t_SL)
   ...
         1595.5   data arrival time at bus_data_q[305]/D, required 1513.5

Two hold cells (208 ps at SS) sit on the stem of the port net, ahead of
the split between the response buffer's ``entry_data`` register, whose
hold at FF they serve, and the bus register, whose setup they spend. The
SS session keeps every hold cell, so setup repair could not take them off
the bus register's path. A fix that this session did not try: give each
``node_rsp_data`` net one branch to each destination before hold repair,
so that the hold cells land on the response buffer's branch alone.

Round 2, on the round's own extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - SS, functional
     - 19 nets buffered for slew, setup repaired to +5.4 ps, hold -6.3 ps
   * - FF, functional
     - hold -25.3 ps after repair
   * - FF, shift / SS, shift
     - setup +807.4 ps / +685.5 ps, hold +2.9 ps / +8.3 ps
   * - TT, functional
     - setup -5.2 ps, hold +5.7 ps
   * - SS after the hold sessions
     - setup -200.1 ps; 18 nets buffered for slew; setup repair ended at -39.8 ps
   * - FF last
     - hold +3.0 ps

Each round's hold cells at FF took back what its setup repair at SS had
won, on the same node response nets, so the second round ended further
from setup than the first. The routed ECO cannot close these paths while
hold cells sit on the shared stems; the branch split above is the change
that the next layout of the top needs.

The second round's routed result::

  eco: routed result, setup -137.1 ps and 277 pins over their slew limit at SS
  eco: routed result, hold -18.8 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 40.6 ps
  eco: round 2 routed, 3 of the checks missed

The worst setup path now ends at the response buffer itself
(``node_rsp_data[416]`` to ``entry_data[3488]``, -137.1 ps), and the worst
slew is 606.6 ps at that register's D pin behind the hold cell
``hold38360`` (limit 320 ps). The stage ends after two rounds
(``ECO_ROUNDS``), so ``make signoff`` went on with this database: route
repair (1 s, no marker), finish (97 s), GDS (20 s) and the three views
(65 to 77 s). On its final netlist and database, in the same run:

- the untimed-endpoint check: every register clocked and every endpoint
  timed in func and shift;
- the reset run (``RESET RUN PASS``: rt_tile in 8 s, rt_array in 60 s,
  0 cycles with data unknown behind a low valid);
- the isolation run with the supply loss in traffic (``ISOLATION RUN
  PASS``: tiles isolated 0 edges after the supply fell, 0 always-on state
  unknown, 104 rays, 92 results, 0 mismatches, nothing sent after the
  loss).

These two runs check function on the gate netlist with zero delay; they
say nothing of its timing. The top's scan shift (416 chains) and its
sign-off run had started and were stopped before their results, to end
the session between runs; the top has no sign-off run on this revision.
