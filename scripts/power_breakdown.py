#!/usr/bin/env python3
# Power of a sign-off by unit, role and cell flavour

import argparse
import collections
import json
import sys
from pathlib import Path

COLUMNS = ("internal", "switching", "leakage", "total")
CLASSES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_table(path, header):
    if not path.is_file():
        fail(f"no file {path}")
    rows = {}
    with path.open() as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != list(header):
            fail(f"{path}: header {first} is not {list(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[0] in rows:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows[fields[0]] = fields
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("roles", type=Path)
    parser.add_argument("signoff", type=Path)
    arguments = parser.parse_args()

    print(f"reading {arguments.roles} and {arguments.signoff}", file=sys.stderr)
    roles = read_table(arguments.roles, ("instance", "master", "role", "unit", "vt", "drive"))
    power = read_table(arguments.signoff / "power" / "instances.tsv",
                       ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    report_path = arguments.signoff / "report.json"
    if not report_path.is_file():
        fail(f"no file {report_path}")
    figures = json.loads(report_path.read_text())["figures"]

    # Match the two tables
    missing = [name for name, row in roles.items() if row[2] != "fill" and name not in power]
    extra = [name for name in power if name not in roles]
    if missing or extra:
        fail(f"{len(missing)} cells have no power (first {missing[:3]}), "
             f"{len(extra)} powered instances have no role (first {extra[:3]})")
    changed = [name for name, row in roles.items() if name in power and power[name][1] != row[1]]
    if changed:
        fail(f"{len(changed)} instances differ in master between the tables (first {changed[:3]})")

    # Sum by unit, role and flavour
    groups = {key: collections.defaultdict(lambda: [0.0] * 5) for key in ("unit", "role", "vt x drive")}
    for name, (_, master, role, unit, vt, drive) in roles.items():
        if role == "fill":
            continue
        try:
            values = [float(value) * 1e3 for value in power[name][2:6]]
        except ValueError:
            fail(f"{name}: cannot read power '{power[name][2:6]}'")
        for key, label in (("unit", unit), ("role", role), ("vt x drive", f"{vt} x{drive}")):
            sums = groups[key][label]
            for index, value in enumerate(values):
                sums[index] += value
            sums[4] += 1

    for key, table in groups.items():
        print(f"\nBy {key}")
        print(f"{key:<16}" + "".join(f"{column + '_mw':>14}" for column in COLUMNS) + f"{'cells':>8}")
        grand = [0.0] * 5
        for label, sums in sorted(table.items(), key=lambda item: -item[1][3]):
            print(f"{label:<16}" + "".join(f"{value:>14.3f}" for value in sums[:4]) + f"{int(sums[4]):>8}")
            grand = [total + value for total, value in zip(grand, sums)]
        print(f"{'all':<16}" + "".join(f"{value:>14.3f}" for value in grand[:4]) + f"{int(grand[4]):>8}")

    print("\nSign-off classes")
    for name in CLASSES:
        if name not in figures:
            fail(f"{report_path}: no figure {name}")
        print(f"{name:<24}{figures[name]:>10.3f}")
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{'logic_power_mw':<24}{logic:>10.3f}")


if __name__ == "__main__":
    main()
