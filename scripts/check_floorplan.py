"""Floorplan and scan checks"""

import re
import sys

import odb

MAX_CHAIN_FLOPS = 400
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02
TURNED = ("R90", "R270", "MXR90", "MYR90")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area(block, width, height):
    dbu = block.getDbUnitsPerMicron()
    return width * height / dbu / dbu


def utilization(block):
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += area(block, master.getWidth(), master.getHeight())
    return 100.0 * used / area(block, core.dx(), core.dy())


def overlap(a, b):
    """True when two boxes, as (xmin, ymin, xmax, ymax), share some area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


build = sys.argv[1]
placed_path = sys.argv[2]
settings = read_settings(sys.argv[3])

# Start utilization, with scan flops, taps and macros, before placement
_, start = load(build + "/4_scan.odb")
target = float(settings["CORE_UTILIZATION"])
start_utilization = utilization(start)
check(abs(start_utilization - target) <= UTILIZATION_TOLERANCE,
      f"start utilization {start_utilization:.1f}% (target {target:.0f}%)")

print(f"checking {placed_path}")
db, block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
print(f"INFO placed utilization {utilization(block):.1f}%")

# Outline
core = block.getCoreArea()
aspect = core.dx() / core.dy()
wanted = float(settings["CORE_ASPECT"])
check(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, aspect {aspect:.3f} (target {wanted}, long side east-west)")

# Macros: placed, unturned, inside the core, apart, with their halos clear of rows and cells
halo_x, halo_y = (float(value) for value in settings["MACRO_ROW_HALO"].split())
keepout = float(settings["MACRO_PIN_KEEPOUT"])
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 11, f"{len(macros)} macros (11 expected)")
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getOrient() not in TURNED, f"{name} orientation {inst.getOrient()}")
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    check(inside and inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED"), f"{name} fixed inside the core")

    keep = (box.xMin() - int(halo_x * dbu) + 1, box.yMin() - int(halo_y * dbu) + 1,
            box.xMax() + int(halo_x * dbu) - 1, box.yMax() + int(halo_y * dbu) - 1)
    rows = [row for row in block.getRows() if overlap(corners(row.getBBox()), keep)]
    check(not rows, f"{name} halo {halo_x} x {halo_y} um has no rows")

    pin_x = box.xMax() if inst.getOrient() == "MY" else box.xMin()
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()
            and blockage.getBBox().xMin() <= pin_x <= blockage.getBBox().xMax()
            and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()
            and blockage.getBBox().getDX() >= int((halo_x + keepout) * dbu) - 1]
    check(bool(soft), f"{name} pin-side keep-out of {keepout} um")

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(corners(first.getBBox()), corners(second.getBBox())):
            check(False, f"{first.getName()} and {second.getName()} apart")

intruders = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    cell = corners(inst.getBBox())
    intruders += sum(1 for macro in macros if overlap(cell, corners(macro.getBBox())))
if "global_place" in placed_path:
    print(f"INFO {intruders} cells over macros before legalization")
else:
    check(intruders == 0, f"{intruders} cells over macros")

# Placement density in 10 um bins, over the area that macros leave free
bin_size = 10 * dbu
columns = (core.xMax() - core.xMin() + bin_size - 1) // bin_size
rows_count = (core.yMax() - core.yMin() + bin_size - 1) // bin_size
cell_area = [[0.0] * columns for _ in range(rows_count)]
free_area = [[0.0] * columns for _ in range(rows_count)]
for row in range(rows_count):
    for column in range(columns):
        box = (core.xMin() + column * bin_size, core.yMin() + row * bin_size,
               min(core.xMin() + (column + 1) * bin_size, core.xMax()),
               min(core.yMin() + (row + 1) * bin_size, core.yMax()))
        free = (box[2] - box[0]) * (box[3] - box[1])
        for macro in macros:
            mbox = corners(macro.getBBox())
            if overlap(box, mbox):
                free -= (min(box[2], mbox[2]) - max(box[0], mbox[0])) * (min(box[3], mbox[3]) - max(box[1], mbox[1]))
        free_area[row][column] = free
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    x, y = inst.getLocation()
    column = min(max((x - core.xMin()) // bin_size, 0), columns - 1)
    row = min(max((y - core.yMin()) // bin_size, 0), rows_count - 1)
    cell_area[row][column] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
densities = sorted(cell_area[row][column] / free_area[row][column]
                   for row in range(rows_count) for column in range(columns)
                   if free_area[row][column] > 0.25 * bin_size * bin_size)
if densities:
    print(f"INFO placement density in 10 um bins: median {100 * densities[len(densities) // 2]:.0f}%, "
          f"95th percentile {100 * densities[int(0.95 * (len(densities) - 1))]:.0f}%, highest {100 * densities[-1]:.0f}%")

# Table pairs face each other across their channel
channel = float(settings["TABLE_CHANNEL"])
banks = {}
for inst in macros:
    match = re.search(r"u_pair_(\d+)[./]u_sram_([ab])[./]u_macro$", inst.getName())
    if match:
        banks[(int(match.group(1)), match.group(2))] = inst
for pair in range(4):
    a, b = banks.get((pair, "a")), banks.get((pair, "b"))
    if a is None or b is None:
        check(False, f"table pair {pair} has both banks")
        continue
    gap = (b.getBBox().xMin() - a.getBBox().xMax()) / dbu
    facing = a.getOrient() == "MY" and b.getOrient() == "R0"
    check(facing and abs(gap - channel) < 0.5, f"table pair {pair} pins face a {gap:.2f} um channel")

# Pins by side
die = block.getDieArea()
sides = {"west": ("s_axis_", "rsp_axis_"), "east": ("m_axis_", "et_"), "south": ("fb_",)}
wrong = []
signal_layers = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for side, prefixes in sides.items() if name.startswith(prefixes)), "north")
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            signal_layers.append(shape.getTechLayer().getName())
            at = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                  "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}
            if not at[side]:
                wrong.append(name)
check(not wrong, f"pins on their sides ({len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''})")

# Routing and supply layers
tech = db.getTech()
lowest = settings["MIN_ROUTING_LAYER"]
highest = settings["MAX_ROUTING_LAYER"]
supply_layers = settings["SUPPLY_LAYERS"].split()
check(lowest == "M2" and highest == "M7", f"signal layers {lowest}..{highest}")
check(supply_layers == ["M8", "M9"] and settings["POWER_PIN_LAYER"] == "M9",
      f"supply-only layers {' '.join(supply_layers)}, block supply pins on {settings['POWER_PIN_LAYER']}")
signal_range = range(tech.findLayer(lowest).getRoutingLevel(), tech.findLayer(highest).getRoutingLevel() + 1)
stray = sorted({layer for layer in signal_layers if tech.findLayer(layer).getRoutingLevel() not in signal_range})
check(not stray, f"signal pins within {lowest}..{highest}" + (f" (found {', '.join(stray)})" if stray else ""))
supply_pins = set()
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    for bterm in net.getBTerms() if net else []:
        for pin in bterm.getBPins():
            supply_pins.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
check(supply_pins == {settings["POWER_PIN_LAYER"]}, f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")
high_signal = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > signal_range[-1]:
            high_signal += 1
            break
check(high_signal == 0, f"{high_signal} signal nets above {highest}")

# Scan chains, once stitched
si_loads = {}
scan_flops = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        scan_flops.append(inst)
stitched = [flop for flop in scan_flops
            if flop.findITerm("SI").getNet() is not None
            and not flop.findITerm("SI").getNet().getName().endswith("_tie")]
print(f"INFO {len(scan_flops)} scan flops, {len(stitched)} with a stitched scan input")
if stitched:
    lengths = {}
    for bterm in block.getBTerms():
        if not re.match(r"scan_in\[\d+\]$", bterm.getName()) or bterm.getNet() is None:
            continue
        count, net, seen = 0, bterm.getNet(), set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            following = None
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    count += 1
                    following = inst.findITerm("QN").getNet()
                    break
                if master.startswith(("BUF", "INV", "DLL", "DHL", "HB")):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    following = output[0].getNet() if output else None
            net = following
        lengths[bterm.getName()] = count
    longest = max(lengths.values()) if lengths else 0
    check(lengths and longest <= MAX_CHAIN_FLOPS,
          f"{len(lengths)} chains, longest {longest} flops (limit {MAX_CHAIN_FLOPS})")
    check(sum(lengths.values()) == len(scan_flops),
          f"chains hold {sum(lengths.values())} of {len(scan_flops)} scan flops")
else:
    print("INFO scan chains not stitched yet: chain length not checked")

print(f"floorplan checks: {len(failures)} failed")
sys.exit(1 if failures else 0)
