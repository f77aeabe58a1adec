#!/usr/bin/env python3
# Idle and full-load power

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ("workload", "idle")
WINDOW_FIGURES = {"workload": "window", "idle": "idle"}
DUMP_ROOT = "activity_window.tb.dut"
CORNERS = ("TT", "SS")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Idle against full-load power of each level")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--array-netlist", required=True)
    parser.add_argument("--array-spef", required=True)
    parser.add_argument("--tile-views", required=True,
                        help="folder of rt_tile_TT.lib and rt_tile_SS.lib")
    parser.add_argument("--tile-config", default="signoff/rt_tile.toml",
                        help="the tile's sign-off configuration, whose power mode gives the SDC files")
    parser.add_argument("--array-config", default="signoff/rt_array.toml",
                        help="the top's sign-off configuration, whose power mode gives the SDC files")
    parser.add_argument("--out", required=True, help="folder for the bench, dumps and table")
    parser.add_argument("--period-ps", type=float, default=1041.667)
    parser.add_argument("--limit", type=float, default=0.15,
                        help="highest idle power as a share of full load, at TT")
    parser.add_argument("--min-match", type=float, default=0.95,
                        help="lowest share of register outputs that must match an RTL bit")
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


def log(message):
    print(f"power: {message}", flush=True)


def fail(message):
    log(message)
    print("FAIL power figures")
    sys.exit(1)


# Find the SDC files of the mode that a sign-off configuration names for power
def power_mode_sdc(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    name = config.get("power", {}).get("mode", modes[0]["name"] if modes else None)
    for mode in modes:
        if mode["name"] == name:
            return mode["sdc"]
    fail(f"{path} has no mode for power")


# Build the testbench with tracing, unless the build is newer than its sources
def build_bench(out, jobs):
    binary = os.path.join(out, "obj", "activity_window")
    bench = ["tb/models/asap7_cells.sv", "tb/rt_tb_pkg.sv"]
    bench += [path for path in sorted(glob.glob("tb/*.sv")) if path != "tb/rt_tb_pkg.sv"]
    wrapper = ["scripts/activity_window.vlt", "scripts/activity_window.sv"]
    sources = glob.glob("rtl/*.sv") + bench + wrapper
    if os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(path) for path in sources):
        log(f"bench in {out} is newer than its sources, kept")
        return binary
    log(f"building the traced bench in {out}")
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", "activity_window", "--Mdir", os.path.join(out, "obj"),
               "-o", "activity_window", wrapper[0], "rtl/rt_pkg.sv", "-y", "rtl", "+libext+.sv"]
    command += bench + [wrapper[1]]
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        fail(f"bench build failed, see {out}/build.log")
    log(f"bench built in {time.time() - start:.0f} s")
    return binary


# Run one test of the bench, with a dump window or without
def run_test(binary, out, test, period_ps, window=None):
    arguments = [binary, f"+test={test}", f"+period_ns={period_ps / 1000.0:.6f}"]
    suffix = "run"
    if window:
        vcd = os.path.join(out, f"{test}.vcd")
        arguments += [f"+window_from_ns={window[0]}", f"+window_to_ns={window[1]}", f"+vcd={vcd}"]
        suffix = "dump"
    log_path = os.path.join(out, f"{test}.{suffix}.log")
    with open(log_path, "w") as handle:
        status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if window:
        if "activity: dump closes" not in text:
            fail(f"{test}: the dump did not close, see {log_path}")
        return vcd
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"{test}: the bench run failed, see {log_path}")
    figure = WINDOW_FIGURES[test]
    found = {}
    for side in ("from", "to"):
        match = re.search(rf"^FIGURE {figure}_{side}_ns ([0-9.]+)$", text, re.M)
        if not match:
            fail(f"{test}: no FIGURE {figure}_{side}_ns in {log_path}")
        found[side] = match.group(1)
    return found["from"], found["to"]


# Count each bit's toggles and time at 1 over the dumped window
def reduce_vcd(vcd, table):
    scopes = []
    names = {}
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[1] in ("wire", "reg", "logic"):
                scope = ".".join(scopes)
                if scope != DUMP_ROOT and not scope.startswith(DUMP_ROOT + "."):
                    continue
                width, ident, name = int(words[2]), words[3], words[4]
                relative = scope[len(DUMP_ROOT) + 1:]
                full = f"{relative}.{name}" if relative else name
                if len(words) > 6 and words[5].startswith("["):
                    bounds = [int(bound) for bound in words[5][1:-1].split(":")]
                    msb, lsb = bounds[0], bounds[-1]
                    step = 1 if msb >= lsb else -1
                    bits = [f"{full}[{lsb + step * index}]" for index in range(width)]
                else:
                    bits = [full]
                names.setdefault(ident, []).append(bits)
            elif words[0] == "$enddefinitions":
                break

        # Walk the value changes, counting each bit from its first value
        width = {ident: len(entries[0]) for ident, entries in names.items()}
        toggles = {ident: [0] * width[ident] for ident in names}
        high = {ident: [0] * width[ident] for ident in names}
        since = {}
        value = {}
        start = None
        now = 0
        for line in handle:
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if first == "b":
                text, ident = line[1:].split()
                new = int(text.replace("x", "0").replace("z", "0"), 2)
            elif first in "01xz":
                ident = line[1:].strip()
                new = 1 if first == "1" else 0
            else:
                continue
            if ident not in toggles:
                continue
            old = value.get(ident)
            value[ident] = new
            if old is None:
                since[ident] = [now] * width[ident]
                continue
            changed = old ^ new
            counts, highs, marks = toggles[ident], high[ident], since[ident]
            while changed:
                low = changed & -changed
                bit = low.bit_length() - 1
                counts[bit] += 1
                if old & low:
                    highs[bit] += now - marks[bit]
                marks[bit] = now
                changed ^= low
        end = now
    if start is None or end <= start:
        fail(f"{vcd} holds no window")
    with open(table, "w") as handle:
        handle.write(f"duration_ps {end - start} 0\n")
        lines = 0
        for ident, entries in names.items():
            final = value.get(ident, 0)
            for bit in range(width[ident]):
                on = high[ident][bit]
                if final >> bit & 1:
                    on += end - since.get(ident, [start] * width[ident])[bit]
                for bits in entries:
                    handle.write(f"{bits[bit]} {toggles[ident][bit]} {on}\n")
                    lines += 1
    return end - start, lines


# Time one level at one corner in sta
def run_level(arguments, level, corner, tables):
    netlist = arguments.tile_netlist if level == "rt_tile" else arguments.array_netlist
    spef = arguments.tile_spef if level == "rt_tile" else arguments.array_spef
    sdc = arguments.sdc[level]
    result = os.path.join(arguments.out, f"{level}_{corner}.txt")
    environment = dict(os.environ, LEVEL=level, CORNER=corner, NETLIST=netlist, SPEF=spef,
                       RESULT=result, SDC_FILES=" ".join(sdc),
                       TILE_LIB=os.path.join(arguments.tile_views, f"rt_tile_{corner}.lib"),
                       ACTIVITY_PREFIX="u_tile0." if level == "rt_tile" else "",
                       TESTS=" ".join(TESTS))
    for test in TESTS:
        environment[f"ACTIVITY_{test}"] = tables[test]
    if os.path.exists(result):
        os.remove(result)
    log_path = os.path.join(arguments.out, f"{level}_{corner}.log")
    start = time.time()
    with open(log_path, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(PROJECT, "scripts", "power_figures.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    figures = {}
    if os.path.exists(result):
        for line in open(result):
            key, value = line.split()
            figures[key] = float(value)
    needed = ["registers", "registers_annotated", "nets", "nets_annotated"]
    needed += [f"{test}.{name}" for test in TESTS for name in ("total_w", "macro_w", "leakage_w", "clock_tree_w")]
    missing = [key for key in needed if key not in figures]
    if status != 0 or missing or "Error" in open(log_path).read():
        return level, corner, None, f"sta failed or left out {', '.join(missing) or 'nothing'}, see {log_path}"
    return level, corner, figures, f"{time.time() - start:.0f} s"


def main():
    arguments = parse_arguments()
    os.chdir(PROJECT)

    # Check the inputs and build the bench
    arguments.sdc = {"rt_tile": power_mode_sdc(arguments.tile_config),
                     "rt_array": power_mode_sdc(arguments.array_config)}
    inputs = [arguments.tile_netlist, arguments.tile_spef, arguments.array_netlist, arguments.array_spef]
    for path in inputs + arguments.sdc["rt_tile"] + arguments.sdc["rt_array"]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    for corner in CORNERS:
        if not os.path.isfile(os.path.join(arguments.tile_views, f"rt_tile_{corner}.lib")):
            fail(f"rt_tile_{corner}.lib is missing in {arguments.tile_views}")
    os.makedirs(arguments.out, exist_ok=True)
    bench = os.path.join(arguments.out, "bench")
    os.makedirs(bench, exist_ok=True)
    binary = build_bench(bench, arguments.jobs)

    # Find each window, dump it and count its activity
    tables = {}
    for test in TESTS:
        window = run_test(binary, bench, test, arguments.period_ps)
        log(f"{test}: window {window[0]} to {window[1]} ns")
        vcd = run_test(binary, bench, test, arguments.period_ps, window)
        tables[test] = os.path.join(arguments.out, f"activity_{test}.txt")
        duration, lines = reduce_vcd(vcd, tables[test])
        log(f"{test}: {lines} RTL bits over {duration / 1000:.1f} ns in {tables[test]}")

    # Sum the power of each level and corner, two sessions at a time
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_level, arguments, level, corner, tables)
                   for level in ("rt_tile", "rt_array") for corner in CORNERS]
        for future in concurrent.futures.as_completed(futures):
            level, corner, figures, note = future.result()
            if figures is None:
                fail(f"{level} at {corner}: {note}")
            log(f"{level} at {corner} done in {note}")
            results[level, corner] = figures

    # Write the table and judge each level
    rows = []
    failures = []
    header = f"{'Level':<9} {'Corner':<6} {'Full load mW':>13} {'Idle mW':>9} {'Idle/full':>10} " \
             f"{'Idle leakage mW':>16} {'Idle clock tree mW':>19}"
    rows.append(header)
    for level in ("rt_tile", "rt_array"):
        for corner in CORNERS:
            figures = results[level, corner]
            full = figures["workload.total_w"] - figures["workload.macro_w"]
            idle = figures["idle.total_w"] - figures["idle.macro_w"]
            if full <= 0:
                fail(f"{level} at {corner}: full-load power is {full} W")
            share = idle / full
            registers = figures["registers_annotated"] / max(1, figures["registers"])
            rows.append(f"{level:<9} {corner:<6} {1000 * full:>13.3f} {1000 * idle:>9.3f} {100 * share:>9.1f}% "
                        f"{1000 * figures['idle.leakage_w']:>16.4f} {1000 * figures['idle.clock_tree_w']:>19.4f}")
            if corner == "TT" and share > arguments.limit:
                failures.append(f"{level}: idle is {100 * share:.1f}% of full load at TT, above {100 * arguments.limit:.0f}%")
            if corner == "TT" and registers < arguments.min_match:
                failures.append(f"{level}: only {100 * registers:.1f}% of the register outputs carry simulated activity")
    rows.append("")
    for level in ("rt_tile", "rt_array"):
        figures = results[level, "TT"]
        nets = int(figures["nets"])
        annotated = int(figures["nets_annotated"])
        rows.append(f"{level}: {int(figures['registers_annotated'])} of {int(figures['registers'])} register outputs "
                    f"and {annotated} of {nets} nets ({100 * annotated / max(1, nets):.1f}%) carry simulated "
                    f"activity, the other {nets - annotated} nets propagated activity")
    table = os.path.join(arguments.out, "power_figures.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    log(f"table in {table}")
    for failure in failures:
        log(failure)
    if failures:
        print("FAIL power figures")
        sys.exit(1)
    print(f"PASS power figures: idle at most {100 * arguments.limit:.0f}% of full load at TT at both levels")


if __name__ == "__main__":
    main()
