rt_array: the routed ECO with port-hold and driver steps, and the top's sign-off
================================================================================

This run took the top's routed ECO again from the detailed route of
runs/rt_array_route_13.rst (the RTL, tree, global and detailed route are
that run's), with two new steps in ``flow/eco_array.tcl`` (commit af844c9),
finished the layout, and ran the top's sign-off on it.

The build folder
----------------

The build folder of runs/rt_array_route_13.rst was still there. Its
tile ECO database had been deleted by a stopped ``make
route-image-tile``; since the route repair passes the ECO's database on
unchanged when the ECO leaves no marker (``flow/route_repair.tcl``), the
tile's ``6_repair.odb`` is that database. It was copied back to
``6_eco.odb``, and the repair stage's input hash over the copy equalled its
stamp (``1767c3229ada69b5a5602c0bafdc2b00``), so the copy is the database
that the repair read. The ECO stage's stamp was written again from its
present inputs, whose files are dated before that stage ran and which no
commit has changed since. ``make`` then kept every tile stage.

The top's global route ran again (its input hash differed from its stamp;
why was not read: no commit has changed its inputs since it ran) and gave a
database byte for byte equal to the one it replaced, so the detailed route
was kept.

The tile's sign-off (``make signoff-tile``, 4 cores) passed again::

  SIGNOFF PASS rt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Why the routed port paths came out below the ECO's sessions
-----------------------------------------------------------

A probe ran the third round's last FF session again by hand: the second
round's routed database was extracted again (RCX, as the ECO's extract
step does), the third round's edited database was opened with the merge of
that extraction and its own placement estimate (30 nets estimated), and
``hit_ret_data[17]``'s path was timed; beside it the same path on the
final database and its extraction::

                                 session      routed
  mean arrival (input delay)     414.7        414.7
  input28910/Y                   434.6        435.5
  net28909 (to port_data_q[17])  21.0 fF      12.9 fF
  data arrival                   466.5        450.8
  register clock                 447.7        447.7
  slack                          +11.0        -5.4

The mean and the register's clock agree to 0.1 ps. The data net from the
port buffer to the register (about 109 um) was extracted at 20.4 fF on the
second round's route and 12.3 fF on the third's, although neither of its
cells moved and the net was not among the touched ones: the ECO's route
routed it again and shorter. The ECO's place step gives every net a new
global route, so the detailed router can take up an untouched net again,
and a long net's delay can then move by 15 ps or more.

A second probe read ``report_check_types -max_slew`` on the final
database: ``place27452`` and ``place27408`` are BUFx2 cells, each driving
about 47 fF of wire to two tile pins (``node_rsp_data`` bits of
``u_tile0`` and ``u_tile4``), at 325.9 and 324.4 ps on their outputs. The
ECO's slew mend buffers input pins, and the tiles' pins carry no limit, so
nothing reached these drivers.

Changes
-------

``flow/eco_array.tcl`` (the top's steps only; the tile's ECO is unchanged):

- a ``port_hold`` session after each FF hold session: it lowers the
  minimum input delay of the clk input ports (node, ray, result, leaf and
  hit ports; not ``s_axi_clk_en``) to 12 ps before the mean, and puts an
  HB1xp67 delay cell before every register or tile input that is then
  short of the round's hold margin, where the input's setup slack leaves
  room, pass by pass. On the third round's routed database
  ``repair_timing -hold`` given the same lowered delays had inserted 80
  buffers, then undone all but one (RSZ-0064) and left -11.6 ps at
  ``u_result_arb``'s ``entries[621]``, which the extraction reads at
  +5.5 ps: the nets that it tried and gave up keep placement estimates.
  The new step there put 108 cells in one pass and read +8.1 ps with the
  port margin. Sign-off's constraints are unchanged.
- a ``drivers`` session after the SS setup session: a driver whose output
  slew is over 290 ps at SS takes the smallest size of its cell with at
  least twice its drive that the platform does not bar. The ECO's SS
  session reads these outputs about 10 ps lower than sign-off (316.1 ps
  against 325.9 ps for ``place27452``), hence the 290 ps bound. On the
  third round's database it upsized 6 drivers (BUFx2 to BUFx4, INVx2 to
  INVx4).

Three scratch forms of the port-hold step came before the one above, all
on copies of the rebuild's final and ECO databases: ``repair_timing
-hold`` with the lowered input delays (it inserted 80 buffers, undid all
but one and read -11.6 ps at ``entries[621]``), then the path search run
after ``repair_timing`` in the same session (OpenROAD stopped with signal
11 in ``Properties::getProperty`` on a path end), then a fan-out search
from the ports (``all_fanout`` is not a command in this OpenROAD). The step
now runs in a session of its own and looks at every register and tile
input.

Before the ECO, ``make signoff-array-run`` was started for a sign-off of
the rebuild's layout; the top's global route ran again (see above) and the
make was stopped by hand before the ECO stage, so that the new steps could
be tried first. That layout got no sign-off.

Routed ECO
----------

``make handoff-array constraint-check-array NUM_CORES=10`` ran the top's
ECO from its detailed route, three rounds, 10 threads.

Round 1 (1,060 nets touched: 97 port hold cells, 14 drivers upsized, the
step for ``axi_clk_en_q`` one stage as before)::

  eco: routed result, setup -36.4 ps and 2 pins over their slew limit at SS
  eco: routed result, hold -6.0 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  eco: routed result, shift hold -6.2 ps at FF
  eco: routed result, axi_clk_en_q clock -34.6 ps from the mean at SS
  eco: round 1 routed, 4 of the checks missed

The two slew pins are new: ``u_ray_dispatch.hold_data_q[139]/D``
(326.8 ps) and ``hold39074/Y`` (324.2 ps, a hold cell). The worst hold
path is again a ``hit_ret_data`` bit (60) without a cell, whose FF
sessions had read it at 16 ps or more with the round's 4 ps margin: a
drop of 22 ps. On the round's routed extraction, 39 ``u_hit_route`` and
190 ``u_ray_dispatch`` port paths stood under 40 ps of hold slack at FF.

Round 2 (354 nets touched: 4 nets buffered for slew, 59 port hold cells
with the 8 ps margin, no driver over the bound; setup -29.0 ps at SS after
the hold sessions, repaired in the SS session)::

  eco: routed result, setup -5.6 ps and 0 pins over their slew limit at SS
  eco: routed result, hold 5.4 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  eco: routed result, shift hold 5.4 ps at FF
  eco: routed result, axi_clk_en_q clock -34.0 ps from the mean at SS
  eco: round 2 routed, 1 of the checks missed

The setup misses at SS run from ``leaf_clear_index[1]`` to the enables of
``u_hit_route``'s pair clock gates (-5.6 ps, -2.0 ps) and a leaf slot
register (-2.5 ps), and from ``u_tile4`` to ``scan_out[177]`` (-2.7 ps).

Round 3 extracted the second round's route, and its SS edit session
stopped inside ``repair_timing -setup``, at its first move::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# odb::dbITerm::disconnect()
   4# rsz::SwapPinsMove::swapPins(...)
  Error: eco.tcl, 154 child killed: segmentation violation

The stage failed. No step writes ``6_eco.odb`` before a round's route, so
the database was still the second round's (byte for byte equal to a copy
taken when that round's checks ended). ``flow/eco_array.tcl`` now ends the
top's ECO after two rounds (commit 74b065c), which writes that database
and nothing more; the stage's stamp was written by hand from its inputs at
that commit, so ``make`` took the database as the stage's result. An empty
folder reruns the stage with two rounds; that this gives the same database
rests on the ECO repeating itself at a fixed thread count, which the
tile's rebuild showed (runs/rt_array_route_13.rst) and this run did not
test at the top.

The route repair found no marker, and the finish (130 s; its report with
SS and FF loaded in one session read -112.2 ps and -126.7 ps, not a
one-corner figure), the GDS and the top's views ran.

Sign-off of the two-round layout
--------------------------------

``signoff run -j 12 signoff/rt_array.toml`` ran on that layout (the
tile's run had ended first). Up to its power check (815 s) it read::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row rt_array:electrical: remove the row
  OPEN  slack        42 of 45 items passed
        fail setup/func/SS: -0.005614 ns, leaf_clear_index[1]$_DFF_P_/QN to u_hit_route.g_pair[1].u_cg.u_icg/ENA; 4 of 36290 endpoints miss, by 0.01087 ns in all
        fail output_setup/func/SS: -0.002739 ns, u_tile4/scan_out[1] to scan_out[177]; 1 of 619 endpoints miss
        fail setup/rt_off/SS: -0.005614 ns, the same path; 4 of 26490 endpoints miss

so no pin was over the slew limit and hold met in every mode and corner,
with setup short by 5.6 ps at SS on four endpoints and 2.7 ps on one scan
output. Bench, equivalence, gate-level bench, coverage and power passed.
The run was stopped at 1,477 s, after its LVS and routing checks, because
the finish of the next stage had by then rewritten the final files that it
reads; its later items are not counted here.

Threshold swap
--------------

The setup paths at SS run through regular-threshold cells: from
``leaf_clear_index[1]`` through a hold cell (HB4xp67, 112 ps) and eleven
logic cells to the enable of ``u_hit_route``'s pair clock gate, and from
``u_tile4``'s ``scan_out[1]`` through three wire buffers, an isolation
clamp and the output buffer to ``scan_out[177]``. A new stage between the
route repair and the finish (``flow/vt_swap_array.tcl``, ``make
vt-array``, commit 8971029) swaps, on each path short of 2 ps of setup at
SS in the functional mode, the three regular-threshold cells with the
largest delay (not hold cells, registers or clock gates) for their
low-threshold twins, which share their layout, so no wire changes; it then
times hold at FF in the functional and shift modes and fails if either
misses. Its run (3 threads)::

  vt: setup -5.6 ps at SS before the swap
  vt: _27586_ to AO222x2_ASAP7_75t_L (77.8 ps) on the path to u_hit_route.g_pair[1].u_cg.u_icg/ENA at -5.6 ps
  ...
  vt: 12 cells swapped, setup 3.3 ps at SS
  vt: hold 5.4 ps at FF in func after the swap
  vt: hold 5.4 ps at FF in shift after the swap

The finish (145 s), the GDS and the top's views then ran again. The
stage's hold guard was run once by hand on a bad input, the second round's
routed database of runs/rt_array_route_13.rst with its own extraction,
in place of the swapped database::

  vt: hold -6.9 ps at FF in func after the swap
  Error: vt_swap_array.tcl, 145 vt: the swap leaves hold at -6.9 ps at FF in func

and it failed and deleted its output, as it should.

Sign-off
--------

``make handoff-array constraint-check-array NUM_CORES=4`` gathered the new
views (the untimed-endpoint check passed in func and shift), and
``signoff run -j 13 --record signoff/rt_array.toml`` ran on the
threshold-swapped layout (2,899 s, most of it DRC)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       21 of 21 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row rt_array:record: remove the row
  SIGNOFF FAIL rt_array (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check passed; the record check failed only on its pending row, which
this run's ``--record`` had made stale by writing its figures to
``runs/signoff.csv``. Before it, the rows ``rt_array:slack``,
``rt_array:electrical`` and ``rt_array:clocks`` had been taken out of
``signoff/pending``, since the ECO's checks and the swap stage had read
those items met. The run's figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Last sign-off (runs/rt_array_route_12.rst)
     - This run
   * - Setup, worst mode at SS
     - +0.3 ps
     - +2.4 ps (rt_off; func +3.3 ps, shift +730.0 ps)
   * - Hold at FF / SS / TT
     - -12.5 ps / +3.6 ps / -5.5 ps
     - +5.4 ps / +13.9 ps / +16.8 ps in every mode
   * - Pins over the slew limit at SS
     - 2
     - 0
   * - Port-register skew, clock skew, latency, clock-pin slew
     - 53.7 ps, 147.7 ps, 608.2 ps, 43.1 ps
     - 35.5 ps, 130.0 ps, 607.2 ps, 43.1 ps
   * - IR drop, power
     - 1.63%, 15.97 mW
     - 1.56% (VSS; VDD_RT 1.41%, VDD 1.38%), 124.51 mW (108.54 mW in the tiles)
   * - Cells placed, cell area, wire
     - 49,396, 10,328.7 um2, 1,364,572 um
     - 49,621, 10,345.6 um2, 1,365,030 um
   * - Mutants, all and control
     - not read
     - 96.7%, 85.0%

The power and IR figures now count the tiles: this run read the tile's
views after the tile's own sign-off had ended, where the run of
runs/rt_array_route_12.rst had read them while it ran.

With the row ``rt_array:record`` taken out, ``signoff run -j 13
signoff/rt_array.toml`` ran again on the same files (2,729 s)::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS rt_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the figures of the table above.

Own runs and figures on the final databases
-------------------------------------------

On the threshold-swapped netlist: ``make own-runs`` (reset run: PASS,
rt_tile 10 s and rt_array 71 s; isolation run: PASS, 277 s) and ``make
scan-shift-array`` (416 of 416 chains shifted 491 cycles correctly,
1,114 s). ``make power-figures``: rt_array idle 3.740 of 23.193 mW at TT
(16.1%, against 15%; 2.304 mW of it the clock tree), rt_tile 0.3%; it
fails on the top's figure, as before. ``make layout-figures``: rt_array
49,621 cells, 1.2% SLVT, 82.1% utilization (26.6% outside the tiles);
rt_tile 8.8% SLVT, 57.0%. ``make clock-report``: PASS; clk at FF 439.6 ps
mean and 102.3 ps spread over 92,891 registers, at SS 643.4 ps and
131.0 ps; clk_axi 166 registers with 6.7 ps of spread at SS. ``make
flat-timing`` (2 jobs, 45 minutes): every mode meets setup and hold
flat (func setup +4.5 ps and hold +13.8 ps at SS, hold +3.9 ps at FF; the
build of runs/rt_array_route_12.rst read hold -14.1 ps at FF), and the
figure fails on the tile-boundary comparison: 240 of 2,208 port groups
past the 20 ps bound, worst 51.2 ps for setup (``scan_in`` of ``u_tile4``
in shift at SS) and 36.3 ps for hold (``result_valid`` of ``u_tile6`` in
func at FF).

``make handoff`` then gathered both levels' views, netlists, SPEF, SDC,
UPF and the results of both ``SIGNOFF PASS`` runs and the own runs (33
files in its manifest, made in a working tree of commit 540d50a with these
documents not yet committed).

doc/images/rt_array_route.png was drawn from this run's final database,
the threshold-swapped one that sign-off read (``flow/route_image.tcl`` by
hand with its build folder pointed at it, scaled to 500 pixels); the swap
changes no shape, and the picture equals, pixel for pixel, one drawn from
the two-round database. doc/images/rt_tile_route.png and
doc/images/rt_array_place.png stand: the tile's final database and the
top's placement are those of runs/rt_array_route_13.rst, unchanged.
