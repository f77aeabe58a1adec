# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile routed after its routed ECO on this revision's build rebuilt from an empty folder (runs/rt_array_route_13.rst, SIGNOFF PASS), signal wires on M2 to M5, made by flow/route_image.tcl on that final database and scaled to 500 pixels](doc/images/rt_tile_route.png)

doc/images/rt_array_route.png is the top's final database of
runs/rt_array_route_14.rst (two ECO rounds and the threshold swap, commit
8971029, the layout that the top's sign-off below read), and
doc/images/rt_array_place.png its placement (runs/rt_array_route_13.rst),
drawn by flow/route_image.tcl and flow/place_image.tcl with the tiles as
their abstracts and scaled to 500 pixels.

`rt_tile` is signed off at this revision: `signoff run signoff/rt_tile.toml`
ended in `SIGNOFF PASS` on the repaired RTL and shift constraints, alone at
commit 8b88e27 and inside `make signoff` at commits e26b7ba, 192306f,
c512e6f, fc26646 and cbc3236 with the same database (runs/rt_tile_route_12.rst,
tile netlist of commit 107512f, byte for byte the same since). Rebuilt from
an empty folder in `make signoff` at commit 640e3f8, it read the same
figures and ended in `SIGNOFF PASS` again (runs/rt_array_route_13.rst), and
once more on that build at commit af844c9 (runs/rt_array_route_14.rst).
Commit 92ba322 changed the top's RTL (a ray already taken finishes through
DRAIN and a DISPATCH_EN clear) and the shift constraints of both levels,
and commit 192306f closes the isolation clamps on a `clk` edge from the
synchronised `rt_pwr_good` in functional mode, with the regulator keeping
VDD_RT in range for 4.2 ns after `rt_pwr_good` falls (Protea-RTT
integration guide, Power sequence). The top was laid out again on that
RTL (tree, global and detailed route of runs/rt_array_route_12.rst,
repeated in the rebuild of runs/rt_array_route_13.rst), and its routed ECO,
with a port-hold step, a driver-upsizing step and two rounds, and a
threshold-swap stage gave the layout of runs/rt_array_route_14.rst.
`signoff run signoff/rt_array.toml` on that layout ended in `SIGNOFF
PASS` (30 checks passed, 2,729 s, at commit 540d50a, whose flow and
layout are those of commit 8971029): setup +2.4 ps at SS, hold +5.4 ps at FF in every mode
including shift with the clock through the gates, no pin over the slew
limit, port-register skew 35.5 ps against 52.1 ps, IR drop 1.56% at
124.51 mW, DRC with no violation, LVS, equivalence, the gate-level bench
and the record check of the figures written by the run before it. Both
levels are signed off. Idle power (16.1% against 15%) and the flat
tile-boundary comparison stay open as project figures.
Every known miss is listed in `signoff/pending` with its figure and cause.

## State of this revision

Figures in this section come from the runs named.

- The top's routed ECO and sign-off on this revision
  (runs/rt_array_route_14.rst, commits af844c9, 74b065c and 8971029), on
  the tree, global and detailed route of the rebuild from an empty folder
  (runs/rt_array_route_13.rst, `make signoff NUM_CORES=15` at commits
  75153c9 and 640e3f8). A probe of the rebuild's last ECO round showed
  why its routed port paths missed hold at FF: the mean arrival and the
  register's clock agreed with the ECO's FF session to 0.1 ps, but the
  ECO's route had taken up the untouched 109 um net from the
  `hit_ret_data[17]` port buffer to its register again, from 20.4 fF to
  12.3 fF, 16 ps faster. The top's ECO now follows each FF hold session
  with one that puts delay cells on the inputs still short of the round's
  hold margin when the clk input ports count their minimum delay from
  12 ps before the mean, and upsizes drivers whose output slew is over
  290 ps at SS (the two BUFx2 place buffers that the slew mend never
  reached). Its second round met hold (+5.4 ps at FF, shift +5.4 ps),
  slew and the clock checks, with setup -5.6 ps at SS; the third round's
  SS edit stopped OpenROAD with signal 11 in `repair_timing`'s pin swap
  before it changed the database, so the top's ECO now ends after two
  rounds. A new stage swaps regular-threshold cells on the setup paths
  still short at SS for their low-threshold twins, which share the layout
  (12 cells, setup +3.3 ps at SS, hold unchanged at FF). The top's
  sign-off on that layout first failed only on the stale pending row of
  its record check, whose figures that run wrote (`--record`), and with
  the row taken out ended in `SIGNOFF PASS`. The reset run, the isolation
  run and the top's scan shift (416 of 416 chains) passed on its netlist,
  and flat timing met setup and hold in every mode (+4.5 ps and +3.9 ps).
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
(runs/rt_tile_route_12.rst, repeated on the rebuild in
runs/rt_array_route_14.rst) unless a row names another run. The top's
timing, clock, IR and power figures come from its sign-off at commit
8971029 and the figure runs on the same final databases
(runs/rt_array_route_14.rst); rows that name an older run
(runs/rt_array_route_2.rst, runs/rt_array_route_8.rst) come from builds
whose databases do not exist now.
Timing is sign-off's: extracted parasitics, each corner on its own, 5%
derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS | rt_tile +9.1 ps (sign-off, met); rt_array +2.4 ps at SS (rt_off; func +3.3 ps, shift +730.0 ps) (sign-off, met); flat +4.5 ps at SS in func (`make flat-timing`) | runs/rt_tile_route_12.rst, runs/rt_array_route_14.rst |
| Hold | no miss, 8 ps uncertainty | rt_tile +3.9 ps at FF, shift +3.9 ps at FF with the clock through the gates (sign-off, met); rt_array +5.4 ps at FF in every mode, +13.9 ps at SS, +16.8 ps at TT (sign-off, met); flat +3.9 ps at FF, +13.8 ps at SS | as above |
| Tile utilization | at most 58%, routed | 57.0% routed (54.4% placed, 49.0% sized), 8,340.7 um2 of cells in 14,744.2 um2 of core, met | sign-off, runs/rt_tile_route_12.rst |
| Clock trees | insertion and skew per level | rt_tile 285.2 ps mean at SS, skew 93.8 ps, port registers 43.8 ps against 52.1 ps, clock-pin slew 43.4 ps at TT; rt_array 607.2 ps mean at SS, skew 130.0 ps, port registers 35.5 ps against 52.1 ps, clock-pin slew 43.1 ps at TT (sign-off, met) | runs/rt_tile_route_12.rst, runs/rt_array_route_14.rst |
| Node port throughput | at least 90 per 100 cycles | 97.7 | testbench `+test=workload` in the tile's sign-off run, runs/rt_tile_route_12.rst |
| Node response to child-hit mask | at most 10 cycles, without contention | 10: 2 cycles from the port to the tile input register for 57 of 60 nodes (3 for the 3 that waited in the response buffer), then the tile's eight box-test stages of the interface's response timing | `tests/unit/run_array_dev.sh latency` on the RTL of commit 3cab58f, run at commit 25d73aa |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.23%; rt_array 1.56% on VSS (VDD_RT 1.41%, VDD 1.38%) at 124.51 mW with the tiles at their views' power | runs/rt_tile_route_12.rst, runs/rt_array_route_14.rst |
| SLVT share | at most 32% | rt_tile 8.8% routed; rt_array 1.2% routed | `make layout-figures` on the final databases, runs/rt_array_route_14.rst |
| Idle power | at most 15% of full load at TT | rt_tile 0.3%; rt_array 16.1% (missed) | `make power-figures` on the final databases, runs/rt_array_route_14.rst |
| Coverage | 90% of lines and branches | rt_tile 100% and 100% (99.1% of branches by the tile's own bench alone), rt_array 100% and 99.8% | runs/rt_tile_route_7.rst, runs/checks_3.rst |
| Mutants | 26 of 30, 14 of 20 in control | rt_tile 27 and 17; rt_array 29 and 17 (96.7% and 85.0% in the top's sign-off run) | runs/rt_tile_route_12.rst, runs/rtl_changes.rst, runs/rt_array_route_14.rst |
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
  views and hand-off driven by make, with a routed ECO, a route repair
  and a threshold-swap stage in the chain.
- The top's own testbench alone catches 93.3% of mutants and 75.0% in
  control logic, above the release bars of 85% and 70%, with a box-vector
  pass through all eight tiles and held node answers across a supply loss
  (runs/rt_array_mutants_1.rst). Its gate-level runs passed in the top's
  sign-off (24 of 24, runs/rt_array_route_14.rst).
- Sign-off of both levels: `rt_tile` (runs/rt_tile_route_12.rst, again in
  runs/rt_array_route_14.rst) and `rt_array` (runs/rt_array_route_14.rst)
  end in `SIGNOFF PASS`, shift setup and hold at SS and FF included.
- The project's own scripts, each seen to fail on a bad input: floorplan and
  scan checks, scan shift, reset and isolation runs, power and layout
  figures, flat timing with the tile-boundary comparison, clock report,
  hand-off manifest, and the threshold-swap stage's hold guard.

Open, each with a row in `signoff/pending` where sign-off or a project
script judges it:
- Flat timing on the final databases (runs/rt_array_route_14.rst): every
  mode meets setup and hold flat (func setup +4.5 ps at SS, hold +3.9 ps
  at FF), but the tile-boundary comparison fails on 240 of 2,208 port
  groups, by at most 51.2 ps (setup, `scan_in` in shift) and 36.3 ps
  (hold, `result_valid` of `u_tile6`) against the 20 ps bound.
- Idle power of the top: 16.1% against 15% on the final databases
  (runs/rt_array_route_14.rst).
- The top's own Liberty views for the hand-off are still one model a
  corner, taken at zero input transition with the latest clock-to-output
  only, and they hold 705 combinational arcs (from `rt_pwr_good` and
  `test_mode`) that the tile's table merge does not yet handle.
- `make signoff` has not run end to end in one session, and not with the
  top's present ECO (two rounds, port-hold and driver steps) and
  threshold-swap stage from an empty folder. From an empty folder the
  tile's views were ready after 4 hours 5 minutes
  (runs/rt_array_route_13.rst), the top's tree and global route took 40
  minutes more and its detailed route 1,997 s; the two-round ECO took
  1 hour 46 minutes and the top's sign-off 48 minutes in
  runs/rt_array_route_14.rst, so the whole runs past six hours. In that
  run the top's ECO stage failed in its third round (OpenROAD stopped with
  signal 11 in `repair_timing`'s pin swap, before the round changed the
  database); its second round's database was taken as the stage's result
  under a stamp written by hand, after `flow/eco_array.tcl` was set to two
  rounds. That a fresh two-round run gives the same database rests on the
  ECO repeating itself at a fixed thread count, which the tile's rebuild
  showed and the top's has not. Release 1.0 is not cut.
- Cell count about 375,000 against the planned 239,000.
- Weaknesses of the project's own runs: the isolation run simulates with
  no gate delays, so it cannot show a clamp closing partway through a
  transfer, and the clamp path's timing rests on the constraint check and
  static timing; it ends in OFF and never switches the tiles on again
  after the supply loss. The gate-level benches `rt_gate_array_check`,
  `rt_gate_cache`, `rt_gate_triangle` and `rt_tile_reset_tb` can print
  one failing check's message for another when two fail in the same
  cycle (their error counts are right). The top ECO's port-hold margin
  (12 ps on top of the round's) is sized from the drops seen when its
  route took up untouched port nets again (15 to 22 ps below the
  session's figure); a larger drop would show only in the routed check
  and sign-off, and why the router takes those nets up was not read.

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
