#!/usr/bin/env python3
# Power per functional mode

import argparse
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import run_switchover as gates
from run_switchover import ROOT, CheckError, netlist_sources, run_simulation, say, verilator_build

# Bench case and SDC of each mode
MODES = {"func_w": "workload", "func_n": "mode_n"}
CORNER = "TT"
THREADS = 2
SCOPE = "power_tb/tb/dut"
MIN_ANNOTATED_PCT = 95.0
LIMITS = ROOT / "signoff" / "taranaki_dpd.limits.toml"

WRAPPER = """module power_tb;
  taranaki_dpd_tb tb ();
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars;
  end
endmodule
"""

POWER_TCL = """# Power of one mode
set platform {platform}
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
suppress_message STA 1212

# Typical libraries
foreach vt {{LVT RVT SLVT}} {{
  foreach lib [list \\
      $lib_dir/asap7sc7p5t_AO_${{vt}}_{corner}_nldm_211120.lib.gz \\
      $lib_dir/asap7sc7p5t_INVBUF_${{vt}}_{corner}_nldm_220122.lib.gz \\
      $lib_dir/asap7sc7p5t_OA_${{vt}}_{corner}_nldm_211120.lib.gz \\
      $lib_dir/asap7sc7p5t_SIMPLE_${{vt}}_{corner}_nldm_211120.lib.gz \\
      $lib_dir/asap7sc7p5t_SEQ_${{vt}}_{corner}_nldm_220123.lib] {{
    read_liberty $lib
  }}
}}
foreach macro {{fakeram7_256x32 fakeram_256x64}} {{
  read_liberty $lib_dir/$macro.lib
}}
puts "\\[power\\] libraries read at {corner}"

# Layout, parasitics and mode
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
puts "\\[power\\] mode {mode}, clk_core period [get_property [get_clocks clk_core] period] ps"

# Activity
read_saif -scope {scope} {saif}
report_activity_annotation

# Totals and SRAMs
report_power -digits 5
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
puts "\\[power\\] [llength $srams] SRAMs"
report_power -instances $srams -digits 5
"""


# Find the bench and the cases of each mode
def bench_files(source, modes):
    bench = source / "tb" / "taranaki_dpd_tb.sv"
    cases = source / "tests" / "cases"
    needed = [bench]
    for mode in modes:
        needed += [cases / f"{MODES[mode]}.stimulus.hex", cases / f"{MODES[mode]}.expected.hex"]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        raise CheckError(f"missing bench files: {' '.join(missing)}")

    # The release 1.0 bench reads tests/cases from the working folder and ignores +cases. A copy whose bench
    # does the same would replay the repository's cases, so such a copy is refused.
    if source == ROOT:
        return bench, []
    if '$value$plusargs("cases=' not in bench.read_text(errors="replace"):
        raise CheckError(f"{bench} does not read +cases, so it cannot replay the cases of {cases}")
    return bench, [f"+cases={cases}"]


def build_bench(netlist, bench, out):
    sources, _ = netlist_sources(netlist)
    wrapper = out / "power_tb.sv"
    wrapper.write_text(WRAPPER)
    # Cell pins, the yosys names included
    extra = ("--trace-saif", "--trace-underscore", "--trace-depth", "3")
    return verilator_build("power_tb", sources + [bench, wrapper], out / "bench", "build.log", 7200, extra)


def simulate(binary, mode, cases, out):
    saif = out / f"{mode}.saif"
    test = MODES[mode]
    code, lines = run_simulation([binary, f"+test={test}", *cases, f"+saif={saif}"], out / f"{mode}_sim.log", 3600)
    if code != 0 or "BENCH PASS" not in lines:
        raise CheckError(f"bench run {test} did not pass, see {out / (mode + '_sim.log')}")
    if not saif.exists() or saif.stat().st_size == 0:
        raise CheckError(f"no activity written to {saif}")
    return saif


def power(mode, saif, build, out):
    script = out / f"{mode}.tcl"
    platform = gates.PLATFORM
    script.write_text(POWER_TCL.format(
        platform=platform, corner=CORNER, odb=build / "final.odb", spef=build / "final.spef",
        sdc=ROOT / "constraints" / f"taranaki_dpd_{mode}.sdc", mode=mode, scope=SCOPE, saif=saif))
    log = out / f"{mode}_power.log"
    say(f"power of {mode} at {CORNER} (log {log})")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", script],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"openroad exited with {result.returncode}, see {log}")
    say(f"power of {mode} done in {time.time() - started:.0f} s")
    return parse(log.read_text(errors="replace"))


# Groups and SRAM rows in watts
def parse(text):
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.M)
        if not match:
            raise CheckError(f"no {name} row in the power report")
        groups[name] = [float(value) for value in match.groups()]
    srams = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, flags=re.M):
        name = match.group(5)
        if "u_sram" in name or "u_macro" in name:
            srams[name] = float(match.group(4))
    found = re.search(r"^saif\s+(\d+)\s*$", text, flags=re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, flags=re.M)
    if not found or not missing:
        raise CheckError("no activity annotation in the power report")
    share = 100.0 * int(found.group(1)) / (int(found.group(1)) + int(missing.group(1)))
    return groups, srams, share


# Count the SRAMs and add up their stated power
def stated_srams(build):
    limits = tomllib.loads(LIMITS.read_text())
    stated = limits["power"]["macro_mw"]
    text = (build / "final.v").read_text(errors="replace")
    count = 0
    total = 0.0
    for master, mw in stated.items():
        found = len(re.findall(rf"^\s*{master}\s", text, flags=re.M))
        count += found
        total += mw * found
    return count, total


# Lay out the table in milliwatts
def summary(rows, stated, build, source, seconds):
    lines = [f"POWER at {CORNER}, bench activity, SRAMs from their typical view (estimate)",
             f"layout {build}",
             f"bench and cases from {source}",
             f"{'mode':8} {'clock':>8} {'seq':>8} {'comb':>8} {'sram':>8} {'stated':>8} {'total':>8} {'annot':>7}"]
    for mode, groups, share in rows:
        mw = {name: values[3] * 1e3 for name, values in groups.items()}
        lines.append(f"{mode:8} {mw['Clock']:8.3f} {mw['Sequential']:8.3f} {mw['Combinational']:8.3f} "
                     f"{mw['Macro']:8.3f} {stated:8.3f} {mw['Total'] + stated:8.3f} {share:6.1f}%")
    lines.append("values in mW, sram from Liberty on the bench activity, stated from power.macro_mw, "
                 "total including both")
    lines.append(f"run time {seconds / 60:.1f} min")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power per functional mode from bench activity at TT")
    parser.add_argument("--build", default="build/flow", help="flow build folder with final.odb, .spef and .v")
    parser.add_argument("--bench", default=".", help="source root with tb/ and tests/cases, such as build/eco/source")
    parser.add_argument("--out", default="build/power_mode")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    arguments = parser.parse_args()
    gates.JOBS = THREADS
    started = time.time()
    build = (ROOT / arguments.build).resolve()
    source = (ROOT / arguments.bench).resolve()
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    say(f"layout {build}, bench {source}, output {out}")
    try:
        for name in ("final.odb", "final.spef", "final.v"):
            if not (build / name).exists():
                raise CheckError(f"missing {build / name}")
        bench, cases = bench_files(source, arguments.modes)
        binary = build_bench(build / "final.v", bench, out)
        macros, stated = stated_srams(build)
        rows = []
        for mode in arguments.modes:
            saif = simulate(binary, mode, cases, out)
            groups, srams, share = power(mode, saif, build, out)
            say(f"{mode}: {share:.1f}% of pins annotated from the bench, {len(srams)} SRAMs reported")
            if len(srams) != macros:
                raise CheckError(f"{mode}: {len(srams)} SRAMs in the power report, {macros} in {build / 'final.v'}")
            if share < MIN_ANNOTATED_PCT:
                raise CheckError(f"{mode}: only {share:.1f}% of pins annotated, at least {MIN_ANNOTATED_PCT}% needed")
            rows.append((mode, groups, share))
    except CheckError as error:
        print(f"POWER FAIL: {error}", flush=True)
        return 1

    # Write the summary
    text = summary(rows, stated, build, source, time.time() - started)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    say(f"summary written to {out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
