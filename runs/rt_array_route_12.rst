rt_array: clamps on a clk edge and the node response stems split
==================================================================

The top's RTL of commit 192306f (30,609 cells) with the isolation clamps
closed from the isolation register in functional mode, laid out again
from placement on the views of the signed-off tile of
runs/rt_tile_route_12.rst, whose stages were all kept by their hashes.

The clamps and the regulator contract
-------------------------------------

The untimed-endpoint check now follows every path from ``rt_pwr_good`` in
the top's functional mode and fails unless each ends at the synchroniser's
first stage. Run by hand on the final database of the previous layout
(runs/rt_array_route_11.rst, clamps straight from the pin)::

  constraint check: rt_array func: rt_pwr_good reaches 5530 endpoints, 5529 of them past the synchroniser's first stage
  constraint check: rt_array func: rt_pwr_good reaches _38862_/B
  constraint check: rt_array func: rt_pwr_good reaches scan_out[0]

The isolation run's regulator now drops VDD_RT a set time after
``rt_pwr_good`` falls (4.2 ns by default), and the supply loss is timed
100 ps after an edge on which ``u_tile3`` or ``u_tile7`` raises
``result_valid``. On the synthesized top of commit 192306f::

  [5891] loss: u_tile3 sends the result of ray 88 as rt_pwr_good falls
  [5894] loss: tiles isolated 3 edges after rt_pwr_good fell, VDD_RT 1
  [5999] loss: the result of ray 88 from u_tile3 left the port
    VDD_RT off 4200 ps after rt_pwr_good: 1 whole results out, 0 cycles with a result no tile sent
  ISOLATION RUN PASS

With ``--supply-hold 0`` the same run fails (two cycles with a result that
no tile sent, 7,200 always-on flops unknown), and with one clock period
(``--supply-hold 1.041667``) it fails too (one such cycle, 4,828 flops
unknown). ``signoff run --only lock,design,bench`` on the top passed all
15 bench items on the new RTL.

The node response stems
-----------------------

The previous layout's routed ECO missed setup at SS on ``node_rsp_data``
into the spine bus register and hold at FF on the same ports into the
response buffer's ``entry_data``. A probe of its ECO database showed the
hold cells ``hold37320`` (BUFx2) and ``hold38300`` (BUFx4) on the port
net of ``node_rsp_data[305]``, ahead of the port buffer that feeds both
the eight entries and the bypass into the bus register. OpenROAD's hold
repair walks the failing path from its start and buffers the first driver
that has a failing load and enough setup slack in the session's corner;
that driver is the port, and the FF session sees far more setup slack than
SS.

The entries miss hold on the routed top by more than this stage's estimate
allowed for. For ``node_rsp_data[304]``, at FF:

.. list-table::
   :header-rows: 1

   * - Database
     - Entry clock
     - Mean arrival (port hold budget)
     - Data from the port
     - Hold slack
   * - Previous tree stage, placement estimate
     - 407.9 ps
     - 368.1 ps
     - 102.8 ps
     - +51.3 ps
   * - Previous routed ECO, extracted
     - 499.3 ps
     - 414.5 ps
     - 77.3 ps
     - -18.8 ps

The hold stage (``flow/hold_array.tcl``) therefore keeps every data input
port net from repair, puts a delay cell at the centre of the registers of
each stem that feeds registers and logic, and repairs ``node_rsp_data``
with 60 ps more hold margin. Trials on the previous tree database (scratch,
3 and 4 threads, same stage otherwise):

.. list-table::
   :header-rows: 1

   * - Register branch
     - Extra margin
     - Hold cells added
   * - BUFx2
     - none
     - 2,244
   * - BUFx2
     - 60 ps
     - 2,750
   * - HB2xp67
     - 60 ps
     - 2,528
   * - HB3xp67
     - 60 ps
     - 2,408
   * - HB4xp67
     - 60 ps
     - 2,365

The first ``make signoff`` (commit ee84a50, BUFx2 branch) split 411 stems
and added 2,646 hold cells; its global route ended in GRT-0116 after 50
extra iterations, with total overflow 250 (M3 125, M5 61, M7 40), 231
gcells in a band at y 470 to 480 um across the spine channel (x 90 to
155 um) beside the response buffer, most of them on spine bus nets to the
tiles. Commit c512e6f starts each branch at an HB4xp67: 411 stems split,
2,254 hold cells and 25 on the scan inputs, hold -3.6 ps at FF in the
stage's report. Its global route reached no overflow after 18 extra
iterations, but the incremental route after the first closing repair
(setup -47.0 ps at SS) ended in GRT-0116. A second global route of the
same database with 20% instead of 25% layer derating had run beside it as
a fallback, and had reached no overflow at 39.2% usage (41.4% at 25%)
when it was stopped. Commit fc26646 holds back a fifth of each layer.

``make signoff NUM_CORES=15`` at commit fc26646 kept the tree stages and
ran the global route again (2,046 s at 10 threads; first route 8 min 55 s
with 19 extra iterations, no overflow)::

  grt: 1738 delay cells after the balance on the global route
  grt: 2280 of 2280 hold stage cells kept through setup repair
  grt: 0 hold cells added at SS
  grt: closing round 1 on setup -9.9 ps, hold 13.3 ps at SS
  grt: closing round 2 on setup -0.7 ps, hold 13.3 ps at SS
  grt: closing round 3 on setup 0.1 ps, hold 13.3 ps at SS
  grt: setup WNS 0.1 ps, TNS 0.0 ps, hold WNS 13.3 ps at SS

The closing rounds converged this time, and hold at SS was met in the
stage with no hold cell added at SS (134 on the previous layout).

Detailed route and routed ECO
-----------------------------

The detailed route took 1,701 s at 10 threads and ended its 20 passes
with 4 violations, all shorts of ``tile_out[410]`` at a pin of
``u_tile1`` (M4 to M6); the ECO's route took that net up again with the
nets at the markers. The routed ECO (4,643 s, two rounds) in the same
run:

.. list-table::
   :header-rows: 1

   * - Session
     - Round 1
     - Round 2
   * - SS, functional edit
     - 44 nets buffered for slew; setup +5.1 ps, hold +7.4 ps
     - setup +5.1 ps, hold +12.9 ps
   * - FF, functional
     - 129 hold endpoints, 134 hold buffers; hold +4.0 ps
     - 6 hold endpoints, 6 hold buffers; hold +4.1 ps
   * - FF and SS, shift
     - setup +831.4 ps and +734.3 ps, hold +3.7 ps and +14.9 ps
     - setup +828.4 ps and +730.2 ps, hold +4.1 ps and +12.9 ps
   * - TT, functional
     - hold +12.6 ps; one clock leaf split (1 of 10 sinks, 61.4 ps)
     - hold +11.4 ps
   * - SS after the hold sessions
     - setup -93.1 ps, repaired to +5.0 ps
     - setup -7.3 ps, repaired to +5.1 ps
   * - Nets routed again
     - 839 (42 min; DRT-1231 once at ``entry_data[1592]$_DFF_P_/D``, its net dropped)
     - 88 (73 min with the extraction)

The routed result, extracted again::

  round 1:
  eco: routed result, setup -39.7 ps and 43 pins over their slew limit at SS
  eco: routed result, hold -2.9 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps
  round 2:
  eco: routed result, setup 0.3 ps and 2 pins over their slew limit at SS
  eco: routed result, hold -12.2 ps at FF
  eco: routed result, 0 register clock pins over 60 ps of slew at TT, worst 43.1 ps

After round 1 the worst setup path ran from ``node_clear_valid`` to the
gate of ``u_node_rsp_dist.u_bus_cg`` and the slew misses were the B inputs
of ``u_iso_tile1``'s clamps (up to 365.4 ps); no ``node_rsp_data`` path
was among the five worst. After round 2 the slew misses are two place
buffers' outputs (325.9 ps and 324.4 ps), and the hold miss is
``hit_ret_data[14]`` through its port buffer into
``u_hit_route.port_data_q[14]`` (-12.2 ps; the round's FF session had read
+4.1 ps as its worst). Against the previous layout:

.. list-table::
   :header-rows: 1

   * - Routed ECO check
     - Previous layout (commit e26b7ba)
     - This layout (commit fc26646)
   * - Setup at SS, round 1 / round 2
     - -82.0 ps / -137.1 ps
     - -39.7 ps / +0.3 ps
   * - Pins over the slew limit at SS
     - 44 / 277
     - 43 / 2
   * - Hold at FF
     - -27.9 ps / -18.8 ps
     - -2.9 ps / -12.2 ps

On the final netlist of that run: the untimed-endpoint check passed in
shift and, with the form of commit cbc3236, in func (``rt_pwr_good``
reaches its first stage and the OR gate of the tile reset's test-mode
override, which the case analysis holds at 1); the first form had failed
the run's func check on that OR gate's input, so ``make signoff`` did not
start the top's sign-off. The reset run and the isolation run passed (one
result left whole after the fall), and the top's scan shift moved 416 of
416 chains 491 cycles correctly.

Sign-off
--------

``make signoff`` at commit cbc3236 kept every stage by its hashes, ran the
untimed-endpoint check (passed in func and shift) and both sign-off runs.
The tile ended in ``SIGNOFF PASS`` again. The top::

  SIGNOFF FAIL rt_array (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical, record
  hold/func/FF fail -0.012192 ns (at least 0), hit_ret_data[14] to u_hit_route.port_data_q[14]$_DFF_P_/D; 1 of 36286 endpoints miss
  hold/shift/FF fail -0.01248 ns (at least 0), hit_ret_data[14] to u_hit_route.port_data_q[14]$_DFF_P_/D; 1 of 36972 endpoints miss
  port_skew/func/SS/clk fail 0.052604 ns (at most 0.052084), axi_clk_en_q$_DFF_P_/CLK at 0.5545, mean 0.6071; 1 of 5492 port registers over
  slew/func/SS fail 2 pins over; worst place27452/Y 0.3259 ns (at most 0.32), place27408/Y 0.3244 ns (at most 0.32)
  levels: rt_tile fail no run of its own has judged this GDS

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous sign-off (commit b8741f1, runs/rt_array_route_9.rst)
     - This revision
   * - Setup, worst at SS
     - -7.2 ps on 1 endpoint
     - +0.3 ps (func and rt_off); shift +730.1 ps
   * - Hold, worst
     - met
     - -12.5 ps at FF on 1 endpoint (shift; func -12.2 ps, TT -5.2 ps); SS met (+3.6 ps)
   * - Pins over the slew limit at SS
     - 3, worst 366.7 ps
     - 2, worst 325.9 ps
   * - Port-register skew at SS
     - 44.3 ps
     - 53.7 ps (rt_off), 52.6 ps (func), against 52.1 ps
   * - Clock skew, latency, clock-pin slew
     -
     - 147.7 ps, 608.2 ps, 43.1 ps
   * - IR drop, DRC, LVS
     - 1.60%, passed, passed
     - 1.63%, 0 violations, passed
   * - Cells placed, cell area, power
     - 10,317 um2, 124.44 mW
     - 49,396, 10,328.7 um2, 15.97 mW (sign-off's activity)

The levels check failed because the tile's own sign-off ran beside the
top's in this ``make signoff``: the top's run started three minutes after
the tile's had emptied its folder. ``signoff run --only levels`` on the
top after the tile's run had ended passed (1 of 1). The Makefile now makes
the top's sign-off wait for the tile's.

The hold miss is one port path (port, port buffer, register); its register
is clocked 33.8 ps after the mean arrival at FF. ``axi_clk_en_q`` ended
30.9 ps ahead of the mean on the global route and 52.6 ps ahead in
sign-off. Neither was repaired in this session.

``make power-figures`` on the final databases: rt_array idle 3.742 mW of
23.189 mW at TT (16.1%, against 15%), rt_tile 0.3%.

The figures that follow the top's sign-off in ``make signoff`` ran on the
same databases: ``make flat-timing`` (func setup +0.3 ps at SS, hold
-0.9 ps at SS and -14.1 ps at FF; 223 of 2,208 tile port groups past the
20 ps bound of the boundary comparison, worst 50.6 ps) failed as a
figure, ``make clock-report`` passed (clk at FF 439.8 ps mean, 103.1 ps
of spread over 92,891 registers), and ``make layout-figures`` passed at
both levels.

doc/images/rt_array_route.png is drawn from this run's final database and
doc/images/rt_array_place.png from its placement (``make
route-image-array``, ``make image-array``, scaled to 500 pixels); the
tile's pictures are unchanged, since its databases are.
