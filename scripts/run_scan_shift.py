#!/usr/bin/env python3
# Scan shift simulation

import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

from run_switchover import BENCH_INCLUDES, DUT_INSTANCE, ROOT, VERIFY, CheckError, need_tool, netlist_sources, \
    run_logged, run_simulation, say, verilator_build

BUILD = VERIFY / "scan"
DEFAULT_DATABASE = ROOT / "build" / "flow" / "5_3_detail_place.odb"
DEFAULT_REPORT = ROOT / "build" / "flow" / "reports" / "scan_chains.rpt"
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CHAINS = 32
TRACE_DEPTH = 256
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
PORT_GATE = re.compile(r"^AND2")

# The run is a few microseconds, so compiling the model without optimization saves more than it costs
VERILATOR_OPTIONS = ("-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"-I{BENCH_INCLUDES}")


def plain(name):
    return name.strip().lstrip("\\").strip()


# Write the netlist of a database
def netlist_from_database(database, timeout):
    need_tool("openroad")
    BUILD.mkdir(parents=True, exist_ok=True)
    netlist = BUILD / f"{database.stem}.v"
    script = BUILD / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run_logged(["openroad", "-no_init", "-no_splash", "-exit", script], BUILD / "write_netlist.log", timeout)
    if not netlist.exists():
        raise CheckError(f"openroad wrote no netlist {netlist}")
    say(f"wrote {netlist} from {database}")
    return netlist


# Read the chains and scan muxes of the flow report
def read_report(path):
    if not path.exists():
        raise CheckError(f"chain report {path} not found")
    chains = {}
    muxes = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) >= 6:
            chains[int(fields[1])] = {"length": int(fields[4]), "clock": fields[5], "flops": []}
        elif fields[0] == "flop" and len(fields) == 3:
            chain = chains.get(int(fields[1]))
            if chain is None:
                raise CheckError(f"{path}: flop line before its chain line: {line}")
            chain["flops"].append(fields[2].replace("\\", ""))
        elif fields[0] == "scan_mux" and len(fields) == 3:
            muxes[fields[1]] = fields[2].replace("\\", "")
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise CheckError(f"{path}: no line for chains {' '.join(map(str, missing))}")
    return chains, muxes


# Rename nets that share a name with an instance, which Verilog forbids
def separate_net_names(netlist):
    text = netlist.read_text(errors="replace")
    body = text.split("endmodule")[0]
    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+\s|[A-Za-z_]\w*)\s*\(", body, re.M))
    wires = set(re.findall(r"^\s*wire\s+([A-Za-z_]\w*)\s*;", body, re.M))
    clashes = sorted(instances & wires)
    if not clashes:
        return netlist
    for name in clashes:
        renamed = f"{plain(name)}_net"
        if renamed in instances or renamed in wires:
            raise CheckError(f"cannot rename net {plain(name)}, {renamed} is taken")
        text = re.sub(rf"^(\s*wire\s+){name}(\s*;)", rf"\g<1>{renamed}\g<2>", text, flags=re.M)
        text = re.sub(rf"\((\s*){name}(\s*)\)", rf"(\g<1>{renamed}\g<2>)", text)
    target = BUILD / netlist.name
    target.write_text(text)
    say(f"renamed {len(clashes)} nets named like an instance ({' '.join(clashes[:4])}) in {target}")
    return target


# Index the instances and the pins on each net
def read_instances(text):
    body = text.split("endmodule")[0]
    instances = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pin_nets = {pin: plain(net) for pin, net in connection.findall(pins)}
        instances[name] = (cell, pin_nets)
        for pin, net in pin_nets.items():
            loads[net].append((name, pin))
    return instances, loads


# Find the next stages a net reaches through buffers, inverters and scan muxes
def next_stages(net, instances, loads, muxes):
    found = []
    queue = deque([(net, 0, 0, False, 0)])
    visited = set()
    while queue:
        net, inverters, buffers, after_mux, depth = queue.popleft()
        if net in visited or depth > TRACE_DEPTH:
            continue
        visited.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverters, buffers))
            continue
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if pin == "SI" or (pin == "D" and after_mux):
                found.append(("flop", name, inverters, buffers))
            elif pin == "B1" and name in muxes and "Y" in pins:
                queue.append((pins["Y"], inverters, buffers, True, depth + 1))
            elif pin == "A" and "Y" in pins and INVERTER.match(cell):
                queue.append((pins["Y"], inverters + 1, buffers, after_mux, depth + 1))
            elif pin == "A" and "Y" in pins and BUFFER.match(cell):
                queue.append((pins["Y"], inverters, buffers + 1, after_mux, depth + 1))
            elif pin == "A" and "Y" in pins and PORT_GATE.match(cell) and name.startswith("scan_out_gate"):
                queue.append((pins["Y"], inverters, buffers + 1, after_mux, depth + 1))
    return found


# Check that scan_en alone selects every scan input, through buffers only
def enable_problems(instances, loads, muxes):
    enable_nets = set()
    queue = deque(["scan_en"])
    while queue:
        net = queue.popleft()
        if net in enable_nets:
            continue
        enable_nets.add(net)
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if pin == "A" and "Y" in pins and BUFFER.match(cell):
                queue.append(pins["Y"])
    selects = [(name, "SE") for name, (cell, _) in instances.items() if cell.startswith("SDF")]
    selects += [(mux, "B2") for mux in muxes]
    problems = []
    for name, pin in selects:
        net = instances[name][1].get(pin) if name in instances else None
        if net not in enable_nets:
            problems.append(f"scan enable: {name}/{pin} is on {net}, not on scan_en or a buffer of it")
    return problems, len(selects)


# Follow one chain from its input port to an output port
def trace_chain(k, instances, loads, muxes):
    net = f"scan_in[{k}]"
    if net not in loads:
        return {"flops": [], "inverters": 0, "buffers": 0, "end": None, "problem": f"no net {net} in the netlist"}
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        found = next_stages(net, instances, loads, muxes)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{k}]"
            problem = f"{where} reaches {len(found)} scan inputs or ports, 1 expected"
            return {"flops": flops, "inverters": inverters, "buffers": buffers, "end": None, "problem": problem}
        kind, target, path_inverters, path_buffers = found[0]
        inverters += path_inverters
        buffers += path_buffers
        if kind == "port":
            return {"flops": flops, "inverters": inverters, "buffers": buffers, "end": target, "problem": None}
        if target in seen:
            return {"flops": flops, "inverters": inverters, "buffers": buffers, "end": None,
                    "problem": f"loops back to {target}"}
        seen.add(target)
        flops.append(target)
        net = instances[target][1].get("QN")
        if net is None:
            return {"flops": flops, "inverters": inverters, "buffers": buffers, "end": None,
                    "problem": f"{target} has no QN net"}


# Compare the netlist path with the report
def path_problems(k, chain, trace):
    problems = []
    if trace["problem"]:
        problems.append(f"chain {k}: netlist path from scan_in[{k}] {trace['problem']}")
    elif trace["end"] != k:
        problems.append(f"chain {k}: netlist path from scan_in[{k}] ends at scan_out[{trace['end']}]")
    if len(chain["flops"]) != chain["length"]:
        problems.append(f"chain {k}: report lists {len(chain['flops'])} flops under a length of {chain['length']}")
    differences = [index for index, (listed, traced) in enumerate(zip(chain["flops"], trace["flops"]))
                   if listed != traced]
    if differences:
        index = differences[0]
        problems.append(f"chain {k}: stage {index + 1} is {trace['flops'][index]} in the netlist, "
                        f"{chain['flops'][index]} in the report")
    elif not trace["problem"] and len(trace["flops"]) != len(chain["flops"]):
        problems.append(f"chain {k}: netlist path has {len(trace['flops'])} flops, report lists {len(chain['flops'])}")
    return problems


# Build the bench unless its sources are unchanged
def bench_binary(sources, build_dir, timeout):
    digest = hashlib.sha256(" ".join(VERILATOR_OPTIONS).encode())
    for path in [*sources, DUT_INSTANCE]:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    stamp = build_dir / "sources.sha256"
    binary = build_dir / "obj" / "sim"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        say(f"reusing {binary}, sources unchanged")
        return binary
    stamp.unlink(missing_ok=True)
    binary = verilator_build("scan_shift_tb", sources, build_dir, "build.log", timeout, VERILATOR_OPTIONS)
    stamp.write_text(digest.hexdigest() + "\n")
    return binary


# Read the chain lines of the bench
def bench_results(lines):
    results = {}
    for line in lines:
        if not line.startswith("CHAIN "):
            continue
        fields = line.split()
        values = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
        results[int(fields[1])] = values
    return results


# Set what the bench found for a chain against its length and inversion
def compare_chain(k, chain, trace, expected, result):
    length, inverted = expected
    start = f"{k:>5} {chain['clock']:<30} {length:>6} {trace['inverters']:>8} {'inv' if inverted else 'true':>6}"
    if result is None:
        return f"{start} {'-':>6} {'-':>8}  no result", f"chain {k}: no result from the bench"
    delay = result["found_delay"]
    shown_delay = str(delay) if delay >= 0 else "none"
    shown_inverted = ("yes" if result["found_inverted"] else "no") if delay >= 0 else "-"
    row = f"{start} {shown_delay:>6} {shown_inverted:>8}"
    if delay == length and result["found_inverted"] == inverted and result["mismatches"] == 0:
        return f"{row}  ok", None
    verdict = f"WRONG, {result['mismatches']} mismatches"
    if delay < 0 and result["source"] >= 0:
        verdict += f", follows scan_in[{result['source']}] by {result['source_delay']}"
    problem = (f"chain {k}: expected delay {length} {'inverted' if inverted else 'true'}, "
               f"found {shown_delay}{' inverted' if shown_inverted == 'yes' else ''}")
    return f"{row}  {verdict}", problem


def scan_shift(arguments):
    started = time.time()
    BUILD.mkdir(parents=True, exist_ok=True)

    # Get the netlist
    source = Path(arguments.input).resolve()
    if not source.exists():
        raise CheckError(f"{source} not found")
    if source.suffix == ".odb":
        netlist = netlist_from_database(source, arguments.write_timeout)
    elif source.suffix == ".v":
        netlist = source
    else:
        raise CheckError(f"{source}: give a .odb database or a .v netlist")
    netlist = separate_net_names(netlist)

    # Read the chains
    report = Path(arguments.report).resolve()
    chains, muxes = read_report(report)
    say(f"{report}: {len(chains)} chains, {sum(chain['length'] for chain in chains.values())} flops, "
        f"{len(muxes)} scan muxes")
    sources, text = netlist_sources(netlist)
    instances, loads = read_instances(text)
    say(f"{netlist.name}: {len(instances)} instances")

    # Check the scan enable, which the functional modes' cut from scan_in rests on
    problems, selects = enable_problems(instances, loads, muxes)
    say(f"scan enable: {selects - len(problems)} of {selects} scan selects on scan_en through buffers")

    # Trace each chain in the netlist
    traces = {}
    expected = {}
    for k in sorted(chains):
        chain = chains[k]
        traces[k] = trace_chain(k, instances, loads, muxes)
        problems += path_problems(k, chain, traces[k])
        expected[k] = (chain["length"], (chain["length"] + traces[k]["inverters"]) % 2)
    path_buffers = sum(trace["buffers"] for trace in traces.values())
    path_inverters = sum(trace["inverters"] for trace in traces.values())
    say(f"traced {len(traces)} chains: {path_buffers} buffers and {path_inverters} inverters between the flops")
    for problem in problems:
        say(problem)

    # Build and run the bench
    build_dir = BUILD / netlist.stem
    build_dir.mkdir(parents=True, exist_ok=True)
    expected_file = build_dir / "expected.txt"
    expected_file.write_text("".join(f"{k} {length} {inverted}\n" for k, (length, inverted) in expected.items()))
    binary = bench_binary(sources + [BENCH], build_dir, arguments.build_timeout)
    code, lines = run_simulation([binary, f"+expected={expected_file}"], build_dir / "run.log", arguments.run_timeout,
                                 quiet=r"^CHAIN ")
    if code != 0:
        problems.append(f"simulation exited with {code}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} bench verdict lines, 1 expected")
    results = bench_results(lines)

    # Compare each chain
    print(f"{'chain':>5} {'clock':<30} {'length':>6} {'path inv':>8} {'expect':>6} {'delay':>6} {'inverted':>8}"
          "  result")
    for k in sorted(chains):
        row, problem = compare_chain(k, chains[k], traces[k], expected[k], results.get(k))
        print(row, flush=True)
        if problem:
            problems.append(problem)
    if verdicts and verdicts[0] != "BENCH PASS" and not any(problem.startswith("chain") for problem in problems):
        problems.append(verdicts[0])

    # List every problem before the verdict
    longest = max(length for length, _ in expected.values())
    elapsed = time.time() - started
    if problems:
        print("problems:")
        for problem in problems:
            print(f"  {problem}")
        wrong = sorted({int(match.group(1)) for match in (re.match(r"chain (\d+):", problem) for problem in problems)
                        if match})
        chains_named = f" on chains {' '.join(map(str, wrong))}" if wrong else ""
        raise CheckError(f"{netlist.name}: {len(problems)} problems{chains_named} ({elapsed:.0f} s)")
    return (f"{netlist.name}: {len(chains)} chains, {sum(length for length, _ in expected.values())} flops, "
            f"longest {longest}, {path_buffers} buffers and {path_inverters} inverters on the paths, every delay and "
            f"inversion as expected ({elapsed:.0f} s)")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist")
    parser.add_argument("input", nargs="?", default=str(DEFAULT_DATABASE), help="database (.odb) or netlist (.v)")
    parser.add_argument("--report", default=str(DEFAULT_REPORT), help="chain report of the flow")
    parser.add_argument("--write-timeout", type=int, default=600)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()
    try:
        summary = scan_shift(arguments)
    except CheckError as error:
        print(f"SCAN SHIFT CHECK FAIL: {error}", flush=True)
        return 1
    print(f"SCAN SHIFT CHECK PASS: {summary}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
