#!/usr/bin/env python3
# Netlist latency check

import argparse
import json
import re
import sys
from pathlib import Path

from run_switchover import ROOT, VERIFY, CheckError, netlist_sources, run_simulation, say, verilator_build

LATENCY_LIMIT = 17
RUNS = (("W", "workload"), ("N", "mode_n"))


def first_period_ns():
    design = json.loads((ROOT / "design.json").read_text())
    return design["clocks"][0]["period_ns"]


def latency(arguments):
    netlist = Path(arguments.netlist).resolve()
    bench = (ROOT / arguments.bench).resolve()
    if not bench.exists():
        raise CheckError(f"bench {bench} not found")

    # Build the bench around the netlist
    sources, _ = netlist_sources(netlist)
    build_dir = VERIFY / "latency" / netlist.stem
    binary = verilator_build("taranaki_dpd_tb", sources + [bench], build_dir, "build.log", arguments.build_timeout)

    # Run both modes
    results = {}
    period = first_period_ns()
    extra = [f"+cases={arguments.cases}"] if arguments.cases else []
    for mode, test in RUNS:
        code, lines = run_simulation([binary, f"+test={test}", *extra, f"+period_ns={period}"],
                                     build_dir / f"{test}.log", arguments.run_timeout)
        if code != 0:
            raise CheckError(f"run {test} exited with {code}")
        failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
        if failures:
            raise CheckError(f"run {test}: {failures[0]}")
        if "BENCH PASS" not in lines:
            raise CheckError(f"run {test} printed no BENCH PASS")
        figures = [re.match(r"^FIGURE latency_cycles (\S+)$", line.strip()) for line in lines]
        figures = [match.group(1) for match in figures if match]
        if len(figures) != 1:
            raise CheckError(f"run {test} printed {len(figures)} FIGURE latency_cycles lines, 1 expected")
        if not figures[0].isdigit():
            raise CheckError(f"run {test}: unreadable latency '{figures[0]}'")
        results[mode] = int(figures[0])
        say(f"mode {mode} ({test}): latency {results[mode]} cycles")
        if results[mode] > LATENCY_LIMIT:
            raise CheckError(f"mode {mode}: latency {results[mode]} cycles, limit {LATENCY_LIMIT}")
        if results[mode] == 0:
            raise CheckError(f"mode {mode}: no sample left the netlist")
    return f"{netlist.name}: " + ", ".join(f"mode {mode} {value} cycles" for mode, value in results.items())


def main():
    parser = argparse.ArgumentParser(description="Run the bench on a netlist and check the latency in both modes")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth.v")
    parser.add_argument("--bench", default="tb/taranaki_dpd_tb.sv")
    parser.add_argument("--cases", default="", help="case folder of a bench that reads +cases, tests/cases when empty")
    parser.add_argument("--build-timeout", type=int, default=5400)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        summary = latency(arguments)
    except CheckError as error:
        print(f"LATENCY CHECK FAIL: {error}", flush=True)
        return 1
    print(f"LATENCY CHECK PASS: {summary}, limit {LATENCY_LIMIT}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
