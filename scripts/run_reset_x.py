#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from run_switchover import ROOT, VERIFY, CheckError, corrected_fakerams, design_files, need_tool, run_logged, \
    run_simulation, say

BUILD = VERIFY / "reset_x"
MODES = ("W", "N")
RAM_WARNING = r"^warning: ce_in=1"


# Read the values of the first dump of a VCD file
def unknown_variables(path):
    scopes = []
    names = defaultdict(list)
    kinds = {}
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
            elif tokens[0] == "$var":
                names[tokens[3]].append(".".join(scopes[1:] + [tokens[4]]))
                kinds[tokens[3]] = tokens[1]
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
        if kinds.get(code) in ("reg", "logic") and re.search("[xXzZ]", value):
            unknown += names[code]
    return sorted(name for name in unknown if "$" not in name), len(values)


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


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check with all state starting unknown")
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()
    try:
        need_tool("iverilog")
        need_tool("vvp")
        BUILD.mkdir(parents=True, exist_ok=True)

        # Compile with Icarus
        sources = design_files() + sorted((ROOT / "tests" / "models").glob("*.v")) + corrected_fakerams()
        sources.append(ROOT / "tests" / "reset_x_tb.sv")
        image = BUILD / "reset_x.vvp"
        run_logged(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", *sources], BUILD / "compile.log", 600)

        # Run each mode
        unknown_counts = {}
        for mode in MODES:
            vcd = BUILD / f"state_{mode}.vcd"
            vcd.unlink(missing_ok=True)
            command = ["vvp", "-n", image, f"+vcd={vcd}"] + (["+mode_n"] if mode == "N" else [])
            code, lines = run_simulation(command, BUILD / f"run_{mode}.log", arguments.run_timeout, quiet=RAM_WARNING)
            warnings = sum(1 for line in lines if re.search(RAM_WARNING, line))
            if warnings:
                say(f"mode {mode}: {warnings} SRAM accesses with an unknown write enable or address")
            verdicts = [line for line in lines if line.startswith("RESET_X ")]
            if code != 0:
                raise CheckError(f"mode {mode}: vvp exited with {code}")
            if len(verdicts) != 1:
                raise CheckError(f"mode {mode}: {len(verdicts)} verdict lines, 1 expected")
            if verdicts[0] != "RESET_X PASS":
                raise CheckError(f"mode {mode}: {verdicts[0][len('RESET_X FAIL: '):]}")
            if not vcd.exists():
                raise CheckError(f"mode {mode}: no state dump {vcd}")
            unknown_counts[mode] = report_unknown(mode, vcd)
    except CheckError as error:
        print(f"RESET_X CHECK FAIL: {error}", flush=True)
        return 1
    counts = ", ".join(f"{count} in mode {mode}" for mode, count in unknown_counts.items())
    print(f"RESET_X CHECK PASS: outputs known after reset and first beat accepted at the fourth edge in modes "
          f"W and N; internal variables still unknown: {counts}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
