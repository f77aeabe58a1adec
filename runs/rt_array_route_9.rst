rt_array: the routed ECO's parasitics, and the phase register's skew
==================================================================

The top's first whole sign-off run on this outline (runs/rt_array_route_8.rst)
failed on ``node_rsp_data`` paths that its routed ECO had rerouted (setup
-63.3 ps at SS, hold -5.6 ps at FF, 19 pins over the slew limit), where
the ECO's own sessions had read setup +5.1 ps and hold +4.2 ps, and on
the port-register skew of ``axi_clk_en_q`` (56.6 ps against 52.1 ps).
The build folder did not survive to the next session, so both causes were
looked for in the scripts and in probes of their own.

The ECO's parasitics
--------------------

Each ECO session read the placement estimate of every net and then the
SPEF extracted from the routed database, on the understanding that the
SPEF replaces the estimate only on the nets that it names. A probe on the
tile's tree database (a SPEF naming the clock net alone, then
``report_net`` on a signal net) showed otherwise:

.. list-table::
   :header-rows: 1

   * - Parasitics read
     - Wire capacitance of net ``_38195_``
     - Setup WNS at SS
   * - placement estimate, then the SPEF
     - 0.000 fF
     - +56.1 ps
   * - placement estimate alone
     - 0.257 fF
     - -2.2 ps

OpenSTA's ``read_spef`` drops every estimate that its file does not
replace. So each session timed the nets that earlier sessions had changed
or added (hold cells, slew buffers and their nets) with no wire at all,
and repaired them only where its own repair estimated them again. The
ECO's SS session came first, so no session at SS ever timed the FF
session's hold cells or the nets they drive on any wire.

Changes (commits 33f5297, 386e571 and b8741f1):

- ``flow/spef_merge.py`` writes one SPEF for each session: a net keeps its
  extracted network where its pins are those it had when it was extracted,
  and takes its placement estimate (``estimate_parasitics -placement
  -spef_file``) otherwise. Extraction escapes dots in names and the
  estimate does not, so nets are matched on their names without escapes.
  On a routed ``gcd`` of the flow's own examples, with one net split by a
  new buffer, the merge kept 430 extracted nets and estimated 2, the new
  net read 0.060 fF of wire, and the file read without a warning.
- An SS session after the hold sessions repairs slew and setup with every
  hold cell kept, and a last FF session takes up the hold misses it
  leaves.
- After the route, the routed result is extracted and timed (setup and
  slew at SS, hold at FF, functional mode). On a miss a second round edits
  it on its own extraction and routes it again (``ECO_ROUNDS``, default 2).

The phase register's skew
-------------------------

Sign-off holds every register on a port path within 5% of the period
(52.1 ps) of the mean clock arrival at every corner. The global-route
stage shares the window of ``axi_clk_en_q`` between setup and hold by
moving its clock a whole delay stage at a time, and nothing bounded how
far. The share now measures the register's clock against the mean
arrival of ``clk`` (the same measure that sign-off's SDC helper uses) and
clips the move to 46 ps of the mean at SS; each move measures the delay of
a stage, and the clip uses that.

A development run of the top's tree, balance, hold and global-route
stages on the tile's early views (``/var/cache`` build of its own, 6
threads, flow of commit 33f5297 with the clip at 40 ps) gave:

.. list-table::
   :header-rows: 1

   * - Share
     - Clock against the mean at SS
     - axi_clk_en_q setup / hold at SS
   * - placement, before
     - +13.3 ps
     - +99.9 / -34.4 ps
   * - placement, after three stages off
     - -40.5 ps (over the clip by 0.5 ps)
     - +49.7 / +23.0 ps
   * - placement, one stage back
     - -22.7 ps
     - +66.1 / +4.2 ps
   * - global route, before
     - -10.2 ps
     - +76.3 / -10.3 ps
   * - global route, after
     - -28.5 ps
     - +59.1 / +9.3 ps

The global route moved the register 12.5 ps against the mean, and a stage
moved it about 18 ps. The clip was then widened to 46 ps (6 ps under the
bound for the detailed route; the offset shrinks with the delays at TT and
FF). The stage ended at setup -28.0 ps (TNS -37.5 ps) and hold +9.3 ps at
SS on the early views, in 2,829 s; those views are not the routed tile's,
so these figures decide nothing for sign-off.

What this does not show
-----------------------

- Whether the merged parasitics and the second round close the top's
  ``node_rsp_data`` misses: that needs a whole routed top on the final
  views.
- Hold of ``axi_clk_en_q`` at FF after the share: the share sees SS alone,
  and a probe of the development database at FF on placement estimates
  gave clock offsets 64 ps away from the global-route estimate's, so it
  was not used.

The top in the sign-off build
-----------------------------

The same ``make signoff`` run that rebuilt the tile (runs/rt_tile_route_10.rst)
went on to the top's stages on the routed tile's views, with the flow of
commit b8741f1 (tree 54 s, balance 102 s, hold 77 s, global route 3,241 s
at 10 threads). The hold stage added 2,123 cells and 19 on the scan
inputs, and the global route repaired slew with 3,416 buffers in 1,489
nets, as in runs/rt_array_route_8.rst. The window share:

.. list-table::
   :header-rows: 1

   * - Share
     - Clock against the mean at SS
     - axi_clk_en_q setup / hold at SS
   * - placement, before
     - +7.3 ps
     - +95.2 / -27.2 ps
   * - placement, after three stages off
     - -46.0 ps
     - +45.3 / +29.7 ps
   * - global route, before
     - -2.3 ps
     - +84.5 / -17.2 ps
   * - global route, after two stages off
     - -38.2 ps
     - +50.8 / +21.3 ps

The global route moved the register 43.7 ps later against the mean, and
each stage took about 18 ps. The stage ended at setup +0.4 ps (TNS 0) and
hold +12.2 ps at SS, no overflow, as in the previous build.

Idle clock power, a static probe
--------------------------------

On the development tree database (balanced, hold cells in), TT, placement
estimates, every clock gate's enable held at 0 by case analysis and every
input at zero activity, ``sta::instance_power`` of each cell on the clock
network from ``clk`` gave, grouped by name:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - ``clock_feeder*``, ahead of the spine gates
     - 48
     - 0.601 mW
   * - ``clock_delay*``, the branches' delay chains
     - 1,845
     - 0.408 mW
   * - trees of the four free-register roots
     - about 50
     - about 0.5 mW
   * - trunk, spine and row taps
     - 6
     - about 0.2 mW

OpenSTA does not carry a closed gate into the clock activity of the tree
below it, so the gated trees (the response buffer's entries, the bus
register) still showed power here, and the delay chains' share is over
the real idle figure; the feeders, the trunk and spine, and the free
branches do run while the array idles. This probe decides nothing; the
idle figure of the specification comes from ``make power-figures`` on
simulated activity.

Detailed route and the two ECO rounds
-------------------------------------

The detailed route took 1,987 s and left 2 markers. The routed ECO
(4,394 s in all at 10 threads) ran both rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1
     - Round 2
   * - SS session: slew buffers, setup after repair
     - 38 nets, +5.0 ps
     - 23 nets, +5.6 ps
   * - FF session: hold
     - +4.0 ps
     - +4.1 ps
   * - TT session
     - one clock leaf of ``u_node_rsp_buf.g_entry[7]`` split (65.0 ps at TT)
     - none
   * - SS after the hold sessions: setup before repair, slew buffers, after
     - -21.3 ps, 3 nets, +5.5 ps
     - +1.8 ps, 0 nets, +5.6 ps
   * - Nets touched, route
     - 766; one attempt, 0 violations
     - 152; one attempt, 0 violations
   * - Routed result, extracted again: setup and slew at SS
     - -36.4 ps; 59 pins over their limit
     - -7.2 ps; 3 pins over their limit
   * - hold at FF
     - -2.1 ps (``ray_in_data`` into the dispatch's hold registers)
     - +3.4 ps

The SS session after the hold sessions read -21.3 ps in round 1, which
the first SS session could not see. The round-1 result's worst setup path
ran from ``node_rsp_data[433]`` through one HB4xp67 hold cell of the hold
stage (``hold37359``, 312.9 ps at SS) to five response buffer registers,
whose D pins saw 416.6 ps of slew and 65.4 ps of setup time; its
registers' clock arrived 46 ps ahead of the mean. All 59 slew misses were
such hold cells' outputs (17) and the register D pins they drive (42).
The round-1 check first counted every input over 320 ps (308 pins, tile
pins without a limit among them); it now counts the pins over their
Liberty and constraint limits, as sign-off does (59 on the same database).

Finish (112 s), GDS (22 s) and the three views (53 to 67 s) followed.

Sign-off
--------

``signoff run -j 3 signoff/rt_array.toml --only timing`` in a folder of
its own, beside the make run's whole sign-off run:

::

  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 3 pins over; worst _39266_/Y 0.3667 ns (at most 0.32), place26962/Y 0.3288 ns (at most 0.32)
  OPEN  slack        43 of 45 items passed
        fail setup/func/SS: -0.007163 ns (at least 0), node_clear_valid$_SDFF_PP0_/QN to u_node_rsp_dist.bus_data_q[83]$_DFF_P_/D; 1 of 36288 endpoints miss
        fail setup/rt_off/SS: -0.007163 ns, the same endpoint; 1 of 26485 endpoints miss
  PASS  parasitics, corners

Hold, recovery, removal and outputs passed in every mode and corner. The
routed check of the ECO's second round had read the same setup (-7.2 ps)
and the same three slew pins. The make run's whole sign-off run
(``signoff run -j 10``, started at 06:28) reported, by 07:03, every group
above alike and: lock, placement, size, structure, design, grid,
crossings, macros, coverage, bench, equiv, gatesim, power, rtl, lvs,
routing, ir, exceptions, constrained, sdc and mutants PASS; clocks FAIL on
its pending row alone ("nothing fails under the pending row
rt_array:clocks: remove the row"), so port-register skew, `axi_clk_en_q`
included, now passes, and the row was removed. It ended at 07:19:

::

  SIGNOFF FAIL rt_array (not signed off): 26 passed; failed: clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with DRC (2,969 s), levels and goals PASS. Figures: setup -7.2 ps at SS,
hold +3.2 ps (shift at FF), port-register skew 44.3 ps against 52.1 ps,
clock skew 128.0 ps, mean insertion 611.3 ps, clock-pin slew 53.4 ps,
IR drop 1.58%, die 162,402 um2, cell area 10,317 um2, power 124.44 mW.
``make power-figures`` then read idle 16.3% of full load at TT for the
top, above 15%.

doc/images/rt_array_route.png and doc/images/rt_tile_route.png were drawn
again by flow/route_image.tcl from this build's final databases and scaled
to 500 pixels.

In the same make run on the final netlists: RESET RUN PASS, ISOLATION RUN
PASS, the top's scan shift 416 of 416 chains (491 cycles, 807 s), and the
layout figures of both levels PASS. Flat timing was running when the
session ended and the clock report had not started; neither has a result
on this build.
