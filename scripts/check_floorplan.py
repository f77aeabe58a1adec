# Floorplan and scan check

import argparse
import math
import os
import re
import subprocess
import sys

# Run inside OpenROAD's Python from the project root
# (openroad -python scripts/check_floorplan.py --level rt_tile)
try:
    import odb
except ImportError:
    print("check_floorplan: odb is missing, run this with openroad -python")
    sys.exit(2)

TILE_GROUPS = [
    ("ray", ["ray_in_*"], "M2"),
    ("node request", ["node_req_valid", "node_req_data*"], "M2"),
    ("node response", ["node_rsp_*"], "M4"),
    ("leaf request", ["leaf_req_valid", "leaf_req_data*"], "M2"),
    ("hit return", ["hit_ret_*"], "M2"),
    ("result", ["result_valid", "result_data*"], "M2"),
    ("credits", ["*_credit"], "M2"),
    ("control", ["clk", "rst_n", "root_addr*", "idle"], "M2"),
    ("scan", ["scan_en", "scan_in*", "scan_out*"], "M2"),
]

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(sys.argv[0])))

ARRAY_EDGES = [
    ("north", ["node_req_*", "node_rsp_*"]),
    ("west", ["ray_in_*", "result_*", "clk"]),
    ("east", ["leaf_req_*", "hit_ret_*"]),
    ("south", ["s_axi_*", "irq", "rst_n", "rt_pwr_req", "rt_pwr_good",
               "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]



# Options override the specification's targets, so a wrong target must fail
def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets")
    parser.add_argument("--level", choices=["rt_tile", "rt_array"], required=True)
    parser.add_argument("--build", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--utilization", type=float, default=0.58,
                        help="utilization of the routed tile that the outline is sized for")
    parser.add_argument("--utilization-tolerance", type=float, default=0.01)
    parser.add_argument("--placed-utilization", type=float, default=0.72,
                        help="highest utilization after placement and repair")
    parser.add_argument("--aspect", type=float, default=1.5,
                        help="tile height over width")
    parser.add_argument("--tap-distance", type=float, default=30.0)
    parser.add_argument("--max-chain", type=int, default=256)
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--tile-halo", type=float, default=1.08)
    parser.add_argument("--top-layer", help="highest signal layer (default M5 for the tile, M7 for the top)")
    return parser.parse_args()


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail):
        if condition:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


def flow_settings(level):
    common = os.path.join(PROJECT, "flow", "common.tcl")
    script = f"source {common}\n" \
             "puts [list $::min_routing_layer $::max_routing_layer $::tap_cell]\n"
    environment = dict(os.environ, LEVEL=level)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True)
    minimum, maximum, tap = result.stdout.split()
    return {"min_routing_layer": minimum, "max_routing_layer": maximum, "tap_cell": tap}


def read_report(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                values[fields[0]] = fields[1:]
    return values


def load_block(path):
    if not os.path.exists(path):
        raise OSError(f"{path} is missing")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_of(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def matches(name, patterns):
    return any(fnmatch_bus(name, pattern) for pattern in patterns)


def fnmatch_bus(name, pattern):
    expression = "^" + re.escape(pattern).replace("\\*", ".*") + "$"
    return re.match(expression, name) is not None


def signal_bterms(block):
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() not in ("POWER", "GROUND"):
            yield bterm


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def core_cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            total += area_of(block, master)
    return total


# Trace a pin back through buffers and inverters to its source
def trace_source(iterm, through_gates=False):
    inverted = False
    gates = []
    net = iterm.getNet()
    for _ in range(1000):
        if net is None:
            return None, inverted, gates
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inverted, gates
        driver = None
        for candidate in net.getITerms():
            if candidate.isOutputSignal():
                driver = candidate
                break
        if driver is None:
            return None, inverted, gates
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"^(BUF|HB)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"^(INV|CKINV)", master):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif through_gates and master.startswith("ICG"):
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        else:
            return inst.getName(), inverted, gates
    return None, inverted, gates


# Follow a pin's net forward through buffers to the output ports it reaches
def reached_outputs(iterm):
    ports = []
    nets = [iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for load in net.getITerms():
            inst = load.getInst()
            if load.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                nets.append(inst.findITerm("Y").getNet())
    return ports


def check_scan(checker, block, level, arguments, build):
    # Judge the stitched database once there is one
    stitched_path = os.path.join(build, "4_stitch.odb")
    stitched = os.path.exists(stitched_path)
    if stitched:
        block = load_block(stitched_path)
        print(f"check_floorplan: scan judged on {stitched_path}")
    flops = []
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            flops.append(inst)
        elif re.match(r"^(DFF|DHL)", name):
            plain.append(inst.getName())
    checker.check("scan/flops", len(plain) == 0 and len(flops) > 0,
                  f"{len(flops)} scan flops, {len(plain)} flops without scan"
                  + (f" (first {plain[0]})" if plain else ""))

    # Check every SE pin against scan_en
    wrong_enable = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF") or name.startswith("ICG"):
            source, inverted, _ = trace_source(inst.findITerm("SE"))
            if source != "scan_en" or inverted:
                wrong_enable.append(inst.getName())
    checker.check("scan/enable", len(wrong_enable) == 0,
                  f"{len(wrong_enable)} scan flops or clock gates with SE off scan_en"
                  + (f" (first {wrong_enable[0]})" if wrong_enable else ""))

    # Sort the flops by clock domain
    domains = {}
    unclocked = []
    for inst in flops:
        source, _, gates = trace_source(inst.findITerm("CLK"), through_gates=True)
        if source is None:
            unclocked.append(inst.getName())
            continue
        domain = source
        if any(re.match(r"^u_cg_axi\b", gate) for gate in gates):
            domain = "clk_axi"
        domains.setdefault(domain, []).append(inst)
    checker.check("scan/clocks", len(unclocked) == 0,
                  f"domains {', '.join(f'{d} {len(m)}' for d, m in sorted(domains.items()))}"
                  + (f", {len(unclocked)} flops with no clock port (first {unclocked[0]})" if unclocked else ""))

    # Count the chains that each domain needs
    # Each tile chain has its own pair of top ports, so the top keeps the rest.
    scan_ports = [b for b in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", b.getName())]
    tile_chains = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            tile_chains += sum(1 for mterm in inst.getMaster().getMTerms()
                               if re.match(r"^scan_in\[\d+\]$", mterm.getName()))
    own_chains = len(scan_ports) - tile_chains
    needed = sum(math.ceil(len(members) / arguments.max_chain) for members in domains.values())
    checker.check("scan/chain_count", needed <= own_chains,
                  f"{needed} chains of at most {arguments.max_chain} flops needed, {own_chains} available")

    # Follow the chains that are already stitched
    # Repair may buffer a QN net, so each SI is traced back through buffers.
    names = {inst.getName() for inst in flops}
    predecessor = {}
    self_tied = 0
    unconnected = 0
    for inst in flops:
        si = inst.findITerm("SI")
        if si.getNet() is None:
            unconnected += 1
            continue
        source, inverted, _ = trace_source(si)
        if source == inst.getName():
            self_tied += 1
        else:
            predecessor[inst.getName()] = source
    checker.check("scan/si", unconnected == 0 and (self_tied == 0 or not stitched),
                  f"{unconnected} scan inputs unconnected, "
                  f"{self_tied} tied to their own output" + (" in a stitched database" if stitched else " until stitched")
                  + f", {len(predecessor)} stitched")
    if len(predecessor) == 0:
        if stitched:
            checker.check("scan/chains", False, "no chain is stitched in 4_stitch.odb")
        else:
            print("NOTE scan/chains: no chain is stitched yet, so chain lengths and domains are not judged")
        return
    domain_of = {inst.getName(): domain for domain, members in domains.items() for inst in members}
    successor = {}
    for name, source in predecessor.items():
        if source in names:
            successor[source] = name
    heads = [name for name, source in predecessor.items() if source not in names]
    lengths = []
    domain_lengths = {}
    mixed = 0
    tails = []
    for head in heads:
        length = 0
        seen_domains = set()
        current = head
        while current is not None and length <= len(names):
            length += 1
            seen_domains.add(domain_of.get(current))
            tail = current
            current = successor.get(current)
        lengths.append(length)
        tails.append(tail)
        if len(seen_domains) > 1:
            mixed += 1
        else:
            domain_lengths.setdefault(seen_domains.pop(), []).append(length)
    longest = max(lengths) if lengths else 0
    checker.check("scan/chains", longest <= arguments.max_chain and mixed == 0 and sum(lengths) == len(predecessor),
                  f"{len(lengths)} chains, longest {longest}, shortest {min(lengths) if lengths else 0}, "
                  f"{mixed} crossing domains, {len(predecessor) - sum(lengths)} flops on no chain from a port")
    if not stitched:
        return

    # Check chain balance, ports and ends
    unbalanced = [domain for domain, counts in domain_lengths.items() if max(counts) - min(counts) > 1]
    checker.check("scan/balance", len(unbalanced) == 0,
                  "; ".join(f"{domain} {len(counts)} chains of {min(counts)} to {max(counts)}"
                            for domain, counts in sorted(domain_lengths.items())))
    head_ports = [predecessor[head] for head in heads]
    tail_ports = [reached_outputs(block.findInst(tail).findITerm("QN")) for tail in tails]
    tail_ports = [[port for port in ports if re.match(r"^scan_out\[\d+\]$", port)] for ports in tail_ports]
    bad_heads = [port for port in head_ports if not re.match(r"^scan_in\[\d+\]$", str(port))]
    bad_tails = [tail for tail, ports in zip(tails, tail_ports) if len(ports) != 1]
    reached = [port for ports in tail_ports for port in ports]
    shared = len(head_ports) - len(set(head_ports)) + len(reached) - len(set(reached))
    checker.check("scan/ports", not bad_heads and not bad_tails and shared == 0,
                  f"{len(heads)} chains from scan_in to scan_out of {own_chains} own pairs, "
                  f"{len(bad_heads)} heads off a scan_in port, {len(bad_tails)} tails on no single scan_out port, "
                  f"{shared} ports shared")
    synchroniser_tails = [tail for tail in tails if re.search(r"\.first_stage\$", tail)]
    checker.check("scan/ends", len(synchroniser_tails) == 0,
                  f"{len(synchroniser_tails)} chains end on a synchroniser's first stage"
                  + (f" (first {synchroniser_tails[0]})" if synchroniser_tails else ""))


# Keep tiles on VDD_RT and every other cell on VDD, all on VSS
def check_supplies(checker, block):
    wrong = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            expected = "VSS" if kind == "GROUND" else ("VDD_RT" if inst.getMaster().isBlock() else "VDD")
            net = iterm.getNet()
            if net is None or net.getName() != expected:
                wrong.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    checker.check("supply/nets", len(wrong) == 0,
                  f"{len(wrong)} supply pins off their net"
                  + (f" (first {wrong[0]})" if wrong else ""))


def check_layers(checker, block, settings, top_layer):
    checker.check("layers/flow", settings["max_routing_layer"] == top_layer,
                  f"flow routes signals up to {settings['max_routing_layer']}, target {top_layer}")
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    high = []
    for bterm in signal_bterms(block):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if order.index(box.getTechLayer().getName()) > order.index(top_layer):
                    high.append(bterm.getName())
    checker.check("layers/pins", len(high) == 0,
                  f"{len(high)} signal pins above {top_layer}" + (f" (first {high[0]})" if high else ""))


def report_die(report, block):
    die = block.getDieArea()
    width, height = (float(value) for value in report["die_um"][:2])
    return abs(width - microns(block, die.dx())) < 0.001 and abs(height - microns(block, die.dy())) < 0.001, \
        f"{width:.3f} x {height:.3f} um"


def check_tile(checker, arguments, build, settings):
    report = read_report(os.path.join(build, "floorplan.rpt"))
    stage = os.path.join(build, "3_scan.odb")
    block = load_block(stage)
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    # Hold the routed estimate to the target
    # Repair, tree and hold cells grow the netlist by route_growth, so the
    # target applies to the netlist's utilization times that growth. The
    # figure is recomputed and must agree with floorplan.rpt of this die.
    netlist = core_cell_area(block) / core_area
    growth = float(report["route_growth"][0])
    estimate = growth * netlist
    reported = float(report["routed_estimate_um2"][0]) / core_area
    current, reported_die = report_die(report, block)
    checker.check("utilization/floorplan",
                  current and growth >= 1.0 and abs(estimate - reported) <= 0.002
                  and abs(estimate - arguments.utilization) <= arguments.utilization_tolerance,
                  f"netlist {100 * netlist:.1f}% of the core, grown by {growth} to route "
                  f"{100 * estimate:.1f}% (floorplan.rpt {100 * reported:.1f}%), target "
                  f"{100 * arguments.utilization:.1f}% within {100 * arguments.utilization_tolerance:.1f} points"
                  + ("" if current else f"; floorplan.rpt is of a {reported_die} die"))
    aspect = microns(block, die.dy()) / microns(block, die.dx())
    checker.check("outline/aspect", abs(aspect - arguments.aspect) <= 0.03,
                  f"{microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
                  f"height over width {aspect:.3f}, target {arguments.aspect}")
    tap_distance = float(report["tap_distance_um"][0])
    checker.check("taps/setting", tap_distance <= arguments.tap_distance,
                  f"taps every {tap_distance} um, at most {arguments.tap_distance}")

    # Judge placement only on a database of this outline
    # A placed database left from an earlier floorplan would be measured
    # against the wrong core.
    placed_path = os.path.join(build, "4_place.odb")
    if os.path.exists(placed_path):
        placed_block = load_block(placed_path)
        placed_die = placed_block.getDieArea()
        if (placed_die.dx(), placed_die.dy()) != (die.dx(), die.dy()):
            checker.check("utilization/placed", False,
                          f"{placed_path} is of a {microns(placed_block, placed_die.dx()):.3f} x "
                          f"{microns(placed_block, placed_die.dy()):.3f} um die, not this floorplan's")
        else:
            block = placed_block
            die = placed_die
            core = block.getCoreArea()
            placed = core_cell_area(block) / (microns(block, core.dx()) * microns(block, core.dy()))
            checker.check("utilization/placed", placed <= arguments.placed_utilization,
                          f"{100 * placed:.1f}% of the core after placement, at most "
                          f"{100 * arguments.placed_utilization:.1f}%")
    else:
        print("NOTE utilization/placed: no placed database yet")

    # Keep every cell inside the core margin
    outside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.isPlaced() and not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                                    and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            outside.append(inst.getName())
    margin = min(core.xMin() - die.xMin(), core.yMin() - die.yMin(),
                 die.xMax() - core.xMax(), die.yMax() - core.yMax())
    checker.check("keepout/core", len(outside) == 0 and microns(block, margin) >= 1.08,
                  f"core margin {microns(block, margin):.3f} um, {len(outside)} cells outside the core")

    # Check the pin edge and layers
    wrong_place = []
    group_extent = []
    bterms = list(signal_bterms(block))
    for group, patterns, layer in TILE_GROUPS:
        members = [b for b in bterms if matches(b.getName(), patterns)]
        bterms = [b for b in bterms if b not in members]
        ys = []
        for bterm in members:
            box = pin_box(bterm)
            if box is None or box.xMax() != die.xMax() or box.getTechLayer().getName() != layer:
                wrong_place.append(bterm.getName())
                continue
            ys.append((box.yMin() + box.yMax()) / 2)
        if ys:
            group_extent.append((group, layer, min(ys), max(ys)))
    checker.check("pins/edge", len(wrong_place) == 0 and len(bterms) == 0,
                  f"{len(wrong_place)} pins off the east edge or off their group's layer, {len(bterms)} in no group"
                  + (f" (first {wrong_place[0]})" if wrong_place else ""))

    # Check the group order along the edge
    out_of_order = []
    spans = []
    for layer in ("M2", "M4"):
        extents = [extent for extent in group_extent if extent[1] == layer]
        out_of_order += [f"{upper[0]} / {lower[0]}" for upper, lower in zip(extents, extents[1:])
                         if upper[2] <= lower[3]]
        if extents:
            span = microns(block, max(e[3] for e in extents) - min(e[2] for e in extents))
            spans.append((layer, span))
    edge = microns(block, die.dy())
    short = [layer for layer, span in spans if span < 0.9 * edge]
    checker.check("pins/order", len(out_of_order) == 0 and len(short) == 0 and len(spans) == 2,
                  f"{len(group_extent)} interfaces north to south, "
                  + ", ".join(f"{layer} over {span:.1f} um" for layer, span in spans)
                  + f" of the {edge:.1f} um edge"
                  + (f", overlapping: {', '.join(out_of_order)}" if out_of_order else ""))

    # Check the supply pin layer
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    checker.check("pins/supply", supply_layers == {"M6"},
                  f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}, target M6")

    check_supplies(checker, block)
    check_layers(checker, block, settings, arguments.top_layer or "M5")
    check_scan(checker, block, "rt_tile", arguments, build)


def check_array(checker, arguments, build, settings):
    path = os.path.join(build, "4_place.odb")
    if not os.path.exists(path):
        path = os.path.join(build, "3_scan.odb")
    block = load_block(path)
    die = block.getDieArea()
    to_um = lambda value: microns(block, value)

    # Check the tile names and orientation
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "rt_tile"),
                   key=lambda inst: inst.getName())
    names = [inst.getName() for inst in tiles]
    checker.check("macros/count", names == [f"u_tile{index}" for index in range(8)],
                  f"tiles {', '.join(names)}")
    if len(tiles) != 8:
        return
    wrong = []
    for index, inst in enumerate(tiles):
        box = inst.getBBox()
        west = index < 4
        expected = "R0" if west else "MY"
        on_edge = box.xMin() == die.xMin() if west else box.xMax() == die.xMax()
        on_step = abs(to_um(box.yMin()) / 2.16 - round(to_um(box.yMin()) / 2.16)) < 1e-6
        if inst.getOrient() != expected or not on_edge or not on_step or inst.getPlacementStatus() != "FIRM":
            wrong.append(f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}")
        partner = tiles[index + 4] if west else tiles[index - 4]
        if partner.getBBox().yMin() != box.yMin():
            wrong.append(f"{inst.getName()} not level with {partner.getName()}")
    rows = [tiles[index].getBBox() for index in range(4)]
    for upper, lower in zip(rows, rows[1:]):
        if upper.yMin() <= lower.yMin():
            wrong.append("tiles not north to south")
    checker.check("macros/orientation", len(wrong) == 0,
                  "west column R0, east column MY, fixed, on the 2.16 um step"
                  + (f"; wrong: {'; '.join(wrong)}" if wrong else ""))

    # Measure the channels, bands and spine
    gaps = [to_um(upper.yMin() - lower.yMax()) for upper, lower in zip(rows, rows[1:])]
    bands = [to_um(die.yMax() - rows[0].yMax()), to_um(rows[3].yMin() - die.yMin())]
    spine = to_um(tiles[4].getBBox().xMin() - tiles[0].getBBox().xMax())
    checker.check("outline/channels", max(gaps + bands) <= arguments.max_channel,
                  f"channels {', '.join(f'{g:.2f}' for g in gaps)} um, bands "
                  f"{', '.join(f'{b:.2f}' for b in bands)} um, at most {arguments.max_channel}; "
                  f"spine {spine:.2f} um, die {to_um(die.dx()):.2f} x {to_um(die.dy()):.2f} um")

    # Check the planned channels and bands
    report = read_report(os.path.join(build, "floorplan.rpt"))
    channel = float(report["channel_um"][0])
    band = float(report["band_um"][0])
    current, reported_die = report_die(report, block)
    checker.check("outline/channel_plan", current and max(channel, band) <= arguments.max_channel,
                  f"floorplan.rpt plans channels of {channel} um and bands of {band} um, "
                  f"at most {arguments.max_channel}"
                  + ("" if current else f"; it is of a {reported_die} die, not this one"))

    # Keep cells out of the halo around each tile
    halo = int(arguments.tile_halo * block.getDbUnitsPerMicron())
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for tile in tiles:
            box = tile.getBBox()
            if (cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo
                    and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo):
                intruders.append(inst.getName())
                break
    checker.check("keepout/tiles", len(intruders) == 0,
                  f"{len(intruders)} cells within {arguments.tile_halo} um of a tile"
                  + (f" (first {intruders[0]})" if intruders else ""))

    # Count the wires across each row boundary
    # A net crosses when its placed pins lie on both sides of the line. The
    # spine must carry the worst cut on 60% of its vertical tracks.
    if path.endswith("4_place.odb"):
        tech = block.getDataBase().getTech()
        tracks = sum(block.getDbUnitsPerMicron() / tech.findLayer(name).getPitch() for name in ("M3", "M5", "M7"))
        lines = [(upper.yMin() + lower.yMax()) // 2 for upper, lower in zip(rows, rows[1:])]
        crossings = [0] * len(lines)
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            ys = [(term.getBBox().yMin() + term.getBBox().yMax()) // 2 for term in net.getBTerms()]
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().isBlock():
                    ys.append((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2)
                else:
                    ys.append(iterm.getInst().getLocation()[1])
            if len(ys) > 1:
                for index, line in enumerate(lines):
                    if min(ys) < line < max(ys):
                        crossings[index] += 1
        spine_width = to_um(tiles[4].getBBox().xMin() - tiles[0].getBBox().xMax())
        needed = max(crossings) / (tracks * 0.6)
        checker.check("outline/spine_cut", spine_width >= needed,
                      f"{', '.join(str(count) for count in crossings)} wires cross the row boundaries, "
                      f"{needed:.1f} um of spine at 60% of {tracks:.1f} vertical tracks per um, spine {spine_width:.2f} um")
    else:
        print("NOTE outline/spine_cut: no placed database, so the cut count is not judged")

    # Keep logic out of the channels and bands beside the tiles
    spine_west = tiles[0].getBBox().xMax()
    spine_east = tiles[4].getBBox().xMin()
    gaps = [(rows[0].yMax(), die.yMax()), (die.yMin(), rows[3].yMin())]
    gaps += [(lower.yMax(), upper.yMin()) for upper, lower in zip(rows, rows[1:])]
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    uncovered = 0
    for bottom, top in gaps:
        for left, right in ((die.xMin(), spine_west), (spine_east, die.xMax())):
            if not any(box.xMin() <= left and box.xMax() >= right and box.yMin() <= bottom and box.yMax() >= top
                       for box in soft):
                uncovered += 1
    checker.check("keepout/channels", uncovered == 0,
                  f"{2 * len(gaps) - uncovered} of {2 * len(gaps)} channel and band stretches beside the tiles "
                  "under a soft placement blockage")

    # Check the pin edges and layers
    channels = [(upper.yMin(), lower.yMax()) for upper, lower in zip(rows, rows[1:])]
    wrong = []
    bterms = list(signal_bterms(block))
    for edge, patterns in ARRAY_EDGES:
        members = [b for b in bterms if matches(b.getName(), patterns)]
        bterms = [b for b in bterms if b not in members]
        for bterm in members:
            box = pin_box(bterm)
            layer = box.getTechLayer().getName() if box else None
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2) if box else None
            if box is None:
                good = False
            elif edge == "north":
                good = box.yMax() == die.yMax() and layer in ("M5", "M7")
            elif edge == "south":
                good = box.yMin() == die.yMin() and layer in ("M5", "M7")
            else:
                side = box.xMin() == die.xMin() if edge == "west" else box.xMax() == die.xMax()
                in_channel = any(bottom < centre[1] < top for top, bottom in channels)
                good = side and layer in ("M4", "M6") and in_channel
            if bterm.getName() == "clk" and good:
                top, bottom = channels[1]
                good = bottom < centre[1] < top
            if not good:
                wrong.append(bterm.getName())
    checker.check("pins/edges", len(wrong) == 0 and len(bterms) == 0,
                  f"{len(wrong)} pins off their edge, layer or channel, {len(bterms)} on no edge"
                  + (f" (first {wrong[0]})" if wrong else ""))

    check_supplies(checker, block)
    check_layers(checker, block, settings, arguments.top_layer or "M7")
    check_scan(checker, block, "rt_array", arguments, build)

    # Compare the bump feed points with the sign-off configuration
    written = os.path.join(build, "power_sources.toml")
    configured = os.path.join(PROJECT, "signoff", "rt_array.toml")
    if not os.path.exists(written):
        checker.check("power/sources", False, f"{written} is missing")
    else:
        placed = sorted(line.strip() for line in open(written) if line.startswith("sources."))
        listed = sorted(line.strip() for line in open(configured) if line.startswith("sources."))
        checker.check("power/sources", len(placed) > 0 and placed == listed,
                      f"{len(placed)} supply lines from the grid, {len(listed)} in signoff/rt_array.toml, "
                      + ("equal" if placed == listed else "different"))


def main():
    arguments = parse_arguments()
    build = arguments.build or os.path.join(PROJECT, "build", arguments.level)
    print(f"check_floorplan: {arguments.level} in {build}")
    checker = Checker()
    try:
        settings = flow_settings(arguments.level)
        if arguments.level == "rt_tile":
            check_tile(checker, arguments, build, settings)
        else:
            check_array(checker, arguments, build, settings)
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        checker.check("inputs", False, f"cannot run: {error}")
    print(f"check_floorplan: {checker.passed} passed, {checker.failed} failed")
    sys.stdout.flush()
    os._exit(1 if checker.failed else 0)


main()
