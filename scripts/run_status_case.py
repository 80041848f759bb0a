#!/usr/bin/env python3
# Status timing case before and after a mend

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

import run_switchover
from run_switchover import CheckError, corrected_fakerams, design_files, run_simulation, say, verilator_build

BENCH = Path("tb") / "taranaki_dpd_tb.sv"
CASES = Path("tests") / "cases"
TOP_RTL = Path("rtl") / "taranaki_dpd.sv"
RUNS = (("status_timing", None), ("status_timing_lags32", 32))
LAGS_DEFAULT = re.compile(r"(parameter\s+int\s+CORR_LAGS\s*=\s*)(\d+)")
RESUME_BIT = 67

# Failure reasons of the bench that compare the block with the case or with its own rules
MISMATCHES = (
    re.compile(r"^port (?P<port>\S+) expected 0x(?P<expected>[0-9a-f]+) seen 0x(?P<seen>[0-9a-f]+)$"),
    re.compile(r"^port (?P<port>rsp_axis_tdata) status (?P<seen>\d+) for opcode \d+ address 0x[0-9a-f]+, "
               r"allowed mask 0x(?P<expected>[0-9a-f]+)$"),
    re.compile(r"^register (?P<port>0x[0-9a-f]+) read 0x(?P<seen>[0-9a-f]+), expected 0x(?P<expected>[0-9a-f]+) "
               r"under mask 0x[0-9a-f]+$"),
)
FAILURE = re.compile(r"^BENCH FAIL test (\S+) case (\S+) cycle (\d+): (.*)$")


def source_copy(text, label):
    root = Path(text).resolve()
    for path in (root / "design.json", root / BENCH, root / TOP_RTL):
        if not path.exists():
            raise CheckError(f"{label} copy {root}: {path.relative_to(root)} not found")
    return root


def case_files(cases, name):
    paths = [cases / f"{name}.{kind}.hex" for kind in ("stimulus", "expected")]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise CheckError(f"missing case files {' '.join(missing)}")
    return paths


def check_listed(after):
    plusargs = json.loads((after / "design.json").read_text()).get("bench", {}).get("plusargs", [])
    if "+test=status_timing" not in plusargs:
        raise CheckError(f"{after / 'design.json'} does not list +test=status_timing among the bench runs")


# Map bench cycles to model edges
def model_edges(stimulus):
    edges = []
    edge = 0
    for line in stimulus.read_text().splitlines()[1:]:
        if not line.strip():
            continue
        edge += 32 if int(line, 16) >> RESUME_BIT & 1 else 1
        edges.append(edge)
    return edges


def rtl_sources(copy, lags, work):
    files = design_files(copy)
    if lags is None:
        return files

    # Build a CORR_LAGS variant from a copy, since the bench instantiates the block with its defaults
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(copy / "rtl", rtl)
    top = rtl / TOP_RTL.name
    text, count = LAGS_DEFAULT.subn(lambda match: f"{match.group(1)}{lags}", top.read_text())
    if count != 1:
        raise CheckError(f"{count} CORR_LAGS defaults in {copy / TOP_RTL}, 1 expected")
    top.write_text(text)
    say(f"CORR_LAGS default set to {lags} in {top}")

    mapped = []
    for path in files:
        try:
            mapped.append(rtl / path.relative_to(copy / "rtl"))
        except ValueError:
            raise CheckError(f"design file {path} lies outside {copy / 'rtl'}")
    return mapped


def verdict(code, lines):
    failures = [FAILURE.match(line.strip()) for line in lines if line.startswith("BENCH FAIL")]
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    errors = [line for line in lines if line.startswith("%Error")]
    if errors:
        return "error", errors[0].strip(), None
    if code != 0:
        return "error", f"simulation exited with {code}", None
    if len(passes) == 1 and not failures:
        return "pass", "BENCH PASS", None
    if len(failures) != 1 or passes or failures[0] is None:
        return "error", f"{len(failures)} BENCH FAIL and {len(passes)} BENCH PASS lines, unreadable verdict", None
    cycle, reason = int(failures[0].group(3)), failures[0].group(4)
    for pattern in MISMATCHES:
        match = pattern.match(reason)
        if match:
            return "mismatch", reason, (cycle, match.group("port"), match.group("expected"), match.group("seen"))
    return "error", f"bench failure that compares nothing with the case at cycle {cycle}: {reason}", None


def play(label, copy, name, lags, cases, out, arguments):
    work = out / label / name
    work.mkdir(parents=True, exist_ok=True)
    stimulus, _ = case_files(cases, name)

    # Build the copy's bench around its RTL
    sources = rtl_sources(copy, lags, work)
    cells = sorted((copy / "tests" / "models").glob("*.v"))
    if not cells:
        raise CheckError(f"no cell models in {copy / 'tests' / 'models'}")
    sources = sources + cells + corrected_fakerams() + [copy / BENCH]

    # Build afresh, since Verilator may keep a model built here from the other copy
    if (work / "obj").exists():
        shutil.rmtree(work / "obj")
    binary = verilator_build("taranaki_dpd_tb", sources, work, "build.log", arguments.build_timeout)

    # Replay the case
    started = time.time()
    code, lines = run_simulation([binary, f"+test={name}", f"+cases={cases}"], work / "run.log", arguments.run_timeout)
    seconds = time.time() - started
    kind, reason, detail = verdict(code, lines)
    if detail is not None:
        edges = model_edges(stimulus)
        cycle = detail[0]
        edge = edges[cycle] if cycle < len(edges) else None
        reason = f"cycle {cycle} (model edge {edge}): {reason}"
    return kind, reason, seconds


def main():
    parser = argparse.ArgumentParser(description="Replay the status timing cases on a copy before its mend, where "
                                     "each must fail on a mismatch, and on the mended copy, where each must pass")
    parser.add_argument("--before", required=True, help="source copy without the mend")
    parser.add_argument("--after", required=True, help="mended source copy, whose tests/cases are played on both")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()

    # Keep every product, models included, under this repository's build folder
    out = Path.cwd() / "build" / "status_case"
    run_switchover.JOBS = arguments.jobs
    run_switchover.MODELS = out / "models"

    results = []
    try:
        copies = {"before": source_copy(arguments.before, "before"), "after": source_copy(arguments.after, "after")}
        cases = copies["after"] / CASES
        check_listed(copies["after"])
        for name, _ in RUNS:
            case_files(cases, name)
    except CheckError as error:
        print(f"STATUS CASE CHECK FAIL: {error}", flush=True)
        return 1

    # Play every case on both copies
    wanted = {"before": "mismatch", "after": "pass"}
    for label in ("before", "after"):
        for name, lags in RUNS:
            say(f"{label}: {name} on {copies[label]}")
            try:
                kind, reason, seconds = play(label, copies[label], name, lags, cases, out, arguments)
            except CheckError as error:
                kind, reason, seconds = "error", str(error), None
            good = kind == wanted[label]
            timing = "" if seconds is None else f" in {seconds:.1f} s"
            say(f"{label}: {name} {'as required' if good else 'FAILS THE CHECK'}: {kind}{timing}, {reason}")
            results.append((label, name, good, kind, reason))

    # Summarize
    print("", flush=True)
    for label, name, good, kind, reason in results:
        print(f"{'ok ' if good else 'BAD'} {label:6} {name:22} {kind:8} {reason}", flush=True)
    failed = sum(1 for result in results if not result[2])
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    if failed:
        print(f"STATUS CASE CHECK FAIL: {failed} of {len(results)} runs not as required", flush=True)
        return 1
    print("STATUS CASE CHECK PASS: every case fails on a mismatch before the mend and passes after it", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
