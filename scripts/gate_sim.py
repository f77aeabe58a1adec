# Icarus runs of the gate-level benches

import os
import re
import shutil
import subprocess
import threading
import time

import gate_cells

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tb", "gate")
SWITCHED = "_SWITCHED"
FLOP_LIBRARY = "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"


class RunError(Exception):
    pass


def say(tag, message):
    print(f"{tag}: {message}", flush=True)


def require_tools(tag, names):
    for name in names:
        if shutil.which(name) is None:
            raise RunError(f"{name} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    if not version or not version[0].startswith("Icarus Verilog version"):
        raise RunError("iverilog -V gave no version line")
    say(tag, version[0])


def require_file(path, what):
    if not os.path.isfile(path):
        raise RunError(f"{what} {path} is missing")
    return os.path.abspath(path)


def bench_file(name):
    return require_file(os.path.join(BENCH, name), "bench file")


def scan_chains(netlist):
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*output\s+\[(\d+):0\]\s+scan_out\s*;", line)
            if match:
                return int(match.group(1)) + 1
    raise RunError(f"{netlist} declares no scan_out output")


# Tile cores

def tile_core_from_netlist(netlist, out_path):
    """The tile netlist as rt_tile_core, its cells on the switched supply. Returns
    the core and the file whose cells need switched models."""
    with open(netlist) as source:
        text = source.read()
    count = len(re.findall(r"^module rt_tile\s*\(", text, flags=re.M))
    if count != 1:
        raise RunError(f"{netlist} holds {count} definitions of module rt_tile, not one")
    text = re.sub(r"^module rt_tile(\s*\()", r"module rt_tile_core\1", text, flags=re.M)
    with open(out_path, "w") as out:
        out.write(gate_cells.rename_cells(text, SWITCHED))
    return out_path, netlist


def tile_core_from_rtl(tag, out_path, timeout):
    """The tile RTL as Yosys elaborates it, flops as plain always blocks, which
    Icarus reads where it cannot read the SystemVerilog itself. Every register
    is set unknown when the supply falls."""
    rtl = [os.path.join(PROJECT, "rtl", "rt_pkg.sv")]
    rtl += sorted(os.path.join(PROJECT, "rtl", name) for name in os.listdir(os.path.join(PROJECT, "rtl"))
                  if name.endswith(".sv") and name != "rt_pkg.sv")
    flop_library = require_file(os.path.join(gate_cells.library_folder(), FLOP_LIBRARY), "Liberty file")
    raw = out_path + ".yosys.v"
    script = "; ".join([
        f"read_liberty -lib {flop_library}",
        "read_slang --top rt_tile " + " ".join(rtl),
        "hierarchy -check -top rt_tile",
        "chformal -remove",
        "proc",
        "opt_clean",
        "rename rt_tile rt_tile_core",
        f"write_verilog -noattr {raw}",
    ])
    say(tag, "elaborating the tile RTL with Yosys")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"Yosys took longer than {timeout} s on the tile RTL")
    if result.returncode != 0 or not os.path.isfile(raw):
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise RunError("Yosys failed on the tile RTL: " + " | ".join(tail))

    with open(raw) as source:
        text = source.read()
    registers = re.findall(r"^\s*reg\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^\]]*\])?\s*;",
                           text, flags=re.M)
    if not registers:
        raise RunError("the elaborated tile RTL holds no registers")
    losses = []
    for name, memory in registers:
        if memory:
            low, high = sorted(int(value) for value in re.findall(r"\d+", memory)[:2])
            losses.append(f"      for (int index = {low}; index <= {high}; index++) {name} [index] = 'x;")
        else:
            losses.append(f"      {name} = 'x;")
    block = "\n".join([
        "  // Lose every register with the supply",
        "  always @(vdd_rt) begin",
        "    if (vdd_rt !== 1'b1) begin",
        *losses,
        "    end",
        "  end",
        "",
        "endmodule",
    ])
    header_end = text.index(");", text.index("module rt_tile_core")) + 2
    text = text[:header_end] + "\n\n  import rt_gate_pkg::*;\n" + text[header_end:]
    last = text.rindex("endmodule")
    text = text[:last] + block + text[last + len("endmodule"):]
    with open(out_path, "w") as out:
        out.write(gate_cells.rename_cells(text, SWITCHED))
    say(tag, f"tile RTL elaborated, {len(registers)} registers set unknown when VDD_RT falls")
    return out_path, raw


# Compile and run

def compile_bench(tag, top, sources, output, parameters=None, include=None, timeout=900):
    command = ["iverilog", "-g2012", "-o", output, "-s", top]
    for name, value in (parameters or {}).items():
        command.append(f"-P{top}.{name}={value}")
    if include:
        command.append(f"-I{include}")
    command += sources
    say(tag, f"compiling {top} from {len(sources)} files")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"iverilog took longer than {timeout} s")
    messages = (result.stdout + result.stderr).splitlines()
    with open(output + ".compile.log", "w") as log:
        log.write("\n".join(messages) + "\n")

    # Fail on port width warnings too, since Icarus only warns where the bench would be wrong
    wrong = [line for line in messages if re.search(r"error:|sorry:|warning: Port .* expects|Unable to bind", line)]
    if result.returncode != 0 or wrong or not os.path.isfile(output):
        for line in wrong[:5]:
            say(tag, line)
        raise RunError(f"iverilog failed on {top}, see {output}.compile.log")
    say(tag, f"compiled in {time.time() - start:.0f} s")


def run_bench(tag, compiled, plusargs, log_path, timeout):
    """Run a compiled bench, echo its lines and return its verdict and errors."""
    command = ["vvp", "-n", compiled] + plusargs

    # Keep vvp's output line by line, so that progress shows while it runs
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    say(tag, f"running, log in {log_path}")
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    verdict = None
    errors = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            text = line.rstrip()
            if text.startswith("BENCH "):
                verdict = text
            if text.startswith("ERROR"):
                errors.append(text)
            print(f"{tag}: {text}", flush=True)
    process.wait()
    timer.cancel()
    elapsed = time.time() - start
    if expired.is_set():
        raise RunError(f"the bench ran past its limit of {timeout} s")
    if process.returncode != 0:
        raise RunError(f"vvp exited with {process.returncode}")
    if verdict is None:
        raise RunError("the bench gave no verdict")
    passed = verdict == "BENCH PASS" and not errors
    return passed, verdict, errors, elapsed
