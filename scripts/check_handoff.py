#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_w", "clk_n", "clk_shift")
MODE_CLOCKS = {"func_w": "clk_w", "func_n": "clk_n"}

# Let the test ports go without arcs. The functional modes hold scan_en and
# test_mode at 0, which blocks every SI pin, and cut the paths to scan_out.
NO_ARCS = re.compile(r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message, flush=True)
    if not condition:
        failures.append(message)


def read_view(path):
    if not path.is_file() or path.stat().st_size == 0:
        check(False, f"{path.name} exists and is not empty")
        return None
    print(f"[handoff] {path.name}: {path.stat().st_size} bytes", flush=True)
    return path.read_text()


def netlist_ports(text, design):
    header = re.search(rf"^module\s+{design}\b(.*?)\bendmodule", text, re.S | re.M)
    if not header:
        return []
    ports = []
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(1), re.M):
        high, low, name = match.groups()
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    return ports


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("/*"):
            continue
        opening = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opening:
            group = Group(opening.group(1), opening.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif line == "}":
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise ValueError(f"line {number}: unreadable '{line}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def first_value(table):
    return float(table.attributes["values"].strip('"').split(",")[0])


def liberty_pins(cell):
    pins = {pin.name: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.name: pin for pin in bus.find("pin")})
    return pins


def clock_to_output(pins, clock):
    """Each output's clock-to-output delay at the smallest load, the larger of rise and fall."""
    delays = {}
    for name, pin in pins.items():
        for arc in pin.find("timing"):
            if arc.attributes.get("related_pin") == clock and arc.attributes.get("timing_type") == "rising_edge":
                tables = arc.find("cell_rise") + arc.find("cell_fall")
                delays[name] = max(first_value(table) for table in tables)
    return delays


def constraint(pins, name, clock, kind):
    for arc in pins[name].find("timing"):
        if arc.attributes.get("related_pin") == clock and arc.attributes.get("timing_type") == kind:
            return max(first_value(table) for table in arc.find("rise_constraint") + arc.find("fall_constraint"))
    return None


def check_liberty(path, design, ports):
    text = read_view(path)
    if text is None:
        return None
    try:
        library = parse_liberty(text).find("library")[0]
    except (ValueError, IndexError) as error:
        check(False, f"{path.name} parses: {error}")
        return None
    cells = [cell for cell in library.find("cell") if cell.name == design]
    check(len(cells) == 1, f"{path.name} holds cell {design}")
    if not cells:
        return None
    pins = liberty_pins(cells[0])

    # Ports and arcs
    missing = [port for port in ports if port not in pins]
    check(not missing, f"{path.name} has all {len(ports)} ports" + (f", lacks {missing[:5]}" if missing else ""))
    bare = [port for port in ports if port in pins and not pins[port].find("timing") and not NO_ARCS.match(port)]
    check(not bare, f"{path.name} has arcs on every functional port" + (f", none on {bare[:5]}" if bare else ""))
    arcs = sum(len(pin.find("timing")) for pin in pins.values())
    print(f"[handoff] {path.name}: {len(pins)} pins, {arcs} arcs", flush=True)

    # Clocks
    for clock in CLOCKS:
        check(clock in pins and pins[clock].attributes.get("clock") == "true", f"{path.name} marks {clock} as a clock")
    return pins


def table_rows(table):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.attributes["values"])]


def model_tables(pins):
    tables = {}
    for port, pin in pins.items():
        for arc in pin.find("timing"):
            for table in arc.groups:
                tables[(port, arc.attributes.get("related_pin"), arc.attributes.get("timing_type"), table.kind)] = table
    return tables


def check_early(path, late, early):
    """The early view repeats the late one except for lower clock-to-output delays."""
    name = path.name
    library = re.match(r"library \((\S+)\)", path.read_text())
    check(bool(library) and library.group(1) == path.stem, f"{name} names its library {path.stem}")
    late_tables = model_tables(late)
    early_tables = model_tables(early)
    odd = sorted(set(late_tables) ^ set(early_tables))
    check(not odd, f"{name} has the arcs of the late view" + (f", differs on {odd[:3]}" if odd else ""))
    above = []
    changed = []
    earlier = 0.0
    for key in sorted(set(late_tables) & set(early_tables)):
        port, _, timing_type, kind = key
        late_rows = table_rows(late_tables[key])
        early_rows = table_rows(early_tables[key])
        if timing_type in ("rising_edge", "falling_edge") and kind in ("cell_rise", "cell_fall"):
            steps = [late_value - early_value for late_row, early_row in zip(late_rows, early_rows)
                     for late_value, early_value in zip(late_row, early_row)]
            if len(steps) != sum(len(row) for row in late_rows) or min(steps) < -0.01:
                above.append(f"{kind} of {port}")
            else:
                earlier = max(earlier, max(steps))
        elif late_rows != early_rows:
            changed.append(f"{timing_type} {kind} of {port}")
    check(not above, f"{name}: clock-to-output at or below the late view in every table"
          + (f", above in {above[:3]}" if above else ""))
    check(not changed, f"{name}: every other table equals the late view"
          + (f", differs in {changed[:3]}" if changed else ""))
    print(f"[handoff] {name}: clock-to-output up to {earlier:.1f} ps earlier than the late view", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block")
    parser.add_argument("directory")
    parser.add_argument("--design", default="taranaki_dpd")
    parser.add_argument("--modes", nargs="+", default=["func_w", "func_n"])
    parser.add_argument("--sdc-modes", nargs="+", default=["func_w", "func_n", "shift"])
    parser.add_argument("--slow", default="ss")
    parser.add_argument("--fast", default="ff")
    parser.add_argument("--estimate", action="store_true", help="parasitics were estimated, so no SPEF is expected")
    arguments = parser.parse_args()
    directory = Path(arguments.directory)
    design = arguments.design

    # Netlist
    netlist = read_view(directory / f"{design}.v")
    ports = netlist_ports(netlist, design) if netlist else []
    check(bool(ports), f"{design}.v declares the ports of {design}")
    print(f"[handoff] {len(ports)} port bits in the netlist", flush=True)

    # Abstract
    lef = read_view(directory / f"{design}.lef")
    if lef:
        written = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
        missing = [port for port in ports if port not in written]
        check(not missing, f"{design}.lef has a pin for every port" + (f", lacks {missing[:5]}" if missing else ""))
        obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.S | re.M)
        layers = re.findall(r"LAYER\s+(\S+)", obstructions.group(1)) if obstructions else []
        check({"M1", "M2", "M3", "M4"} <= set(layers), f"{design}.lef obstructs the SRAM layers M1 to M4")
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M)
        print(f"[handoff] {design}.lef: {len(written)} pins, size {size.group(1) if size else '?'} by "
              f"{size.group(2) if size else '?'} um, obstructions on {' '.join(layers)}", flush=True)

    # Parasitics
    spef = directory / f"{design}.spef"
    if arguments.estimate:
        print("[handoff] parasitics estimated: no SPEF view, not for release", flush=True)
    else:
        text = read_view(spef)
        check(bool(text) and f'*DESIGN "{design}"' in text[:4096], f"{design}.spef is extracted from {design}")

    # Constraints, resolved and free of the build machine's paths
    for mode in arguments.sdc_modes:
        sdc = read_view(directory / f"{design}_{mode}.sdc")
        if sdc:
            clocks = set(re.findall(r"^create_clock -name (\S+)", sdc, re.M))
            check(set(CLOCKS) <= clocks, f"{design}_{mode}.sdc creates {' '.join(CLOCKS)}")
            paths = re.findall(r"(?:^|\s)(/[\w.-]+/\S*)", sdc, re.M)
            check(not paths and not re.search(r"^\s*source\b", sdc, re.M),
                  f"{design}_{mode}.sdc names no file" + (f", names {paths[:3]}" if paths else ""))

    for mode in arguments.modes:
        # Timing models at both corners
        views = {}
        for corner in (arguments.slow, arguments.fast):
            views[corner] = check_liberty(directory / f"{design}_{mode}_{corner}.lib", design, ports)
            early_path = directory / f"{design}_{mode}_{corner}_early.lib"
            early = check_liberty(early_path, design, ports)
            if views[corner] and early:
                check_early(early_path, views[corner], early)
        if not all(views.values()):
            continue
        clock = MODE_CLOCKS[mode]
        slow = clock_to_output(views[arguments.slow], clock)
        fast = clock_to_output(views[arguments.fast], clock)
        check(bool(slow) and set(slow) == set(fast), f"{mode}: {len(slow)} outputs launched by {clock} at both corners")
        common = sorted(set(slow) & set(fast))
        slower = [name for name in common if fast[name] >= slow[name]]
        check(bool(common) and not slower,
              f"{mode}: clock-to-output at {arguments.fast} below {arguments.slow} on every output"
              + (f", not on {slower[:5]}" if slower else ""))
        if common:
            worst = max(common, key=lambda name: slow[name])
            best = min(common, key=lambda name: fast[name])
            print(f"[handoff] {mode} clock-to-output {worst}: {slow[worst]:.1f} ps {arguments.slow}, "
                  f"{fast[worst]:.1f} ps {arguments.fast}; {best}: {slow[best]:.1f} ps {arguments.slow}, "
                  f"{fast[best]:.1f} ps {arguments.fast}", flush=True)
        for port in ("s_axis_tdata[0]", "fb_tdata[0]"):
            figures = []
            for corner in (arguments.slow, arguments.fast):
                setup = constraint(views[corner], port, clock, "setup_rising")
                hold = constraint(views[corner], port, clock, "hold_rising")
                figures.append(f"{corner} setup {setup:.1f} hold {hold:.1f}" if setup is not None and hold is not None
                               else f"{corner} setup {setup} hold {hold}")
            print(f"[handoff] {mode} {port}: " + ", ".join(figures), flush=True)

    if failures:
        print(f"HANDOFF CHECK FAIL: {len(failures)} failures", flush=True)
        return 1
    print("HANDOFF CHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
