# SLVT share and utilization from the layout

import argparse
import os
import sys

try:
    import odb
except ImportError:
    print("layout: odb is missing, run this with openroad -python")
    print("FAIL layout figures")
    sys.exit(2)

VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="SLVT share and utilization of one level")
    parser.add_argument("--level", choices=["rt_tile", "rt_array"], required=True)
    parser.add_argument("--sized", help="database the outline was sized for, scan swapped and tapped (tile only)")
    parser.add_argument("--placed", help="database after placement")
    parser.add_argument("--final", required=True,
                        help="routed database that the SLVT share and the tile utilization are judged on")
    parser.add_argument("--slvt-limit", type=float, default=0.32, help="highest SLVT share of the cells")
    parser.add_argument("--utilization", type=float, default=0.58, help="highest utilization of the routed tile")
    parser.add_argument("--out", help="file for the table")
    return parser.parse_args()


def log(message):
    print(f"layout: {message}", flush=True)


def fail(message):
    log(message)
    print("FAIL layout figures")
    sys.exit(1)


def vt_of(name):
    for suffix, vt in VT_SUFFIX.items():
        if name.endswith(suffix):
            return vt
    return None


# Count cells by Vt and sum the areas of one database
def measure(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "taps": 0, "fill": 0, "macros": 0, "other_vt": 0,
                "LVT": 0, "RVT": 0, "SLVT": 0, "cell_area": 0.0, "tap_area": 0.0,
                "macro_area": 0.0, "slvt_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units / units
        kind = master.getType()
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_area"] += area
        elif kind == "CORE_WELLTAP":
            figures["taps"] += 1
            figures["tap_area"] += area
        elif kind == "CORE_SPACER" or master.isFiller():
            figures["fill"] += 1
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            vt = vt_of(master.getName())
            if vt is None:
                figures["other_vt"] += 1
            else:
                figures[vt] += 1
            if vt == "SLVT":
                figures["slvt_area"] += area
    die = block.getDieArea()
    figures["die"] = (die.dx() / units, die.dy() / units)
    figures["routed_nets"] = sum(1 for net in block.getNets()
                                 if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / units / units
    if figures["cells"] == 0 or figures["core_area"] <= 0:
        fail(f"{path} has no cells or no core")
    figures["slvt_share"] = figures["SLVT"] / figures["cells"]
    figures["utilization"] = (figures["cell_area"] + figures["tap_area"] + figures["macro_area"]) / figures["core_area"]
    free = figures["core_area"] - figures["macro_area"]
    figures["free_utilization"] = (figures["cell_area"] + figures["tap_area"]) / free
    return figures


def main():
    arguments = parse_arguments()

    # Measure each stage's database
    stages = [("sized", arguments.sized), ("placed", arguments.placed), ("final", arguments.final)]
    stages = [(name, path) for name, path in stages if path]
    rows = [f"{'Stage':<7} {'Cells':>8} {'Taps':>6} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT share':>11} "
            f"{'Cell um2':>10} {'Core um2':>10} {'Utilization':>12}"]
    results = {}
    for name, path in stages:
        log(f"{arguments.level} {name}: reading {path}")
        figures = measure(path)
        results[name] = figures
        utilization = f"{100 * figures['utilization']:.1f}%"
        if figures["macros"]:
            utilization += f" ({100 * figures['free_utilization']:.1f}% outside {figures['macros']} macros)"
        rows.append(f"{name:<7} {figures['cells']:>8} {figures['taps']:>6} {figures['LVT']:>7} {figures['RVT']:>7} "
                    f"{figures['SLVT']:>7} {100 * figures['slvt_share']:>10.1f}% {figures['cell_area']:>10.1f} "
                    f"{figures['core_area']:>10.1f} {utilization:>12}")
        if figures["other_vt"]:
            log(f"{arguments.level} {name}: {figures['other_vt']} cells of no known Vt")
    print("\n".join(rows))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(f"{arguments.level}\n" + "\n".join(rows) + "\n")
        log(f"table in {arguments.out}")

    # Judge the SLVT share on the final database
    failures = []
    final = results["final"]
    if final["other_vt"]:
        failures.append(f"{final['other_vt']} cells in {arguments.final} have no known Vt")
    if final["slvt_share"] > arguments.slvt_limit:
        failures.append(f"SLVT is {100 * final['slvt_share']:.1f}% of the cells, above {100 * arguments.slvt_limit:.0f}%")
    else:
        log(f"{arguments.level}: SLVT is {100 * final['slvt_share']:.1f}% of the cells, "
            f"limit {100 * arguments.slvt_limit:.0f}%")

    # Judge the tile utilization on the routed tile, with the placed figure beside it
    # Every database must be of the final outline, or the figures side by
    # side would compare different cores.
    if arguments.level == "rt_tile":
        for name, figures in results.items():
            if figures["die"] != final["die"]:
                failures.append(f"the {name} database is of a {figures['die'][0]:.3f} x {figures['die'][1]:.3f} um die, "
                                f"the final one of {final['die'][0]:.3f} x {final['die'][1]:.3f} um")
        if "placed" not in results:
            failures.append("the tile needs --placed to report the placed utilization beside the routed one")
        routed = final["utilization"]
        beside = ", ".join(f"{name} {100 * results[name]['utilization']:.1f}%"
                           for name in ("sized", "placed") if name in results)
        summary = f"the routed tile holds {100 * routed:.1f}% of its core" + (f" ({beside})" if beside else "")
        if final["routed_nets"] == 0:
            failures.append(f"{arguments.final} has no routed nets, so its {100 * routed:.1f}% "
                            "cannot stand for the routed tile")
        if routed > arguments.utilization:
            failures.append(f"{summary}, above {100 * arguments.utilization:.0f}%")
        elif final["routed_nets"]:
            log(f"rt_tile: {summary}, at most {100 * arguments.utilization:.0f}%")
    for failure in failures:
        log(f"{arguments.level}: {failure}")
    if failures:
        print(f"FAIL layout figures of {arguments.level}")
        sys.exit(1)
    print(f"PASS layout figures of {arguments.level}")


main()
