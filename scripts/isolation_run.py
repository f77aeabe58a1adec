#!/usr/bin/env python3
# Four-state isolation run

import argparse
import os
import re
import sys
import time

import gate_cells
import gate_sim
from gate_sim import RunError, say

TAG = "isolation-run"
CLAMP = re.compile(r"^\s*(\S+)\s+\\u_iso_tile(\d+)\.g_clamp\[(\d+)\]\.u_and\s*\(")


def parse_arguments():
    build = os.path.join(gate_sim.PROJECT, "build")
    parser = argparse.ArgumentParser(description="Four-state isolation run of the rt_array netlist")
    parser.add_argument("--array-netlist", default=os.path.join(build, "rt_array", "synth.v"))
    parser.add_argument("--tile", choices=["rtl", "netlist"], default="rtl", help="what stands behind each tile model")
    parser.add_argument("--tile-netlist", default=os.path.join(build, "rt_tile", "synth.v"))
    parser.add_argument("--case", default="workload", help="folder in tests/cases")
    parser.add_argument("--rays", type=int, default=80, help="rays after the first power-up")
    parser.add_argument("--rays-again", type=int, default=8, help="rays after the second power-up")
    parser.add_argument("--rays-lost", type=int, default=16,
                        help="rays sent before VDD_RT is lost in traffic, a quarter of them returned first")
    parser.add_argument("--supply-hold", type=float, default=4.2,
                        help="time from the rt_pwr_good fall to the VDD_RT loss in traffic, ns")
    parser.add_argument("--off-cycles", type=int, default=200, help="cycles with VDD_RT off before the first power-up")
    parser.add_argument("--out", default=os.path.join(build, "isolation_run"), help="folder for models, builds and logs")
    parser.add_argument("--timeout", type=int, default=600, help="limit of each step, s")
    return parser.parse_args()


def output_bits(netlist, module):
    """Output bits of a module, from its port declarations."""
    bits = 0
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"module {module}\s*\(", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?\S+\s*;", line)
                if match:
                    bits += abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    if bits == 0:
        raise RunError(f"module {module} in {netlist} declares no outputs")
    return bits


def find_clamps(netlist, tile_outputs, out):
    """Check that every tile output bit has a clamp, and name the clamp outputs and
    each tile's isolation control, taken at a clamp cell with a B pin."""
    clamps = {}
    current = None
    with open(netlist) as text:
        for line in text:
            match = CLAMP.match(line)
            if match:
                current = int(match.group(2))
                clamps.setdefault(current, []).append([int(match.group(3)), match.group(1), False])
            if current is not None:
                if re.search(r"\.B\s*\(", line):
                    clamps[current][-1][2] = True
                if line.rstrip().endswith(");"):
                    current = None
    if sorted(clamps) != list(range(8)):
        raise RunError(f"{netlist} has rt_iso_clamp cells for tiles {sorted(clamps)}, not 0 to 7")
    lines = []
    names = []
    for tile in range(8):
        bits = sorted(clamps[tile])
        kinds = sorted({kind for _, kind, _ in bits})
        gated = [index for index, _, has_control in bits if has_control]
        say(TAG, f"u_tile{tile}: {len(bits)} clamp cells ({', '.join(kinds)}), {len(gated)} with a B pin")
        if len(bits) != tile_outputs:
            raise RunError(f"u_tile{tile} has {len(bits)} clamp cells for {tile_outputs} output bits")
        if not gated:
            raise RunError(f"no clamp of u_tile{tile} has a B pin")
        lines.append(f"assign iso_pass[{tile}] = dut.\\u_iso_tile{tile}.g_clamp[{gated[0]}].u_and .B;")
        names += [f"u_iso_tile{tile}.g_clamp[{index}]" for index, _, _ in bits]
    for number, name in enumerate(names):
        lines.append(f"assign clamp_out[{number}] = dut.\\{name}.u_and .Y;")
        lines.append(f"initial clamp_name[{number}] = \"{name}\";")
    with open(os.path.join(out, "rt_iso_pass.svh"), "w") as include:
        include.write("\n".join(lines) + "\n")
    return len(names)


def read_case(name):
    folder = os.path.join(gate_sim.PROJECT, "tests", "cases", name)
    meta = {}
    with open(gate_sim.require_file(os.path.join(folder, "meta.txt"), "case file")) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 2:
                meta[fields[0]] = fields[1]
    for key in ("base_addr", "root_addr", "node_count", "ray_count", "hit_count"):
        if key not in meta:
            raise RunError(f"case {name}: meta.txt has no {key}")
    plusargs = [
        f"+node_base={meta['base_addr']}",
        f"+root={meta['root_addr']}",
        f"+node_count={meta['node_count']}",
        f"+ray_count={meta['ray_count']}",
        f"+hit_count={meta['hit_count']}",
    ]
    for key, file_name in (("nodes", "nodes.hex"), ("rays", "rays.hex"), ("expected", "expected.hex"),
                           ("hits", "hits.hex"), ("hit_index", "hit_index.hex")):
        plusargs.append(f"+{key}={gate_sim.require_file(os.path.join(folder, file_name), 'case file')}")
    return plusargs, int(meta["node_count"]), int(meta["ray_count"]), int(meta["hit_count"])


def main():
    arguments = parse_arguments()
    start = time.time()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # Check the inputs
    gate_sim.require_tools(TAG, ["iverilog", "vvp"] + (["yosys"] if arguments.tile == "rtl" else []))
    array_netlist = gate_sim.require_file(arguments.array_netlist, "array netlist")
    say(TAG, f"array netlist {array_netlist}")
    plusargs, node_count, ray_count, hit_count = read_case(arguments.case)
    if node_count > 1024 or ray_count > 4096 or hit_count > 8192:
        raise RunError(f"case {arguments.case} is larger than the bench holds")
    if arguments.rays + arguments.rays_again + arguments.rays_lost > ray_count:
        raise RunError(f"case {arguments.case} has {ray_count} rays, fewer than the run sends")
    if arguments.supply_hold < 0:
        raise RunError("--supply-hold must not be negative")
    if arguments.rays_lost < 4:
        raise RunError("--rays-lost must be at least 4, so that rays are in flight when the supply falls")
    plusargs += [f"+rays_first={arguments.rays}", f"+rays_second={arguments.rays_again}",
                 f"+rays_lost={arguments.rays_lost}", f"+off_cycles={arguments.off_cycles}",
                 f"+supply_hold_ps={round(arguments.supply_hold * 1000)}"]
    say(TAG, f"case {arguments.case}: {node_count} nodes, {ray_count} rays, {arguments.rays} + "
             f"{arguments.rays_again} sent, then {arguments.rays_lost} with VDD_RT lost in traffic "
             f"{arguments.supply_hold:.3f} ns after rt_pwr_good")

    # Build the tile core on the switched supply
    # The top is always the netlist. Each tile is a model on the bench's VDD_RT
    # whose outputs are unknown while the supply is off. Behind it sits the tile
    # RTL as Yosys elaborates it, because eight gate-level tiles take Icarus about
    # ten times longer, or with --tile netlist the tile netlist itself.
    core_path = os.path.join(out, "rt_tile_core.v")
    if arguments.tile == "rtl":
        core, switched = gate_sim.tile_core_from_rtl(TAG, core_path, arguments.timeout)
    else:
        tile_netlist = gate_sim.require_file(arguments.tile_netlist, "tile netlist")
        say(TAG, f"tile netlist {tile_netlist}")
        core, switched = gate_sim.tile_core_from_netlist(tile_netlist, core_path)

    # Model the cells and find the clamps
    models = os.path.join(out, "cells.v")
    count = gate_cells.write_models(models, [array_netlist], [switched], gate_sim.SWITCHED)
    say(TAG, f"{count} cell types modelled from the Liberty functions")
    clamp_count = find_clamps(array_netlist, output_bits(core, "rt_tile_core"), out)

    # Compile and run
    compiled = os.path.join(out, "rt_isolation.vvp")
    sources = [gate_sim.bench_file("rt_gate_pkg.sv"), models]
    sources += [gate_sim.bench_file(name) for name in ("rt_isolation_tb.sv", "rt_gate_axi.sv", "rt_gate_regulator.sv",
                                                       "rt_gate_cache.sv", "rt_gate_triangle.sv",
                                                       "rt_gate_array_check.sv", "rt_tile.sv")]
    sources += [core, array_netlist]
    gate_sim.compile_bench(TAG, "rt_isolation_tb", sources, compiled,
                           {"SCAN_CHAINS": gate_sim.scan_chains(array_netlist), "CLAMPS": clamp_count}, include=out,
                           timeout=arguments.timeout)
    passed, verdict, errors, elapsed = gate_sim.run_bench(TAG, compiled, plusargs,
                                                          os.path.join(out, "rt_isolation.log"), arguments.timeout)

    # Report the verdict
    say(TAG, f"simulation {'PASS' if passed else 'FAIL'} in {elapsed:.0f} s, {verdict}, {len(errors)} error lines")
    say(TAG, f"total {time.time() - start:.0f} s")
    print(f"ISOLATION RUN {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RunError, gate_cells.ModelError, OSError) as error:
        say(TAG, str(error))
        print("ISOLATION RUN FAIL", flush=True)
        sys.exit(1)
