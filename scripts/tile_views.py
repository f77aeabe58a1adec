#!/usr/bin/env python3
"""rt_tile timing views over transition and load"""

import argparse
import csv
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "hold_rising", "setup_falling", "hold_falling",
          "recovery_rising", "removal_rising", "recovery_falling", "removal_falling")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class Group:
    def __init__(self, head, parent=None):
        self.head = head          # e.g. 'pin("clk") {'
        self.items = []           # str lines or Group
        self.parent = parent

    @property
    def kind(self):
        return self.head.strip().split("(")[0].strip()

    @property
    def arg(self):
        m = re.match(r'\s*[\w]+\s*\((.*)\)\s*\{\s*$', self.head)
        return m.group(1).strip().strip('"') if m else ""

    def attr(self, name):
        for item in self.items:
            if isinstance(item, str):
                m = re.match(r'\s*' + name + r'\s*:\s*"?([^";]*)"?\s*;?\s*$', item)
                if m:
                    return m.group(1).strip()
        return None

    def groups(self, kind=None):
        return [g for g in self.items if isinstance(g, Group) and (kind is None or g.kind == kind)]


def parse(path):
    root = Group("")
    stack = [root]
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text.endswith("{"):
            group = Group(line, stack[-1])
            stack[-1].items.append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                sys.exit(f"tile_views: {path}:{number}: unbalanced brace")
            stack.pop()
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        sys.exit(f"tile_views: {path}: {len(stack) - 1} groups left open")
    return root


def emit(group, out, depth=0):
    for item in group.items:
        if isinstance(item, str):
            out.append(item)
        else:
            out.append(item.head)
            emit(item, out, depth + 1)
            out.append(item.head[:len(item.head) - len(item.head.lstrip())] + "}")


def table_values(group):
    """Numbers of a table group's values(...) attribute, as one flat list."""
    text = " ".join(i for i in group.items if isinstance(i, str))
    m = re.search(r'values\s*\((.*)\)\s*;', text)
    if not m:
        sys.exit(f"tile_views: table {group.head.strip()} has no values")
    return [float(v) for v in re.findall(r'-?[0-9.]+(?:e[-+]?[0-9]+)?', m.group(1))]


def cell_of(root):
    libs = root.groups("library")
    if len(libs) != 1:
        sys.exit("tile_views: expected one library group")
    cells = libs[0].groups("cell")
    if len(cells) != 1:
        sys.exit("tile_views: expected one cell group")
    return libs[0], cells[0]


def pins(cell):
    """Every pin group of the cell, bus bits included, by name."""
    found = {}
    for group in cell.groups():
        if group.kind == "pin":
            found[group.arg] = group
        elif group.kind == "bus":
            for bit in group.groups("pin"):
                found[bit.arg] = bit
    return found


def fmt(values):
    return ", ".join(f"{v:.5f}" for v in values)


def table(indent, name, template, indices, rows):
    lines = [f'{indent}{name}({template}) {{']
    for number, index in enumerate(indices, 1):
        lines.append(f'{indent}  index_{number}("{fmt(index)}");')
    body = ", \\\n".join(f'{indent}    "{fmt(row)}"' for row in rows)
    lines.append(f'{indent}  values( \\\n{body});')
    lines.append(f'{indent}}}')
    return lines


def replace_tables(timing, names, make):
    """Replace the named table groups of a timing group by text lines."""
    items = []
    for item in timing.items:
        if isinstance(item, Group) and item.kind in names:
            indent = item.head[:len(item.head) - len(item.head.lstrip())]
            items.extend(make(item.kind, indent))
        else:
            items.append(item)
    timing.items = items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--parts", required=True, help="folder of c<clock>_d<data>.lib models")
    parser.add_argument("--earliest", required=True, help="CSV of earliest output arrivals")
    parser.add_argument("--clock-slews", required=True, help="clock transitions, ps, comma separated")
    parser.add_argument("--data-slews", required=True, help="data transitions, ps, comma separated")
    parser.add_argument("--tree-clock-slew", required=True,
                        help="clock transition, ps, at which the clock tree path arcs are taken")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clock_slews = [float(v) for v in args.clock_slews.split(",")]
    data_slews = [float(v) for v in args.data_slews.split(",")]
    parts = {}
    for c in args.clock_slews.split(","):
        for d in args.data_slews.split(","):
            path = Path(args.parts) / f"c{c}_d{d}.lib"
            if not path.exists():
                sys.exit(f"tile_views: missing part {path}")
            parts[(c, d)] = pins(cell_of(parse(path))[1])
    keys_c = args.clock_slews.split(",")
    keys_d = args.data_slews.split(",")
    if args.tree_clock_slew not in keys_c:
        sys.exit(f"tile_views: the tree arcs' clock transition {args.tree_clock_slew} is not among the parts")

    base_root = parse(Path(args.parts) / f"c{keys_c[0]}_d{keys_d[0]}.lib")
    library, cell = cell_of(base_root)
    base_pins = pins(cell)
    for key, part in parts.items():
        if set(part) != set(base_pins):
            sys.exit(f"tile_views: part {key} has other pins than the base")

    # Templates
    loads = None
    for item in library.groups("lu_table_template"):
        if item.arg == "template_1":
            text = " ".join(i for i in item.items if isinstance(i, str))
            if "total_output_net_capacitance" not in text:
                sys.exit("tile_views: template_1 is not over output load")
            loads = [float(v) for v in re.findall(r'[0-9.]+', re.search(r'index_1\s*\((.*)\)', text).group(1))]
    if not loads:
        sys.exit("tile_views: no load template in the base model")
    header = library.items.index(library.groups("lu_table_template")[0])
    templates = [
        "  lu_table_template(check_clock_data) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{fmt(clock_slews)}");',
        f'    index_2("{fmt(data_slews)}");',
        "  }",
        "  lu_table_template(delay_clock_load) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{fmt(clock_slews)}");',
        f'    index_2("{fmt(loads)}");',
        "  }",
    ]
    library.items[header:header] = templates
    note = ('  comment : "Clock-to-output arcs come in pairs: when !clk gives the latest '
            'arrival and when clk the earliest. The clock is never constant, so both hold.";')
    comments = [i for i, item in enumerate(library.items)
                if isinstance(item, str) and re.match(r'\s*comment\s*:', item)]
    if len(comments) != 1:
        sys.exit("tile_views: expected one comment attribute in the base model")
    library.items[comments[0]] = note
    base_root.items[0].head = re.sub(r'library\s*\([^)]*\)', f'library ({args.library})', base_root.items[0].head)

    # Earliest arrivals: output, edge, clock slew, load -> ps
    earliest = {}
    with open(args.earliest) as stream:
        for row in csv.DictReader(stream):
            earliest[(row["output"], row["edge"], float(row["clock_slew"]), float(row["load"]))] = float(row["arrival"])

    def timings(pin_map, name):
        return pin_map[name].groups("timing")

    counts = {"check": 0, "tree": 0, "output": 0, "earliest": 0, "lowered": 0}
    for name, pin in base_pins.items():
        direction = pin.attr("direction")
        base_timings = pin.groups("timing")
        for number, timing in enumerate(base_timings):
            kind = timing.attr("timing_type")
            if kind in CHECKS:
                def make(table_name, indent, number=number, name=name):
                    rows = []
                    for c in keys_c:
                        row = []
                        for d in keys_d:
                            other = timings(parts[(c, d)], name)[number]
                            if other.attr("timing_type") != kind:
                                sys.exit(f"tile_views: {name} arc {number} differs between parts")
                            found = other.groups(table_name)
                            if len(found) != 1 or "scalar" not in found[0].head:
                                sys.exit(f"tile_views: {name} {kind} {table_name} is not one scalar")
                            row.append(table_values(found[0])[0])
                        rows.append(row)
                    return table(indent, table_name, "check_clock_data", [clock_slews, data_slews], rows)
                replace_tables(timing, CHECK_TABLES, make)
                counts["check"] += 1
            elif kind in TREE_TYPES:
                # Tree arcs stay scalar, since the top's clock balance reads single values
                def make(table_name, indent, number=number, name=name):
                    found = timings(parts[(args.tree_clock_slew, keys_d[0])], name)[number].groups(table_name)
                    if len(found) != 1 or "scalar" not in found[0].head:
                        sys.exit(f"tile_views: {name} {kind} {table_name} is not one scalar")
                    value = table_values(found[0])[0]
                    return [f"{indent}{table_name}(scalar) {{", f'{indent}  values("{value:.5f}");', f"{indent}}}"]
                replace_tables(timing, ("cell_rise", "cell_fall"), make)
                counts["tree"] += 1
            elif kind in ("rising_edge", "falling_edge"):
                if direction != "output":
                    sys.exit(f"tile_views: clock-to-output arc on {name}, which is no output")
                latest = {}
                for table_name in DELAY_TABLES:
                    rows = []
                    for c in keys_c:
                        found = timings(parts[(c, keys_d[0])], name)[number].groups(table_name)
                        if len(found) != 1 or "template_1" not in found[0].head:
                            sys.exit(f"tile_views: {name} {table_name} is not over output load")
                        values = table_values(found[0])
                        if len(values) != len(loads):
                            sys.exit(f"tile_views: {name} {table_name} has {len(values)} values for {len(loads)} loads")
                        for d in keys_d[1:]:
                            other = table_values(timings(parts[(c, d)], name)[number].groups(table_name)[0])
                            if max(abs(a - b) for a, b in zip(values, other)) > 0.01:
                                sys.exit(f"tile_views: {name} {table_name} moves with data transition")
                        rows.append(values)
                    latest[table_name] = rows
                early = {}
                for table_name, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    rows = []
                    for ci, c in enumerate(clock_slews):
                        row = []
                        for li, load in enumerate(loads):
                            key = (name, edge, c, load)
                            if key not in earliest:
                                sys.exit(f"tile_views: no earliest arrival for {key}")
                            value = earliest[key]
                            late = latest[table_name][ci][li]
                            if value > late:
                                counts["lowered"] += 1
                                value = late
                            row.append(value)
                        rows.append(row)
                    early[table_name] = rows
                early["rise_transition"] = latest["rise_transition"]
                early["fall_transition"] = latest["fall_transition"]

                # Pair the latest arc with an earliest one
                # OpenSTA keeps only the first of two unconditioned arcs between
                # the same pins, so the latest arc is conditioned on !clk and the
                # earliest on clk. The clock is never constant, so both stay
                # enabled, and late arrivals take the larger, early the smaller.
                indent = timing.head[:len(timing.head) - len(timing.head.lstrip())]
                copy = Group(timing.head, pin)
                for item in timing.items:
                    if isinstance(item, str):
                        copy.items.append(item)

                def make_latest(table_name, indent):
                    return table(indent, table_name, "delay_clock_load", [clock_slews, loads], latest[table_name])
                replace_tables(timing, DELAY_TABLES, make_latest)
                for table_name in DELAY_TABLES:
                    copy.items.extend(table(indent + "  ", table_name, "delay_clock_load",
                                            [clock_slews, loads], early[table_name]))
                copy.items.insert(0, f'{indent}  when : "clk";')
                copy.items.insert(0, f"{indent}  /* earliest clock-to-output; see the library's comment on the conditions */")
                timing.items.insert(0, f'{indent}  when : "!clk";')
                pin.items.insert(pin.items.index(timing) + 1, copy)
                counts["output"] += 1
                counts["earliest"] += 1
            elif kind is not None:
                sys.exit(f"tile_views: {name} has an arc of type {kind}, which this merge does not know")

    lines = []
    emit(base_root, lines)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"tile_views: wrote {args.out}: {counts['check']} check arcs over {len(clock_slews)} clock and "
          f"{len(data_slews)} data transitions, {counts['tree']} clock tree arcs, {counts['output']} outputs "
          f"with latest and earliest arcs ({counts['lowered']} earliest values above the latest, taken at the latest)")
    if counts["check"] == 0 or counts["output"] == 0:
        sys.exit("tile_views: no check or output arc found")


if __name__ == "__main__":
    main()
