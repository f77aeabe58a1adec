#!/usr/bin/env python3
# Four-state reset run

import argparse
import os
import sys
import time

import gate_cells
import gate_sim
from gate_sim import RunError, say

TAG = "reset-run"


# Run on the synthesized netlists, with cell models written from the Liberty
# functions, because Icarus 13 cannot elaborate the RTL (variable indices into
# packed arrays in rt_phase_sched, rt_row_merge, rt_tile_child_ring and
# rt_box_tester).
def parse_arguments():
    parser = argparse.ArgumentParser(description="Four-state reset run of rt_tile and rt_array")
    build = os.path.join(gate_sim.PROJECT, "build")
    parser.add_argument("--tile-netlist", default=os.path.join(build, "rt_tile", "synth.v"))
    parser.add_argument("--array-netlist", default=os.path.join(build, "rt_array", "synth.v"))
    parser.add_argument("--out", default=os.path.join(build, "reset_run"), help="folder for models, builds and logs")
    parser.add_argument("--reset-cycles", type=int, default=4,
                        help="clk cycles of rst_n (the interface's minimum)")
    parser.add_argument("--axi-reset-cycles", type=int, default=8,
                        help="clk cycles of s_axi_aresetn (the interface's minimum)")
    parser.add_argument("--tile-reset-cycles", type=int, default=16,
                        help="clk cycles of the tile reset (the power controller's RESET state)")
    parser.add_argument("--timeout", type=int, default=600, help="limit of each compile and simulation, s")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    results = []

    # Check the inputs
    gate_sim.require_tools(TAG, ["iverilog", "vvp"])
    tile_netlist = gate_sim.require_file(arguments.tile_netlist, "tile netlist")
    array_netlist = gate_sim.require_file(arguments.array_netlist, "array netlist")
    say(TAG, f"tile netlist {tile_netlist}")
    say(TAG, f"array netlist {array_netlist}")

    # Write the cell models and the tile core on its switched supply
    models = os.path.join(out, "cells.v")
    count = gate_cells.write_models(models, [tile_netlist, array_netlist], [tile_netlist], gate_sim.SWITCHED)
    say(TAG, f"{count} cell types modelled from the Liberty functions")
    core, _ = gate_sim.tile_core_from_netlist(tile_netlist, os.path.join(out, "rt_tile_core.v"))
    package = gate_sim.bench_file("rt_gate_pkg.sv")

    # Run rt_tile alone
    compiled = os.path.join(out, "rt_tile_reset.vvp")
    gate_sim.compile_bench(TAG, "rt_tile_reset_tb",
                           [package, models, gate_sim.bench_file("rt_tile_reset_tb.sv"), tile_netlist],
                           compiled, {"RESET_CYCLES": arguments.tile_reset_cycles}, timeout=arguments.timeout)
    results.append(("rt_tile",) + gate_sim.run_bench(TAG, compiled, [], os.path.join(out, "rt_tile_reset.log"),
                                                     arguments.timeout))

    # Run rt_array with its tiles
    compiled = os.path.join(out, "rt_array_reset.vvp")
    sources = [package, models]
    sources += [gate_sim.bench_file(name) for name in ("rt_array_reset_tb.sv", "rt_gate_axi.sv",
                                                       "rt_gate_regulator.sv", "rt_gate_array_check.sv",
                                                       "rt_tile.sv")]
    sources += [core, array_netlist]
    parameters = {
        "SCAN_CHAINS": gate_sim.scan_chains(array_netlist),
        "RESET_CYCLES": arguments.reset_cycles,
        "AXI_RESET_CYCLES": arguments.axi_reset_cycles,
    }
    gate_sim.compile_bench(TAG, "rt_array_reset_tb", sources, compiled, parameters, timeout=arguments.timeout)
    results.append(("rt_array",) + gate_sim.run_bench(TAG, compiled, [], os.path.join(out, "rt_array_reset.log"),
                                                      arguments.timeout))

    # Report the verdict
    for level, passed, verdict, errors, elapsed in results:
        say(TAG, f"{level}: {'PASS' if passed else 'FAIL'} in {elapsed:.0f} s, {verdict}, {len(errors)} error lines")
    passed = all(result[1] for result in results)
    say(TAG, f"total {time.time() - start:.0f} s")
    print(f"RESET RUN {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RunError, gate_cells.ModelError, OSError) as error:
        say(TAG, str(error))
        print("RESET RUN FAIL", flush=True)
        sys.exit(1)
