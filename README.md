# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile routed after its routed ECO on this revision's build rebuilt from an empty folder (runs/rt_array_route_13.rst, SIGNOFF PASS), signal wires on M2 to M5, made by flow/route_image.tcl on that final database and scaled to 500 pixels](doc/images/rt_tile_route.png)

doc/images/rt_array_route.png is the top's final database from the
rebuild at commit 640e3f8 (runs/rt_array_route_13.rst, three ECO rounds, no
sign-off yet), and doc/images/rt_array_place.png its placement, drawn by
flow/route_image.tcl and flow/place_image.tcl with the tiles as their
abstracts and scaled to 500 pixels.

`rt_tile` is signed off at this revision: `signoff run signoff/rt_tile.toml`
ended in `SIGNOFF PASS` on the repaired RTL and shift constraints, alone at
commit 8b88e27 and inside `make signoff` at commits e26b7ba, 192306f,
c512e6f, fc26646 and cbc3236 with the same database (runs/rt_tile_route_12.rst,
tile netlist of commit 107512f, byte for byte the same since). Rebuilt from
an empty folder in `make signoff` at commit 640e3f8, it read the same
figures and ended in `SIGNOFF PASS` again (runs/rt_array_route_13.rst). The top,
`rt_array`, is not signed off at this revision. Commit 92ba322 changed the
top's RTL (a ray already taken finishes through DRAIN and a DISPATCH_EN
clear) and the shift constraints of both levels, and commit 192306f closes
the isolation clamps on a `clk` edge from the synchronised `rt_pwr_good`
in functional mode, with the regulator keeping VDD_RT in range for 4.2 ns
after `rt_pwr_good` falls (Protea-RTT integration guide, Power sequence).
The top was laid out again on that RTL in `make signoff` at commit fc26646
and its sign-off ran at commit cbc3236 (runs/rt_array_route_12.rst): it
ended in `SIGNOFF FAIL` with setup met (+0.3 ps at SS), hold 12.5 ps short
at FF on one port path, 2 pins over the slew limit (worst 325.9 ps), the
port-register skew of `axi_clk_en_q` 1.6 ps over its 52.1 ps bound, and
the levels check run while the tile's own run was still going (it passes
on its own). The top's routed ECO has since been given steps aimed at
these misses (`flow/eco_array.tcl`): a third round, 8 ps of hold margin
after the first, and a step that moves `axi_clk_en_q`'s clock back toward
the mean. The rebuild at commit 640e3f8 repeated the top's tree, global
route and detailed route. In its routed ECO the new step moved
`axi_clk_en_q` from 51.2 ps to 35.6 ps ahead of the mean, but the second
round's routed check read setup -14.2 ps, the same 2 slew pins and hold
-6.9 ps at FF (again a `hit_ret_data` port path), and the third round's
setup +6.0 ps, the same 2 slew pins and hold -5.4 ps at FF (shift
-5.7 ps). The layout was finished to GDS, but the top has no sign-off on
it, so the figures of the sign-off at commit cbc3236 stand in
`signoff/pending` (runs/rt_array_route_13.rst).
Every known miss is listed in `signoff/pending` with its figure and cause.

## State of this revision

Figures in this section come from the runs named.

- The rebuild from an empty folder (runs/rt_array_route_13.rst,
  `make signoff NUM_CORES=15`, commits 75153c9 and 640e3f8): the routed
  ECO now starts each round's drop list from `flow/eco_drop_pins.txt`, so
  the tile's ECO routed once (4,847 s) instead of stopping on DRT-1231
  first; the tile's views were ready 4 hours 5 minutes after the start,
  and its sign-off passed with the figures of runs/rt_tile_route_12.rst.
  The top's tree stages and global route gave the figures of
  runs/rt_array_route_12.rst (setup +0.1 ps and hold +13.3 ps at SS, no
  overflow). The top's new ECO step for `axi_clk_en_q` and its routed
  checks were run on a scratch copy of the top's tree database, where
  they moved the clock from -122.6 ps to -35.2 ps of the mean. On the
  routed top the step moved it from -51.2 ps to -35.6 ps; the ECO's second
  round read setup -14.2 ps, 2 slew pins (the drivers `place27452` and
  `place27408`, which the ECO's slew mend does not reach) and hold
  -6.9 ps at FF, where the routed `hit_ret_data` paths came out 15 ps
  below the FF session's figure despite 8 ps of margin. The third round
  read setup +6.0 ps, the same 2 slew pins and hold -5.4 ps at FF, and
  the layout was finished to GDS; its views, own runs, sign-off and
  figures did not run. After the build, a `make route-image-tile` reran
  and was stopped in the tile's ECO stage, which deleted the tile's
  `6_eco.odb`; its final databases stand, and the next `make` reruns
  that stage.

- The clamp change and its checks (runs/rt_array_route_12.rst): the
  untimed-endpoint check now fails unless every path from `rt_pwr_good`
  in the top's functional mode ends at the synchroniser's first stage; on
  the previous layout's final database it found 5,529 endpoints past it.
  The isolation run drops VDD_RT 4.2 ns after `rt_pwr_good` falls, with a
  tile's result in the cycle of the fall, and requires every result after
  the fall to be one that a tile sent; it passes on the synthesized top of
  commit 192306f and fails with VDD_RT dropped at the fall or one period
  after it. The bench's 15 items pass on the new RTL (`signoff run --only
  lock,design,bench` at commit 192306f).
- The top's node response stems (runs/rt_array_route_12.rst): the
  previous layout's misses came from hold cells that the hold repair put
  on the port net of each `node_rsp_data` bit, ahead of the port buffer
  that feeds both the response buffer's entries (short of hold at FF) and
  the bypass into the spine bus register (short of setup at SS). The top's
  hold stage now keeps the data input port nets from repair, starts the
  entries' branch of each such stem at an HB4xp67 delay cell (411 stems),
  and repairs `node_rsp_data` with 60 ps more hold margin, since the
  routed entries' clock came out 45 ps later against the mean arrival than
  the estimate. The global route then holds back a fifth of each layer
  instead of a quarter (the spine channel beside the response buffer
  overflowed once and stopped an incremental route once), and in `make
  signoff` at commit fc26646 it ended at setup +0.1 ps and hold +13.3 ps
  at SS with no overflow. Its routed ECO's own check, on the second
  round, read setup +0.3 ps and 2 pins over the slew limit (worst
  325.9 ps) at SS and hold -12.2 ps at FF on one port path
  (`hit_ret_data[14]`), against -137.1 ps, 277 pins and -18.8 ps on the
  previous layout. On its final netlist the untimed-endpoint check, the
  reset run, the isolation run and the top's scan shift (416 of 416
  chains) passed. The top's sign-off on that database (commit cbc3236)
  met setup in every mode (+0.3 ps at SS), missed hold by 12.5 ps at FF
  on that one path (met at SS, +3.6 ps), had 2 pins over the slew limit
  and port-register skew of 53.7 ps against 52.1 ps on `axi_clk_en_q`;
  DRC (0 violations), LVS, IR drop (1.63%), equivalence, the gate-level
  bench and the rest passed. Its idle power is 16.1% of full load at TT.
- The held-ray repair and its tests: the bench's new drain cases fail on
  the RTL of commit 6cf1bcc and pass on this revision, and all twelve
  bench runs pass
  (runs/repairs_1.rst). The untimed-endpoint check
  (`make constraint-check-tile`, `constraint-check-array`) finds 10,565
  endpoints untimed in shift on the placed tile and 27,837 on the top with
  the old shift constraints, and none with the new ones.
- CI from a fresh clone with an empty HOME on three cores (commit
  ca908e1, 2,701 s): 13 of 14 steps passed. The early check of the top
  failed on a shift case analysis that matched nothing in the synthesized
  netlist, and passed once the constraint was guarded (commit 060df87);
  the mutant scores stayed at 29 of 30 and 17 of 20 (rt_array) and 27 of
  30 and 17 of 20 (rt_tile). At commit 0d1ac3a `.ci/run` from a fresh
  clone passed all 14 steps in 2,054 s on four cores (row ci_3 of
  runs/runs.csv).
- The tile on this revision (runs/rt_tile_route_11.rst, then
  runs/rt_tile_route_12.rst): the netlist is byte for byte that of the
  previous build; its detailed route took 8,992 s at 14 threads. The first
  routed ECO split a clock leaf badly and sign-off failed on one clock pin
  (74.6 ps of slew at TT against 60 ps); with the split mended (commit
  5123919) the ECO ran again (5,432 s) and sign-off ended in `SIGNOFF
  PASS`: setup +9.1 ps at SS, hold +3.9 ps at FF, shift hold +9.7 ps at SS
  and +3.9 ps at FF with the clock through the gates, clock-pin slew
  43.4 ps at TT.
- The top's previous layout, on the RTL of commit 741e5dc
  (runs/rt_array_route_10.rst, runs/rt_array_route_11.rst): with the
  global route's closing rounds and the scan enable built as a tree of
  clusters in the tree stage (commit e26b7ba; placement had buffered
  `scan_en` into a chain of over a hundred buffers, -4,293.5 ps of shift
  setup at SS), its routed ECO read setup -82.0 ps and then -137.1 ps at
  SS with 277 pins over the slew limit, and hold -18.8 ps at FF, all on
  the node response stems above. It had no sign-off run.
- The top's previous build (RTL of commit 3cab58f, flow of commit b8741f1,
  runs/rt_array_route_9.rst) ended in `SIGNOFF FAIL` with setup -7.2 ps on
  one endpoint at SS and 3 pins over the slew limit, hold met, port skew
  44.3 ps, DRC and LVS passing.
- `make handoff` gathers both levels' views, netlists, SPEF, SDC per mode,
  the UPF and the run reports with a manifest, and `doc/integration.rst` is
  the integrator's guide.

## Targets and measured results

The tile's figures come from its `SIGNOFF PASS` run on this revision
(runs/rt_tile_route_12.rst) unless a row names another run. The top's
timing, clock, IR and idle-power figures come from its sign-off and
figures in `make signoff` at commit cbc3236 on this revision
(runs/rt_array_route_12.rst, `SIGNOFF FAIL`); rows that name an older run
(runs/rt_array_route_2.rst, runs/rt_array_route_8.rst) come from builds
whose databases do not exist now.
Timing is sign-off's: extracted parasitics, each corner on its own, 5%
derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS | rt_tile +9.1 ps (sign-off, met); rt_array +0.3 ps at SS in every mode (sign-off at commit cbc3236, met); flat +0.3 ps at SS, hold flat -0.9 ps at SS and -14.1 ps at FF | runs/rt_tile_route_12.rst, runs/rt_array_route_12.rst |
| Hold | no miss, 8 ps uncertainty | rt_tile +3.9 ps at FF, shift +3.9 ps at FF with the clock through the gates (sign-off, met); rt_array -12.5 ps at FF on 1 endpoint in shift, -12.2 ps in func, +3.6 ps at SS (sign-off at commit cbc3236, missed) | as above |
| Tile utilization | at most 58%, routed | 57.0% routed (54.4% placed, 49.0% sized), 8,340.7 um2 of cells in 14,744.2 um2 of core, met | sign-off, runs/rt_tile_route_12.rst |
| Clock trees | insertion and skew per level | rt_tile 285.2 ps mean at SS, skew 93.8 ps, port registers 43.8 ps against 52.1 ps, clock-pin slew 43.4 ps at TT; rt_array 608.2 ps mean at SS, skew 147.7 ps, port registers 53.7 ps against 52.1 ps (missed, on `axi_clk_en_q` alone), clock-pin slew 43.1 ps | runs/rt_tile_route_12.rst, runs/rt_array_route_12.rst |
| Node port throughput | at least 90 per 100 cycles | 97.7 | testbench `+test=workload` in the tile's sign-off run, runs/rt_tile_route_12.rst |
| Node response to child-hit mask | at most 10 cycles, without contention | 10: 2 cycles from the port to the tile input register for 57 of 60 nodes (3 for the 3 that waited in the response buffer), then the tile's eight box-test stages of the interface's response timing | `tests/unit/run_array_dev.sh latency` on the RTL of commit 3cab58f, run at commit 25d73aa |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.23%; rt_array 1.63%, at a power that most likely left the tiles out (see the open list) | runs/rt_tile_route_12.rst, runs/rt_array_route_12.rst |
| SLVT share | at most 32% | rt_tile 8.8% routed; rt_array 2.0% (previous outline) | `make layout-figures` for the tile on the previous build (runs/rt_tile_signoff_4.rst), runs/rt_array_route_2.rst |
| Idle power | at most 15% of full load at TT | rt_tile 0.3%; rt_array 16.1% (missed) | `make power-figures` on the final databases of `make signoff` at commit cbc3236, runs/rt_array_route_12.rst |
| Coverage | 90% of lines and branches | rt_tile 100% and 100% (99.1% of branches by the tile's own bench alone), rt_array 100% and 99.8% | runs/rt_tile_route_7.rst, runs/checks_3.rst |
| Mutants | 26 of 30, 14 of 20 in control | rt_tile 27 and 17, rt_array 29 and 17 | runs/rt_tile_route_12.rst, runs/rtl_changes.rst |
| Cells | about 239,000 | 374,846 synthesized | "Size" in the specification |

## What is closed and what is open

Closed:
- Specification, interface, design review and integration guide
  (`doc/`), the reference model with its unit tests and case vectors.
- The full RTL at both levels, the rt_array testbench (twelve runs) and the
  box bench (seven runs), coverage at both levels. The drain run counts
  the root requests that the cache model holds back, so it drops the
  supply with six requests outstanding at every seed (runs/checks_3.rst).
- Constraints for every mode, the UPF, and the flow from synthesis to GDS,
  views and hand-off driven by make, with a routed ECO and a route repair
  stage in the chain.
- The top's own testbench alone catches 93.3% of mutants and 75.0% in
  control logic, above the release bars of 85% and 70%, with a box-vector
  pass through all eight tiles and held node answers across a supply loss
  (runs/rt_array_mutants_1.rst). Gate-level runs of the new checks come
  with the top's next sign-off run.
- The project's own scripts, each seen to fail on a bad input: floorplan and
  scan checks, scan shift, reset and isolation runs, power and layout
  figures, flat timing with the tile-boundary comparison, clock report,
  hand-off manifest.

Open, each with a row in `signoff/pending` where sign-off or a project
script judges it:
- rt_array on this revision (sign-off at commit cbc3236,
  runs/rt_array_route_12.rst): hold -12.5 ps at FF on `hit_ret_data[14]`
  into `u_hit_route.port_data_q[14]` (one endpoint, all three modes), 2
  pins over the slew limit at SS (worst 325.9 ps), and port-register skew
  53.7 ps against 52.1 ps on `axi_clk_en_q`, whose clock the global route
  moves to share its setup and hold window and which the detailed route
  and ECO moved a further 21.7 ps. A third repair of these on the routed
  database was not tried in this revision. The levels check failed only
  because the tile's sign-off ran beside the top's; the Makefile now
  orders them.
- The top's recorded figures in `runs/signoff.csv` are still the previous
  outline's (the `record` row); this revision's sign-off ran without
  `--record`.
- Flat timing on this revision's final databases (`make signoff` at
  commit cbc3236, runs/rt_array_route_12.rst): func setup +0.3 ps at SS,
  hold -0.9 ps at SS and -14.1 ps at FF. The tile-boundary comparison
  fails on 223 of 2,208 port groups, by at most 50.6 ps (setup, `scan_in`
  in shift) and 36.4 ps (hold) against the 20 ps bound.
- Idle power of the top: 16.1% against 15% on this revision's final databases.
- The top's own Liberty views for the hand-off are still one model a
  corner, taken at zero input transition with the latest clock-to-output
  only, and they hold 705 combinational arcs (from `rt_pwr_good` and
  `test_mode`) that the tile's table merge does not yet handle.
- `make signoff` has not run end to end in one session. From an empty
  folder the tile's views were ready after 4 hours 5 minutes
  (runs/rt_array_route_13.rst: detailed route 8,144 s, routed ECO
  4,847 s), and the top's tree and global route took 40 minutes more; its
  detailed route took 1,701 s and its two-round ECO 4,643 s on
  runs/rt_array_route_12.rst, and a third round or the sign-off run
  (about 45 minutes) puts the whole past six hours. Release 1.0 is not cut, since the top does not pass
  sign-off.
- Cell count about 375,000 against the planned 239,000.
- The top's sign-off at commit cbc3236 gave 15.97 mW at TT, about the
  power of the top's own cells, where the previous layout's run read
  124.44 mW with the tiles at their own runs' power
  (runs/rt_array_route_9.rst). The tile's sign-off had not finished when
  the top's run read it, so the tiles' power was most likely left out of
  that figure and of its IR drop (1.63%), whose VDD_RT and VSS drops may
  then be too low. The next top sign-off, which now waits for the tile's,
  gives the figure again.
- Weaknesses of the project's own runs: the isolation run simulates with
  no gate delays, so it cannot show a clamp closing partway through a
  transfer, and the clamp path's timing rests on the constraint check and
  static timing; it ends in OFF and never switches the tiles on again
  after the supply loss. The gate-level benches `rt_gate_array_check`,
  `rt_gate_cache`, `rt_gate_triangle` and `rt_tile_reset_tb` can print
  one failing check's message for another when two fail in the same
  cycle (their error counts are right).

## RTL freeze

The RTL is frozen at commit 18d40a6, the last RTL change (the top passed only
40 of each tile's 44 scan inputs). From here on every RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in `runs/rtl_changes.rst`. Nine have been made since: commit 8d639f9
arms the reset-length check of `rt_reset_ctrl`; commits 7ab03fe and a4e9444
arm the tile units' checks after four cycles of reset, which stopped the
top's gate-level run; commit 971ebb3 drives the first merge stages'
constant tile-number bits as constants, which the RTL check found
different; commit 3cab58f takes the enables of the dispatch's and the
node response path's clock gates from registers, which the top's setup
miss at the dispatch gate called for; and commit 107512f keeps the tile
units' checks off while `scan_en` is high, which the top's gate-level run
stopped on during the bench's scan shift; and commit 92ba322 lets a ray
already taken finish through DRAIN and a DISPATCH_EN clear, and closes the
isolation clamps straight from `rt_pwr_good`, which the bench's drain cases
and the isolation run's supply loss in traffic failed on
(runs/repairs_1.rst); and commit 741e5dc lets the drain read a copy of
`dispatch_allowed` of its own instead of `ray_in_ready`, whose register
the first form had pulled away from its port (setup -67.7 ps at the top's
global route, runs/rt_array_route_10.rst); and commit 192306f closes the
isolation clamps on a `clk` edge from the synchronised `rt_pwr_good` again
in functional mode, since clamps closed from the pin between edges could
let one tile transfer be taken half clamped (runs/rt_array_route_12.rst).

## Using the repository

You need the tools of the chip machine image: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME`, and the project's sign-off command `signoff`.
The layout pictures also need `xvfb-run` (Debian's xvfb package), which
the machine image does not carry. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, model tests, synthesis of both levels, `rt_tile` through placement with its floorplan and scan checks, tile views and the early sign-off run of both levels |
| `make signoff` | Both levels to GDS with the hand-off views, `signoff` on both, and every project script, in one parallel make; hours |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC per mode, UPF and the run reports in `build/handoff/`, with a manifest of command and commit |
| `make final-views-tile`, `make finish-array` | One level through routing, one checkpoint per stage in `build/LEVEL/` |
| `make scan-shift-tile`, `make scan-shift-array` | Shift a pattern through every chain of the routed netlists |
| `make reset-run`, `make isolation-run` | The four-state reset and isolation runs in Icarus |
| `make constraint-check-tile`, `make constraint-check-array` | Unclocked registers and unconstrained endpoints of one level in func and shift; each level's sign-off waits for it |
| `make power-figures`, `make layout-figures`, `make flat-timing`, `make clock-report` | Idle and full-load power, SLVT share and utilization, flat timing across the hierarchy, and insertion delay and skew |
| `make vectors`, `make model-test` | Rewrite `tests/cases/` from the model, and run the unit tests of the model and of the flow's SPEF merge |
| `tb/run_bench.sh` | The rt_array testbench, all twelve runs |

`build/` is a scratch folder. Each stage stores a hash of its inputs and
reruns only when their content changes.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rt_pkg.sv` holds every size |
| `tb/`, `tests/` | Testbenches, the gate-level benches of the reset and isolation runs, developer unit benches, case vectors |
| `model/` | Python reference model and case writer |
| `constraints/` | SDC by level and mode, and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Floorplan and scan check, scan shift, reset and isolation runs, power, layout and timing figures |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, sign-off record and run records |
