#!/usr/bin/env python3
# Clock gating estimate from the workload activity

import argparse
import collections
import re
import sys
from pathlib import Path

BIT = re.compile(r"(\[\d+\])?_reg$")


def fail(message):
    sys.exit(f"clock_gating: {message}")


def read_rows(path, width):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        handle.readline()
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops", type=Path)
    parser.add_argument("roles", type=Path)
    parser.add_argument("signoff", type=Path)
    arguments = parser.parse_args()

    print(f"reading {arguments.flops}", file=sys.stderr)
    flops = read_rows(arguments.flops, 6)
    unit_of = {row[0]: row[3] for row in read_rows(arguments.roles, 6)}
    leaf_power = {row[0]: float(row[5]) * 1e3
                  for row in read_rows(arguments.signoff / "power" / "instances.tsv", 6)}

    # Count the sinks of each leaf
    sinks = collections.Counter(row[5] for row in flops)

    # Group the bits into registers
    registers = collections.defaultdict(list)
    for name, clock_hz, density, internal, clock_part, leaf in flops:
        cycles = float(clock_hz)
        toggle = min(1.0, float(density) / cycles) if cycles > 0 else 0.0
        if leaf not in leaf_power:
            fail(f"{name}: leaf {leaf} has no power")
        share = leaf_power[leaf] / sinks[leaf]
        registers[BIT.sub("", name)].append((toggle, float(internal), float(clock_part), share, name))

    # Gate a register in the cycles where none of its bits changes
    totals = collections.defaultdict(lambda: [0.0] * 6)
    for register, bits in registers.items():
        toggles = [bit[0] for bit in bits]
        low = max(0.0, 1.0 - sum(toggles))
        high = 1.0 - max(toggles)
        clock = sum(bit[2] for bit in bits)
        leaf = sum(bit[3] for bit in bits)
        unit = unit_of.get(bits[0][4], "-")
        for key in (unit, "all"):
            sums = totals[key]
            sums[0] += len(bits)
            sums[1] += sum(bit[1] for bit in bits)
            sums[2] += clock
            sums[3] += leaf
            sums[4] += low * (clock + leaf)
            sums[5] += high * (clock + leaf)

    print(f"{len(flops)} flops in {len(registers)} registers")
    print(f"{'unit':<16}{'flops':>7}{'flop_int_mw':>13}{'clock_pin_mw':>14}{'leaf_mw':>10}"
          f"{'saving_low_mw':>15}{'saving_high_mw':>16}")
    for key, sums in sorted(totals.items(), key=lambda item: (item[0] == "all", -item[1][4])):
        print(f"{key:<16}{int(sums[0]):>7}" + "".join(f"{value:>{width}.3f}" for value, width in
                                                     zip(sums[1:], (13, 14, 10, 15, 16))))


if __name__ == "__main__":
    main()
