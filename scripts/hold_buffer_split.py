"""Hold buffers by the pins they end on"""

import collections
import csv
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: hold_buffer_split.py DATABASE CELL_ROLES INSTANCE_POWER")
database, roles_path, power_path = sys.argv[1:]

roles = {row["instance"]: row["role"] for row in csv.DictReader(open(roles_path), delimiter="\t")}
power = {row["instance"]: float(row["total_w"]) for row in csv.DictReader(open(power_path), delimiter="\t")}
if not roles or not power:
    sys.exit(f"hold_buffer_split: no rows in {roles_path} or {power_path}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


# Follow a buffer through later repair and hold buffers to the pins it feeds
def end_pins(inst, seen):
    pins = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if not load.isInputSignal():
                continue
            cell = load.getInst()
            if roles.get(cell.getName()) in ("hold_buffer", "repair") and cell.getName() not in seen:
                seen.add(cell.getName())
                pins += end_pins(cell, seen)
            else:
                scan = cell.getMaster().getName().startswith("SDF") and load.getMTerm().getName() == "SI"
                pins.append("scan" if scan else "functional")
    return pins


# Sort each hold buffer by what it ends on
counts = collections.Counter()
watts = collections.Counter()
for inst in block.getInsts():
    if roles.get(inst.getName()) != "hold_buffer":
        continue
    kinds = set(end_pins(inst, set()))
    kind = kinds.pop() if len(kinds) == 1 else "both" if kinds else "none"
    if inst.getName() not in power:
        sys.exit(f"hold_buffer_split: {inst.getName()} has no power")
    counts[kind] += 1
    watts[kind] += power[inst.getName()]

for kind in ("scan", "functional", "both", "none"):
    print(f"{kind:<11} {counts[kind]:6d} buffers {watts[kind] * 1e3:7.3f} mW")
