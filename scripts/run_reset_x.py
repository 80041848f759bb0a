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


# Read the values of the first dump of a VCD file
def unknown_variables(path):
    scopes = []
    names = defaultdict(list)
    values = {}
    dumping = False
    with open(path, errors="replace") as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scopes.append(tokens[2])
            elif tokens[0] == "$upscope":
                scopes.pop()
            elif tokens[0] == "$var" and tokens[1] in ("reg", "logic"):
                names[tokens[3]].append(".".join(scopes[1:] + [tokens[4]]))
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

    # Keep variables, which hold the state, and skip the nets they drive
    unknown = []
    for code, value in values.items():
        if re.search("[xXzZ]", value):
            unknown += names[code]

    # Skip the second copy of the state that the cell models of a flop keep
    return sorted(name for name in unknown if "$" not in name and not re.search(r"\._\d+_$", name)), len(values)


def report_unknown(mode, path):
    unknown, total = unknown_variables(path)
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


# Run one mode and return the number of variables still unknown
def run_mode(image, build, mode, timeout):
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
    if verdicts[0] != "RESET_X PASS":
        if vcd.exists():
            report_unknown(mode, vcd)
        raise CheckError(verdicts[0][len("RESET_X FAIL: "):])
    if not vcd.exists():
        raise CheckError(f"no state dump {vcd}")
    return report_unknown(mode, vcd)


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
    parser.add_argument("--build-dir", help="output folder, build/verify/reset_x or a netlist folder below it "
                                            "when omitted")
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
        else:
            build = Path(arguments.build_dir).absolute() if arguments.build_dir else BUILD
            build.mkdir(parents=True, exist_ok=True)
            sources = design_files() + sorted((ROOT / "tests" / "models").glob("*.v")) + corrected_fakerams()
        sources.append(ROOT / "tests" / "reset_x_tb.sv")

        # Compile with Icarus
        image = build / "reset_x.vvp"
        run_logged(["iverilog", "-g2012", "-I", BENCH_INCLUDES, "-o", image, "-s", "reset_x_tb", *sources],
                   build / "compile.log", arguments.compile_timeout)

        # Run each mode, the second one also when the first fails
        unknown_counts = {}
        failures = []
        for mode in MODES:
            try:
                unknown_counts[mode] = run_mode(image, build, mode, arguments.run_timeout)
            except CheckError as error:
                say(f"mode {mode} failed: {error}")
                failures.append(f"mode {mode}: {error}")
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print(f"RESET_X CHECK FAIL: {prefix}{error}", flush=True)
        return 1
    counts = ", ".join(f"{count} in mode {mode}" for mode, count in unknown_counts.items())
    print(f"RESET_X CHECK PASS: {prefix}outputs known after reset and first beat accepted at the fourth edge in "
          f"modes W and N; internal variables still unknown: {counts}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
