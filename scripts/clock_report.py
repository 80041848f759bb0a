#!/usr/bin/env python3
# Clock insertion, skew and slew report

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func_w", "func_n")
CORNERS = ("SS", "TT", "FF")
SLEW_CORNER = "TT"
ROOT_PIN = "u_clk_mux_test.u_output/Y"
PORT_TO_ROOT_PS = 130.0
TREE_PS = 250.0
INSERTION_PS = 380.0
SKEW_PS = 80.0
PAIR_SRAM = re.compile(r"^(u_pair_\d+)\.u_sram_[ab]\.u_macro/clk$")
CLASSES = (("sram", "SRAM leaves"), ("port", "port registers"), ("other", "other registers"))

# Leave the test ports out of the port registers. They serve the scan chains
# and the test mux alone, and would add each chain's last flop.
TEST_PORTS = "scan_en scan_in* test_mode scan_out*"


def measure(build, database, spef, logs, mode, corner):
    environment = dict(os.environ)
    environment.update(CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_DATABASE=str(build / database),
                       CLOCK_SPEF=str(build / spef) if spef else "",
                       CLOCK_ROOT_PIN=ROOT_PIN, CLOCK_TEST_PORTS=TEST_PORTS)
    log = logs / f"clock_report_{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "scripts" / "clock_report.tcl")]
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    report = {"root": None, "sinks": {}, "unclocked": [], "captures": {}, "slews": [], "port_registers": None,
              "seconds": time.monotonic() - start}
    try:
        for line in result.stdout.splitlines():
            if line.startswith("root "):
                report["root"] = float(line.split()[1])
            elif line.startswith("sink "):
                _, arrival, pin = line.split(maxsplit=2)
                report["sinks"][pin] = float(arrival)
            elif line.startswith("unclocked "):
                report["unclocked"].append(line.split()[1])
            elif line.startswith("capture "):
                _, sram, register = line.split()
                registers = report["captures"].setdefault(sram, [])
                if register != "none":
                    registers.append(register)
            elif line.startswith("slew "):
                _, leaf_class, slew, pin, net = line.split()
                report["slews"].append((leaf_class, float(slew), pin, net))
            elif line.startswith("port registers "):
                report["port_registers"] = int(line.split()[2])
    except ValueError:
        raise RuntimeError(f"{mode} at {corner}: unparsed line '{line}' (see {log})")
    if result.returncode != 0 or report["root"] is None or not report["sinks"]:
        raise RuntimeError(f"{mode} at {corner}: the timer gave no arrivals (see {log})")
    if not report["slews"] or not report["captures"] or report["port_registers"] is None:
        raise RuntimeError(f"{mode} at {corner}: the session gave no slews, captures or port registers (see {log})")
    return report


def arrival_spread(report):
    sinks = report["sinks"]
    spreads = {}
    for sram, registers in report["captures"].items():
        if sram not in sinks or not registers or any(register not in sinks for register in registers):
            spreads[sram] = None
            continue
        mean = sum(sinks[register] for register in registers) / len(registers)
        spreads[sram] = sinks[sram] - mean
    return spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics in the build folder, read at every corner")
    parser.add_argument("--logs", default="", help="folder for the session logs, the build's logs folder by default")
    parser.add_argument("--slew-target", type=float, default=50.0, help="clock pin slew target at TT, ps")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    build = (ROOT / arguments.build).resolve()
    logs = (ROOT / arguments.logs).resolve() if arguments.logs else build / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # Run one session per mode and corner
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    print(f"clock report: {arguments.database}, {'extracted' if arguments.spef else 'estimated'} parasitics, "
          f"{len(jobs)} sessions on {arguments.jobs} threads, logs in {logs}", flush=True)
    reports = {}
    failures = []
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(measure, build, arguments.database, arguments.spef, logs, *job): job
                   for job in jobs}
        for future in as_completed(futures):
            mode, corner = futures[future]
            try:
                reports[(mode, corner)] = future.result()
                print(f"clock report: {mode} at {corner} read in {reports[(mode, corner)]['seconds']:.0f} s",
                      flush=True)
            except RuntimeError as error:
                failures.append(str(error))
                print(f"FAIL {error}", flush=True)

    # Insertion and skew
    print(f"{'mode':8} {'corner':6} {'port-root':>9} {'tree max':>9} {'insertion':>9} {'skew':>7}  latest sink")
    for mode, corner in jobs:
        if (mode, corner) not in reports:
            continue
        report = reports[(mode, corner)]
        root, sinks, unclocked = report["root"], report["sinks"], report["unclocked"]
        latest = max(sinks, key=sinks.get)
        earliest = min(sinks, key=sinks.get)
        insertion = sinks[latest]
        tree = insertion - root
        skew = insertion - sinks[earliest]
        print(f"{mode:8} {corner:6} {root:9.1f} {tree:9.1f} {insertion:9.1f} {skew:7.1f}  {latest}")
        print(f"{'':15} earliest sink {sinks[earliest]:.1f} ps at {earliest}, {len(sinks)} sinks")
        pairs = {}
        for pin, arrival in sinks.items():
            match = PAIR_SRAM.match(pin)
            if match:
                pairs.setdefault(match.group(1), []).append(arrival)
        for pair, times in sorted(pairs.items()):
            loop = [arrival for pin, arrival in sinks.items() if pin.startswith(f"{pair}.sum")]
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

    # SRAM to capture register arrival spread
    spreads = {job: arrival_spread(report) for job, report in reports.items()}
    srams = sorted({sram for spread in spreads.values() for sram in spread})
    columns = [job for job in jobs if job in spreads]
    print("SRAM clock arrival less the mean arrival of the registers that capture its read data, ps, "
          "and the largest in size")
    print(f"{'SRAM':34} {'registers':>9}" + "".join(f" {mode + ' ' + corner:>10}" for mode, corner in columns))
    for sram in srams:
        counts = {len(reports[job]["captures"].get(sram, [])) for job in columns}
        cells = []
        for job in columns:
            spread = spreads[job].get(sram)
            cells.append(f" {'-':>10}" if spread is None else f" {spread:10.1f}")
            if spread is None:
                failures.append(f"{job[0]} at {job[1]}: no capture arrival for {sram}")
        print(f"{sram.removesuffix('/clk'):34} {'/'.join(map(str, sorted(counts))):>9}" + "".join(cells))
    largest = []
    for job in columns:
        known = [spread for spread in spreads[job].values() if spread is not None]
        largest.append(f" {max(known, key=abs):10.1f}" if known else f" {'-':>10}")
    print(f"{'largest':34} {'':>9}" + "".join(largest))

    # Clock pin slew by leaf class
    target = arguments.slew_target
    print(f"clock pin slew at {SLEW_CORNER}, target {target:.1f} ps")
    print(f"{'mode':8} {'class':16} {'pins':>5} {'over':>5} {'slew':>6} {'target':>6} {'margin':>6}  worst pin (leaf)")
    for mode in MODES:
        report = reports.get((mode, SLEW_CORNER))
        if report is None:
            failures.append(f"{mode} at {SLEW_CORNER}: no slews")
            print(f"FAIL {mode} at {SLEW_CORNER}: no slews")
            continue
        # Class a register on an SRAM's leaf with the SRAM
        sram_pins = [entry for entry in report["slews"] if entry[0] == "sram"]
        sram_leaves = {entry[3] for entry in sram_pins}
        classed = [("sram" if net in sram_leaves else leaf_class, slew, pin, net)
                   for leaf_class, slew, pin, net in report["slews"]]

        for leaf_class, title in CLASSES:
            pins = [entry for entry in classed if entry[0] == leaf_class]
            if not pins:
                failures.append(f"{mode} at {SLEW_CORNER}: no {title} pins")
                print(f"FAIL {mode} at {SLEW_CORNER}: no {title} pins")
                continue
            _, slew, pin, net = max(pins, key=lambda entry: entry[1])
            over = sum(1 for entry in pins if entry[1] > target)
            print(f"{mode:8} {title:16} {len(pins):5} {over:5} {slew:6.1f} {target:6.1f} {target - slew:6.1f}"
                  f"  {pin} ({net})")
            if over:
                failures.append(f"{mode} at {SLEW_CORNER}: {title} slew {slew:.1f} ps at {pin} (target {target:.1f})")
                print(f"FAIL {mode} at {SLEW_CORNER}: {title} slew {slew:.1f} ps at {pin}, "
                      f"{over} of {len(pins)} pins over {target:.1f} ps")
            if leaf_class == "sram":
                _, slew, pin, net = max(sram_pins, key=lambda entry: entry[1])
                print(f"{'':8} {len(sram_pins)} SRAM clock pins, worst {slew:.1f} ps at {pin} ({net}), "
                      f"and {len(pins) - len(sram_pins)} registers on their leaves")
        print(f"{'':8} {report['port_registers']} port registers, derived from the data ports in the netlist")

    print(f"clock report: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
