#!/usr/bin/env python3
# Hand-off timing model check

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

from check_handoff import liberty_pins, parse_liberty

failures = []

EDGES = {"rise": "rising", "fall": "falling"}

# Each view with its file suffix and the netlist side its clock-to-output follows
VIEWS = (("late", "", "max"), ("early", "_early", "min"))


def fail(message):
    print(f"FAIL {message}", flush=True)
    failures.append(message)


def progress(message):
    print(f"[model-check] {message}", flush=True)


# Copy the mode constraints

def copy_constraints(constraints, design, mode, folder):
    # Drop the port drivers, as the views did
    folder.mkdir(parents=True, exist_ok=True)
    dropped = 0
    texts = {}
    sources = [constraints / f"{design}_{mode}.sdc"] + sorted(constraints.glob("*.tcl"))
    for source in sources:
        if not source.is_file():
            raise FileNotFoundError(f"missing {source}")
        text, count = re.subn(r"^\s*set_driving_cell\b.*$", "", source.read_text(), flags=re.M)
        dropped += count
        texts[source.name] = text
        (folder / source.name).write_text(text)
    masters = {}
    for text in texts.values():
        for line in re.findall(r"^\s*create_generated_clock\b.*$", text, re.M):
            name = re.search(r"-name\s+(\S+)", line)
            master = re.search(r"-master_clock\s+(\S+)", line)
            if not name or not master:
                raise ValueError(f"generated clock without -name or -master_clock: {line.strip()}")
            masters[name.group(1)] = master.group(1)
    return folder / sources[0].name, dropped, masters, texts


def match_view_constraints(texts, masters, copy):
    # Fold the generated clocks as the views did, then compare
    differ = []
    for name, text in texts.items():
        for line in re.findall(r"^\s*create_generated_clock\b.*$", text, re.M):
            text = text.replace(line, "")
        for clock, master in masters.items():
            text = re.sub(rf"\b{re.escape(clock)}\b", master, text)
        written = copy / name
        if not written.is_file() or written.read_text() != text:
            differ.append(name)
    return differ


# Time the netlist

def run_session(arguments, mode, corner, folder, sdc):
    result = folder / "netlist_timing.txt"
    log = folder / "sta.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       MODEL_CHECK_CORNER=corner,
                       MODEL_CHECK_SDC=str(sdc),
                       MODEL_CHECK_NETLIST=str(arguments.handoff / f"{arguments.design}.v"),
                       MODEL_CHECK_SPEF=str(arguments.handoff / f"{arguments.design}.spef"),
                       MODEL_CHECK_RESULT=str(result),
                       DESIGN_NAME=arguments.design,
                       BUILD_DIR=str(arguments.build),
                       REPORT_DIR=str(folder))
    command = [arguments.sta, "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
               "flow/model_check.tcl"]
    progress(f"{mode} {corner}: {' '.join(command)}, log {log}")
    start = time.monotonic()
    errors = []
    warnings = {}
    with open(log, "w") as handle:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        watchdog = threading.Timer(arguments.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("[model-check]"):
                print(f"  {line.rstrip()} ({time.monotonic() - start:.0f} s)", flush=True)
            elif re.match(r"^(Error|\[ERROR)", line):
                errors.append(line.rstrip())
                print(f"  {line.rstrip()}", flush=True)
            elif match := re.match(r"^(?:Warning|\[WARNING) ?(\S*?):", line):
                warnings[match.group(1)] = warnings.get(match.group(1), 0) + 1
        status = process.wait()
        watchdog.cancel()
    if warnings:
        progress(f"{mode} {corner}: sta warnings by number: "
                 + ", ".join(f"{number} x{count}" for number, count in sorted(warnings.items())))
    if time.monotonic() - start >= arguments.timeout:
        fail(f"{mode} {corner}: sta timed out after {arguments.timeout} s")
        return None
    if status != 0 or errors:
        fail(f"{mode} {corner}: sta ended with status {status} and {len(errors)} errors, see {log}")
        return None
    if not result.is_file():
        fail(f"{mode} {corner}: sta wrote no {result.name}")
        return None
    return result


class Timing:
    def __init__(self):
        self.clocks = {}
        self.inputs = {}
        self.clock_ports = {}
        self.outputs = {}
        self.checks = {}
        self.bounds = {}
        self.others = {}
        self.searched = {}
        self.arrivals = {}
        self.ends = {}


def read_timing(path):
    # Fail the whole read on any line out of form
    timing = Timing()
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path.name} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "clock" and len(fields) >= 3:
                timing.clocks[fields[1]] = (fields[2], fields[3:])
            elif kind == "clock_port" and len(fields) == 5:
                timing.clock_ports[fields[1]] = (float(fields[3]), float(fields[4]))
            elif kind == "input" and len(fields) == 5:
                timing.inputs[fields[1]] = {"case": fields[2], "rise": float(fields[3]), "fall": float(fields[4])}
            elif kind == "output" and len(fields) == 4:
                timing.outputs[fields[1]] = {"case": fields[2], "load": float(fields[3])}
            elif kind == "arrival" and len(fields) == 9:
                port, side, transition, clock, edge, value, start, startpoint = fields[1:]
                key = (port, side, transition, clock, edge, start)
                value = float(value)
                pick = max if side == "max" else min
                if key not in timing.arrivals or pick(value, timing.arrivals[key][0]) == value:
                    timing.arrivals[key] = (value, startpoint)
            elif kind == "ends" and len(fields) == 3:
                timing.ends[fields[1]] = int(fields[2])
            elif kind == "check" and len(fields) == 8:
                port, transition, role, clock, edge, value, endpoint = fields[1:]
                key = (port, transition, role, clock, edge)
                value = float(value)
                if key not in timing.checks or value > timing.checks[key][0]:
                    timing.checks[key] = (value, endpoint)
            elif kind == "bound" and len(fields) == 7:
                port, transition, role, clock, slack, endpoint = fields[1:]
                timing.bounds.setdefault(port, []).append((role, clock, float(slack), endpoint))
            elif kind == "other" and len(fields) == 7:
                port, transition, role, clock, value, endpoint = fields[1:]
                timing.others.setdefault(port, []).append((role, clock, float(value), endpoint))
            elif kind == "searched" and len(fields) == 4:
                timing.searched[(fields[1], fields[2])] = int(fields[3])
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            raise ValueError(f"{path.name} line {number}: {error}: {line!r}") from None
    return timing


def clock_port(timing, masters, clock):
    seen = set()
    while clock in timing.clocks and clock not in seen:
        seen.add(clock)
        kind, sources = timing.clocks[clock]
        if kind == "generated":
            if clock not in masters:
                raise ValueError(f"generated clock {clock} has no master in the mode constraints")
            clock = masters[clock]
            continue
        ports = [source for source in sources if source in timing.clock_ports]
        if len(ports) != 1:
            raise ValueError(f"clock {clock} has no single source port: {sources}")
        return ports[0]
    raise ValueError(f"unknown clock {clock}")


# Read the model tables

def table_values(table):
    rows = re.findall(r'"([^"]*)"', table.attributes.get("values", ""))
    if not rows:
        raise ValueError(f"{table.kind} has no values")
    return [[float(value) for value in row.split(",")] for row in rows]


def axis(table, template, number):
    text = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
    if text is None:
        raise ValueError(f"{table.kind} has no index_{number}")
    return [float(value) for value in text.strip('"').split(",")]


def interpolate(points, values, x):
    # Extrapolate beyond the ends along the end segment, as sta does
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def evaluate(table, templates, operands):
    values = table_values(table)
    if table.name == "scalar":
        if len(values) != 1 or len(values[0]) != 1:
            raise ValueError(f"scalar {table.kind} holds {values}")
        return values[0][0]
    template = templates.get(table.name)
    if template is None:
        raise ValueError(f"{table.kind} uses unknown template {table.name}")
    variables = [template.attributes.get(f"variable_{number}") for number in (1, 2)]
    for variable in variables:
        if variable is not None and variable not in operands:
            raise ValueError(f"{table.kind} is indexed by {variable}, which the check does not set")
    if variables[1] is None:
        if len(values) != 1:
            raise ValueError(f"one-variable {table.kind} holds {len(values)} rows")
        return interpolate(axis(table, template, 1), values[0], operands[variables[0]])
    first = axis(table, template, 1)
    second = axis(table, template, 2)
    column = [interpolate(second, row, operands[variables[1]]) for row in values]
    return interpolate(first, column, operands[variables[0]])


def read_model(path, design):
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"missing or empty {path}")
    library = parse_liberty(path.read_text()).find("library")
    if len(library) != 1:
        raise ValueError(f"{path.name} holds {len(library)} libraries")
    units = library[0].attributes
    if units.get("time_unit") != "1ps" or units.get("capacitive_load_unit") != "1,fF":
        raise ValueError(f"{path.name} is not in ps and fF: {units.get('time_unit')}, {units.get('capacitive_load_unit')}")
    templates = {group.name: group for group in library[0].find("lu_table_template")}
    cells = [cell for cell in library[0].find("cell") if cell.name == design]
    if len(cells) != 1:
        raise ValueError(f"{path.name} holds {len(cells)} cells named {design}")
    return liberty_pins(cells[0]), templates


def model_arcs(pin):
    return [(arc.attributes.get("related_pin", "-"), arc.attributes.get("timing_type", "-"), arc)
            for arc in pin.find("timing")]


# Compare model and netlist

def compare(name, timing, masters, pins, templates, side):
    rows = {"setup": [], "hold": [], "clock-to-output": []}
    not_carried = []
    lacking = []
    matched = set()
    arcs = {name: model_arcs(pin) for name, pin in pins.items()}

    def arc_table(port, related, timing_type, kind):
        for related_pin, arc_type, arc in arcs.get(port, []):
            if related_pin == related and arc_type == timing_type:
                tables = arc.find(kind)
                if len(tables) == 1:
                    matched.add((port, related, timing_type, kind))
                    return tables[0]
        return None

    def describe(port):
        found = sorted({f"{arc_type} {related}" for related, arc_type, _ in arcs.get(port, [])})
        return f"the model has {', '.join(found)}" if found else "the model has no arc"

    # Match the ports on both sides
    netlist_ports = set(timing.inputs) | set(timing.outputs) | set(timing.clock_ports)
    for port, slews in sorted(timing.clock_ports.items()):
        if max(slews) != 0.0:
            fail(f"{name}: clock port {port} has a slew of {max(slews)} ps, not the views' ideal input")
    missing = sorted(netlist_ports - set(pins))
    if missing:
        fail(f"{name}: model lacks ports {missing[:8]}")
    turned = [port for port in sorted(netlist_ports & set(pins))
              if pins[port].attributes.get("direction") != ("output" if port in timing.outputs else "input")]
    if turned:
        fail(f"{name}: model gives the wrong direction to {turned[:8]}")
    extra = sorted(set(pins) - netlist_ports)
    timed = [port for port in extra if arcs.get(port)]
    if timed:
        fail(f"{name}: model has arcs on pins that the netlist lacks: {timed[:8]}")
    if extra:
        not_carried.append((" ".join(extra), "model pins that the netlist lacks; the model has no arc on them"))

    # Compare each input's setup and hold
    for port in sorted(timing.inputs):
        record = timing.inputs[port]
        searched = [timing.searched.get((port, transition)) for transition in ("rise", "fall")]
        if None in searched:
            fail(f"{name}: {port} was not searched for both transitions")
            continue
        if max(record["rise"], record["fall"]) != 0.0:
            fail(f"{name}: {port} has a slew of {max(record['rise'], record['fall'])} ps, "
                 f"not the views' ideal input")
        if record["case"] != "-":
            not_carried.append((port, f"held at {record['case']} by case analysis; {describe(port)}"))
            continue
        checks = {key: value for key, value in timing.checks.items() if key[0] == port}
        if port in timing.bounds:
            if checks:
                fail(f"{name}: {port} has both bounded and clocked paths, which the check does not compare")
            slack = min(bound[2] for bound in timing.bounds[port])
            clocks = sorted({bound[1] for bound in timing.bounds[port]})
            not_carried.append((port, f"bounded by set_max_delay with hold cut, worst slack {slack:.1f} ps "
                                      f"at {', '.join(clocks)} endpoints; the model cannot carry the bound, "
                                      f"{describe(port)}"))
            continue
        if port in timing.others:
            roles = sorted({f"{other[0]} at {other[3]}" for other in timing.others[port]})
            fail(f"{name}: {port} has paths the check does not compare: {roles[:3]}")
        if not checks and port not in timing.others:
            not_carried.append((port, f"no constrained path from it in this mode; {describe(port)}"
                                      + (", which the top must cut as well" if arcs.get(port) else "")))
            continue
        for (_, transition, role, clock, edge), (value, endpoint) in sorted(checks.items()):
            related = clock_port(timing, masters, clock)
            timing_type = f"{role}_{EDGES[edge]}"
            table = arc_table(port, related, timing_type, f"{transition}_constraint")
            if table is None:
                lacking.append(f"{timing_type} {transition}_constraint from {related} on {port}")
                continue
            operands = {"constrained_pin_transition": record[transition],
                        "related_pin_transition": 0.0,
                        "input_net_transition": record[transition]}
            model = evaluate(table, templates, operands)
            rows.setdefault(role, []).append((port, transition, related, edge, model, value, endpoint))

    # Compare each output's latest or earliest clock-to-output at the netlist's
    # load
    for port in sorted(timing.outputs):
        record = timing.outputs[port]
        arrivals = {key: value for key, value in timing.arrivals.items() if key[0] == port}
        feedthrough = [key for key in arrivals if key[5] == "port"]
        if feedthrough:
            fail(f"{name}: {port} is reached from input ports, which the check does not compare")
        if record["case"] != "-":
            not_carried.append((port, f"held at {record['case']} by case analysis; {describe(port)}"))
            continue
        if not timing.ends.get(port):
            not_carried.append((port, f"no constrained path to it in this mode; {describe(port)}"
                                      + (", which the top must cut as well" if arcs.get(port) else "")))
            continue
        launched = sorted(key for key in arrivals if key[1] == side and key[5] == "register")
        if not launched:
            fail(f"{name}: {port} is constrained but no register launches it")
        for key in launched:
            _, _, transition, clock, edge, _ = key
            value, startpoint = arrivals[key]
            related = clock_port(timing, masters, clock)
            timing_type = f"{EDGES[edge]}_edge"
            table = arc_table(port, related, timing_type, f"cell_{transition}")
            if table is None:
                lacking.append(f"{timing_type} cell_{transition} from {related} on {port}")
                continue
            # Index the table by the load plus the model pin's capacitance, as sta
            # does at the top
            load = record["load"] + float(pins[port].attributes.get("capacitance", 0.0))
            model = evaluate(table, templates, {"total_output_net_capacitance": load})
            rows["clock-to-output"].append((port, transition, related, edge, model, value, startpoint))

    if lacking:
        fail(f"{name}: model lacks {len(lacking)} arcs that the netlist times: {'; '.join(lacking[:3])}")

    # Find model arcs that no netlist path stands behind
    carried = {row[0] for kind in rows.values() for row in kind}
    surplus = []
    for port in sorted(carried):
        for related, timing_type, arc in arcs.get(port, []):
            for table in arc.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    if (port, related, timing_type, table.kind) not in matched:
                        surplus.append(f"{timing_type} {table.kind} from {related} on {port}")
    if surplus:
        fail(f"{name}: model has {len(surplus)} arcs that the netlist does not time: {'; '.join(surplus[:3])}")
    return rows, not_carried


def write_rows(path, rows):
    with open(path, "w") as handle:
        handle.write("check\tport\ttransition\tclock\tedge\tmodel_ps\tnetlist_ps\tdifference_ps\tpin\n")
        for kind, entries in rows.items():
            for port, transition, related, edge, model, value, pin in sorted(entries):
                handle.write(f"{kind}\t{port}\t{transition}\t{related}\t{edge}\t{model:.4f}\t{value:.4f}\t"
                             f"{model - value:+.4f}\t{pin}\n")


def report(name, rows, not_carried, tolerance):
    print(f"\n{name}: worst differences, model less netlist, tolerance {tolerance:.1f} ps", flush=True)
    print(f"  {'check':<16} {'port':<20} {'edge':<10} {'model':>9} {'netlist':>9} {'diff':>8}  arcs", flush=True)
    worst = {}
    for kind in ("setup", "hold", "clock-to-output"):
        entries = rows.get(kind, [])
        if not entries:
            fail(f"{name}: no {kind} arcs compared")
            continue
        port, transition, related, edge, model, value, _ = max(entries, key=lambda row: abs(row[4] - row[5]))
        worst[kind] = model - value
        print(f"  {kind:<16} {port:<20} {transition + ' ' + related:<10} {model:9.2f} {value:9.2f} "
              f"{model - value:+8.2f}  {len(entries)}", flush=True)
        over = [row for row in entries if abs(row[4] - row[5]) > tolerance]
        if over:
            fail(f"{name}: {len(over)} of {len(entries)} {kind} arcs differ by more than {tolerance} ps, "
                 f"worst {port} {transition} {model - value:+.2f} ps")
    for kind in [kind for kind in rows if kind not in ("setup", "hold", "clock-to-output")]:
        fail(f"{name}: netlist {kind} checks have no place in the comparison")
    if not_carried is None:
        print("  not carried: as in the late view", flush=True)
        return worst
    print(f"  not carried:", flush=True)
    for ports, reason in not_carried:
        print(f"    {ports}: {reason}", flush=True)
    return worst


def widest_spread(timing):
    # Find the output whose earliest and latest clock-to-output lie furthest apart
    spread = []
    for key, (late, _) in timing.arrivals.items():
        port, side, transition, clock, edge, start = key
        early = timing.arrivals.get((port, "min", transition, clock, edge, start))
        if side == "max" and start == "register" and early:
            spread.append((late - early[0], port, transition, early[0], late))
    return max(spread) if spread else None


def group_ports(not_carried):
    merged = {}
    for port, reason in not_carried:
        bus = re.sub(r"\[\d+\]$", "[*]", port)
        merged.setdefault((reason, bus), []).append(port)
    return [(bus if len(ports) > 1 else ports[0], reason) for (reason, bus), ports in merged.items()]


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing models with the netlist timing")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off views")
    parser.add_argument("--build", type=Path, required=True, help="build folder of the views")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions' files")
    parser.add_argument("--design", default="taranaki_dpd")
    parser.add_argument("--modes", nargs="+", default=["func_w", "func_n"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--models", type=Path, help="read the models from here instead of the hand-off folder")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each sta session")
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()

    for name in ("PLATFORM_DIR", "LOGIC_VT", "EXTRA_VT", "MACRO_MASTERS"):
        if name not in os.environ:
            fail(f"{name} is not set; run from make")
    for view in (f"{arguments.design}.v", f"{arguments.design}.spef"):
        if not (arguments.handoff / view).is_file():
            fail(f"missing {arguments.handoff / view}")
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} failures", flush=True)
        return 1

    summary = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            folder = arguments.out / f"{mode}_{corner}"
            models = {}
            try:
                for view, suffix, _ in VIEWS:
                    model_path = (arguments.models or arguments.handoff) / f"{arguments.design}_{mode}_{corner}{suffix}.lib"
                    progress(f"{mode} {corner}: {view} model {model_path}")
                    models[view] = read_model(model_path, arguments.design)
                sdc, dropped, masters, texts = copy_constraints(arguments.constraints, arguments.design, mode, folder)
            except (OSError, ValueError) as error:
                fail(f"{mode} {corner}: {error}")
                continue

            # Stop on constraints that moved on since the views were written
            copy = arguments.build / "handoff_model" / f"{mode}_{corner}"
            if not copy.is_dir():
                fail(f"{mode} {corner}: no {copy} to show which constraints the view was written with")
                continue
            differ = match_view_constraints(texts, masters, copy)
            if differ:
                fail(f"{mode} {corner}: {', '.join(differ)} in {arguments.constraints} differ from the view's copy "
                     f"in {copy}")
                continue
            progress(f"{mode} {corner}: dropped {dropped} set_driving_cell lines, generated clocks "
                     f"{', '.join(f'{name} of {master}' for name, master in masters.items()) or 'none'}")
            result = run_session(arguments, mode, corner, folder, sdc)
            if result is None:
                continue
            try:
                timing = read_timing(result)
                compared = {view: compare(f"{mode} {corner} {view}", timing, masters, *models[view], side)
                            for view, _, side in VIEWS}
            except ValueError as error:
                fail(f"{mode} {corner}: {error}")
                continue

            # Report the late view, then the early one
            late_not_carried = group_ports(compared["late"][1])
            for view, suffix, _ in VIEWS:
                rows, not_carried = compared[view]
                not_carried = group_ports(not_carried)
                if view != "late" and not_carried == late_not_carried:
                    not_carried = None
                comparison = folder / f"comparison{suffix}.txt"
                write_rows(comparison, rows)
                worst = report(f"{mode} {corner} {view}", rows, not_carried, arguments.tolerance)
                progress(f"{mode} {corner} {view}: every arc in {comparison}")
                summary.append((f"{mode} {corner} {view}", worst))
            widest = widest_spread(timing)
            if widest:
                progress(f"{mode} {corner}: earliest clock-to-output up to {widest[0]:.1f} ps before the latest, "
                         f"at {widest[1]} {widest[2]} ({widest[3]:.1f} and {widest[4]:.1f} ps)")

    print("\nworst differences, model less netlist (ps)", flush=True)
    for name, worst in summary:
        print(f"  {name}: " + ", ".join(f"{kind} {value:+.2f}" for kind, value in worst.items()), flush=True)
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} failures", flush=True)
        return 1
    print("MODEL CHECK PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
