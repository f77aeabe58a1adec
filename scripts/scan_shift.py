#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_cells  # noqa: E402

# Inputs held through the shift, every other input at 0 (resets asserted)
HELD = {"scan_en": 1, "test_mode": 1, "rt_pwr_good": 1}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level")
    parser.add_argument("--level", choices=["rt_tile", "rt_array"], required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--tile-netlist", help="rt_tile netlist, for rt_array")
    parser.add_argument("--tile-chains", help="rt_tile scan_chains.txt, for rt_array")
    parser.add_argument("--tile-odb", help="write the tile netlist from this database first")
    parser.add_argument("--work", required=True, help="folder for the bench, stimulus and response")
    parser.add_argument("--check-bits", type=int, default=256,
                        help="bits checked at each scan_out once its chain is full")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    return parser.parse_args()


def log(message):
    print(f"scan_shift: {message}", flush=True)


# Run a tool, passing on the lines that report progress
def run(command, what, timeout=None, cwd=None, progress=None):
    start = time.time()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd)
    except FileNotFoundError:
        raise Failure(f"{what}: {command[0]} is not installed")
    for line in process.stdout:
        lines.append(line.rstrip())
        if progress and line.startswith(progress):
            print(line.rstrip(), flush=True)
        if timeout and time.time() - start > timeout:
            process.kill()
            raise Failure(f"{what}: timed out after {timeout} s")
    process.wait()
    if process.returncode != 0:
        tail = "\n".join(lines[-20:])
        raise Failure(f"{what} failed (exit {process.returncode}):\n{tail}")
    log(f"{what} took {time.time() - start:.0f} s")
    return "\n".join(lines)


def write_netlist(odb, netlist):
    if not os.path.exists(odb):
        raise Failure(f"{odb} is missing")
    script = f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n"
    script_path = netlist + ".tcl"
    with open(script_path, "w") as handle:
        handle.write(script)
    log(f"writing {netlist} from {odb}")
    run(["openroad", "-no_init", "-no_splash", "-exit", script_path], "write_verilog")


# Read a scan_chains.txt, a chain line followed by one line per flop
def read_chains(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                chain_in, chain_out, domain, length, inversions = fields[1:]
                if not (length.isdigit() and inversions.isdigit()):
                    raise Failure(f"{path}:{number}: unreadable chain line")
                chains.append({"in": chain_in, "out": chain_out, "domain": domain,
                               "length": int(length), "inversions": int(inversions), "flops": []})
            elif fields[0] == "flop" and len(fields) == 2 and chains:
                chains[-1]["flops"].append(fields[1])
            else:
                raise Failure(f"{path}:{number}: unreadable line: {line.strip()}")
    if not chains:
        raise Failure(f"{path} holds no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {chain['in']} lists {len(chain['flops'])} flops, "
                          f"length {chain['length']}")
    return chains


def bit_of(port):
    match = re.match(r"^(\w+)\[(\d+)\]$", port)
    if not match:
        raise Failure(f"scan port {port} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# Read the ports, instances and masters of each module
def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    modules = {}
    module = None
    with open(path) as handle:
        text = handle.read()
    for statement in re.split(r";", text):
        statement = statement.strip()
        match = re.match(r"^module\s+(\S+)", statement)
        if match:
            module = {"ports": {}, "instances": {}}
            modules[match.group(1)] = module
            continue
        if module is None:
            continue
        statement = re.sub(r"^endmodule\s*", "", statement)
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else None
            module["ports"][match.group(4)] = (match.group(1), width)
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) not in ("wire", "assign", "module"):
            module["instances"][match.group(2).lstrip("\\")] = (match.group(1), match.group(3).strip())
    return modules


def model_names(path):
    with open(path) as handle:
        return set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    start = time.time()

    # Write the netlists from the databases if asked
    if arguments.odb:
        write_netlist(arguments.odb, arguments.netlist)
    if arguments.level == "rt_array":
        if not (arguments.tile_netlist and arguments.tile_chains):
            raise Failure("rt_array needs --tile-netlist and --tile-chains")
        if arguments.tile_odb:
            write_netlist(arguments.tile_odb, arguments.tile_netlist)

    # Read the netlists
    netlists = [arguments.netlist] + ([arguments.tile_netlist] if arguments.level == "rt_array" else [])
    modules = {}
    for path in netlists:
        log(f"reading {path}")
        modules.update(read_netlist(path))
    if arguments.level not in modules:
        raise Failure(f"{arguments.netlist} does not define {arguments.level}")
    top = modules[arguments.level]

    # Write the cell models from the Liberty functions
    models = os.path.join(arguments.work, "cells.v")
    try:
        count = gate_cells.write_models(models, netlists)
    except gate_cells.ModelError as error:
        raise Failure(str(error))
    log(f"{count} cell models written to {models}")

    # Check that every cell has a model, and stub the physical-only cells
    known = model_names(models) | set(modules)
    missing = {}
    physical = set()
    for module in modules.values():
        for name, (master, connections) in module["instances"].items():
            if master in known:
                continue
            if PHYSICAL.match(master) and connections == "":
                physical.add(master)
            else:
                missing.setdefault(master, name)
    if missing:
        raise Failure(f"no model for {len(missing)} cells: {', '.join(sorted(missing))}")
    stubs = os.path.join(arguments.work, "physical_cells.sv")
    with open(stubs, "w") as handle:
        handle.write("// Physical-only cells\n\n")
        for master in sorted(physical):
            handle.write(f"module {master} ();\nendmodule\n\n")

    # Collect the chains, the tile chains through the top's ports
    chains = read_chains(arguments.chains)
    for chain in chains:
        chain["where"] = arguments.level
    flop_names = {name for name, (master, _) in top["instances"].items() if master.startswith("SDF")}
    if arguments.level == "rt_array":
        tile_chains = read_chains(arguments.tile_chains)
        tile = modules.get("rt_tile")
        if tile is None:
            raise Failure(f"{arguments.tile_netlist} does not define rt_tile")
        tile_flops = {name for name, (master, _) in tile["instances"].items() if master.startswith("SDF")}
        for chain in tile_chains:
            unknown = [name for name in chain["flops"] if name.replace("\\", "") not in tile_flops]
            if unknown:
                raise Failure(f"tile chain {chain['in']} names {len(unknown)} flops not in the tile netlist "
                              f"(first {unknown[0]})")
        tiles = sorted(int(match.group(1)) for name, (master, _) in top["instances"].items()
                       if master == "rt_tile" for match in [re.match(r"^u_tile(\d+)$", name)] if match)
        if not tiles:
            raise Failure("no rt_tile instance u_tile<N> at the top")
        if "scan_in" not in tile["ports"]:
            raise Failure("rt_tile has no scan_in bus")
        per_tile = tile["ports"]["scan_in"][1]
        for index in tiles:
            for chain in tile_chains:
                _, tile_in = bit_of(chain["in"])
                _, tile_out = bit_of(chain["out"])
                chains.append({"in": f"scan_in[{index * per_tile + tile_in}]",
                               "out": f"scan_out[{index * per_tile + tile_out}]",
                               "domain": chain["domain"], "length": chain["length"],
                               "inversions": chain["inversions"], "flops": chain["flops"],
                               "where": f"u_tile{index} {chain['in']}"})
        log(f"{len(tiles)} tiles of {per_tile} chains each, and {len(chains) - len(tiles) * per_tile} "
            "chains of the top")
    for chain in chains:
        if chain["where"] != arguments.level:
            continue
        unknown = [name for name in chain["flops"] if name.replace("\\", "") not in flop_names]
        if unknown:
            raise Failure(f"chain {chain['in']} names {len(unknown)} flops not in the netlist (first {unknown[0]})")

    # Match the chains to the scan ports
    ports = top["ports"]
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure(f"{arguments.level} has no scan_in or scan_out bus")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        raise Failure("scan_in and scan_out differ in width")
    by_in = {}
    by_out = {}
    for chain in chains:
        in_name, in_bit = bit_of(chain["in"])
        out_name, out_bit = bit_of(chain["out"])
        if (in_name, out_name) != ("scan_in", "scan_out") or in_bit >= width or out_bit >= width:
            raise Failure(f"chain {chain['in']} to {chain['out']} is off the scan ports")
        if in_bit in by_in or out_bit in by_out:
            raise Failure(f"two chains share {chain['in']} or {chain['out']}")
        chain["in_bit"] = in_bit
        chain["out_bit"] = out_bit
        by_in[in_bit] = chain
        by_out[out_bit] = chain
    unused = [bit for bit in range(width) if bit not in by_in or bit not in by_out]
    if unused:
        raise Failure(f"{len(unused)} scan port pairs have no chain, first scan_in[{unused[0]}]")
    longest = max(chain["length"] for chain in chains)
    log(f"{len(chains)} chains on {width} port pairs, {min(c['length'] for c in chains)} to {longest} flops")

    # Draw a pseudo-random pattern for each chain
    cycles = longest + arguments.check_bits
    patterns = {}
    for chain in chains:
        generator = random.Random(f"{arguments.seed}:{chain['in_bit']}")
        pattern = [generator.getrandbits(1) for _ in range(cycles)]
        if len(set(pattern)) < 2:
            raise Failure(f"pattern of {chain['in']} is constant")
        patterns[chain["in_bit"]] = pattern
    with open(os.path.join(arguments.work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Write the bench
    # Inputs change 1 ns after a falling edge and scan_out is sampled 1 ns
    # before the next one, so the sample of cycle n follows n + 1 rising edges.
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name == "clk":
            connections.append(f"    .clk(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = HELD.get(name, 0)
            connections.append(f"    .{name}({port_width or 1}'d{value})")
        else:
            connections.append(f"    .{name}()")
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(f"""// Scan shift bench of {arguments.level}
`timescale 1ns / 1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {arguments.level} dut (
{("," + chr(10)).join(connections)}
  );

  // Run the shift clock at 100 MHz
  always #5 clk = ~clk;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = stimulus[cycle];
      #8 $fdisplay(response, "%b", scan_out);
      #1;
      if (cycle % 64 == 63) begin
        $display("scan_shift_tb: cycle %0d of {cycles}", cycle + 1);
        $fflush;
      end
    end
    $fclose(response);
    $finish;
  end

endmodule
""")

    # Compile and run
    held = ", ".join(f"{name}={value}" for name, value in HELD.items() if name in ports)
    log(f"shifting {cycles} cycles with {held} and every other input at 0")
    image = os.path.abspath(os.path.join(arguments.work, "scan_shift.vvp"))
    sources = [os.path.join(PROJECT, "tb", "gate", "rt_gate_pkg.sv"), models, stubs] + netlists + [bench]
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + [os.path.abspath(s) for s in sources],
        "iverilog compile")
    output = run(["vvp", "-n", image], "vvp simulation", timeout=arguments.timeout, cwd=arguments.work,
                 progress="scan_shift_tb:")
    if "scan_shift_tb: cycle" not in output:
        raise Failure("the simulation printed no progress")

    # Read the response, one line a cycle
    with open(os.path.join(arguments.work, "response.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width or re.search(r"[^01xzXZ]", line) for line in lines):
        raise Failure(f"response has {len(lines)} lines, expected {cycles} of {width} bits")

    # Check each scan_out against its scan_in, delayed by the chain's length
    failed = []
    for chain in sorted(chains, key=lambda c: c["in_bit"]):
        length = chain["length"]
        invert = chain["inversions"] % 2
        pattern = patterns[chain["in_bit"]]
        seen = [line[width - 1 - chain["out_bit"]] for line in lines]
        unknown = sum(1 for cycle in range(length - 1, cycles) if seen[cycle] not in "01")
        wrong = sum(1 for cycle in range(length - 1, cycles)
                    if seen[cycle] in "01" and int(seen[cycle]) != pattern[cycle - length + 1] ^ invert)
        if unknown == 0 and wrong == 0:
            continue

        # Find the length and polarity that the output does follow, if any
        found = None
        for trial in range(1, cycles - 31):
            for polarity in (0, 1):
                if all(seen[cycle] in "01" and int(seen[cycle]) == pattern[cycle - trial + 1] ^ polarity
                       for cycle in range(trial - 1, cycles)):
                    found = (trial, polarity)
                    break
            if found:
                break
        behaves = (f", behaves as {found[0]} flops, {'inverting' if found[1] else 'true'}"
                   if found else ", follows no length")
        failed.append(chain)
        log(f"FAIL {chain['in']} to {chain['out']} ({chain['where']}, {chain['domain']}, {length} flops, "
            f"{'inverting' if invert else 'true'}): {wrong} wrong and {unknown} unknown of "
            f"{cycles - length + 1} bits{behaves}")
    passed = len(chains) - len(failed)
    log(f"{passed} of {len(chains)} chains shifted {cycles} cycles correctly, "
        f"{len(failed)} failed, in {time.time() - start:.0f} s")
    return len(failed) == 0


if __name__ == "__main__":
    try:
        good = main()
    except Failure as error:
        log(f"cannot run: {error}")
        good = False
    print(f"scan_shift: {'PASS' if good else 'FAIL'}", flush=True)
    sys.exit(0 if good else 1)
