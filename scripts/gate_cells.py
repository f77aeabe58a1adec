# Four-state cell models from the Liberty functions

import glob
import gzip
import os
import re
import sys

LIBRARY_GLOB = "asap7sc7p5t_*_SS_*.lib*"
CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*)$")


class ModelError(Exception):
    pass


def library_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set, so the Liberty files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(folder):
        raise ModelError(f"no Liberty folder at {folder}")
    return folder


def netlist_cells(paths):
    """Cell types of the netlists, each with whether any instance has connections."""
    cells = {}
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = CELL_PATTERN.match(line)
                if match:
                    name = match.group(1)
                    connected = not match.group(3).strip().startswith(")")
                    cells[name] = cells.get(name, False) or connected
    return cells


# Liberty reading

def open_library(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_cells(wanted):
    """Pins, functions and state groups of the wanted cells, from the SS libraries."""
    found = {}
    paths = sorted(glob.glob(os.path.join(library_folder(), LIBRARY_GLOB)))
    paths = [path for path in paths if "fake" not in os.path.basename(path).lower()]
    if not paths:
        raise ModelError("no ASAP7 Liberty files matched " + LIBRARY_GLOB)
    for path in paths:
        if all(name in found for name in wanted):
            break
        with open_library(path) as library:
            read_library(library, wanted, found)
    return found


def read_library(library, wanted, found):
    cell = None
    depth = 0
    group = None
    for raw in library:
        line = raw.strip()
        if cell is None:
            match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", line)
            if match and match.group(1) in wanted and match.group(1) not in found:
                cell = {"name": match.group(1), "pins": {}, "state": None, "gating": None}
                depth = 1
            continue

        # Keep the groups and attributes of the cell, its pins and its state group
        opened = re.match(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{", line)
        attribute = re.match(r"([A-Za-z_0-9]+)\s*:\s*(.*?)\s*;\s*$", line)
        if opened and depth == 1:
            kind = opened.group(1)
            argument = opened.group(2).strip().strip('"')
            if kind == "pin":
                group = {"kind": "pin", "name": argument}
                cell["pins"][argument] = group
            elif kind in ("ff", "latch", "statetable"):
                group = {"kind": kind, "variables": [v.strip().strip('"') for v in argument.split(",")]}
                cell["state"] = group
            else:
                group = None
        elif attribute and depth == 1 and attribute.group(1) == "clock_gating_integrated_cell":
            cell["gating"] = attribute.group(2).strip().strip('"')
        elif attribute and depth == 2 and group is not None:
            group[attribute.group(1)] = attribute.group(2).strip().strip('"')

        # Follow the braces outside quoted text
        bare = re.sub(r'"[^"]*"', "", line)
        depth += bare.count("{") - bare.count("}")
        if depth == 1:
            group = None
        if depth <= 0:
            found[cell["name"]] = cell
            cell = None


# Liberty expressions

def tokens_of(text):
    position = 0
    result = []
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character in "!'*&+|^()":
            result.append(character)
            position += 1
        else:
            match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]", text[position:])
            if not match:
                raise ModelError(f"cannot read the Liberty expression {text!r}")
            result.append(match.group(0))
            position += len(match.group(0))
    return result


def to_verilog(text, names):
    """Rewrite a Liberty expression with Verilog's four-state operators."""
    tokens = tokens_of(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def operand():
        token = take()
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = f"({sum_of()})"
            if take() != ")":
                raise ModelError(f"unbalanced Liberty expression {text!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ModelError(f"expression {text!r} names {token}, which is not a pin")
            value = names[token]
        else:
            raise ModelError(f"unexpected {token!r} in the Liberty expression {text!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def sum_of():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    result = sum_of()
    if peek() is not None:
        raise ModelError(f"trailing {peek()!r} in the Liberty expression {text!r}")
    return result


# Verilog models

# Keep the state in UDPs, which Icarus evaluates far faster than always blocks.
# Every row not listed gives X, so an unknown clock, enable or supply leaves
# the state unknown unless the value would hold either way. The 10 ps on the
# state output keeps a flop behind a gated clock, which arrives some delta
# cycles later, from taking data that changed on the same edge.
PRIMITIVES = """primitive rt_edge_state (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : -;
    (0x) 1 : 1 : -;
    (x1) 0 : 0 : -;
    (x1) 1 : 1 : -;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? (??) : ? : -;
  endtable
endprimitive

primitive rt_edge_state_switched (q, clock, data, supply);
  output q;
  reg q;
  input clock, data, supply;
  table
    ? ? 0 : ? : x;
    ? ? x : ? : x;
    (01) 0 1 : ? : 0;
    (01) 1 1 : ? : 1;
    (0x) 0 1 : 0 : -;
    (0x) 1 1 : 1 : -;
    (x1) 0 1 : 0 : -;
    (x1) 1 1 : 1 : -;
    (?0) ? 1 : ? : -;
    (1x) ? 1 : ? : -;
    ? (??) 1 : ? : -;
    ? ? (?1) : ? : -;
  endtable
endprimitive

primitive rt_level_state (q, open, data);
  output q;
  reg q;
  input open, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : -;
    x 1 : 1 : -;
  endtable
endprimitive

primitive rt_level_state_switched (q, open, data, supply);
  output q;
  reg q;
  input open, data, supply;
  table
    ? ? 0 : ? : x;
    ? ? x : ? : x;
    1 0 1 : ? : 0;
    1 1 1 : ? : 1;
    0 ? 1 : ? : -;
    x 0 1 : 0 : -;
    x 1 1 : 1 : -;
  endtable
endprimitive
"""

CLOCK_TO_OUTPUT = "#0.010"


def state_lines(kind, variable, first, second, switched):
    primitive = f"rt_{kind}_state" + ("_switched" if switched else "")
    supply = ", supply" if switched else ""
    delay = f" {CLOCK_TO_OUTPUT}" if kind == "edge" else ""
    return [f"  {primitive}{delay} u_state ({variable}, {first}, {second}{supply});"]


def watch_lines(variable):
    """Count a state bit of an always-on cell that turns unknown after it was known."""
    return [
        "  reg known;",
        "",
        "  initial known = 1'b0;",
        "",
        f"  always @({variable}) begin",
        f"    if (!known && ({variable} === 1'b0 || {variable} === 1'b1)) begin",
        "      known = 1'b1;",
        "      known_cells = known_cells + 1;",
        f"    end else if (known && watch_armed && {variable} !== 1'b0 && {variable} !== 1'b1) begin",
        "      went_unknown = went_unknown + 1;",
        "      if (went_unknown <= 20) begin",
        "        $display(\"ERROR cycle %0d: always-on state %m went unknown\", cycle);",
        "      end",
        "    end",
        "  end",
    ]


def model_of(cell, suffix, switched):
    name = cell["name"] + suffix
    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    state = cell["state"]
    ports = [f"  input  wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");", ""]
    names = {pin: pin for pin in inputs}
    if state is not None or cell["gating"] is not None:
        lines += ["  import rt_gate_pkg::*;", ""]
        if switched:
            lines += ["  wire supply = vdd_rt;", ""]

    if cell["gating"] is not None:
        # Model the clock gate as a latch open while the clock is low, ANDed with the clock
        if cell["gating"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate style {cell['gating']} is not modelled")
        clock = next(pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true")
        enable = next(pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true")
        test = [pin for pin in inputs if pins[pin].get("clock_gate_test_pin") == "true"]
        data = f"({enable} | {test[0]})" if test else enable
        lines += ["  wire IQ;", f"  wire open_now = ~{clock};", f"  wire data_now = {data};", ""]
        lines += state_lines("level", "IQ", "open_now", "data_now", switched)
        variables = {"IQ": "IQ"}

    elif state is not None and state["kind"] in ("ff", "latch"):
        for unsupported in ("clear", "preset"):
            if unsupported in state:
                raise ModelError(f"{name} has an asynchronous {unsupported}, which no flop of the design may have")
        variable, complement = state["variables"]
        if state["kind"] == "ff":
            first = to_verilog(state["clocked_on"], names)
            second = to_verilog(state["next_state"], names)
            kind = "edge"
        else:
            first = to_verilog(state["enable"], names)
            second = to_verilog(state["data_in"], names)
            kind = "level"
        lines += [f"  wire {variable};", f"  wire trigger = {first};", f"  wire next_value = {second};", ""]
        lines += state_lines(kind, variable, "trigger", "next_value", switched)
        variables = {variable: variable, complement: f"(~{variable})"}

    elif state is not None:
        raise ModelError(f"{name}: a {state['kind']} group is not modelled")

    else:
        variables = {}

    # Assign the outputs
    names.update(variables)
    lines.append("")
    for pin in outputs:
        function = pins[pin].get("state_function") or pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function, names)};")
    if variables and not switched:
        lines += [""] + watch_lines(next(iter(variables)))

    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def write_models(out_path, netlists, switched_netlists=(), suffix="_SWITCHED"):
    """Write the models of every cell in the netlists, and switched-supply copies of the
    cells in switched_netlists named with the suffix, whose state is lost while
    rt_gate_pkg::vdd_rt is not 1. Returns the count of cell types."""
    plain = netlist_cells(netlists)
    switched = netlist_cells(switched_netlists)
    wanted = set(plain) | set(switched)
    cells = read_cells(wanted)
    texts = ["// Four-state cell models, written from the Liberty functions", "",
             "`timescale 1ns/1ps", "", PRIMITIVES]
    for table, name_suffix, rail in ((plain, "", False), (switched, suffix, True)):
        for name in sorted(table):
            if name in cells:
                texts.append(model_of(cells[name], name_suffix, rail))
            elif not table[name]:
                # Physical cells without pins, such as taps and fillers
                texts += [f"module {name}{name_suffix} ();", "endmodule", ""]
            else:
                raise ModelError(f"cell {name} is in no ASAP7 Liberty file")
    with open(out_path, "w") as out:
        out.write("\n".join(texts))
    return len(wanted)


def rename_cells(text, suffix):
    """Point every cell instance of a netlist at its switched-supply model."""
    return re.sub(r"^(\s*)([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)(\s+\S+\s*\()",
                  lambda match: match.group(1) + match.group(2) + suffix + match.group(3),
                  text, flags=re.M)


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print("usage: gate_cells.py OUT.v NETLIST...")
        sys.exit(2)
    try:
        count = write_models(sys.argv[1], sys.argv[2:])
    except (ModelError, OSError) as error:
        print(f"gate_cells: {error}")
        sys.exit(1)
    print(f"gate_cells: {count} cell types written to {sys.argv[1]}")
