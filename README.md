# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile signed off: routed after its routed ECO (runs/rt_tile_signoff_4.rst, tile netlist of commit 107512f, flow of commit 845cc22), signal wires on M2 to M5, made by flow/route_image.tcl on that final database and scaled to 500 pixels](doc/images/rt_tile_route.png)

doc/images/rt_array_route.png is the top's final database after its routed
ECO in `make signoff` at commit dce5693 (runs/rt_array_route_8.rst, the
run whose sign-off ended in `SIGNOFF FAIL`), drawn by flow/route_image.tcl
with the tiles as their abstracts and scaled to 500 pixels.

`rt_tile` is **signed off** on this revision's build: its whole `signoff`
run in `make signoff` ended in `SIGNOFF PASS` (runs/rt_tile_signoff_4.rst,
tile netlist of commit 107512f, flow of commit 845cc22). `rt_array`, and so
the design, is **not signed off**. Every known miss is listed in
`signoff/pending` with its figure and cause.

## State of this revision

Figures in this section come from the runs named.

- The make chain rebuilt the tile to sign-off on this machine, its ECO
  by `make eco-tile` at 12 threads and the rest by `make signoff
  NUM_CORES=15`: the padded detailed route of runs/rt_tile_route_8.rst (2
  markers, 7,258 s at 14 threads), its routed ECO (93 hold cells, no
  setup miss, 0 router violations in one route attempt of 61 minutes,
  runs/rt_tile_route_9.rst), finish, GDS, views and a sign-off run that
  ended in `SIGNOFF PASS` (runs/rt_tile_signoff_4.rst). The ECO's route
  had stopped four times on DRT-1231 at SE pins of kept scan-enable nets;
  it now unroutes every scan-enable net before it routes.
- The tile's timing views are now tables over the clock and data pins'
  transitions and the load, and each output carries its earliest
  clock-to-output arc beside the latest (runs/rt_tile_views_2.rst). The
  views of runs/rt_tile_views_1.rst took every check at zero transition
  and the latest path only. The flat-timing hold bound is 20 ps, as the
  specification derives it from the new views.
- The top's first tree and global route on the signed-off tile failed on
  congestion (GRT-0116) behind 5,508 hold cells and setup at -425.6 ps
  (runs/rt_array_route_8.rst). With one corner loaded, the port budgets
  count from the mean clock arrival as a number, and the hold and
  global-route stages read the constraints before any wire estimate, so
  the mean came out 180 ps at FF instead of 375 ps. With the estimate
  first, the hold stage added 2,123 cells, and the global route met setup
  (+0.4 ps) and hold (+12.2 ps) at SS without overflow, the first on this
  outline to do so. The detailed route then ended with 7 markers in
  1,788 s, and the routed ECO's edits took setup to +5.1 ps at SS and hold
  to +4.2 ps at FF on their own sessions' timing. The ECO's route
  ended clean in its fourth attempt, and the top's first whole sign-off
  run on this outline ended in `SIGNOFF FAIL`: setup -63.3 ps at SS on 10
  endpoints and hold -5.6 ps at FF on 9, all on `node_rsp_data` paths
  that the ECO rerouted, 19 pins over the slew limit, and port-register
  skew 56.6 ps against 52.1 ps on `axi_clk_en_q` alone; LVS, DRC, routing,
  equivalence, gate-level runs, IR and the rest passed. The reset and
  isolation runs on the final netlists passed, and the top's idle power
  was 16.3% (runs/rt_array_route_8.rst).
- `make signoff` now runs the tile's route, ECO and repair at 14 threads
  once the top's early stages are done, and writes each corner's views in
  a target of its own, side by side.
- CI splits each level's checks into three sign-off runs and starts both
  mutant runs at once: 1,268 s instead of 1,649 s at five cores, with the
  same verdict on every mutant (runs/ci_1.rst). The full-width time on this
  revision is not measured.
- `make handoff` gathers both levels' views, netlists, SPEF, SDC per mode,
  the UPF and the run reports with a manifest, and `doc/integration.rst` is
  the integrator's guide.

## Targets and measured results

The tile's figures come from its whole sign-off run in `make signoff`,
which ended in `SIGNOFF PASS` (runs/rt_tile_signoff_4.rst, tile netlist of
commit 107512f, flow of commit 845cc22). The top's come from its
development builds on this outline (runs/rt_array_route_6.rst before any
routed ECO, runs/rt_array_route_7.rst after them, top netlist of commit
3cab58f), and the rest from the previous outline
(runs/rt_array_route_2.rst). Those top databases do not exist now.
Timing is sign-off's: extracted parasitics, each corner on its own, 5%
derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS | rt_tile +14.5 ps (sign-off, met); rt_array -63.3 ps on 10 endpoints and -43.6 ps on 7 outputs (first whole sign-off run on this outline, commit dce5693, runs/rt_array_route_8.rst); flat -40.4 ps (sixth development build) | runs/rt_tile_signoff_4.rst, runs/rt_array_route_7.rst |
| Hold | no miss, 8 ps uncertainty | rt_tile +3.3 ps at FF (sign-off, met); rt_array -5.6 ps at FF on 9 endpoints (first whole sign-off run, runs/rt_array_route_8.rst); met at SS and FF in flat timing of the sixth development build | as above |
| Tile utilization | at most 58%, routed | 57.0% routed (54.4% placed, 49.0% sized), 8,341.7 um2 of cells in 14,744.2 um2 of core, met | `make layout-figures` for the tile on this build, runs/rt_tile_signoff_4.rst |
| Clock trees | insertion and skew per level | rt_tile 286.0 ps mean at SS, skew 95.4 ps, port registers 46.7 ps against 52.1 ps, clock-pin slew 39.4 ps; rt_array 611.5 ps mean at SS, skew 144.4 ps, port registers 56.6 ps against 52.1 ps (missed on `axi_clk_en_q`), clock-pin slew 53.2 ps (first whole sign-off run on this outline) | runs/rt_tile_signoff_4.rst, runs/rt_array_route_8.rst |
| Node port throughput | at least 90 per 100 cycles | 97.7 | testbench `+test=workload` in the tile's sign-off run, runs/rt_tile_signoff_4.rst |
| Node response to child-hit mask | at most 10 cycles, without contention | 10: 2 cycles from the port to the tile input register for 57 of 60 nodes (3 for the 3 that waited in the response buffer), then the tile's eight box-test stages of the interface's response timing | `tests/unit/run_array_dev.sh latency` on the RTL of commit 3cab58f, run at commit 25d73aa |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.23%; rt_array 1.60% (first whole sign-off run on this outline) | runs/rt_tile_signoff_4.rst, runs/rt_array_route_8.rst |
| SLVT share | at most 32% | rt_tile 8.8% routed; rt_array 2.0% (previous outline) | `make layout-figures` for the tile on this build, runs/rt_array_route_2.rst |
| Idle power | at most 15% of full load at TT | rt_tile 0.3%; rt_array 16.3% (missed) | `make power-figures` on the final databases, runs/rt_array_route_8.rst |
| Coverage | 90% of lines and branches | rt_tile 100% and 100% (99.1% of branches by the tile's own bench alone), rt_array 100% and 99.8% | runs/rt_tile_route_7.rst, runs/checks_3.rst |
| Mutants | 26 of 30, 14 of 20 in control | rt_tile 27 and 17, rt_array 29 and 17 | runs/rt_tile_signoff_4.rst, runs/rtl_changes.rst |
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
- rt_tile: signed off on this machine's build (runs/rt_tile_signoff_4.rst).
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
- rt_array: its first whole sign-off run on this outline (commit
  dce5693) failed on clocks (port skew of `axi_clk_en_q`) and left slack,
  electrical and record open; a second routed ECO on the sign-off
  parasitics is the next step (runs/rt_array_route_8.rst).
- Flat timing on the final databases: func setup -60.8 ps at SS, hold
  -10.5 ps at FF. The tile-boundary comparison fails on 146 of 2,208 port
  groups by at most 29.1 ps (setup) and 34.5 ps (hold) against the 20 ps
  bound, down from 91.1 ps with the old views (runs/rt_array_route_8.rst).
- Idle power of the top: 16.3% against 15% on the final databases.
- The top's own Liberty views for the hand-off are still one model a
  corner, taken at zero input transition with the latest clock-to-output
  only, and they hold 705 combinational arcs (from `rt_pwr_good` and
  `test_mode`) that the tile's table merge does not yet handle.
- `make signoff` has not run end to end in one invocation. The tile's
  route (about two hours) and ECO (one hour) come before the top's tree,
  so the six-hour goal is not yet shown. Release 1.0 is not cut, since the
  top does not pass sign-off.
- Cell count about 375,000 against the planned 239,000.

## RTL freeze

The RTL is frozen at commit 18d40a6, the last RTL change (the top passed only
40 of each tile's 44 scan inputs). From here on every RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in `runs/rtl_changes.rst`. Five have been made since: commit 8d639f9
arms the reset-length check of `rt_reset_ctrl`; commits 7ab03fe and a4e9444
arm the tile units' checks after four cycles of reset, which stopped the
top's gate-level run; commit 971ebb3 drives the first merge stages'
constant tile-number bits as constants, which the RTL check found
different; commit 3cab58f takes the enables of the dispatch's and the
node response path's clock gates from registers, which the top's setup
miss at the dispatch gate called for; and commit 107512f keeps the tile
units' checks off while `scan_en` is high, which the top's gate-level run
stopped on during the bench's scan shift.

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
