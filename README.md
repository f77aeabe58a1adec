# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile signed off: routed on the 58% outline after the routed ECO and the route repair (runs/rt_tile_route_7.rst, tile netlist of commit a4e9444), signal wires on M2 to M5, made by flow/route_image.tcl on that final database and scaled to 500 pixels](doc/images/rt_tile_route.png)

doc/images/rt_array_route.png is the top's first detailed route on this
outline, a development build without routed ECO (runs/rt_array_route_6.rst),
drawn by flow/route_image.tcl with the tiles as their abstracts.
doc/images/rt_array_place.png is the top placed on the early abstract of
the rebuilt tile (runs/rt_array_route_5.rst).

`rt_tile` is **signed off**: its whole `signoff` run ends in `SIGNOFF PASS`
(runs/rt_tile_route_7.rst). `rt_array`, and so the design, is **not signed
off**. Every known miss is listed in `signoff/pending` with its figure and
cause, and the list below says what is closed and what is open.

## State of this revision

Figures in this section come from the runs named, on the tile netlist of
commit a4e9444 and the top netlist of commit 3cab58f.

- The tile passes sign-off (runs/rt_tile_route_7.rst): `signoff run
  signoff/rt_tile.toml --record` ends in `SIGNOFF PASS` with 27 groups
  passed, setup +7.4 ps and hold +3.1 ps in every mode and corner. The
  short to VDD that the routed ECO left is routed again by a new route
  repair stage after the ECO (flow/route_repair.tcl, 129 min), which
  unroutes the nets at the ECO's markers and on its drop list. The shift
  simulation of every chain on the final netlist passes (44 of 44).
- The tile itself was rebuilt from an empty build folder on the flow of
  commit b7caf71 (runs/rt_tile_route_6.rst). Scan chains stay within one
  clock gate's leaves (110 hops between gates instead of 5,975), the tree
  stage adds 440 hold cells instead of 2,728, and the routed tile holds
  56.9% of its core against the 58% target. The detailed route took
  2 h 9 min and the routed ECO 2 h 6 min, both at 12 threads.
- The previous tile build (runs/rt_tile_route_5.rst) passed 25 sign-off
  groups after its ECO, with slack open on two scan outputs (-69.2 ps) and
  one register (-5.0 ps at FF); the ECO's slew repair had used hold delay
  cells as wire buffers, which flow/eco.tcl no longer allows.
- The routed ECO is in the make chain at both levels: finish reads the
  ECO's database. It buffers slew, repairs setup and hold in the functional
  mode and hold in shift, relieves clock leaves over 57 ps at TT, and routes
  again only the nets it touched and the nets at any marker the route left.
  It skips the router when every net keeps its wires. The route repair
  stage follows it and routes again the nets at the ECO's own markers.
  Both are proven on a whole run of the tile; at the top the ECO stops (below).
- The top now balances its clock branches again on the global route's
  parasitics, before setup and hold repair (runs/rt_array_route_6.rst).
  On the routed tile's views the branch means spread from 517 to 688 ps
  against the tile registers' 579 ps at SS on the global route, and from
  568 to 608 ps after the balance; hold repair at SS then found 88
  endpoints instead of 2,867. In a development build the top was routed on
  this outline for the first time (38 min at 8 threads, 4 markers at one
  spot on a tile's east edge, none at the west-edge pins) and run through
  `signoff` without a routed ECO: setup -77.2 ps and hold -28.0 ps at SS,
  hold -25.9 ps at FF on 141 endpoints, one short at the router's four
  markers (every other routing and LVS item passes), slew over the limit on
  73 pins, and the power-fault gate-level test stopped in test mode on a
  tile RTL check. DRC (on the deck's 338 drawn windows), the RTL check,
  equivalence, IR, coverage, bench, structure and levels pass; 20 groups
  pass in all. The shift run passes on every one of the top's 416 chains.
  The routed ECO stops at the top, because the top's AXI budgets count
  from a reference pin on `clk_axi` and the shift mode's constraints
  cannot follow in the same session.
- The top's idle power on that layout is 15.7% of full load at TT against
  15% (25.4% on the previous layout), with the gates ahead of their delay
  chains.
- `make handoff` gathers both levels' views, netlists, SPEF, SDC per mode,
  the UPF and the run reports with a manifest, and `doc/integration.rst` is
  the integrator's guide.
- Flat timing compares every tile port's slack with the top timed on the
  tile's Liberty view and fails past 20 ps (setup) or 25 ps (hold).

## Targets and measured results

The tile's figures come from its whole sign-off run, which ends in
`SIGNOFF PASS` (runs/rt_tile_route_7.rst). The top's come from a whole
sign-off run on its first route of this outline, a development build
without routed ECO (runs/rt_array_route_6.rst, flow of commit 1a792fe),
where it has them; the rest are from the previous outline
(runs/rt_array_route_2.rst).
Timing is sign-off's: extracted parasitics, each corner on its own, 5%
derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS | rt_tile +7.4 ps (sign-off, met); rt_array -77.2 ps (development route of this outline, no routed ECO). Previous outline: flat -139.9 ps | runs/rt_tile_route_7.rst, runs/rt_array_route_6.rst, runs/rt_array_route_2.rst |
| Hold | no miss, 8 ps uncertainty | rt_tile +3.1 ps (sign-off, met); rt_array -28.0 ps at SS, -25.9 ps at FF (development route). Previous outline: flat -182.9 ps | as above |
| Tile utilization | at most 58%, routed | 56.9% routed (54.4% placed), met | runs/rt_tile_route_6.rst, `make layout-figures`; cell area unchanged by the repair (runs/rt_tile_route_7.rst) |
| Clock trees | insertion and skew per level | rt_tile 283.0 ps mean at SS, skew 103.7 ps, port registers 50.7 ps against 52.1 ps, clock-pin slew 52.7 ps at TT; rt_array (development route) 586.9 ps mean at SS for clk's registers across both levels (628.9 ps on the previous outline), skew 146.7 ps, port registers 49.2 ps against 52.1 ps, clock-pin slew 65.3 ps at TT on 1 pin (missed) | runs/rt_tile_route_7.rst, runs/rt_array_route_6.rst |
| Node port throughput | at least 90 per 100 cycles | 97.7 | testbench `+test=workload` in the tile's sign-off run, runs/rt_tile_route_7.rst |
| Node response to child-hit mask | at most 10 cycles, without contention | 10: 2 cycles from the port to the tile input register for 57 of 60 nodes (3 for the 3 that waited in the response buffer), then the tile's eight box-test stages of the interface's response timing | `tests/unit/run_array_dev.sh latency` on the RTL of commit 3cab58f, run at commit 25d73aa |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.26% (VSS); rt_array 1.22% VDD, 1.41% VDD_RT, 1.72% VSS (development route) | runs/rt_tile_route_7.rst, runs/rt_array_route_6.rst |
| SLVT share | at most 32% | rt_tile 8.9% routed; rt_array 2.0% (previous outline) | runs/rt_tile_route_6.rst, runs/rt_array_route_2.rst |
| Idle power | at most 15% of full load at TT | rt_tile 0.3%; rt_array 15.7% (missed), on the top's development route of this outline before any routed ECO | runs/rt_array_route_6.rst |
| Coverage | 90% of lines and branches | rt_tile 100% and 100% (99.1% of branches by the tile's own bench alone), rt_array 100% and 99.8% | runs/rt_tile_route_7.rst, runs/checks_3.rst |
| Mutants | 26 of 30, 14 of 20 in control | rt_tile 27 and 17, rt_array 29 and 17 | runs/rt_tile_route_6.rst, runs/rtl_changes.rst |
| Cells | about 239,000 | 374,846 synthesized | "Size" in the specification |

## What is closed and what is open

Closed:
- Specification, interface, design review and integration guide
  (`doc/`), the reference model with its unit tests and case vectors.
- The full RTL at both levels, the rt_array testbench (twelve runs) and the
  box bench (seven runs), coverage at both levels.
- Constraints for every mode, the UPF, and the flow from synthesis to GDS,
  views and hand-off driven by make, with a routed ECO stage in the chain.
- `rt_tile` signed off: `SIGNOFF PASS` on the 58% outline, views and GDS
  written, shift run on the final netlist passed (runs/rt_tile_route_7.rst).
- The project's own scripts, each seen to fail on a bad input: floorplan and
  scan checks, scan shift, reset and isolation runs, power and layout
  figures, flat timing with the tile-boundary comparison, clock report,
  hand-off manifest.

Open, each in `signoff/pending`:
- rt_array: a routed ECO that runs the shift mode in a session of its own,
  then the route repair, and a whole sign-off run in the make chain. The
  development run's misses are in `signoff/pending` (runs/rt_array_route_6.rst).
  A stricter hold-cell rule at global route stopped on a global-router
  overflow (GRT-0228) in its second repair.
- Idle power of the top: 15.7% against 15% on the development route.
- `make signoff` has not run end to end, so its time is unmeasured; the
  tile's route, ECO and repair alone take about 6 h 25 min at 12 threads
  (runs/rt_tile_route_6.rst, runs/rt_tile_route_7.rst), more than the
  six-hour goal. CI passed from a fresh clone of commit 4abd0dc at three
  cores in 62 min (runs/rt_array_route_6.rst); at full width it is not
  measured on this commit.
- The top's own bench alone catches 73.3% of mutants (65.0% in control),
  below the release bars of 85% and 70%.
- Cell count about 375,000 against the planned 239,000.

## RTL freeze

The RTL is frozen at commit 18d40a6, the last RTL change (the top passed only
40 of each tile's 44 scan inputs). From here on every RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in `runs/rtl_changes.rst`. Four have been made since: commit 8d639f9
arms the reset-length check of `rt_reset_ctrl`; commits 7ab03fe and a4e9444
arm the tile units' checks after four cycles of reset, which stopped the
top's gate-level run; commit 971ebb3 drives the first merge stages'
constant tile-number bits as constants, which the RTL check found
different; and commit 3cab58f takes the enables of the dispatch's and the
node response path's clock gates from registers, which the top's setup
miss at the dispatch gate called for.

## Using the repository

You need the tools of the chip machine image: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME`, and the project's sign-off command `signoff`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, model tests, synthesis of both levels, `rt_tile` through placement with its floorplan and scan checks, tile views and the early sign-off run of both levels |
| `make signoff` | Both levels to GDS with the hand-off views, `signoff` on both, and every project script, in one parallel make; hours |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC per mode, UPF and the run reports in `build/handoff/`, with a manifest of command and commit |
| `make final-views-tile`, `make finish-array` | One level through routing, one checkpoint per stage in `build/LEVEL/` |
| `make scan-shift-tile`, `make scan-shift-array` | Shift a pattern through every chain of the routed netlists |
| `make reset-run`, `make isolation-run` | The four-state reset and isolation runs in Icarus |
| `make power-figures`, `make layout-figures`, `make flat-timing`, `make clock-report` | Idle and full-load power, SLVT share and utilization, flat timing across the hierarchy, and insertion delay and skew |
| `make vectors`, `make model-test` | Rewrite `tests/cases/` from the model, and run its unit tests |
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
