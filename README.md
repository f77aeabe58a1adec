# Protea-RTT

Protea-RTT is the ray traversal array of a GPU ray-tracing core. Eight
hardened `rt_tile` blocks walk a four-wide bounding volume hierarchy for up to
seven rays each, and the `rt_array` top around them dispatches rays, arbitrates
node fetches to the cache, spreads node responses over one 512-bit spine bus,
links the tiles to the triangle unit, returns results and holds the AXI4-Lite
registers, power control and isolation. The target is ASAP7 at 960 MHz.

![rt_array after placement: eight tiles beside the spine, whose placement density is shown](doc/images/rt_array_place.png)

The design is **not signed off**. It has been taken from RTL through
placement at both levels; clock trees, routing, GDS and the sign-off runs
are the next work.

## Targets and measured results

Figures come from the runs named, on commit 4611967 unless a row says
otherwise. Timing is at SS (0.63 V, 100 C) with 5% derates and 31 ps of setup
uncertainty, after placement with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Node port throughput | at least 90 responses per 100 cycles | 97.5 | testbench `+test=workload` |
| Tile setup slack at placement | at least -52 ps (5% of the period) | -10.5 ps | `make place-tile`, runs/rt_tile_place_3.rst |
| Top setup slack at placement | at least -52 ps | -21.8 ps | `make place-array`, runs/rt_array_place_2.rst |
| Global-route overflow at placement | none | none at either level | the same runs |
| Tile utilization | 58% | 58.2% planned, 63.8% after repair | `make check-floorplan-tile` |
| SLVT share per level | at most 32% | tile 6.2%, top 0.0% | the same runs |
| Cells | about 239,000 | 374,846 synthesized (8 x 43,055 + 30,406) | `flow/synth.tcl`, see "Size" in the specification |
| Mutants, rt_tile | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | `signoff run signoff/rt_tile.toml --only lock,design,bench,mutants` |
| Mutants, rt_array | 26 of 30, 14 of 20 control | 25 of 30 (open), 15 of 20 | the same for `signoff/rt_array.toml` |
| Node response to child-hit mask | at most 10 cycles | 10 (tile pin in cycle 2, eight-stage box test) | `tests/unit/run_array_dev.sh latency`, `tests/unit/run_box_tester.sh` |
| Box test never misses a met child | no false miss | none in the 8,534 box vectors and 8,000 random cases | `make model-test` |
| Scan chains | at most 256 flops, one domain | not stitched yet | open |
| Static IR drop, idle power, isolation run, clock trees | see the specification | not measured yet | open |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`)
  and the design-review table (`doc/design_review.rst`).
- Reference model with 40 unit tests, and its case vectors in `tests/cases/`.
- The full RTL at both levels, the rt_array testbench, whose twelve runs
  pass on the RTL, and an extra bench that checks every box-test vector
  through the ports.
- Constraints for every mode at both levels, and the flow from synthesis
  through placement, driven by make.

Open, each listed in `signoff/pending` with its reason:
- Clock trees, routing, GDS, the hand-off views and every sign-off check that
  needs them (gate-level simulation, equivalence, timing with parasitics,
  IR drop, DRC and LVS).
- Scan stitching in placement order and the scan shift run.
- Coverage (counted from RTL freeze on), and the all-modules mutant bar of
  rt_array (25 of 30 against 26).
- The four-state isolation and reset runs and the idle-power script.
- Cell count: the array is about 375,000 cells against the planned
  239,000, because the box tester (about 22,500 cells against 7,000) and the
  top's link queues (about 13,000 cells) outgrew their estimates. The
  specification derives `SLOTS` = 7 from this under "Size".

## Using the repository

You need the tools of the chip machine image: Yosys with read_slang,
OpenROAD, Verilator, Python 3 with pytest, the ASAP7 platform under
`$FLOW_HOME`, and the project's sign-off command `signoff`. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutant checks of both levels, model tests, synthesis of both levels, `rt_tile` through placement with its floorplan and scan checks, tile views and the early sign-off run of both levels |
| `make place-tile`, `make place-array` | The flow up to placement, one checkpoint per stage in `build/LEVEL/` |
| `make signoff` | Rebuild every level and run `signoff` |
| `make vectors`, `make model-test` | Rewrite `tests/cases/` from the model, and run its unit tests |
| `tb/run_bench.sh` | The rt_array testbench, all twelve runs |

`build/` is a scratch folder. Each stage stores a hash of its inputs and
reruns only when their content changes.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rt_pkg.sv` holds every size |
| `tb/`, `tests/` | Testbench, developer unit benches, case vectors |
| `model/` | Python reference model and case writer |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and records |
