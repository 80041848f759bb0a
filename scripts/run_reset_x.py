#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from run_switchover import BENCH_INCLUDES, ROOT, VERIFY, CheckError, corrected_fakerams, design_files, need_tool, \
    netlist_sources, run_logged, run_simulation, say

BUILD = VERIFY / "reset_x"
MODES = ("W", "N")
RAM_WARNING = r"^warning: ce_in=1"
ENABLES = {
    "FUNC_ENABLE_A": ("u_clk_mux_func", "enable_a"),
    "FUNC_ENABLE_B": ("u_clk_mux_func", "enable_b"),
    "TEST_ENABLE_A": ("u_clk_mux_test", "enable_a"),
    "TEST_ENABLE_B": ("u_clk_mux_test", "enable_b"),
}


# Read the variables and the values of the first dump of a VCD file
def read_dump(path):
    scopes = []
    variables = {}
    values = {}
    dumping = False
    with open(path, errors="replace") as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scopes.append(tokens[2].lstrip("\\"))
            elif tokens[0] == "$upscope":
                scopes.pop()
            elif tokens[0] == "$var":
                variables[".".join(scopes[1:] + [tokens[4]])] = (tokens[1], tokens[3])
            elif tokens[0] == "$dumpvars":
                dumping = True
            elif tokens[0] == "$end" and dumping:
                break
            elif dumping and tokens[0][0] in "bB":
                values[tokens[1]] = tokens[0][1:]
            elif dumping and tokens[0][0] in "01xXzZ":
                values[tokens[0][1:]] = tokens[0][0]
    if not values:
        raise CheckError(f"no values dumped in {path}")
    return variables, values


def unknown_variables(variables, values):
    # Keep variables, which hold the state, and skip the nets they drive
    unknown = [name for name, (kind, code) in variables.items()
               if kind in ("reg", "logic") and code in values and re.search("[xXzZ]", values[code])]

    # Skip the second copy of the state that the cell models of a flop keep
    return sorted(name for name in unknown if "$" not in name and not re.search(r"\._\d+_$", name)), len(values)


def report_unknown(mode, variables, values):
    unknown, total = unknown_variables(variables, values)
    if not unknown:
        say(f"mode {mode}: every variable of {total} known at the fourth edge after the release")
        return 0
    by_unit = defaultdict(list)
    for name in unknown:
        parts = name.split(".")
        by_unit[parts[1] if len(parts) > 2 else "top"].append(".".join(parts[1:]))
    say(f"mode {mode}: {len(unknown)} variables still unknown at the fourth edge after the release")
    for unit, members in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        shown = ", ".join(member.split(".", 1)[-1] for member in members[:6])
        more = f" and {len(members) - 6} more" if len(members) > 6 else ""
        print(f"  {unit}: {len(members)} ({shown}{more})")
    return len(unknown)


# Name the latch in each clock gate model among the sources
def gate_latches(sources):
    latches = {}
    for path in sources:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(ICG\w+)\b(.*?)^\s*endmodule\b", text, flags=re.S | re.M):
            registers = re.findall(r"^\s*reg\s+(\w+)\s*;", body, flags=re.M)
            if len(registers) != 1:
                raise CheckError(f"clock gate model {name} in {path} has {len(registers)} registers, 1 latch expected")
            latches[name] = registers[0]
    if not latches:
        raise CheckError("no clock gate model among the sources")
    say(f"latches of {len(latches)} clock gate models: {', '.join(sorted(set(latches.values())))}")
    return latches


# Find every clock gate instance in the compiled image. The image is read
# because it gives each scope's module, which the VCD file does not.
def clock_gates(image, latches):
    scopes = {}
    pattern = re.compile(r'^(S_\w+) \.scope [\w.]+, "((?:[^"\\]|\\.)*)" "((?:[^"\\]|\\.)*)" [^;]*?(?:, (S_\w+))?;$')
    with open(image, errors="replace") as handle:
        for line in handle:
            if not line.startswith("S_") or " .scope " not in line:
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"unparsed scope line in {image}: {line.strip()[:120]}")
            scopes[match.group(1)] = (match.group(2).lstrip("\\").rstrip(), match.group(3), match.group(4))

    # Name each gate by its path below the bench
    gates = []
    for name, module, parent in scopes.values():
        if module not in latches:
            continue
        path = [name]
        while parent is not None:
            if parent not in scopes:
                raise CheckError(f"scope {parent} above {name} not found in {image}")
            above, _, parent = scopes[parent]
            if parent is not None:
                path.insert(0, above)
        gates.append((".".join(path), latches[module]))
    if not gates:
        raise CheckError(f"no clock gate instance in {image}")
    return sorted(gates)


# List the clock gates whose enable or latch is unknown
def unknown_gates(mode, gates, variables, values):
    unknown = []
    for instance, latch in gates:
        for member in ("ENA", latch):
            name = f"{instance}.{member}"
            if name not in variables:
                raise CheckError(f"{name} missing from the state dump")
            value = values.get(variables[name][1])
            if value is None:
                raise CheckError(f"{name} has no value in the state dump")
            if re.search("[xXzZ]", value):
                unknown.append(name)
    if not unknown:
        say(f"mode {mode}: enable and latch of all {len(gates)} clock gates known at the fourth edge after the release")
    else:
        say(f"mode {mode}: {len(unknown)} clock gate enables or latches unknown at the fourth edge after the release")
        for name in unknown:
            print(f"  {name}", flush=True)
    return unknown


# Run one mode and return the number of variables still unknown
def run_mode(image, build, mode, gates, timeout):
    vcd = build / f"state_{mode}.vcd"
    vcd.unlink(missing_ok=True)
    command = ["vvp", "-n", image, f"+vcd={vcd}"] + (["+mode_n"] if mode == "N" else [])
    code, lines = run_simulation(command, build / f"run_{mode}.log", timeout, quiet=RAM_WARNING)
    warnings = sum(1 for line in lines if re.search(RAM_WARNING, line))
    if warnings:
        say(f"mode {mode}: {warnings} SRAM accesses with an unknown write enable or address")
    verdicts = [line for line in lines if line.startswith("RESET_X ")]
    if code != 0:
        raise CheckError(f"vvp exited with {code}")
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines, 1 expected")
    failures = []
    if verdicts[0] != "RESET_X PASS":
        failures.append(verdicts[0][len("RESET_X FAIL: "):])
    if not vcd.exists():
        raise CheckError("; ".join(failures + [f"no state dump {vcd}"]))

    # Check the state and the clock gates at the fourth edge
    variables, values = read_dump(vcd)
    count = report_unknown(mode, variables, values)
    unknown = unknown_gates(mode, gates, variables, values)
    if unknown:
        shown = ", ".join(unknown[:4]) + (f" and {len(unknown) - 4} more" if len(unknown) > 4 else "")
        failures.append(f"{len(unknown)} clock gate enables or latches unknown at the fourth edge: {shown}")
    if failures:
        raise CheckError("; ".join(failures))
    return count


# Name the mux enables as the netlist does
def enable_names(text, path):
    lines = []
    for macro, (instance, net) in ENABLES.items():
        if re.search(rf"^\s*wire\s+\\{re.escape(instance)}\.{net}\s*;", text, flags=re.M):
            lines.append(f"`define {macro} (dut.\\{instance}.{net} )")
        elif not re.search(rf"^\s*\w+\s+{instance}\s*\(", text, flags=re.M):
            raise CheckError(f"no net {instance}.{net} in the netlist")
    path.write_text("".join(line + "\n" for line in lines))
    say(f"mux enables named in {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check with all state starting unknown")
    parser.add_argument("--netlist", help="gate-level netlist, RTL when omitted")
    parser.add_argument("--source", help="folder with the design.json and RTL of a copy, this repository's when "
                                         "omitted")
    parser.add_argument("--build-dir", help="output folder, build/verify/reset_x or a folder below it named "
                                            "after the netlist or copy when omitted")
    parser.add_argument("--compile-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()
    prefix = ""
    try:
        need_tool("iverilog")
        need_tool("vvp")

        # Gather sources
        if arguments.netlist:
            netlist = Path(arguments.netlist).resolve()
            prefix = f"{netlist.stem}: "
            build = Path(arguments.build_dir).absolute() if arguments.build_dir else BUILD / netlist.stem
            build.mkdir(parents=True, exist_ok=True)
            sources, text = netlist_sources(netlist)
            sources = [enable_names(text, build / "enables.svh")] + sources
            instances = len(re.findall(r"^\s*ICG\w+\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M))
        else:
            source = Path(arguments.source).absolute() if arguments.source else ROOT
            prefix = f"{source}: " if arguments.source else ""
            named = BUILD / f"{source.parent.name}_{source.name}" if arguments.source else BUILD
            build = Path(arguments.build_dir).absolute() if arguments.build_dir else named
            build.mkdir(parents=True, exist_ok=True)
            sources = design_files(source) + sorted((ROOT / "tests" / "models").glob("*.v")) + corrected_fakerams()
            instances = None
        sources.append(ROOT / "tests" / "reset_x_tb.sv")
        latches = gate_latches(sources)

        # Compile with Icarus
        image = build / "reset_x.vvp"
        run_logged(["iverilog", "-g2012", "-I", BENCH_INCLUDES, "-o", image, "-s", "reset_x_tb", *sources],
                   build / "compile.log", arguments.compile_timeout)

        # Find the clock gates, which in a netlist must match its cell instances
        gates = clock_gates(image, latches)
        if instances is not None and instances != len(gates):
            raise CheckError(f"{len(gates)} clock gates in the image, {instances} instances in the netlist")
        say(f"{len(gates)} clock gate instances, their enables and latches checked at the fourth edge")

        # Run each mode, the second one also when the first fails
        unknown_counts = {}
        failures = []
        for mode in MODES:
            try:
                unknown_counts[mode] = run_mode(image, build, mode, gates, arguments.run_timeout)
            except CheckError as error:
                say(f"mode {mode} failed: {error}")
                failures.append(f"mode {mode}: {error}")
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print(f"RESET_X CHECK FAIL: {prefix}{error}", flush=True)
        return 1
    counts = ", ".join(f"{count} in mode {mode}" for mode, count in unknown_counts.items())
    print(f"RESET_X CHECK PASS: {prefix}outputs, enables and latches of {len(gates)} clock gates known after "
          f"reset and first beat accepted at the fourth edge in modes W and N; internal variables still unknown: "
          f"{counts}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
