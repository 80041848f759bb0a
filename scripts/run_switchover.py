#!/usr/bin/env python3
# Switchover simulation

import argparse
import gzip
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
VERIFY = ROOT / "build" / "verify"
MODELS = VERIFY / "models"
BENCH_INCLUDES = ROOT / "tests"
DUT_INSTANCE = BENCH_INCLUDES / "dut_instance.svh"
FAKERAMS = ("fakeram7_256x32", "fakeram_256x64")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
JOBS = 4
MUX_INSTANCE = "u_clk_mux_func.u_output"

ICG_TEMPLATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

"""


class CheckError(Exception):
    pass


def say(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} not found on PATH")


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_logged(command, log_path, timeout, cwd=ROOT):
    say(f"running {' '.join(str(part) for part in command[:3])} ... (log {log_path})")

    # Run the tool in its own process group, so that a time-out also stops the compilers it started
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(part) for part in command], cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except KeyboardInterrupt:
            stop(process)
            raise
    if process.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log_path}")


def design_files(root=ROOT):
    description = root / "design.json"
    if not description.exists():
        raise CheckError(f"no design description {description}")
    design = json.loads(description.read_text())
    files = [root / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing RTL files: {' '.join(missing)}")
    return files


# Copy the fakeram models with plain writes
def corrected_fakerams():
    MODELS.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in FAKERAMS:
        source = PLATFORM / "verilog" / f"{name}.v"
        if not source.exists():
            raise CheckError(f"missing kit model {source}")
        text = source.read_text()

        # The kit model ORs the write data into the old word, which no SRAM does
        text, count = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        if count != 1:
            raise CheckError(f"write statement of {source} not found, the model has changed")

        # Drop the timing placeholders, which Icarus cannot parse
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
        target = MODELS / f"{name}.v"
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        paths.append(target)
    return paths


def liberty_files():
    lib_dir = PLATFORM / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no SS Liberty for {group} {threshold} in {lib_dir}")
            files.append(found[-1])
    return files


# Build cell models from the Liberty functions
def cell_models():
    need_tool("yosys")
    MODELS.mkdir(parents=True, exist_ok=True)
    models = MODELS / "asap7_cells.v"
    gates = MODELS / "asap7_clock_gates.v"
    libraries = liberty_files()
    newest = max(path.stat().st_mtime for path in libraries)
    if models.exists() and gates.exists() and models.stat().st_mtime >= newest:
        return [models, gates]

    # Yosys skips cells without a function, and the unknown cell check then catches them
    script = MODELS / "asap7_cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    say(f"writing cell models from {len(libraries)} Liberty files")
    run_logged(["yosys", "-s", script], MODELS / "asap7_cells.log", 1800)

    # Add the clock gates, whose function Liberty gives as a state table
    names = []
    for path in libraries:
        text = read_liberty_text(path)
        names += re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell", text)
    if not names:
        raise CheckError("no clock gate cells found in the Liberty files")
    gates.write_text("".join(ICG_TEMPLATE.format(name=name) for name in names))
    return [models, gates]


def read_liberty_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), flags=re.M))
    return names


def netlist_cells(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, flags=re.M)) - {
        "module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# Collect the sources of a gate-level run
def netlist_sources(netlist):
    if not netlist.exists():
        raise CheckError(f"netlist {netlist} not found")
    text = netlist.read_text(errors="replace")
    netlist_modules = set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    if "taranaki_dpd" not in netlist_modules:
        raise CheckError(f"no module taranaki_dpd in {netlist}")
    models = cell_models()
    rams = corrected_fakerams()
    available = defined_modules(models + rams) | netlist_modules
    used = netlist_cells(text)
    unknown = sorted(used - available)

    # Give physical cells such as taps and fillers, which have no pins, an empty module
    physical = []
    for cell in unknown:
        instances = re.findall(rf"^\s*{cell}\s+(?:\\\S+|\w+)\s*\(([^;]*)\)\s*;", text, flags=re.M)
        if instances and all(not connections.strip() for connections in instances):
            physical.append(cell)
    unknown = [cell for cell in unknown if cell not in physical]
    if unknown:
        raise CheckError(f"no model for cells {' '.join(unknown[:10])}")
    stubs = []
    if physical:
        stubs = [MODELS / f"physical_{netlist.stem}.v"]
        stubs[0].write_text("".join(f"module {cell} ();\nendmodule\n" for cell in physical))
        say(f"empty modules for physical cells {' '.join(physical)}")
    say(f"netlist {netlist}: {len(used)} cell types, all modelled")
    return [netlist] + models + rams + stubs, text


# Find the output pin of the functional clock mux
def mux_probe(text):
    pattern = re.compile(r"^\s*(AO22\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    found = []
    for cell, name in pattern.findall(text):
        plain = name.lstrip("\\").replace("/", ".")
        if plain == MUX_INSTANCE or plain.endswith("." + MUX_INSTANCE):
            found.append((cell, name))
    if len(found) == 1:
        cell, name = found[0]
        say(f"clk_core taken from pin Y of {cell} {name}")
        reference = f"{name} " if name.startswith("\\") else name
        return f"dut.{reference}.Y"

    # Try a netlist that keeps the clock_mux hierarchy
    if not found and re.search(r"^\s*\w+\s+u_clk_mux_func\s*\(", text, re.M) and \
            re.search(r"^\s*AO22\w+\s+u_output\s*\(", text, re.M):
        say("clk_core taken from pin Y of u_clk_mux_func.u_output in a hierarchical netlist")
        return "dut.u_clk_mux_func.u_output.Y"
    raise CheckError(f"{len(found)} AO22 instances named {MUX_INSTANCE} in the netlist, 1 expected")


def verilator_build(top, sources, build_dir, log_name, timeout, extra=()):
    need_tool("verilator")
    build_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1fs", "--top-module", top, "-Mdir", build_dir / "obj", "-o", "sim",
               *extra, *sources]
    started = time.time()
    run_logged(command, build_dir / log_name, timeout)
    say(f"built {top} in {time.time() - started:.0f} s")
    return build_dir / "obj" / "sim"


# Run a simulation and echo its progress
def run_simulation(command, log_path, timeout, quiet=None):
    say(f"simulating {' '.join(str(part) for part in command[1:])} (log {log_path})")
    lines = []
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", start_new_session=True)

        # Kill a silent hang as well as a chatty one
        timer = threading.Timer(timeout, stop, [process])
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if quiet is None or not re.search(quiet, line):
                    print("  " + line.rstrip("\n"), flush=True)
            process.wait()
        except KeyboardInterrupt:
            stop(process)
            raise
        finally:
            timer.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"simulation killed after {timeout} s")
    say(f"simulation ended with code {process.returncode} after {time.time() - started:.0f} s")
    return process.returncode, lines


def figures(lines):
    values = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def switchover(arguments):
    case = Path(arguments.case)
    for suffix in (".stimulus.hex", ".expected.hex"):
        if not Path(str(case) + suffix).exists() and not (ROOT / (str(case) + suffix)).exists():
            raise CheckError(f"missing case file {case}{suffix}")

    # Gather sources
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        label = netlist.stem
        sources, text = netlist_sources(netlist)
        build_dir = VERIFY / "switchover" / label
        build_dir.mkdir(parents=True, exist_ok=True)
        probe = build_dir / "core_clock.svh"
        probe.write_text(f"`define CORE_CLOCK {mux_probe(text)}\n")
        sources = [probe] + sources
    else:
        label = "rtl"
        build_dir = VERIFY / "switchover" / label
        sources = design_files() + sorted((ROOT / "tests" / "models").glob("*.v")) + corrected_fakerams()
    sources.append(ROOT / "tests" / "switchover_tb.sv")

    # Build and run
    binary = verilator_build("switchover_tb", sources, build_dir, "build.log", arguments.build_timeout,
                             [f"-I{BENCH_INCLUDES}"])
    code, lines = run_simulation([binary, f"+case={case}"], build_dir / "run.log", arguments.run_timeout)
    verdicts = [line for line in lines if line.startswith("SWITCHOVER ")]
    if code != 0:
        raise CheckError(f"simulation exited with {code}")
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines in the simulation output, 1 expected")
    if verdicts[0] != "SWITCHOVER PASS":
        raise CheckError(verdicts[0][len("SWITCHOVER FAIL: "):])
    values = figures(lines)
    for name in ("shortest_high_ps", "shortest_low_ps", "glitches", "latency_min_cycles", "latency_max_cycles"):
        if name not in values:
            raise CheckError(f"no FIGURE {name} in the simulation output")
    windows = " ".join(value for name, value in sorted(values.items()) if name.startswith("window_edges_"))
    return (f"{label}: shortest clk_core high {values['shortest_high_ps']} ps, low {values['shortest_low_ps']} ps, "
            f"{values['glitches']} glitches, windows {windows} edges, latency {values['latency_min_cycles']} to "
            f"{values['latency_max_cycles']} cycles")


def main():
    parser = argparse.ArgumentParser(description="Replay the switchover case and check clk_core phases")
    parser.add_argument("--netlist", help="gate-level netlist, RTL when omitted")
    parser.add_argument("--case", default="tests/cases/switchover", help="case path without .stimulus.hex")
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        summary = switchover(arguments)
    except CheckError as error:
        print(f"SWITCHOVER CHECK FAIL: {error}", flush=True)
        return 1
    print(f"SWITCHOVER CHECK PASS: {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
