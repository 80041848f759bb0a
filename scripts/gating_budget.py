#!/usr/bin/env python3
# Register clock gating budget

import argparse
import collections
import fnmatch
import gzip
import json
import math
import re
import sys
from pathlib import Path

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}
GATE_PREFIX = "ICG"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
CELL_UNIT = re.compile(r"^\$flatten\\([A-Za-z0-9_]+)\.")


def fail(message):
    sys.exit(f"gating_budget: {message}")


def say(message):
    print(f"[gating] {message}", file=sys.stderr, flush=True)


def need_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no file {path}")
    return path


def parameter(cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        fail(f"{cell['type']} has no parameter {name}")
    return int(value, 2)


# Word-level design from Yosys

class Design:
    def __init__(self, path):
        modules = json.loads(need_file(path).read_text())["modules"]
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") and module.get("cells")]
        if len(tops) != 1:
            fail(f"{path}: expected one flattened top module, found {tops}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + (width - 1 - position if upto else position)
                    self.names[bit].append((net["hide_name"], name, width, index))
        for entries in self.names.values():
            entries.sort(key=lambda entry: (entry[0], entry[1].count("."), len(entry[1]), entry[1]))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "output":
                    continue
                for position, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, position)

    def public(self, bit):
        return [entry for entry in self.names.get(bit, []) if not entry[0]]

    def reference(self, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        entries = self.names.get(bit)
        if not entries:
            fail(f"bit {bit} has no net name")
        _, name, width, index = entries[0]
        text = name if SIMPLE_NAME.match(name) else f"\\{name} "
        return f"{text}[{index}]" if width > 1 else text

    def label(self, bit, unit):
        entries = self.public(bit)
        if not entries:
            return None
        inside = [entry for entry in entries if entry[1].startswith(unit + ".")]
        _, name, width, index = (inside or entries)[0]
        if inside:
            name = name[len(unit) + 1:]
        return f"{name}[{index}]" if width > 1 else name

    def vector(self, bits, unit, depth):
        if all(bit in ("0", "1") for bit in bits):
            return str(int("".join(reversed(bits)), 2))
        names = [self.public(bit) for bit in bits]
        if all(names):
            names = [[entry for entry in entries if entry[1].startswith(unit + ".")] or entries
                     for entries in names]
            stems = {entries[0][1] for entries in names}
            if len(stems) == 1:
                _, stem, width, _ = names[0][0]
                indices = [entries[0][3] for entries in names]
                if unit and stem.startswith(unit + "."):
                    stem = stem[len(unit) + 1:]
                if len(bits) == width:
                    return stem
                if len(bits) == 1:
                    return f"{stem}[{indices[0]}]"
                return f"{stem}[{max(indices)}:{min(indices)}]"
        if len(bits) == 1:
            return self.expression(bits[0], unit, depth)
        return "{" + ", ".join(self.expression(bit, unit, depth - 1) for bit in reversed(bits)) + "}"

    def expression(self, bit, unit, depth=3):
        if bit in ("0", "1"):
            return bit
        label = self.label(bit, unit)
        if label is not None:
            return label
        if depth == 0 or bit not in self.driver:
            return "..."
        name, port, position = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]

        def operand(pin):
            return self.vector(pins[pin], unit, depth - 1)

        if kind in ("$not", "$logic_not"):
            return f"!{operand('A')}"
        if kind in ("$and", "$logic_and"):
            return f"({operand('A')} && {operand('B')})"
        if kind in ("$or", "$logic_or"):
            return f"({operand('A')} || {operand('B')})"
        if kind == "$xor":
            return f"({operand('A')} ^ {operand('B')})"
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and"):
            bits = pins["A"]
            symbol = " && " if kind == "$reduce_and" else " || "
            if len(bits) <= 4 and not self.vector(bits, unit, 0).isidentifier():
                return "(" + symbol.join(self.expression(bit, unit, depth - 1) for bit in bits) + ")"
            return f"{'&' if kind == '$reduce_and' else '|'}{operand('A')}"
        if kind == "$eq":
            return f"({operand('A')} == {operand('B')})"
        if kind == "$ne":
            return f"({operand('A')} != {operand('B')})"
        if kind in ("$lt", "$le", "$gt", "$ge"):
            symbol = {"$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}[kind]
            return f"({operand('A')} {symbol} {operand('B')})"
        if kind == "$mux":
            select = operand("S")
            one = self.expression(pins["B"][position], unit, depth - 1)
            zero = self.expression(pins["A"][position], unit, depth - 1)
            return f"({select} ? {one} : {zero})"
        return f"{kind.lstrip('$')}(...)"


def read_table(path, width):
    need_file(path)
    opener = gzip.open if path.suffix == ".gz" else open
    rows = []
    with opener(path, "rt") as handle:
        handle.readline()
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            rows.append(fields)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# Groups by clock and enable

def flop_name(stem, width, index):
    return f"{stem}[{index}]_reg" if width > 1 else f"{stem}_reg"


def find_groups(arguments):
    design = Design(arguments.registers)
    say(f"read {arguments.registers}: top {design.top}, {len(design.cells)} cells")
    placed = {row[0] for row in read_table(arguments.flops, 6)}
    say(f"read {len(placed)} flops of the netlist from {arguments.flops}")

    # Find the unit clock gates and the root clock
    gates = {}
    root = None
    for name, cell in design.cells.items():
        if cell["type"].startswith(GATE_PREFIX):
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (unit_of(name), pins["ENA"][0])
            if root is not None and root != pins["CLK"][0]:
                fail(f"clock gate {name} is not on the root clock")
            root = pins["CLK"][0]
    if not gates:
        fail("no unit clock gate in the design")
    say(f"{len(gates)} unit clock gates: {', '.join(sorted(unit for unit, _ in gates.values()))}")

    groups = {}
    unknown = collections.Counter()
    for name, cell in sorted(design.cells.items()):
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            if "dff" in kind or "dlatch" in kind or "aldff" in kind:
                unknown[kind] += 1
            continue
        pins = cell["connections"]
        clock = pins["CLK"][0]
        owner = CELL_UNIT.match(name)
        unit = owner.group(1) if owner else "top"
        if parameter(cell, "CLK_POLARITY") != 1:
            clock_name = "negedge"
        elif clock == root:
            clock_name = "root"
        elif clock in gates:
            clock_name = gates[clock][0]
        else:
            clock_name = "other"
        enable = None
        reset = None
        if "EN" in pins:
            enable = (pins["EN"][0], parameter(cell, "EN_POLARITY"))
        if kind == "$sdffe":
            reset = (pins["SRST"][0], parameter(cell, "SRST_POLARITY"))
        for position, bit in enumerate(pins["Q"]):
            names = design.public(bit)
            if not names:
                fail(f"{name}: Q bit {position} has no public name")
            found = [entry for entry in names if flop_name(*entry[1:]) in placed]
            inside = [entry for entry in names if entry[1].startswith(unit + ".")]
            _, stem, width, index = (found or sorted(inside or names, key=lambda entry: -entry[1].count(".")))[0]
            register = f"{stem}[{index}]" if width > 1 else stem
            flop = flop_name(stem, width, index) if found else ""
            key = (unit, clock_name, enable, reset)
            group = groups.setdefault(key, {"bits": [], "kinds": collections.Counter()})
            group["bits"].append((register, stem, flop))
            group["kinds"][kind] += 1
    if unknown:
        fail(f"register cells that the budget cannot read: {dict(unknown)}")

    # Split off the registers that stay ungated
    rows = []
    for (unit, clock_name, enable, reset), group in groups.items():
        parts = collections.defaultdict(list)
        for register, stem, flop in group["bits"]:
            if clock_name in ("negedge", "other") or matches(stem, arguments.never):
                rule = "never"
            elif matches(stem, arguments.loop):
                rule = "loop"
            else:
                rule = ""
            parts[rule].append((register, stem, flop))
        for rule, bits in parts.items():
            if enable is None:
                text = "none"
            else:
                text = design.expression(enable[0], unit)
                if enable[1] == 0:
                    text = f"!{text}"
            if reset is not None:
                reset_text = design.expression(reset[0], unit)
                text = f"{text} || {'!' if reset[1] == 0 else ''}{reset_text}"
            stems = collections.OrderedDict()
            for _, stem, _ in bits:
                stems[stem] = stems.get(stem, 0) + 1
            rows.append({
                "unit": unit,
                "clock": clock_name,
                "enable": enable,
                "reset": reset,
                "text": text,
                "rule": rule,
                "stems": stems,
                "bits": bits,
                "kinds": "+".join(sorted(group["kinds"])),
            })
    rows.sort(key=lambda row: (row["unit"], -len(row["bits"]), row["text"]))
    say(f"{sum(len(row['bits']) for row in rows)} flops in {len(rows)} groups")

    # Write the groups and the names of their flops
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    with (out / "groups.tsv").open("w") as handle:
        handle.write("group\tunit\tclock\trule\tflops\tkinds\tenable\tregisters\n")
        for number, row in enumerate(rows):
            registers = " ".join(f"{stem}:{count}" for stem, count in row["stems"].items())
            handle.write(f"{number}\t{row['unit']}\t{row['clock']}\t{row['rule'] or '-'}\t{len(row['bits'])}\t"
                         f"{row['kinds']}\t{row['text']}\t{registers}\n")
    with (out / "bits.tsv").open("w") as handle:
        handle.write("group\tregister\tflop\n")
        for number, row in enumerate(rows):
            for register, _, flop in row["bits"]:
                handle.write(f"{number}\t{register}\t{flop or '-'}\n")
    unmatched = sum(1 for row in rows for bit in row["bits"] if not bit[2])
    say(f"{unmatched} RTL flops have no flop of that name in the netlist")

    # Write the monitor, which counts at each root clock edge the groups
    # that do not load
    enables = []
    opens = []
    for row in rows:
        terms = []
        if row["enable"] is not None:
            bit, polarity = row["enable"]
            terms.append(f"{'' if polarity else '!'}{design.reference(bit)}")
        if row["reset"] is not None:
            bit, polarity = row["reset"]
            terms.append(f"{'' if polarity else '!'}{design.reference(bit)}")
        enables.append(" || ".join(terms) if terms else "1'b1")
        gate_enable = [enable for gclk, (unit, enable) in gates.items() if unit == row["clock"]]
        opens.append(design.reference(gate_enable[0]) if gate_enable else "1'b1")
    gate_list = sorted(gates.values())
    lines = [
        "// Generated by scripts/gating_budget.py from " + str(arguments.registers),
        "module gating_monitor #(parameter int GROUPS = 1, parameter int GATES = 1) (",
        "  input wire clock, input wire clk_w, input wire clk_n,",
        "  input wire [GROUPS-1:0] enable, input wire [GROUPS-1:0] open, input wire [GATES-1:0] gate",
        ");",
        "  longint unsigned cycles = 0, cycles_w = 0, cycles_n = 0;",
        "  longint unsigned closed [GROUPS], held [GROUPS], gate_closed [GATES];",
        "  string path;",
        "  initial for (int i = 0; i < GROUPS; i++) begin closed[i] = 0; held[i] = 0; end",
        "  initial for (int i = 0; i < GATES; i++) gate_closed[i] = 0;",
        "  always @(posedge clk_w) cycles_w++;",
        "  always @(posedge clk_n) cycles_n++;",
        "  always @(posedge clock) begin",
        "    cycles++;",
        "    for (int i = 0; i < GROUPS; i++) begin",
        "      if (!(open[i] && enable[i])) closed[i]++;",
        "      if (open[i] && !enable[i]) held[i]++;",
        "    end",
        "    for (int i = 0; i < GATES; i++) if (!gate[i]) gate_closed[i]++;",
        "  end",
        "  final begin",
        "    int handle;",
        "    if (!$value$plusargs(\"gating_counts=%s\", path)) $fatal(1, \"no +gating_counts\");",
        "    handle = $fopen(path, \"w\");",
        "    if (handle == 0) $fatal(1, \"cannot write %s\", path);",
        "    $fdisplay(handle, \"cycles %0d %0d %0d\", cycles, cycles_w, cycles_n);",
        "    for (int i = 0; i < GATES; i++) $fdisplay(handle, \"gate %0d %0d\", i, gate_closed[i]);",
        "    for (int i = 0; i < GROUPS; i++) $fdisplay(handle, \"group %0d %0d %0d\", i, closed[i], held[i]);",
        "    $fclose(handle);",
        "  end",
        "endmodule",
        "",
        f"bind {design.top} gating_monitor #(.GROUPS({len(rows)}), .GATES({len(gate_list)})) gating_monitor (",
        f"  .clock({design.reference(root)}),",
        "  .clk_w(clk_w),",
        "  .clk_n(clk_n),",
        "  .enable({" + ",\n    ".join(reversed(enables)) + "}),",
        "  .open({" + ",\n    ".join(reversed(opens)) + "}),",
        "  .gate({" + ", ".join(design.reference(enable) for _, enable in reversed(gate_list)) + "})",
        ");",
    ]
    (out / "monitor.sv").write_text("\n".join(lines) + "\n")

    # Write the kit cells that the RTL instantiates. The kit's own SRAM models
    # OR each write into the old word, so the macros are modelled here too.
    (out / "cells.sv").write_text("""// Generated by scripts/gating_budget.py: kit cells instantiated by the RTL
module ICGx2_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA || SE;
  assign GCLK = CLK && enabled;
endmodule

module AO22x2_ASAP7_75t_SL (input wire A1, input wire A2, input wire B1, input wire B2, output wire Y);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule
""" + "".join(f"""
module {name} (output reg [{bits - 1}:0] rd_out, input wire [7:0] addr_in, input wire we_in,
  input wire [{bits - 1}:0] wd_in, input wire clk, input wire ce_in);
  reg [{bits - 1}:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else
      rd_out <= 'x;
endmodule
""" for name, bits in (("fakeram7_256x32", 32), ("fakeram_256x64", 64))))
    with (out / "gates.tsv").open("w") as handle:
        handle.write("gate\tunit\n")
        for number, (unit, _) in enumerate(gate_list):
            handle.write(f"{number}\t{unit}\n")
    say(f"wrote {out / 'groups.tsv'}, {out / 'bits.tsv'} and {out / 'monitor.sv'}")


# Release 1.1 netlist: drivers, loads and pin directions

def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(need_file(Path(path)), "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell (") or text.startswith("cell("):
                    cell = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    pin = None
                elif text.startswith(("pin (", "pin(", "bus (", "bus(")) and cell:
                    pin = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                elif text.startswith("direction") and cell and pin:
                    directions[(cell, pin)] = text.split(":", 1)[1].strip(" ;")
                    pin = None
    if not directions:
        fail("no pin directions in the Liberty files")
    return directions


class Netlist:
    STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")

    def __init__(self, path, directions):
        text = need_file(path).read_text()
        body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
        self.master = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for statement in body.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in ("input", "output", "wire", "inout", "assign"):
                if words and words[0] == "assign":
                    fail(f"{path}: an assign statement, which the hold path count cannot follow")
                continue
            found = self.STATEMENT.match(statement)
            if not found:
                fail(f"{path}: cannot read '{statement.strip()[:80]}'")
            master, name, connections = found.groups()
            name = name.lstrip("\\")
            self.master[name] = master
            for pin, value in self.CONNECTION.findall(connections):
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"{path}: {master} pin {pin} has no direction in the Liberty files")
                nets = [net.strip().lstrip("\\").strip() for net in value.strip("{}").split(",")]
                for net in nets:
                    if not net or "'b" in net:
                        continue
                    if direction == "output":
                        self.outputs[name].append(net)
                        self.driver[net] = (name, pin)
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
        say(f"read {len(self.master)} cells from {path}")

    def hold_path(self, flop, depth):
        """Cells that only feed the flop's D and that its own Q reaches."""
        data = [net for pin, net in self.inputs[flop] if pin == "D"]
        if len(data) != 1:
            return []
        own = set(self.outputs[flop])
        frontier = list(own)
        while frontier:
            net = frontier.pop()
            for cell, _ in self.loads[net]:
                if re.match(r"^(BUF|INV|HB)", self.master[cell]):
                    for output in self.outputs[cell]:
                        if output not in own:
                            own.add(output)
                            frontier.append(output)

        # Grow the exclusive fan-in cone of D
        cone = set()
        sinks = {(flop, "D")}
        level = [data[0]]
        for _ in range(depth):
            following = []
            for net in level:
                if net not in self.driver:
                    continue
                cell, _ = self.driver[net]
                if cell in cone or cell == flop or len(self.outputs[cell]) != 1:
                    continue
                if all(load in sinks or load[0] in cone for load in self.loads[net]):
                    cone.add(cell)
                    following.extend(net for _, net in self.inputs[cell])
            level = following
        reached = {cell for cell in cone if any(net in own for _, net in self.inputs[cell])}
        frontier = list(reached)
        while frontier:
            cell = frontier.pop()
            for load, _ in self.loads[self.outputs[cell][0]]:
                if load in cone and load not in reached:
                    reached.add(load)
                    frontier.append(load)
        return sorted(reached)


# Budget of every group

def share(count, cycles):
    return count / cycles if cycles else float("nan")


def read_counts(path, groups, gates):
    need_file(path)
    cycles = None
    closed = {}
    held = {}
    gate_closed = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if fields[0] == "cycles" and len(fields) == 4:
            cycles = [int(value) for value in fields[1:]]
        elif fields[0] == "gate" and len(fields) == 3:
            gate_closed[int(fields[1])] = int(fields[2])
        elif fields[0] == "group" and len(fields) == 4:
            closed[int(fields[1])] = int(fields[2])
            held[int(fields[1])] = int(fields[3])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if cycles is None or cycles[0] == 0:
        fail(f"{path}: no clock cycles counted")
    if sorted(closed) != list(range(groups)) or sorted(gate_closed) != list(range(gates)):
        fail(f"{path}: counts for {len(closed)} groups and {len(gate_closed)} gates, {groups} and {gates} expected")
    return cycles, closed, held, gate_closed


def number(value):
    return float(value) if value != "-" else None


def shorten(row, width):
    text = " ".join(item.rsplit(":", 1)[0] for item in row["registers"].split())
    text = text.replace(row["unit"] + ".", "")
    return text if len(text) <= width else text[:width - 3] + "..."


def budget(arguments):
    folder = arguments.groups
    groups = read_table(folder / "groups.tsv", 8)
    gates = read_table(folder / "gates.tsv", 2)
    bits = read_table(folder / "bits.tsv", 3)
    cases = {}
    for case, path in (("W", arguments.workload), ("N", arguments.mode_n)):
        cases[case] = read_counts(path, len(groups), len(gates))
        say(f"read {path}: {cases[case][0][0]} root clock cycles")
    flops = {row[0]: row for row in read_table(arguments.flops, 6)}
    power = {row[0]: row for row in read_table(arguments.instances, 6)}
    leaves = {row[0]: row for row in read_table(arguments.leaves, 21)}
    say(f"read {len(flops)} flops, {len(power)} instances and {len(leaves)} leaf drivers")

    # Measure the clock gates against the leaf buffers
    gate_rows = [row for row in leaves.values() if row[1].startswith(GATE_PREFIX)]
    buffer_rows = [row for row in leaves.values() if row[1] == arguments.leaf_buffer]
    measured = [row for row in gate_rows if row[17] != "-"]
    if not gate_rows or not buffer_rows or not measured:
        fail(f"{arguments.leaves}: no clock gate, no {arguments.leaf_buffer} leaf or no gate measured open and closed")
    root_density = max(float(row[5]) for row in gate_rows)
    mean = lambda values: sum(values) / len(values)

    def parent_share(row):
        return float(row[14]) * (float(row[11]) + float(row[16]) / int(row[13])) / (float(row[15]) + float(row[16]))

    gate_open = mean([float(row[17]) for row in measured])
    gate_closed_power = mean([float(row[19]) for row in measured])
    gate_output = gate_open - gate_closed_power
    buffer_internal = mean([float(row[6]) for row in buffer_rows])
    gate_parent = mean([parent_share(row) for row in gate_rows])
    buffer_parent = mean([parent_share(row) for row in buffer_rows])
    gate_cost = gate_closed_power + gate_parent - buffer_parent

    # Check the simulated unit gates against the activity that the power used
    unit_open = {}
    for index, unit in gates:
        cycles, _, _, closed = cases["W"]
        simulated = 1 - share(closed[int(index)], cycles[0])
        released = [float(row[4]) / float(row[5]) for row in gate_rows if row[0].startswith(unit + ".")]
        if not released:
            fail(f"no leaf clock gate of {unit} in {arguments.leaves}")
        if abs(simulated - mean(released)) > arguments.tolerance:
            fail(f"{unit} gate open {simulated:.2%} of cycles in the simulation, {mean(released):.2%} in the sign-off activity")
        unit_open[unit] = (simulated, mean(released))

    # Per-flop saving at the full clock rate
    def flop_saving(name):
        _, clock_hz, _, _, clock_part, leaf = flops[name]
        if leaf not in leaves:
            fail(f"{name}: leaf {leaf} is not among the leaf drivers")
        row = leaves[leaf]
        clock_pin = float(clock_part) * 1e-3 * root_density / (2 * float(clock_hz))
        wire = float(row[7]) * root_density / float(row[4]) / int(row[3]) if float(row[4]) > 0 else 0.0
        return clock_pin, wire

    # Hold path cells in the netlist
    netlist = Netlist(arguments.netlist, read_directions(arguments.liberty))

    members = collections.defaultdict(list)
    for group, register, flop in bits:
        members[int(group)].append(flop)
    grouped = {flop for names in members.values() for flop in names if flop != "-"}

    results = []
    hold_all = [0, 0.0, 0.0]
    for index, (group, unit, clock, rule, count, kinds, enable, registers) in enumerate(groups):
        names = [name for name in members[index] if name != "-"]
        missing = [name for name in names if name not in flops]
        if missing:
            fail(f"group {group}: {len(missing)} flops not in {arguments.flops}, first {missing[0]}")
        gated_unit = clock in unit_open
        stems = [item.rsplit(":", 1)[0] for item in registers.split()]
        row = {"index": index, "unit": unit, "clock": clock, "rule": rule, "flops": int(count),
               "placed": len(names), "enable": enable, "registers": registers, "gated_unit": gated_unit,
               "forward": all(matches(stem, arguments.forward) for stem in stems)}
        for case in ("W", "N"):
            cycles, closed, held, _ = cases[case]
            row[f"low_{case}"] = share(closed[index], cycles[0])
            row[f"held_{case}"] = share(held[index], cycles[0])
        savings = [flop_saving(name) for name in names]
        row["clock_pin_uw"] = sum(pin for pin, _ in savings) * 1e6
        row["wire_uw"] = sum(wire for _, wire in savings) * 1e6
        leaves_needed = math.ceil(int(count) / arguments.cluster)
        held_w = row["held_W"]
        row["flop_saving_uw"] = held_w * (row["clock_pin_uw"] + row["wire_uw"])
        row["driver_saving_uw"] = held_w * leaves_needed * gate_output * 1e6
        charged = leaves_needed - int(count) / arguments.cluster if gated_unit else leaves_needed
        row["gate_cost_uw"] = charged * gate_cost * 1e6
        cells = set()
        for name in names:
            cells.update(netlist.hold_path(name, arguments.depth))
        drives_d = {netlist.driver[net][0] for name in names for pin, net in netlist.inputs[name]
                    if pin == "D" and net in netlist.driver}
        unpowered = sorted(cells - set(power))
        if unpowered:
            fail(f"hold path cell {unpowered[0]} has no power in {arguments.instances}")
        row["hold_cells"] = len(cells)
        row["hold_uw"] = sum(float(power[cell][5]) for cell in cells) * 1e6
        row["hold_pure_uw"] = sum(float(power[cell][5]) for cell in cells - drives_d) * 1e6
        if enable == "none":
            row["hold_cells"], row["hold_uw"], row["hold_pure_uw"] = 0, 0.0, 0.0
        else:
            hold_all[0] += row["hold_cells"]
            hold_all[1] += row["hold_uw"]
            hold_all[2] += row["hold_pure_uw"]
        row["net_uw"] = (row["flop_saving_uw"] + row["driver_saving_uw"] - row["gate_cost_uw"] + row["hold_uw"]
                         if enable != "none" else 0.0)
        results.append(row)

    # Write the whole table
    columns = ["index", "unit", "clock", "rule", "flops", "placed", "low_W", "low_N", "held_W", "held_N",
               "clock_pin_uw", "wire_uw", "flop_saving_uw", "driver_saving_uw", "gate_cost_uw",
               "hold_cells", "hold_uw", "hold_pure_uw", "net_uw", "enable", "registers"]
    with arguments.table.open("w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in sorted(results, key=lambda row: -row["net_uw"]):
            handle.write("\t".join(f"{row[key]:.6g}" if isinstance(row[key], float) else str(row[key])
                                   for key in columns) + "\n")
    say(f"wrote {arguments.table}")

    # Report
    candidates = [row for row in results if row["rule"] == "-" and row["enable"] != "none"]
    candidates.sort(key=lambda row: -row["net_uw"])
    clocked = [row for row in results if row["rule"] == "-"]
    all_flop = [flop_saving(name) for name in grouped]
    print(f"Generated by scripts/gating_budget.py (make gating-budget) from {arguments.label}")
    print(f"Register clock gating budget of release 1.1 at TT in mode W on the workload")
    print()
    print("Per-flop saving when unclocked, at the full clock rate (mean over the netlist's grouped flops):")
    print(f"  clock pin internal {mean([pin for pin, _ in all_flop]) * 1e6:.3f} uW, "
          f"leaf wire share {mean([wire for _, wire in all_flop]) * 1e6:.3f} uW")
    print(f"Leaf drivers of release 1.1, measured with the sign-off's power set-up:")
    print(f"  {len(measured)} {gate_rows[0][1]} leaves at the full input rate: internal {gate_open * 1e6:.3f} uW open, "
          f"{gate_closed_power * 1e6:.3f} uW closed")
    print(f"  {len(buffer_rows)} {arguments.leaf_buffer} leaves: internal {buffer_internal * 1e6:.3f} uW")
    print(f"  parent wire and input pin share: gate {gate_parent * 1e6:.3f} uW, buffer {buffer_parent * 1e6:.3f} uW")
    print(f"  gate against buffer, open: {(gate_open + gate_parent - buffer_internal - buffer_parent) * 1e6:+.3f} uW, "
          f"closed: {(gate_closed_power + gate_parent - buffer_internal - buffer_parent) * 1e6:+.3f} uW (not credited)")
    print(f"  cost charged per gate: closed internal plus parent difference, {gate_cost * 1e6:.3f} uW; "
          f"output part saved with the share, {gate_output * 1e6:.3f} uW")
    print(f"Hold path cells of gateable groups: {hold_all[0]} cells, {hold_all[1] / 1e3:.3f} mW, "
          f"{hold_all[2] / 1e3:.3f} mW without the cell that drives D")
    print()
    print(f"{'#':>3} {'unit':<12}{'registers':<34}{'flops':>7}{'low W':>6} {'low N':>6} {'vs 1.1':>6}"
          f"{'flops uW':>9}{'gate uW':>8}{'hold':>5}{'hold uW':>8}{'net uW':>8}  enable")
    for rank, row in enumerate(candidates[:arguments.top], start=1):
        mark = ("*" if row["flops"] < arguments.small else " ") + ("f" if row["forward"] else " ")
        registers = shorten(row, 33)
        enable = row["enable"] if len(row["enable"]) <= 48 else row["enable"][:45] + "..."
        print(f"{rank:>3} {row['unit']:<12}{registers:<34}{row['flops']:>5}{mark}{row['low_W']:>6.1%} "
              f"{row['low_N']:>6.1%} {row['held_W']:>6.1%}{row['flop_saving_uw'] + row['driver_saving_uw']:>9.1f}"
              f"{row['gate_cost_uw']:>8.1f}{row['hold_cells']:>5}{row['hold_uw']:>8.1f}{row['net_uw']:>8.1f}  {enable}")
    print(f"(* under {arguments.small} flops, f forward path; {len(candidates)} groups with an enable, "
          f"{len(candidates) - min(len(candidates), arguments.top)} more in the full table)")
    print()
    positive = [row for row in candidates if row["net_uw"] > 0]
    large = [row for row in positive if row["flops"] >= arguments.small]
    print(f"Sum of positive net savings: {sum(row['net_uw'] for row in positive) / 1e3:.3f} mW "
          f"in {len(positive)} groups, {sum(row['flops'] for row in positive)} flops")
    print(f"  groups of {arguments.small} flops or more: {sum(row['net_uw'] for row in large) / 1e3:.3f} mW "
          f"in {len(large)} groups, {sum(row['flops'] for row in large)} flops")
    steady = [row for row in large if not row["forward"]]
    print(f"  of these, off the forward path: {sum(row['net_uw'] for row in steady) / 1e3:.3f} mW "
          f"in {len(steady)} groups, {sum(row['flops'] for row in steady)} flops")
    print(f"  of which hold path cells: {sum(row['hold_uw'] for row in large) / 1e3:.3f} mW "
          f"({sum(row['hold_pure_uw'] for row in large) / 1e3:.3f} mW without the cell that drives D)")
    print(f"  against the goal of {arguments.goal:.2f} mW")
    print()
    print(f"{'unit':<15}{'flops':>6}{'under gate':>11}{'no enable':>10}{'gate low W':>11}{'gate low N':>11}"
          f"{'released':>9}{'positive uW':>12}")
    for unit in sorted({row["unit"] for row in results}):
        rows = [row for row in results if row["unit"] == unit]
        total = sum(row["flops"] for row in rows)
        under = sum(row["flops"] for row in rows if row["gated_unit"])
        none = sum(row["flops"] for row in rows if row["enable"] == "none")
        gate = [int(index) for index, name in gates if name == unit]
        if gate:
            low_w = f"{share(cases['W'][3][gate[0]], cases['W'][0][0]):.1%}"
            low_n = f"{share(cases['N'][3][gate[0]], cases['N'][0][0]):.1%}"
            released = f"{1 - unit_open[unit][1]:.1%}"
        else:
            low_w = low_n = released = "-"
        gain = sum(row["net_uw"] for row in positive if row["unit"] == unit)
        print(f"{unit:<15}{total:>6}{under:>11}{none:>10}{low_w:>11}{low_n:>11}{released:>9}{gain:>12.1f}")
    print()
    cycles_w, cycles_n = cases["W"][0], cases["N"][0]
    print(f"Cycles counted at the root clock: workload {cycles_w[0]} (clk_w {cycles_w[1]}), "
          f"mode_n {cycles_n[0]} (clk_n {cycles_n[2]})")
    print(f"RTL flops {sum(row['flops'] for row in results)}, of which {sum(row['placed'] for row in results)} "
          f"named in the netlist; netlist flops outside every group: {len(set(flops) - grouped)}")
    print()
    print("Flops without an enable, which load in every cycle that reaches them:")
    for row in sorted(results, key=lambda row: -row["flops"]):
        if row["enable"] == "none" and row["rule"] == "-":
            print(f"  {row['unit']:<12}{row['flops']:>5}  {shorten(row, 60)}")
    print("Never gated (clock muxes and synchronizers), and the table pairs' accumulate loops:")
    for row in results:
        if row["rule"] != "-":
            print(f"  {row['unit']:<12}{row['flops']:>5}  {row['rule']:<6}{shorten(row, 54)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    groups = commands.add_parser("groups")
    groups.add_argument("registers", type=Path)
    groups.add_argument("flops", type=Path)
    groups.add_argument("out", type=Path)
    groups.add_argument("--never", nargs="*", default=[])
    groups.add_argument("--loop", nargs="*", default=[])

    table = commands.add_parser("budget")
    table.add_argument("groups", type=Path)
    table.add_argument("--workload", type=Path, required=True)
    table.add_argument("--mode-n", type=Path, required=True)
    table.add_argument("--flops", type=Path, required=True)
    table.add_argument("--instances", type=Path, required=True)
    table.add_argument("--leaves", type=Path, required=True)
    table.add_argument("--netlist", type=Path, required=True)
    table.add_argument("--liberty", nargs="+", required=True)
    table.add_argument("--table", type=Path, required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--leaf-buffer", required=True)
    table.add_argument("--cluster", type=int, required=True)
    table.add_argument("--forward", nargs="*", default=[])
    table.add_argument("--small", type=int, default=20)
    table.add_argument("--top", type=int, default=40)
    table.add_argument("--depth", type=int, default=6)
    table.add_argument("--goal", type=float, default=2.0)
    table.add_argument("--tolerance", type=float, default=0.02)

    arguments = parser.parse_args()
    if arguments.command == "groups":
        find_groups(arguments)
    else:
        budget(arguments)


if __name__ == "__main__":
    main()
