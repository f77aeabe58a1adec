# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_tile after detailed routing, signal wires on M2 to M5](doc/images/rt_tile_route.png)

![rt_array after detailed routing, the eight tiles beside the spine](doc/images/rt_array_route.png)

The design is **not signed off**. Both levels have been taken to routed GDS,
and `signoff` has been run in full on each (runs/rt_tile_signoff_2.rst,
runs/rt_array_route_2.rst). Every item that fails is listed in
`signoff/pending` with its figure and cause. Both whole runs printed
`SIGNOFF FAIL` because pending rows that the runs made obsolete were still
in the list; with the list as committed, every failure is a pending one.

## State of this revision

The figures below come from the previous pass (RTL of commit 8d639f9, flow
of commit 51ecc75). Since then the RTL and the flow have changed for the
misses that pass found (runs/rtl_changes.rst, runs/rt_tile_route_2.rst):

- The tile units' checks are armed after four cycles of reset, which lets
  the top's gate-level run pass on the synthesized netlists (12 of 12 runs),
  and the first merge stages drive constant tile-number bits as constants,
  which lets the RTL check of the top pass on its synthesized netlist. On
  this RTL the top's coverage (100% of lines, 99.8% of branches) and
  mutants (29 of 30, 17 of 20 in control) pass again, and so do both
  levels' testbenches.
- The tile flow buffers every scan input at its pin, repairs the scan enable
  tree's slew with `scan_en` free, upsizes crowded clock leaves and repairs
  setup before hold. The tile has been rebuilt from synthesis on this flow
  through global route (runs/rt_tile_route_2.rst).
- The top places its pins after the power grid, clear of the strap tracks,
  on channels of 10.8 um (die 237.6 x 589.68 um), and its clock tree
  repairs the tile gates' SE nets, builds delay chains of delay cells and
  splits long leaves. These scripts have run to global route on the tile's
  clock-tree views only. The top has not been rebuilt on them, so its
  figures below are those of the previous layout.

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
- rt_tile: in its last whole run, hold misses of up to 4.3 ps in func and
  11.5 ps in shift, slew over 320 ps on the scan enable tree's ends, 12 scan
  inputs without a port buffer and clock slew 62.7 ps against 60 on 16
  pins. The flow changes for each are in. The tile's second pass reached
  detailed routing with 124 overflowing edges left by global route at the
  node response pins, where it fell far slower than the previous tile's
  route and was stopped. The floorplan now keeps cells out of a 4 um strip
  along those pins, judged at placement only (runs/rt_tile_route_2.rst). The routed ECO stage (`flow/eco.tcl`) is not
  in the chain and has not completed a run.
- rt_array: in its last routed layout, setup -58.6 ps and hold -75.5 ps
  after routing and worse in flat timing, slew on the tile clock gates' SE
  pins and on 80 clock pins, and 36 router markers, 16 shorts and DRC and
  LVS markers where M6 pins at the west edge met the M6 straps. The pins,
  the SE repair and the tree have changed since, and at global route on the
  new floorplan the top still misses setup by 47.7 ps (the dispatch's clock
  gate enable from `ray_in_valid`), hold by 60.3 ps at SS on
  `axi_clk_en_q`, whose setup and hold slack sum to a negative value with
  5% derates on its 650 ps clock paths, and by 43 ps at FF on scan hops, and
  20 clock pins at TT exceed 60 ps. The top has not been routed on the new
  floorplan. There is no routed ECO stage at the top yet.
- Idle power of the top is 25.4% of full load, most of it the clock tree's
  delay chains ahead of the gated branches. The chains are now built of
  delay cells, which lowers the ungated tree's instance power from about
  4.4 to 3.3 mW by estimate, not enough for 15%: the ungated spine
  registers and the clock gates' own clock pins remain.
- The cell count is about 375,000 against the planned 239,000 (see "Size" in
  the specification).
- Known weaknesses: the benches of the reset and isolation runs repeat the
  main bench's instance of `rt_array`. The tile's placement leaves its
  south-west corner nearly empty while the north-east corner along the node
  response pins is crowded after repair. The drain run of the extra box
  bench can drop the supply with five node answers outstanding instead of
  six (`+seed=5`), because deferred root requests are not counted. A
  hierarchical timing view of the top counts each tile from its Liberty
  view, and flat timing across both netlists is the project's own script.

## RTL freeze

The RTL is frozen at commit 18d40a6, the last RTL change (the top passed only
40 of each tile's 44 scan inputs). From here on every RTL change names its
reason (a report, a review finding or a failing test) in its commit message
and in `runs/rtl_changes.rst`. Three have been made since: commit 8d639f9
arms the reset-length check of `rt_reset_ctrl`; commits 7ab03fe and a4e9444
arm the tile units' checks after four cycles of reset, which stopped the
top's gate-level run; and commit 971ebb3 drives the first merge stages'
constant tile-number bits as constants, which the RTL check found
different.

## Using the repository

You need the tools of the chip machine image: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7
platform under `$FLOW_HOME`, and the project's sign-off command `signoff`.
Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, model tests, synthesis of both levels, `rt_tile` through placement with its floorplan and scan checks, tile views and the early sign-off run of both levels |
| `make signoff` | Both levels to GDS with the hand-off views, `signoff` on both, and every project script; hours |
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
