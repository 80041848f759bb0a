"""Reroute trace of an ECO"""

import collections
import json
import os
import sys
import time

import odb

# A changed wire within WORKER_GCELLS gcells of a freed wire or a changed
# cell counts as a search-and-repair neighbour. The detailed router rips up
# every net in a worker box 7 gcells square around a violation, so a
# neighbour can change up to a box width away from the freed wire.
WORKER_GCELLS = 7
NOT_COUNTED = ("CORE_SPACER",)
CLASSES = ("pins changed", "antenna", "clock", "repair neighbour", "rule marks only", "rewritten in place", "unexplained")

# Wire stream opcodes (dbWireOpcodes.h)
OPCODE_MASK = 0x1F
RULE_OPCODE = 0x03

started = time.time()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def usage():
    fail("usage: openroad -python -no_splash -exit scripts/trace_reroutes.py "
         "START.odb FINAL.odb ROUTE_LIST [CHANGES_RPT]")


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        fail(f"{path} is empty or unreadable")


def load(path):
    readable(path)
    print(f"reading {path}", flush=True)

    # Read in a child first, because odb aborts the process on a broken file
    # instead of raising an error.
    child = os.fork()
    if child == 0:
        quiet = os.open(os.devnull, os.O_WRONLY)
        os.dup2(quiet, 1)
        os.dup2(quiet, 2)
        trial = odb.dbDatabase.create()
        odb.read_db(trial, path)
        os._exit(0 if trial.getChip() and trial.getChip().getBlock() else 2)
    _, status = os.waitpid(child, 0)
    if status != 0:
        fail(f"{path} is not a readable database")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def tcl_word(line):
    word = line.strip()
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return word.replace("\\\\", "\x00").replace("\\", "").replace("\x00", "\\")


# Read the route list and changes report
def read_route_list(path):
    readable(path)
    names = [tcl_word(line) for line in open(path) if line.strip()]
    print(f"INFO {len(names)} nets in {path}")
    return names


def read_changes(path):
    readable(path)
    changes = collections.defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2:
            changes[fields[0]].append(fields[1])
    counts = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(changes.items()))
    print(f"INFO {path}: {counts}")
    return changes


# Collect the wire and pins of a net
def wire_shapes(net):
    shapes = set()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.add((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def wire_stream(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(position), wire.getData(position)) for position in range(wire.length()))


def rule_marks_only(before, after):
    def strip(stream):
        return [(opcode & OPCODE_MASK, data) for opcode, data in stream if opcode & OPCODE_MASK != RULE_OPCODE]
    return strip(before) == strip(after)


def net_pins(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    pins.update(f"port {bterm.getName()}" for bterm in net.getBTerms())
    return pins


def is_diode(pin, block):
    inst = block.findInst(pin.rsplit("/", 1)[0])
    return inst is not None and inst.getMaster().getType() == "CORE_ANTENNACELL"


def signal_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")}


def placed_cells(block):
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in NOT_COUNTED:
            continue
        box = inst.getBBox()
        cells[inst.getName()] = (master.getName(), inst.getLocation(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return cells


# Index rectangles on a grid
class Grid:
    def __init__(self, pitch):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)

    def add(self, box, owner):
        for key in self.keys(box, 0):
            self.buckets[key].append((box, owner))

    def keys(self, box, reach):
        x_low, y_low = (box[0] - reach) // self.pitch, (box[1] - reach) // self.pitch
        x_high, y_high = (box[2] + reach) // self.pitch, (box[3] + reach) // self.pitch
        return [(x, y) for x in range(x_low, x_high + 1) for y in range(y_low, y_high + 1)]

    def nearest(self, box, reach, skip):
        best = None
        for key in self.keys(box, reach):
            for other, owner in self.buckets.get(key, ()):
                if owner == skip:
                    continue
                distance = gap(box, other)
                if best is None or distance < best[0]:
                    best = (distance, owner)
        return best


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0)
    dy = max(first[1] - second[3], second[1] - first[3], 0)
    return max(dx, dy)


# Find a jumper, a new segment one layer up along a removed one
def jumpers(added, removed, layers):
    removed_by_layer = collections.defaultdict(list)
    for name, *box in removed:
        removed_by_layer[name].append(box)
    for name, *box in added:
        lower = layers.get(name)
        for old in removed_by_layer.get(lower, ()):
            if old[0] <= box[0] and box[2] <= old[2] and old[1] <= box[1] and box[3] <= old[3] \
                    or box[0] <= old[0] and old[2] <= box[2] and box[1] <= old[1] and old[3] <= box[3]:
                if (box[2] - box[0] > box[3] - box[1]) == (old[2] - old[0] > old[3] - old[1]):
                    return True
    return False


# Read the arguments
if len(sys.argv) not in (4, 5):
    usage()
start_path, final_path, list_path = sys.argv[1:4]
changes_path = sys.argv[4] if len(sys.argv) == 5 else None
for path in sys.argv[1:]:
    readable(path)
route_list = read_route_list(list_path)
changes = read_changes(changes_path) if changes_path else {}
_, start = load(start_path)
_, final = load(final_path)
dbu = final.getDbUnitsPerMicron()

# Check the freed nets against the final database
freed = set(route_list) | set(changes.get("rerouted", ()))
missing = sorted(name for name in freed if final.findNet(name) is None)
if missing:
    fail(f"{len(missing)} listed nets are missing from {final_path}, first {missing[0]}")
print(f"INFO {len(freed)} nets freed ({len(route_list)} listed, "
      f"{len(freed) - len(route_list)} more in the changes report)")

# Compare the nets of both databases
start_nets = signal_nets(start)
final_nets = signal_nets(final)
common = sorted(start_nets.keys() & final_nets.keys())
only_start = start_nets.keys() - final_nets.keys()
only_final = final_nets.keys() - start_nets.keys()
print(f"INFO {len(common)} signal nets in both, {len(only_start)} only in the start, {len(only_final)} only in the final")
differ = {}
rewritten = {}
for name in common:
    before = wire_shapes(start_nets[name])
    after = wire_shapes(final_nets[name])
    if before != after:
        differ[name] = (before, after)
        continue
    # Same shapes can still be a new wire: the router writes it again in
    # its own order, with non-default rule marks on clock nets.
    stream_before = wire_stream(start_nets[name])
    stream_after = wire_stream(final_nets[name])
    if stream_before != stream_after:
        rewritten[name] = rule_marks_only(stream_before, stream_after)
freed_same = len(freed & set(common)) - len(freed & differ.keys())
print(f"INFO {len(differ)} nets in both have different shapes, {len(rewritten)} more have the same shapes "
      f"in a rewritten wire, {freed_same} freed nets kept their shapes ({time.time() - started:.0f} s)", flush=True)

# Index the freed wires and the changed cells
gcell_grid = final.getGCellGrid()
gcell_rows = gcell_grid.getGridY() if gcell_grid else []
if len(gcell_rows) < 2:
    fail(f"{final_path} has no gcell grid")
gcell = gcell_rows[1] - gcell_rows[0]
reach = WORKER_GCELLS * gcell
print(f"INFO gcell {gcell / dbu:.3f} um, search-and-repair reach {reach / dbu:.2f} um")
index = Grid(gcell)
for name in sorted(freed):
    for shape in wire_shapes(final.findNet(name)):
        index.add(shape[1:], f"net {name}")
start_cells = placed_cells(start)
final_cells = placed_cells(final)
changed_cells = 0
for name, (master, location, box) in sorted(final_cells.items()):
    if start_cells.get(name, (None, None))[:2] != (master, location):
        index.add(box, f"cell {name}")
        changed_cells += 1
for name in sorted(start_cells.keys() - final_cells.keys()):
    index.add(start_cells[name][2], f"cell {name}")
    changed_cells += 1
print(f"INFO {changed_cells} cells added, removed, resized or moved")

# Find the layer below each routing layer
routing = [layer.getName() for layer in final.getTech().getLayers() if layer.getType() == "ROUTING"]
below = dict(zip(routing[1:], routing[:-1]))

# Classify the nets not freed
rows = []
for name in sorted(differ.keys() - freed):
    before, after = differ[name]
    net = final_nets[name]
    added = after - before
    removed = before - after
    pins_before = net_pins(start_nets[name])
    pins_after = net_pins(net)
    new_pins = pins_after - pins_before
    nearest = None
    farthest = 0
    for shape in sorted(added | removed):
        found = index.nearest(shape[1:], reach, f"net {name}")
        if found is None or found[0] > reach:
            farthest = None
        elif farthest is not None:
            farthest = max(farthest, found[0])
        if found and (nearest is None or found[0] < nearest[0]):
            nearest = found
    if new_pins and all(is_diode(pin, final) for pin in new_pins) and not pins_before - pins_after:
        cause = "antenna"
    elif pins_before != pins_after:
        cause = "pins changed"
    elif jumpers(added, removed, below):
        cause = "antenna"
    elif net.getSigType() == "CLOCK":
        cause = "clock"
    elif farthest is not None:
        cause = "repair neighbour"
    else:
        cause = "unexplained"
    kept = len(before & after)
    rows.append((name, cause, net.getSigType(), len(before), len(after), kept, len(added), len(removed),
                 f"{nearest[0] / dbu:.3f}" if nearest else "", nearest[1] if nearest else "",
                 f"{farthest / dbu:.3f}" if farthest is not None else "beyond", "partial" if kept else "whole"))
for name in sorted(rewritten.keys() - freed):
    net = final_nets[name]
    shapes = len(wire_shapes(net))
    cause = "rule marks only" if rewritten[name] else "rewritten in place"
    rows.append((name, cause, net.getSigType(), shapes, shapes, shapes, 0, 0, "", "", "", "same"))

# Write the table
out_path = os.environ.get("TRACE_OUT", "reroute_trace.tsv")
os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
with open(out_path, "w") as handle:
    handle.write("net\tclass\tsig_type\tstart_shapes\tfinal_shapes\tkept\tadded\tremoved\tnearest_um\tnearest\tfarthest_um\twire\n")
    for row in rows:
        handle.write("\t".join(str(field) for field in row) + "\n")
print(f"INFO table {out_path}")

# Print counts per class
counts = collections.Counter(row[1] for row in rows)
freed_in_both = freed & set(common)
freed_rows = (
    ("freed, new shapes", sorted(freed & differ.keys())),
    ("freed, same shapes", sorted(freed_in_both - differ.keys())),
    ("freed, new net", sorted(freed & only_final)),
)
print(f"{'class':<20} {'nets':>6}  examples")
for label, names in freed_rows:
    print(f"{label:<20} {len(names):>6}  {', '.join(names[:3])}")
for cause in CLASSES:
    examples = [row[0] for row in rows if row[1] == cause][:3]
    print(f"{cause:<20} {counts[cause]:>6}  {', '.join(examples)}")
for row in rows:
    if row[1] == "unexplained":
        print(f"unexplained {row[0]} ({row[11]} wire, {row[6]} shapes added, {row[7]} removed, nearest {row[8] or '-'} um)")

# Compare the count with sign-off
changed = len(differ) + len(rewritten) + len(only_final) + len(only_start)
print(f"INFO {len(differ)} nets in both with new shapes, {len(rewritten)} rewritten with the same shapes, "
      f"{len(only_final)} new nets, {len(only_start)} removed nets: {changed} in all")
print(f"INFO {len(freed_in_both - differ.keys() - rewritten.keys())} freed nets came back exactly as they were")
signoff_path = os.environ.get("TRACE_SIGNOFF", "")
if signoff_path:
    readable(signoff_path)
    figure = json.load(open(signoff_path)).get("figures", {}).get("nets_rerouted")
    if figure is None:
        fail(f"{signoff_path} has no nets_rerouted figure")
    figure = int(figure)
    verdict = "matches" if figure == changed else f"differs by {figure - changed:+d}"
    print(f"INFO sign-off nets_rerouted {figure}, the trace {changed}: {verdict}")
print(f"trace done in {time.time() - started:.0f} s")
