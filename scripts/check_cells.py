"""Threshold share and utilization"""

import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 32.0
NOT_COUNTED = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def utilization(block, with_fill):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" and not with_fill:
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


build = sys.argv[1]
database = sys.argv[2]
settings_path = sys.argv[3]
settings = dict(re.findall(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", open(settings_path).read(), re.M))

# Start utilization, before placement. An ECO build has no placement stage
# of its own, so it names release 1.0's.
start = load(sys.argv[4] if len(sys.argv) > 4 else f"{build}/4_scan.odb")
print(f"INFO start utilization {utilization(start, False):.1f}% (target {settings['CORE_UTILIZATION'].strip()}%)")

# Final utilization and the threshold flavours of the logic cells
print(f"checking {build}/{database}")
block = load(f"{build}/{database}")
print(f"INFO final utilization {utilization(block, False):.1f}% without fill")
flavours = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in NOT_COUNTED or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
    flavour = match.group(1) if match else "other"
    flavours[flavour] = flavours.get(flavour, 0) + 1
cells = sum(flavours.values())
check(cells > 0, f"{cells} logic cells")
for flavour, count in sorted(flavours.items()):
    print(f"INFO {flavour}: {count} cells, {100.0 * count / max(cells, 1):.1f}%")
slvt = 100.0 * flavours.get("SL", 0) / max(cells, 1)
check(slvt <= SLVT_LIMIT_PCT, f"SLVT share {slvt:.1f}% of {cells} cells (limit {SLVT_LIMIT_PCT:.0f}%)")

print(f"cell checks: {len(failures)} failed")
sys.exit(1 if failures else 0)
