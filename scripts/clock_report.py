#!/usr/bin/env python3
# Clock insertion and skew report

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func_w", "func_n")
CORNERS = ("SS", "TT", "FF")
ROOT_PIN = "u_clk_mux_test.u_output/Y"
PORT_TO_ROOT_PS = 130.0
TREE_PS = 250.0
INSERTION_PS = 380.0
SKEW_PS = 80.0
PAIR_SRAM = re.compile(r"^(u_pair_\d+)\.u_sram_[ab]\.u_macro/clk$")


def measure(build, database, spef, mode, corner):
    environment = dict(os.environ)
    environment.update(CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_DATABASE=str(build / database),
                       CLOCK_SPEF=str(build / spef) if spef else "",
                       CLOCK_ROOT_PIN=ROOT_PIN)
    log = build / "logs" / f"clock_report_{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "scripts" / "clock_report.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    root = None
    sinks = {}
    unclocked = []
    for line in result.stdout.splitlines():
        if line.startswith("root "):
            root = float(line.split()[1])
        elif line.startswith("sink "):
            _, time, pin = line.split(maxsplit=2)
            sinks[pin] = float(time)
        elif line.startswith("unclocked "):
            unclocked.append(line.split()[1])
    if result.returncode != 0 or root is None or not sinks:
        raise RuntimeError(f"{mode} at {corner}: the timer gave no arrivals (see {log})")
    return root, sinks, unclocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics in the build folder, read at every corner")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    print(f"clock report: {arguments.database}, {'extracted' if arguments.spef else 'estimated'} parasitics")
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {job: pool.submit(measure, build, arguments.database, arguments.spef, *job) for job in jobs}

    failures = []
    print(f"{'mode':8} {'corner':6} {'port-root':>9} {'tree max':>9} {'insertion':>9} {'skew':>7}  latest sink")
    for mode, corner in jobs:
        try:
            root, sinks, unclocked = futures[(mode, corner)].result()
        except RuntimeError as error:
            failures.append(str(error))
            print(f"FAIL {error}")
            continue
        latest = max(sinks, key=sinks.get)
        earliest = min(sinks, key=sinks.get)
        insertion = sinks[latest]
        tree = insertion - root
        skew = insertion - sinks[earliest]
        print(f"{mode:8} {corner:6} {root:9.1f} {tree:9.1f} {insertion:9.1f} {skew:7.1f}  {latest}")
        print(f"{'':15} earliest sink {sinks[earliest]:.1f} ps at {earliest}, {len(sinks)} sinks")
        pairs = {}
        for pin, time in sinks.items():
            match = PAIR_SRAM.match(pin)
            if match:
                pairs.setdefault(match.group(1), []).append(time)
        for pair, times in sorted(pairs.items()):
            loop = [time for pin, time in sinks.items() if pin.startswith(f"{pair}.sum")]
            if loop:
                spread = max(abs(sram - register) for sram in times for register in loop)
                print(f"{'':15} {pair}: SRAM clock {min(times):.1f} to {max(times):.1f} ps, "
                      f"sum registers {min(loop):.1f} to {max(loop):.1f} ps, largest offset {spread:.1f} ps")
        checks = [
            (root <= PORT_TO_ROOT_PS, f"port to root {root:.1f} ps (limit {PORT_TO_ROOT_PS:.0f})"),
            (tree <= TREE_PS, f"tree {tree:.1f} ps (limit {TREE_PS:.0f})"),
            (insertion <= INSERTION_PS, f"insertion {insertion:.1f} ps (limit {INSERTION_PS:.0f})"),
            (skew <= SKEW_PS, f"skew {skew:.1f} ps (limit {SKEW_PS:.0f})"),
            (not unclocked, f"{len(unclocked)} sinks without clk_core"),
        ]
        for passed, message in checks:
            if not passed:
                failures.append(f"{mode} at {corner}: {message}")
                print(f"FAIL {mode} at {corner}: {message}")

    print(f"clock report: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
