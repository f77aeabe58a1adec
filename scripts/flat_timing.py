#!/usr/bin/env python3
# Flat timing and clock report

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(PROJECT, "scripts", "flat_timing.tcl")

# Tile boundary bounds from the specification's clock trees section
SETUP_BOUND_PS = 20.0
HOLD_BOUND_PS = 20.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of rt_array over its tiles against the tile views, "
                                                 "and the clock report")
    parser.add_argument("task", choices=["timing", "clocks"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-views", default="build/rt_tile",
                        help="folder of rt_tile_CORNER.lib, the tile's timing views for the hierarchical run")
    parser.add_argument("--config", default="signoff/rt_array.toml", help="the top's modes and their SDC files")
    parser.add_argument("--tile-config", default="signoff/rt_tile.toml", help="the tile's modes, for the clock report")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", help="modes to time (default: every mode of --config)")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated",
                        help="ideal only for databases without clock trees")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--setup-bound", type=float, default=SETUP_BOUND_PS,
                        help="ps by which flat setup slack at a tile pin group may fall below the hierarchical")
    parser.add_argument("--hold-bound", type=float, default=HOLD_BOUND_PS,
                        help="ps by which flat hold slack at a tile pin group may fall below the hierarchical")
    parser.add_argument("--reuse", action="store_true",
                        help="judge the session results already in --out instead of running the sessions")
    return parser.parse_args()


def log(message):
    print(f"timing: {message}", flush=True)


def fail(message, what):
    log(message)
    print(f"FAIL {what}")
    sys.exit(1)


# Read the modes and their SDC files from a sign-off configuration
def read_modes(path, what):
    if not os.path.isfile(path):
        fail(f"{path} is missing", what)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not modes:
        fail(f"{path} names no mode", what)
    return modes


def tile_liberty(arguments, corner):
    return os.path.join(arguments.tile_views, f"rt_tile_{corner}.lib")


# Read the figures of one session, or give the line that does not parse
def read_result(path):
    figures = {}
    if not os.path.exists(path):
        return figures, None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            key, value = fields
            figures[key] = None if value == "none" else float(value)
        except ValueError:
            return None, f"{path} line {number} does not parse: {line.strip()!r}"
    return figures, None


# Run one session of flat_timing.tcl and read back its figures
# Level "hier" times the top with each tile as its Liberty view.
def run_session(arguments, level, mode, sdc, corner, tasks):
    name = f"{level}_{mode}_{corner}"
    result = os.path.join(arguments.out, f"{name}.txt")
    log_path = os.path.join(arguments.out, f"{name}.log")
    if arguments.reuse:
        figures, problem = read_result(result)
        if problem or "registers" not in figures:
            return name, None, problem or f"no result in {result}"
        return name, figures, f"read from {result}"
    environment = dict(os.environ, LEVEL="rt_array" if level == "hier" else level,
                       HIERARCHY="macro" if level == "hier" else "flat", CORNER=corner, MODE=mode,
                       RESULT=result, CLOCKS=arguments.clocks, TASKS=" ".join(tasks), SDC_FILES=" ".join(sdc),
                       TILE_NETLIST=arguments.tile_netlist, TILE_SPEF=arguments.tile_spef,
                       TILE_LIBERTY=tile_liberty(arguments, corner),
                       TOP_NETLIST=arguments.top_netlist, TOP_SPEF=arguments.top_spef)
    if os.path.exists(result):
        os.remove(result)
    start = time.time()
    with open(log_path, "w") as handle:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log_path).read()
    figures, problem = read_result(result)
    if problem:
        return name, None, problem
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors or "registers" not in figures:
        reason = errors[0] if errors else next((line for line in reversed(text.splitlines())
                                                 if line.startswith("timing:")), "no result")
        return name, None, f"{reason} (see {log_path})"
    return name, figures, f"done in {time.time() - start:.0f} s"


def run_all(arguments, sessions, what):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_session, arguments, *session): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            name, figures, note = future.result()
            if figures is None:
                fail(f"{name}: {note}", what)
            log(f"{name} {note}")
            results[futures[future][0], futures[future][1], futures[future][3]] = figures
    return results


def number(value):
    return "none" if value is None else f"{value:.1f}"


def timing(arguments):
    what = "flat timing"
    modes = read_modes(arguments.config, what)
    if arguments.modes:
        modes = [mode for mode in modes if mode[0] in arguments.modes]
        if len(modes) != len(arguments.modes):
            fail(f"{arguments.config} lacks one of the modes {', '.join(arguments.modes)}", what)
    if arguments.clocks == "ideal":
        log("clocks are ideal, as for a database without clock trees")
    sessions = [("rt_array", name, sdc, corner, ["slack", "crossing", "boundary"])
                for name, sdc in modes for corner in arguments.corners]
    sessions += [("hier", name, sdc, corner, ["boundary"]) for name, sdc in modes for corner in arguments.corners]
    results = run_all(arguments, sessions, what)

    rows = [f"{'Mode':<8} {'Corner':<6} {'Setup WNS':>10} {'Setup TNS':>11} {'Hold WNS':>9} {'Hold TNS':>9} "
            f"{'Crossing setup':>15} {'Crossing hold':>14}"]
    failures = []
    for name, _ in modes:
        for corner in arguments.corners:
            figures = results["rt_array", name, corner]
            for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
                if key not in figures:
                    fail(f"{name} at {corner}: no {key}", what)
            if figures["tiles"] < 1:
                fail(f"{name} at {corner}: no tile instance in the top netlist", what)
            rows.append(f"{name:<8} {corner:<6} {figures['setup_wns_ps']:>10.1f} {figures['setup_tns_ps']:>11.1f} "
                        f"{figures['hold_wns_ps']:>9.1f} {figures['hold_tns_ps']:>9.1f} "
                        f"{number(figures.get('crossing_setup_wns_ps')):>15} "
                        f"{number(figures.get('crossing_hold_wns_ps')):>14}")
            for check in ("setup", "hold"):
                if figures[f"{check}_wns_ps"] < 0:
                    failures.append(f"{name} at {corner}: {check} WNS {figures[f'{check}_wns_ps']:.1f} ps")
    print("\n".join(rows))
    summary, boundary_failures = compare_boundary(arguments, modes, results, what)
    print("\n".join(summary))
    table = os.path.join(arguments.out, "flat_timing.txt")
    with open(table, "w") as handle:
        handle.write(f"clocks {arguments.clocks}\n" + "\n".join(rows) + "\n\n" + "\n".join(summary) + "\n")
    log(f"table in {table}, paths in {arguments.out}/MODE_CORNER.*.rpt")
    for failure in failures:
        log(failure)
    for failure in boundary_failures[:40]:
        log(failure)
    if len(boundary_failures) > 40:
        log(f"{len(boundary_failures) - 40} more tile boundary failures in {arguments.out}/boundary.txt")
    if failures or boundary_failures:
        print(f"FAIL {what}")
        sys.exit(1)
    print(f"PASS {what}: setup and hold met in every mode at {' and '.join(arguments.corners)}, "
          f"and flat slack at every tile pin group within {arguments.setup_bound:g} ps (setup) and "
          f"{arguments.hold_bound:g} ps (hold) of the hierarchical")


# Compare the worst slack of each tile pin group, flat against hierarchical
# A group must be timed in both runs or in neither, and flat slack may fall
# below the hierarchical by the bound at most.
def compare_boundary(arguments, modes, results, what):
    bounds = {"setup": arguments.setup_bound, "hold": arguments.hold_bound}
    rows = [f"{'Mode':<8} {'Corner':<6} {'Tile':<8} {'Group':<18} {'Check':<6} {'Hier ps':>9} {'Flat ps':>9} "
            f"{'Flat-hier':>9}"]
    worst = {}
    failures = []
    for name, _ in modes:
        for corner in arguments.corners:
            flat = {key: value for key, value in results["rt_array", name, corner].items()
                    if key.startswith("boundary.")}
            hier = {key: value for key, value in results["hier", name, corner].items()
                    if key.startswith("boundary.")}
            if not flat or not hier:
                fail(f"{name} at {corner}: no tile pin group in the {'flat' if not flat else 'hierarchical'} run",
                     what)
            for key in sorted(set(flat) | set(hier)):
                tile, group, check = key[len("boundary."):].rsplit(".", 2)
                if check not in bounds:
                    fail(f"{name} at {corner}: unknown check in {key}", what)
                where = f"{name} at {corner}: {tile} {group} {check}"
                if key not in flat or key not in hier:
                    failures.append(f"{where} is a pin group in the {'flat' if key in flat else 'hierarchical'} "
                                    f"run only")
                    continue
                if (flat[key] is None) != (hier[key] is None):
                    failures.append(f"{where} is timed in the {'flat' if hier[key] is None else 'hierarchical'} "
                                    f"run only")
                if flat[key] is None or hier[key] is None:
                    rows.append(f"{name:<8} {corner:<6} {tile:<8} {group:<18} {check:<6} "
                                f"{number(hier[key]):>9} {number(flat[key]):>9} {'':>9}")
                    continue
                difference = flat[key] - hier[key]
                rows.append(f"{name:<8} {corner:<6} {tile:<8} {group:<18} {check:<6} "
                            f"{hier[key]:>9.1f} {flat[key]:>9.1f} {difference:>9.1f}")
                if difference < -bounds[check]:
                    failures.append(f"{where}: flat {flat[key]:.1f} ps is {-difference:.1f} ps below "
                                    f"hierarchical {hier[key]:.1f} ps, past the bound of {bounds[check]:g} ps")
                if (name, corner, check) not in worst or difference < worst[name, corner, check][0]:
                    worst[name, corner, check] = (difference, tile, group, hier[key], flat[key])
    table = os.path.join(arguments.out, "boundary.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    log(f"every tile pin group in {table}")

    summary = [f"Tile boundary, worst flat-hierarchical difference (bounds {bounds['setup']:g} ps setup, "
               f"{bounds['hold']:g} ps hold)",
               f"{'Mode':<8} {'Corner':<6} {'Check':<6} {'Tile':<8} {'Group':<18} {'Hier ps':>9} {'Flat ps':>9} "
               f"{'Flat-hier':>9}"]
    for name, _ in modes:
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                if (name, corner, check) not in worst:
                    summary.append(f"{name:<8} {corner:<6} {check:<6} no group timed in both runs")
                    failures.append(f"{name} at {corner}: no tile pin group has {check} timed in both runs")
                    continue
                difference, tile, group, hier_slack, flat_slack = worst[name, corner, check]
                summary.append(f"{name:<8} {corner:<6} {check:<6} {tile:<8} {group:<18} {hier_slack:>9.1f} "
                               f"{flat_slack:>9.1f} {difference:>9.1f}")
    return summary, failures


def clocks(arguments):
    what = "clock report"
    if arguments.clocks != "propagated":
        fail("the clock report needs propagated clocks", what)
    tile_mode = read_modes(arguments.tile_config, what)[0]
    top_mode = read_modes(arguments.config, what)[0]
    sessions = [("rt_tile", tile_mode[0], tile_mode[1], corner, ["clocks"]) for corner in arguments.corners]
    sessions += [("rt_array", top_mode[0], top_mode[1], corner, ["clocks"]) for corner in arguments.corners]
    results = run_all(arguments, sessions, what)

    rows = [f"{'Level':<9} {'Corner':<6} {'Clock':<8} {'Registers':>9} {'Mean ps':>8} {'Min ps':>8} "
            f"{'Max ps':>8} {'Skew ps':>8} {'Max slew ps':>12}"]
    failures = []
    for level, mode in (("rt_tile", tile_mode[0]), ("rt_array", top_mode[0])):
        for corner in arguments.corners:
            figures = results[level, mode, corner]
            names = sorted({key.split(".")[1] for key in figures
                            if key.startswith("clock.") and key.endswith(".registers")})
            if not names:
                fail(f"{level} at {corner}: no clock reaches a register", what)
            for name in names:
                count = figures[f"clock.{name}.registers"]
                values = [figures[f"clock.{name}.{key}_ps"] for key in ("mean", "min", "max", "skew")]
                rows.append(f"{level:<9} {corner:<6} {name:<8} {count:>9.0f} " +
                            " ".join(f"{value:>8.1f}" for value in values) +
                            f" {figures[f'clock.{name}.slew_ps']:>12.1f}")
                if count < 1:
                    failures.append(f"{level} at {corner}: clock {name} reaches no register")
                if values[2] <= 0:
                    failures.append(f"{level} at {corner}: clock {name} arrives at zero, as an ideal clock")
                on_port = figures.get(f"clock.{name}.on_port")
                if on_port is None:
                    failures.append(f"{level} at {corner}: no count of registers on the {name} port net")
                elif on_port > 0:
                    failures.append(f"{level} at {corner}: {on_port:.0f} registers hang on the {name} port's "
                                    f"own net, so the database has no clock tree")
    print("\n".join(rows))
    table = os.path.join(arguments.out, "clock_report.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    log(f"table in {table}")
    for failure in failures:
        log(failure)
    if failures:
        print(f"FAIL {what}")
        sys.exit(1)
    print(f"PASS {what}: every clock propagated to its registers at {' and '.join(arguments.corners)}")


def main():
    arguments = parse_arguments()
    os.chdir(PROJECT)
    what = "flat timing" if arguments.task == "timing" else "clock report"
    paths = [arguments.top_netlist, arguments.top_spef, arguments.tile_netlist, arguments.tile_spef]
    if arguments.task == "timing":
        paths += [tile_liberty(arguments, corner) for corner in arguments.corners]
    for path in [] if arguments.reuse else paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing", what)
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.task == "timing":
        timing(arguments)
    else:
        clocks(arguments)


main()
