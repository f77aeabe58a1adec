# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile after detailed routing on the previous outline (runs/rt_tile_signoff_2.rst, RTL of commit 8d639f9), signal wires on M2 to M5](doc/images/rt_tile_route.png)

![rt_array after detailed routing on the previous outline (runs/rt_array_route_2.rst, RTL of commit 8d639f9), the eight tiles beside the spine](doc/images/rt_array_route.png)

The design is **not signed off**. Both levels have been taken to routed GDS,
and `signoff` has been run in full on each (runs/rt_tile_signoff_2.rst,
runs/rt_array_route_2.rst). Every item that fails is listed in
`signoff/pending` with its figure and cause. Both whole runs printed
`SIGNOFF FAIL` because pending rows that the runs made obsolete were still
in the list; with the list as committed, every failure is a pending one.

## State of this revision

The figures in the table below come from the previous pass (RTL of commit
8d639f9, flow of commit 51ecc75) on the previous outline. This revision
changes the outline, the pins, the top's clock and the top's clock-gate
enables, and both levels are being rebuilt on it:

- The outline is sized for 58% of the routed tile: 101.088 x 151.2 um
  (15,285 um2, within the specification's 15,300 um2), with the node
  response pins alone on M4 and the other groups on M2, each along the
  whole spine edge in data-flow order. The top follows at 253.152 x
  641.52 um (162,402 um2 of 163,400) with 10.8 um channels. The tile placed
  at -6.0 ps and routed globally without overflow at -2.2 ps setup and
  +2.5 ps hold, but holds 59.0% of its core at global route, because 3,261
  hold cells sit on scan hops between clock gates' branches
  (runs/rt_tile_route_3.rst). Its detailed route was running when this
  revision was committed.
- The top's clock is redesigned (specification, "Clock trees"): a scripted
  trunk to the gates, trees only below them, balance chains behind the
  gates, and chains stitched again after the tree with lock-up latches.
  Judged at the tree stage it cuts the hold cells from 13,473 at the buffer
  cap to 2,834 and meets the clock-pin slew limit (runs/rt_array_route_3.rst).
- ``ray_in_ready`` is now a register, and no clock gate of the dispatch or
  the node response path takes its enable from a port (runs/rtl_changes.rst).
- The top's test ports are timed in shift, and the functional modes hold
  ``scan_in`` low by case analysis.
- The top's floorplan, placement and stitching read the tile's early views,
  so that they run beside the tile's route, and ``make signoff`` runs both
  levels and their sign-off in one parallel make.

## Targets and measured results

Figures come from the runs named, on the RTL of commit 8d639f9 and the flow of
commit 51ecc75. Timing is sign-off's: extracted parasitics,
each corner on its own, 5% derates, 31 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 960 MHz (1.0417 ns) at SS, 5% derates, 31 ps setup uncertainty | rt_tile: met at every corner and mode, worst +2.1 ps; rt_array: -58.6 ps at SS (413 endpoints), scan outputs -33.8 ps; flat across both netlists -139.9 ps | runs/rt_tile_signoff_2.rst, runs/rt_array_route_2.rst, `make flat-timing` |
| Hold | no miss, 8 ps uncertainty | rt_tile: -4.3 ps func (22 endpoints), -11.5 ps shift (4); rt_array: -75.5 ps on one input, about -10 ps on 1,072 endpoints at FF; flat -182.9 ps, -118.5 ps across the tile boundary | runs/rt_tile_signoff_2.rst, runs/rt_array_route_2.rst, `make flat-timing` |
| Clock trees | insertion and skew reported per level | rt_tile 299.8 ps mean at SS, 63.6 ps skew; rt_array across both levels 628.9 ps mean, 319 ps from first to last of 92,636 registers; clk_axi 4.7 ps | `make clock-report` |
| Node port throughput | at least 90 responses per 100 cycles | 97.5 | testbench `+test=workload` |
| Node response to child-hit mask | at most 10 cycles | 10 | `tests/unit/run_array_dev.sh latency` |
| Static IR drop | 3% at 1.25 x peak (0.4% in the tile) | rt_tile 0.27%; rt_array 1.31% on VDD, 1.28% on VDD_RT, 0.77% on VSS | runs/rt_tile_signoff_2.rst, runs/rt_array_route_2.rst |
| Tile utilization | 58% | 58.2% as sized, 63.8% placed, 68.9% routed | `make layout-figures` |
| SLVT share per level | at most 32% | rt_tile 7.9%, rt_array 2.0%, routed | `make layout-figures` |
| Scan | chains of at most 256 flops, one domain, balanced | rt_tile 44 chains of 221 to 222; rt_array 63 of 234 to 235 and one clk_axi chain of 166; shift runs pass on both routed netlists (416 chains at the top) | `make scan-shift-array`, `make check-floorplan-array` |
| Four-state reset and isolation | no control output unknown after reset; nothing unknown from the tiles while isolated | both pass on the routed netlists | `make reset-run`, `make isolation-run` with the final netlists |
| Idle power | at most 15% of full load per level at TT | rt_tile 0.3%, rt_array 25.4% (missed), routed | `make power-figures` |
| Coverage | 90% of lines and branches | rt_tile 100% and 100%, rt_array 100% and 99.8% | `signoff ... --only coverage` |
| Mutants | 26 of 30 and 14 of 20 in control | rt_tile 27 and 16, rt_array 29 and 17 | `signoff ... --only mutants` |
| Cells | about 239,000 | 374,846 synthesized; routed rt_tile 56,298 (eight copies) and rt_array 49,709 | "Size" in the specification |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`)
  and the design-review table (`doc/design_review.rst`).
- Reference model with 40 unit tests, and its case vectors in `tests/cases/`.
- The full RTL at both levels. The rt_array testbench (twelve runs) and the
  extra box bench (seven runs) pass on the RTL, and coverage passes at both
  levels.
- Constraints for every mode at both levels, the UPF
  (`constraints/rt_array.upf`), and the flow from synthesis to GDS driven by
  make: scan stitching in placement order, the clock trees, global and
  detailed route, extraction, GDS and the tile's LEF and Liberty views.
- rt_tile: routing, DRC, LVS, equivalence, gate-level simulation, IR drop and
  every check but hold, slew and clock slew pass in its last whole run.
- rt_array: on the current RTL, gate-level simulation of the synthesized
  netlists and the RTL check of the resynthesized netlist pass.
- The project's own scripts, each seen to fail on a bad input: scan shift
  through every chain, the four-state reset and isolation runs, idle against
  full-load power, layout figures, flat timing and the clock report. All of
  them have run on the routed netlists.

Open, each listed in `signoff/pending` with its figure and cause:
- rt_tile: in its last whole run (previous outline), hold misses of up to
  4.3 ps in func and 11.5 ps in shift, slew over 320 ps on the scan enable
  tree's ends, 12 scan inputs without a port buffer and clock slew 62.7 ps
  against 60 on 16 pins. The flow changes for each are in. On the new
  outline the tile has no whole run yet.
- Tile utilization: 59.0% at global route against 58%, and the die cannot
  grow past 15,300 um2. Stitching the chains again after the tree takes it
  to 57.0% at global route but then misses setup by 96.4 ps, not yet
  understood, so that step is kept on the branch `tile-scan-reorder`
  (runs/rt_tile_route_3.rst).
- rt_array: in its last routed layout (previous outline), setup -58.6 ps
  and hold -75.5 ps after routing and worse in flat timing, slew on the
  tile clock gates' SE pins and on 80 clock pins, and router, DRC and LVS
  markers at the west-edge pins. On the new outline and clock the top has
  run to global route on the tile's early views only. `axi_clk_en_q` still
  has a negative window at SS (setup and hold slack sum to about -90 ps on
  global-route parasitics), because its budget counts from a reference
  register with which it shares little clock path, so the 5% derates on
  both of its clock paths of about 560 ps get no common-path credit.
- The routed ECO stage (`flow/eco.tcl`) is not in the make chain and has
  not completed a run at either level.
- Idle power of the top was 25.4% of full load on the previous layout. The
  new tree puts every balance chain behind its gate, which cuts the
  ungated tree from about 3.4 to 2.2 mW by estimate; no power run has been
  made on it.
- Flat timing does not yet compare the tile-boundary slacks of the
  hierarchical and flat runs against a stated bound.
- CI takes 40.5 min at six cores on a loaded machine against its 20-minute
  aim; both levels' configurations run the same top benches, which is most
  of its 10,700 CPU-seconds.
- The cell count is about 375,000 against the planned 239,000 (see "Size" in
  the specification).
- Known weaknesses: the benches of the reset and isolation runs repeat the
  main bench's instance of `rt_array`. A hierarchical timing view of the top
  counts each tile from its Liberty view, and flat timing across both
  netlists is the project's own script. The design's own bench alone
  catches 73.3% of the top's mutants (65.0% in control), below the release
  bars of 85% and 70%, which count it without the box bench.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF in `build/handoff/` |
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
