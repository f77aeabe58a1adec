# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile detailed route with room beside the tree's cells, before its routed ECO (runs/rt_tile_route_8.rst, tile netlist of commit 107512f, flow of commit 11cb4de), signal wires on M2 to M5, made by flow/route_image.tcl on that route's database and scaled to 500 pixels](doc/images/rt_tile_route.png)

doc/images/rt_array_route.png is the top's seventh development build on
this outline after its third routed ECO (runs/rt_array_route_7.rst), drawn
by flow/route_image.tcl with the tiles as their abstracts.

`rt_tile` was **signed off** on its previous build: its whole `signoff` run
ended in `SIGNOFF PASS` (runs/rt_tile_route_7.rst), and again on the RTL of
commit 107512f. `rt_array`, and so the design, is **not signed off**. Every
known miss is listed in `signoff/pending` with its figure and cause.

## State of this revision

Figures in this section come from the runs named. The machine that held
the build folder was replaced before this revision, and every database
of both levels went with it, the signed-off tile and the top's development
builds among them. Nothing in this revision has been taken to sign-off
again.

- `make signoff` ran again from an empty build folder on commit 8f4a9f2
  (runs/rt_tile_route_8.rst). The tile's stages reproduced the earlier
  build exactly, up to the detailed route (7,331 s at 10 threads, 21
  markers). The top's synthesis, floorplan, placement and stitching ran
  beside it on the tile's early views; the top's tree waits for the
  routed tile's views. No level has a final database on this machine.
- The tile's route spent its last passes, 8 to 12 minutes each, on
  markers in one 5 um square near the middle of the tile, the densest of
  the tile (93% covered), where the slot stacks' clock gates and their
  subtrees' BUFx12 stand. The tree and global-route stages now keep three
  sites free beside every clock buffer and gate: the route then ended with
  2 markers instead of 21 in the same time (runs/rt_tile_route_8.rst). Its
  routed ECO added 93 hold cells and found no setup miss, but its route
  stopped twice on DRT-1231 at scan-enable pins of slot 0's flops, and it
  was stopped in its third attempt. The tile's
  route, routed ECO and route repair took about two hours each on the
  previous build, so `make signoff` cannot yet end within six hours.
- `make signoff` now runs the project's figures once both levels are
  finished and the top's sign-off run has ended, one after another; on the
  empty folder they had started at once and failed, and earlier flat timing
  and power figures beside the top's run (about 20 GB) had the kernel kill
  it.
- The tile's timing views were measured against its netlist
  (runs/rt_tile_views_1.rst): their setup and hold arcs are taken at zero
  input transition and move by about a third of it, and their
  clock-to-output comes from the latest path, 16 to 31 ps after the
  earliest. That accounts for most of the tile-boundary gap in flat timing.
  The views are unchanged.
- The top's routed ECO runs one corner and one mode a session, as sign-off
  times them. On the top's development builds (runs/rt_array_route_7.rst)
  three ECOs took setup from -77.2 ps to -1.5 ps at SS (one endpoint) and
  cleared hold at SS and FF; seven outputs stayed at -18.7 ps and ten pins
  over the slew limit, behind buffers that the setup repair removed, which
  it now keeps. Those builds did not survive, and the ECO with that last
  change has not run to its end.
- CI splits each level's checks into three sign-off runs and starts both
  mutant runs at once: 1,268 s instead of 1,649 s at five cores, with the
  same verdict on every mutant (runs/ci_1.rst). The full-width time on this
  revision is not measured.
- `make handoff` gathers both levels' views, netlists, SPEF, SDC per mode,
  the UPF and the run reports with a manifest, and `doc/integration.rst` is
  the integrator's guide. No hand-off folder exists on this machine.

## Targets and measured results

The tile's figures come from its whole sign-off run, which ended in
`SIGNOFF PASS` (runs/rt_tile_route_7.rst, tile netlist of commit a4e9444).
The top's come from its development builds on this outline
(runs/rt_array_route_6.rst before any routed ECO, runs/rt_array_route_7.rst
after them, top netlist of commit 3cab58f), and the rest from the previous
outline (runs/rt_array_route_2.rst). None of these databases exists now.
Timing is sign-off's: extracted parasitics, each corner on its own, 5%
derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS | rt_tile +7.4 ps (sign-off, met); rt_array -1.5 ps on 1 endpoint and -18.7 ps on 7 outputs (seventh development build, third ECO, sign-off run stopped before its end); flat -40.4 ps (sixth build) | runs/rt_tile_route_7.rst, runs/rt_array_route_7.rst |
| Hold | no miss, 8 ps uncertainty | rt_tile +3.1 ps (sign-off, met); rt_array met at SS and FF in flat timing of the sixth build (+11.8 ps, +3.1 ps); -3.9 ps at FF in the fifth build's sign-off run | as above |
| Tile utilization | at most 58%, routed | 56.9% routed (54.4% placed), met | runs/rt_tile_route_6.rst, `make layout-figures`; cell area unchanged by the repair (runs/rt_tile_route_7.rst) |
| Clock trees | insertion and skew per level | rt_tile 283.0 ps mean at SS, skew 103.7 ps, port registers 50.7 ps against 52.1 ps, clock-pin slew 52.7 ps at TT; rt_array (first development route) 586.9 ps mean at SS for clk's registers across both levels, skew 146.7 ps, port registers 49.2 ps against 52.1 ps | runs/rt_tile_route_7.rst, runs/rt_array_route_6.rst |
| Node port throughput | at least 90 per 100 cycles | 97.7 | testbench `+test=workload` in the tile's sign-off run, runs/rt_tile_route_7.rst |
| Node response to child-hit mask | at most 10 cycles, without contention | 10: 2 cycles from the port to the tile input register for 57 of 60 nodes (3 for the 3 that waited in the response buffer), then the tile's eight box-test stages of the interface's response timing | `tests/unit/run_array_dev.sh latency` on the RTL of commit 3cab58f, run at commit 25d73aa |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.26% (VSS); rt_array 1.22% VDD, 1.41% VDD_RT, 1.72% VSS (first development route) | runs/rt_tile_route_7.rst, runs/rt_array_route_6.rst |
| SLVT share | at most 32% | rt_tile 8.9% routed; rt_array 2.0% (previous outline) | runs/rt_tile_route_6.rst, runs/rt_array_route_2.rst |
| Idle power | at most 15% of full load at TT | rt_tile 0.3%; rt_array 15.7% (missed), sixth development build | runs/rt_array_route_7.rst |
| Coverage | 90% of lines and branches | rt_tile 100% and 100% (99.1% of branches by the tile's own bench alone), rt_array 100% and 99.8% | runs/rt_tile_route_7.rst, runs/checks_3.rst |
| Mutants | 26 of 30, 14 of 20 in control | rt_tile 27 and 17, rt_array 29 and 17 | runs/rt_tile_route_6.rst, runs/rtl_changes.rst |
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
- The project's own scripts, each seen to fail on a bad input: floorplan and
  scan checks, scan shift, reset and isolation runs, power and layout
  figures, flat timing with the tile-boundary comparison, clock report,
  hand-off manifest.

Open, each with a row in `signoff/pending` where sign-off or a project
script judges it:
- rt_array: no whole sign-off run on this outline has ended. The last
  development build missed setup by 1.5 ps, seven outputs by 18.7 ps and
  the slew limit on ten pins; its other groups had not all ended.
- rt_tile: to be rebuilt to sign-off on this machine; its route, routed
  ECO and route repair take about six hours together.
- Flat timing: the tile-boundary comparison fails, for the causes measured
  in runs/rt_tile_views_1.rst; views that bound them are not yet written.
- Idle power of the top: 15.7% against 15%.
- `make signoff` has not run end to end, and its tile stages alone take
  more than the six-hour goal. Release 1.0 is not cut, since no level
  passes sign-off on a database that exists.
- The top's own bench alone catches 73.3% of mutants (65.0% in control),
  below the release bars of 85% and 70%.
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
