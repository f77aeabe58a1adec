rt_array on the 58% tile outline
================================

The top of commit 3cab58f (clock-gate enables from registers) and the test
port constraints of commit 83c3610, floorplanned, placed and stitched on the
early views of the tile in runs/rt_tile_route_3.rst while that tile was
routed (``make stitch-array ARRAY_EARLY_CORES=4``).

Floorplan
---------

::

  tile_um 101.088 151.200
  spine_width_um 50.976
  channel_um 10.8
  band_um 2.16
  die_um 253.152 641.520

The die is 162,402 um2 against the limit of 163,400 um2, with channels of
10.8 um. The synthesized top has 30,633 cells (6,054.5 um2).

Placement and stitching
-----------------------

::

  rt_array place: setup_wns_ps -46.6
  rt_array place: setup_tns_ps -399.2
  rt_array place: hold_wns_ps 22.3
  rt_array place: cells 37542
  rt_array place: utilization_outside_tiles 0.2087
  rt_array stitch: clk: 63 chains of 234 to 235 flops
  rt_array stitch: clk_axi: 1 chains of 166 to 166 flops

The placement is timed with an ideal clock. Its failing endpoints are twelve
scan outputs against their new 100 ps budget (from tile chains whose last
flop sits up to 500 um from the south edge) and two copies of the tile reset
(``u_node_req_arb.tile_reset``, ``u_power_ctrl.g_reset[1].copy_q``), by up to
46.6 ps. The stages took 16 s (floorplan), 268 s (grid), 1,282 s
(placement at four threads) and 155 s (stitching).

The placement picture of this top is ``doc/images/rt_array_place.png``
(``make image-array``), with the placement density over the spine.

Clock tree redesign, judged at the tree stage
---------------------------------------------

The top's clock was redesigned from the misses of the last routed top
(insertion, hold cells, idle power and clock-pin slew); the specification's
clocking section gives the design and its budgets. It was run on the same
floorplan, placement and early tile views in a development build of the
then-current RTL (30,557 cells), against the previous scripts on the same
database. Figures are at the tree stage on placement parasitics unless
noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last routed top (old outline, global route)
     - Previous scripts, this floorplan
     - New scripts
   * - Tile register insertion, SS / FF
     - 633.5 ps / not taken
     - 713.9 ps / not taken
     - 561.7 ps / 383.1 ps
   * - Spine registers, mean (min to max) at SS
     - 638.1 ps
     - 701.6 ps
     - 569.7 ps (550.2 to 631.2)
   * - Hold cells, hold at FF after repair
     - 13,853 (buffer cap), -43 ps
     - 13,473 (buffer cap), -55.0 ps
     - 2,834, +9.8 ps
   * - Clock pins over 60 ps at TT
     - 20
     - 0 (worst 57.9 ps)
     - 0 (worst 54.1 ps)
   * - Ungated tree power at TT (estimate from instance power)
     - 3.32 mW
     - 3.42 mW
     - 2.23 mW
   * - ``axi_clk_en_q`` setup / hold at SS
     - hold -60.3 ps
     - not taken
     - -28.1 ps / -15.9 ps

The chains of the top are stitched again after the tree, branch by branch,
with 257 lock-up latches (DLLx1) at the hops between branches, which is what
took the hold cells from about 13,500 to 2,834.

What failed or was not run: global route on the new scripts did not finish.
An earlier global route of the scripts, before the last two fixes (a tree
builder's copy of a large gate left without a tree, and repeaters that
stitching had left between the scan ports and the old chain ends), was
stopped during hold repair at SS with setup at -129.2 ps after repair; the
final scripts were not run to global route. ``axi_clk_en_q`` still has a
negative window at SS: its input budget counts from the mean arrival,
OpenSTA gives no common-path credit there, and the 5% derates on both
clock paths of about 560 ps exceed its window, which opens only below
about 420 ps of mean insertion at SS. The BUFx2 balance chains slow from
FF to SS by 1.81 times and the tile's insertion by 1.55, which leaves the
branch means from -22.0 to +5.5 ps at FF and from -8.4 to +19.2 ps at SS
against the tile registers.

Global route on the early tile views
------------------------------------

The committed scripts, with two additions, were run from this pass's
stitched top through global route on the tile's early views, at three
threads, in a build of their own (the make chain builds the tree on the
routed tile's views, which did not exist yet):

- The hold stage also repairs the paths from the scan inputs to the chain
  heads, which the functional modes no longer time, because they hold
  ``scan_in`` at 0. The shift constraints cannot be read over the
  functional ones in one session (OpenSTA keeps input delays that
  reference the mean arrival), so the scan inputs get shift's hold budget
  from zero there.
- Global route sets a 320 ps transition limit on every pin before its slew
  repair. The tile views give their pins no limit, and the first run left
  ray bus nets with 2.3 ns of slew and 773 ps of wire delay at the tile
  pins (setup -142.3 ps on ``u_ray_dispatch.g_pair[0].data_n_q[101]`` to
  ``u_tile0``). With the limit, repair found 1,491 slew violations and
  added 3,360 buffers.

::

  balance: balanced, SS tile registers at 551.5 ps, branch means 542.0 to 570.3 ps
  balance: balanced, FF tile registers at 378.2 ps, branch means 357.8 to 386.1 ps
  balance: 1889 delay cells below 259 branch roots
  hold: 3020 hold cells added
  hold: 123 hold cells added on the scan inputs
  hold: hold WNS 12.6 ps at FF
  grt: axi_clk_en_q setup -51.8 ps, hold -40.6 ps at SS
  grt: 295 hold cells added at SS
  grt: setup WNS -88.5 ps, TNS -1067.4 ps, hold WNS -97.7 ps at SS
  Total          6164225       2385300           38.70%             0 /  0 /  0

Global route has no overflow. Setup was repaired to +0.002 ps before the
hold repair at SS and the incremental route after it. The worst setup paths
run from ``node_rsp_data`` to the spine bus registers
(``u_node_rsp_dist.bus_data_q``): the port's 520 ps count from the mean
arrival of 630.7 ps, the bus register's clock arrives earlier, and the
input's wire buffer drives nine loads spread over the north spine, so
230 ps of wire lie between it and the first gate of the bus multiplexer.
The hold miss at SS is ``axi_clk_en_q``, whose window stays about 92 ps
negative. The stages took 134 s (tree), 294 s (balance), 288 s (hold) and
3,915 s (global route).
