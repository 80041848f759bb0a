"""Floorplan and scan checks"""

import os
import re
import sys

import odb

MAX_CHAIN_FLOPS = 400
MAX_SLVT_PCT = 32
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

# Outline, fixed at the freeze
core = block.getCoreArea()
die = block.getDieArea()
margin = float(settings["CORE_MARGIN"])
for label, size, fixed in (("core width", core.dx(), float(settings["CORE_WIDTH"])),
                           ("core height", core.dy(), float(settings["CORE_HEIGHT"])),
                           ("die width", die.dx(), float(settings["CORE_WIDTH"]) + 2 * margin),
                           ("die height", die.dy(), float(settings["CORE_HEIGHT"]) + 2 * margin)):
    check(abs(size - round(fixed * dbu)) <= 1, f"{label} {size / dbu:.3f} um (fixed {fixed:.3f} um)")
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

# Scan chains, from the stitching report and as traced in the netlist
def read_chains(path):
    chains, muxes = {}, {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "count": int(fields[4]),
                                      "clock": fields[5], "flops": []}
        elif fields[0] == "flop":
            chains[int(fields[1])]["flops"].append(fields[2])
        elif fields[0] == "scan_mux":
            muxes[fields[1]] = fields[2]
    return chains, muxes


def scan_loads(net, muxes):
    """Scan inputs and output ports that a net reaches through buffers alone."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif inst.getName() in muxes and pin == "B1":
                data = [term.getInst() for term in inst.findITerm("Y").getNet().getITerms()
                        if term.isInputSignal() and term.getMTerm().getName() == "D"]
                found += [("flop", flop) for flop in data]
            elif master.startswith(("BUF", "HB")):
                nets.append(inst.findITerm("Y").getNet())
            elif master.startswith("AND2") and pin == "A" and inst.getName().startswith("scan_out_gate"):
                nets.append(inst.findITerm("Y").getNet())
    return found


def trace_chain(block, port, muxes, limit):
    flops, net = [], block.findBTerm(port).getNet()
    while len(flops) <= limit:
        loads = scan_loads(net, muxes)
        if len(loads) != 1:
            return flops, f"{len(loads)} scan loads after {flops[-1] if flops else port}"
        kind, target = loads[0]
        if kind == "port":
            return flops, target
        flops.append(target.getName())
        net = target.findITerm("QN").getNet()
    return flops, "no end"


report_path = build + "/reports/scan_chains.rpt"
flop_names = sorted(inst.getName() for inst in block.getInsts()
                    if inst.getMaster().getName().startswith(("SDF", "DFF"))
                    and not re.match(settings["SCAN_SKIP"].replace("*", ".*"), inst.getName()))
try:
    chains, muxes = read_chains(report_path)
except OSError as error:
    chains, muxes = {}, {}
    check(False, f"scan chain report readable ({error})")
check(bool(chains) or not os.path.exists(report_path), f"{report_path} lists chains")
if chains:
    longest = max(len(chain["flops"]) for chain in chains.values())
    check(len(chains) == int(settings["SCAN_CHAINS"]), f"{len(chains)} scan chains ({settings['SCAN_CHAINS']} expected)")
    check(longest <= MAX_CHAIN_FLOPS, f"longest chain {longest} flops (limit {MAX_CHAIN_FLOPS})")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) > MAX_CHAIN_FLOPS or len(chain["flops"]) != chain["count"]:
            check(False, f"chain {index}: {len(chain['flops'])} flops listed, {chain['count']} in its header"
                         f", limit {MAX_CHAIN_FLOPS}")
    listed = sorted(name for chain in chains.values() for name in chain["flops"])
    check(listed == flop_names, f"chains hold {len(listed)} flops, {len(set(listed))} distinct, "
                                f"of {len(flop_names)} clk_core flops")
    first_stages = [prefix + ".first_stage" for prefix in settings["SCAN_SYNCHRONIZERS"].split()]
    ends = [chain["flops"][-1] for chain in chains.values() if chain["flops"]]
    check(not [name for name in ends if name.startswith(tuple(first_stages))],
          "no chain ends on a synchronizer's first stage")
    mismatched = []
    for index, chain in sorted(chains.items()):
        traced, end = trace_chain(block, chain["in"], muxes, MAX_CHAIN_FLOPS + 1)
        if traced != chain["flops"] or end != chain["out"]:
            mismatched.append(f"chain {index} traced {len(traced)} flops to {end}")
    check(not mismatched, "netlist chains match the report" + (f" ({'; '.join(mismatched[:3])})" if mismatched else ""))
    print(f"INFO {len(chains)} chains, {len(listed)} flops, longest {longest}, {len(muxes)} scan muxes")

# Share of the extra threshold flavour among the cells
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]
extra = [inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
share = 100.0 * len(extra) / len(cells)
check(share <= MAX_SLVT_PCT, f"SLVT {share:.1f}% of {len(cells)} cells (limit {MAX_SLVT_PCT}%)")

print(f"floorplan checks: {len(failures)} failed")
sys.exit(1 if failures else 0)
