# Taranaki-DPD

Taranaki-DPD is an envelope-tracking digital predistorter for one transmit
chain of a 5G handset transceiver. It takes one complex sample per cycle,
multiplies it by a complex gain that it interpolates bilinearly from a table
of 64 amplitude by 16 supply cells, sends the predistorted sample to the DAC
and an 8-bit supply code to the envelope tracker, and adapts the table in the
background by direct-learning LMS from captured blocks of forward and
feedback samples. It is one flat hard block, `taranaki_dpd`, in ASAP7 with
eleven SRAM macros, clocked at 1105.92 MHz (mode W) or 737.28 MHz (mode N) at
SS, 0.63 V, 100 C.

![Routed layout](runs/layout_routed.png)

The picture shows the routed block of run 20: the eight table banks as four
mirrored pairs across the middle, the three capture macros on the south edge,
the forward path in the north band and the clock muxes in the centre gap.
`runs/layout.png` and `runs/layout_density.png` show the placement of run 05.

Three releases are built and signed off from one build. Release 1.0 is
the block from the frozen RTL. Release 1.1 is a functional ECO of it that
takes the response credit count off the input ports. Release 1.2 is a power
recovery ECO of release 1.1, with the same function, that swaps logic cells
to RVT, sizes cells down and removes hold buffers where the timing allows
(section Release 1.2).

The release 1.0 database that this repository rebuilds is that of the sorted
netlist (commit 03058bb) with the timing ECO's hold margin at 18 ps (commit
1973487). Runs 27 and 28 built it from an empty folder and gave it
`SIGNOFF PASS taranaki_dpd: 28 passed` (setup in mode W +8.0 ps at SS, hold
+11.9 ps at FF, 81,252 cells), and the table of section Release 1.2 gives its
figures beside releases 1.1 and 1.2 of the same build. Run 20 signed off the
first release 1.0 database, before those two changes, and its figures below
are the first release's history.

## Release 1.0 history (run 20)

Release 1.0: run 20, a full `make signoff` from an empty build
folder in a clean clone, on the flow of commit ae3de91 (the clone began at
a4496b8 and took the ECO fixes when its ECO stopped, `runs/20_empty_build.rst`), gave
`SIGNOFF PASS taranaki_dpd: 28 passed`, and every own check passed on its
final layout and netlist. Run 19 (`runs/19_release_run.rst`) had passed
first on run 17's databases up to global route. Both runs carry a BUFx2
behind each of the 32 `scan_out` gates, added in a stage between global and
detailed routing, which closed run 17's one miss. The table gives each
target against run 20 unless it names another.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, mode W | no negative slack at 904.2 ps | +9.2 ps at SS, extracted, 5% OCV | sign-off, run 20 |
| Setup, mode N | no negative slack at 1356.3 ps | +113.5 ps at SS | sign-off, run 20 |
| Setup, mode shift | no negative slack at 5 ns | +168.9 ps at SS | sign-off, run 20 |
| Hold, every mode | no negative slack | +10.3 ps at FF in every mode | sign-off, run 20 |
| Hold margin left for the top | at least 10 ps at FF in every mode (sign-off goal) | +10.3 ps in `func_w`, `func_n` and `shift` | sign-off, run 20 |
| Throughput | 1 sample a cycle | 1.0 (4,183 samples in 4,183 cycles) | bench run `workload` |
| Block update | at most 2200 cycles | 2010 | bench run `workload` |
| Latency, port register to port register | at most 17 cycles | 17 in both modes on the RTL and on the final netlist | bench; `make latency-final`, run 20 |
| Switchover | no `clk_core` phase under 452 ps, bit-exact | shortest phase 452.112 ps, windows of 32 edges, all records equal at latency 17, on the RTL and on the final netlist | `make switchover`; `make switchover-final`, run 20 |
| Insertion delay, W and N | at most 380 ps | 302.8 ps in W and 292.3 ps in N at SS | `make clock-report`, run 20 |
| Skew within `clk_core`, W and N | at most 80 ps | 44.7 ps in W and 44.8 ps in N at SS | `make clock-report`, run 20 |
| Clock slew at registers, TT | at most 60 ps (design target 50 ps) | 47.1 ps, on the register leaf beside `u_pair_2.u_sram_b` | sign-off, run 20 |
| Static IR drop | at most 3% a rail | 1.57% (11.0 mV), SRAM power as stated (estimate) | sign-off, run 20 |
| Routing | M1 to M7, M8 and M9 power only | 338.5 mm of signal wire on M2 to M7 (204 um on M7), none on M8 or M9, no router violation | sign-off, run 20 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations beyond the stock classes; LVS 7 of 7 | sign-off, run 20 |
| Cells | about 50,000 placed | 78,542 placed, with `CORR_LAGS` = 8 | sign-off, run 20 |
| Outline | fixed at the freeze, 27,590 to 27,870 um2 | core 197.856 x 132.840 um (1.489:1), die 27,730 um2, 54.0% at start | sign-off goals, run 20 |
| Scan chains | at most 400 flops | 32 chains, 7,832 flops, longest 266, all shifted on the final netlist, every scan select on `scan_en` | `make scan-shift-final`, run 20 |
| Timing models | within 3 ps of the netlist timing | 0.00 ps on every arc of the late and early models of `func_w` and `func_n` at SS and FF | `make model-check`, run 20 |
| Coverage | 90% lines and branches | 99.1% lines, 98.0% branches | sign-off, run 20 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20, the survivor proved equivalent | sign-off, run 20 |

Runs 17, 19 and 20 are recorded in `runs/17_release_run.rst`,
`runs/19_release_run.rst` and `runs/20_empty_build.rst`. Every own check of
run 20 passed on its final layout and netlist: clock report (insertion
302.8 ps and skew 44.7 ps at SS in W, every clock pin under the 50 ps
target), cell check, switchover, latency, scan shift through 32 chains,
four-state reset, the hand-off views with late and early models, and the
model check (every arc within 0.00 ps).

Worst paths of run 20, from the sign-off timing reports:

| Mode | Setup at SS | Hold at FF |
| --- | --- | --- |
| func_w | +9.2 ps, `s_axis_tuser` to `u_config.credit[4]_reg`, through the hold buffers that the port's hold needs | +10.3 ps, `u_gain.stage10_xa[6]_reg` to the forward capture SRAM's `wd_in[38]` |
| func_n | +113.5 ps, `rst_n` to `u_clk_mux_func.request_b_reg` | +10.3 ps |
| shift | +168.9 ps, `u_switch.mux_select_reg` to `u_clk_mux_func.request_b_reg` | +10.3 ps |

### Release 1.0 as first built

Release 1.0 was first run 20's build, from an empty folder on the flow of ae3de91: SIGNOFF
PASS with nothing pending, and `signoff run signoff/taranaki_dpd.toml
--release` on that build gave `SIGNOFF PASS taranaki_dpd: 29 passed`
(`runs/20_empty_build.rst`). The
integration notes give run 19's figures, which run 20 matches within 1.3 ps
of slack and 1.2 ps of insertion and skew. The release holds the frozen RTL (commit
4f3daa8), the testbench and cases, the constraints of the three modes, the
flow from synthesis to GDS with its settings, the sign-off configuration and
the own checks. Nothing built is committed: `make signoff` rebuilds the GDS,
the LEF abstract, the netlist, the SPEF, one SDC per mode and the late and
early Liberty timing models of `func_w` and `func_n` at SS and FF, and judges
them.
`doc/integration.rst` lists every view with its path under `build/`.

To rebuild it, clone the repository, make `build/` a folder or a link to a
cache folder with about 10 GB free, and run `make signoff` (about 4 h 40 min
at 14 threads and 16 GB of memory at its peak, from run 17's stage times and
run 20's whole route in the ECO). The machine's tools listed under
Tools must be installed. `make ci` runs the checks of CI in about 27 minutes.

Known limits of 1.0:

- The block has 78,542 placed cells (run 20) against about 50,000 in the requirements.
  Every unit came out above the plan's estimate, and nothing is added or cut
  to reach a size (`runs/sizing.rst`).
- `CORR_LAGS` is 8, the fewest the plan accepts. The correlator then accepts
  lags 1 to 6, so the host must set `COARSE_DELAY` to within about three
  cycles of the loop delay.
- The SRAMs have a typical timing view only, so every path through them,
  their share of power (57.7 mW of 85.1 mW in mode W, run 20) and of IR drop are
  estimates, derated by 10% in timing.
- No ATPG pattern set or fault coverage figure is part of 1.0.

## Release 1.1

Release 1.1 is a functional ECO of release 1.0 that counts the response
credits from registers, so that no functional input port meets logic before
its first register (design review E1, `doc/release_notes.rst`). The frozen
RTL and the release flow stay as they are. The RTL and test changes are a
patch in `eco/` that make applies to a copy, the ECO is two scripted stages
on release 1.0's routed database (edit, then route), and it has its own
sign-off configuration, `signoff/taranaki_dpd_eco.toml`, with the same
locked limits, a `[frozen]` table and its own goals.

Release 1.1 is signed off. Run 28, one `make signoff THREADS=14` from an
empty build folder on commit 29a34e0, rebuilt release 1.0 and gave
`SIGNOFF PASS taranaki_dpd: 28 passed`, built the ECO on that database and gave `SIGNOFF PASS taranaki_dpd_eco: 29 passed`, and
at the release bars `SIGNOFF PASS taranaki_dpd_eco: 30 passed`. Every own check passed on the
ECO's final layout and netlist (`runs/28_release_1_1.rst`).

![Release 1.1 routed layout](runs/layout_eco_routed.png)

The picture shows release 1.1 as run 28 routed it, without the power grid
and fill. It was drawn by `make route-picture BUILD_DIR=build/eco/flow
LOG_DIR=build/eco/flow/logs -o build/eco/flow/final.odb`.

The ECO's targets, with release 1.0 of the same build and run 20 beside
them:

| Target | Goal or limit | Release 1.1 (run 28) | Release 1.0, same build (run 28) | Release 1.0 (run 20) |
| --- | --- | --- | --- | --- |
| Setup, mode W at SS | above release 1.0's of the same build | +12.3 ps | +8.0 ps | +9.2 ps |
| Worst setup path, mode W | not from an input port | `u_reset_sync.reset_reg` to `u_config.u_response_fifo.store[5][9]_reg` | `s_axis_tuser` to `u_config.credit[4]_reg` | `s_axis_tuser` to `u_config.credit[4]_reg` |
| Hold at FF, every mode | at least 10 ps | +11.4 ps | +11.9 ps | +10.3 ps |
| Input register check | only buffers, inverter pairs and the two protocol uses before the first register | PASS, 65 of 65 ports | FAIL, 5 of 65 ports | FAIL on run 21's netlist of the same RTL |
| Frozen figures | each class reported with its reason | 2,563 cells added, 1,669 removed, 5 resized, 0 moved; 7,911 nets rerouted (reasons in the release record) | | |
| Setup, mode N and `shift` at SS | no negative slack | +108.5 ps and +159.4 ps | +114.4 ps and +168.4 ps | +113.5 ps and +168.9 ps |
| Insertion and skew, mode W at SS | at most 380 ps and 80 ps | 305.2 ps and 47.8 ps | 305.4 ps and 47.5 ps | 302.8 ps and 44.7 ps |
| Clock slew at registers, TT | at most 60 ps | 46.5 ps | 46.4 ps | 47.1 ps |
| Latency, both modes | at most 17 cycles | 17 on the final netlist | 17 | 17 |
| Scan chains | at most 400 flops | 32 chains, 7,904 flops, longest 328 | 32, 7,832, longest 266 | 32, 7,832, longest 266 |
| Cells | about 50,000 placed | 82,146 | 81,252 | 78,542 |
| Cell area | | 10,310.7 um2 | 10,223.6 um2 | 10,026.1 um2 |
| Power, mode W | | 86.3 mW | 85.5 mW | 85.1 mW |
| Static IR drop | at most 3% a rail | 1.58% | 1.57% | 1.57% |
| Coverage and mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.1% and 98.0%; 30 of 30, 20 of 20 | 99.1% and 98.0%; 30 of 30, 19 of 20 | 99.1% and 98.0%; 30 of 30, 19 of 20 |

Release 1.0's figures in the middle column are those of the sorted netlist
and the timing ECO at 18 ps, which run 28 signed off for the first time
(runs 23 and 24 built the same database). Runs 21 to 27 were the trials and
the first tries of the release run (`runs/21_eco_trial.rst` to
`runs/25_eco_clock_leaf.rst`, and run 27 in the release record).

## Release 1.2

Release 1.2 is a power recovery ECO of release 1.1 with the same function.
A scripted stage on release 1.1's routed database swaps logic cells to their
RVT twins, which share outline and pins, sizes cells down at their own
origin, and removes single-load buffers whose hold no longer needs them, each
change kept only where every mode's timing at SS and FF stays above the
floors (`doc/release_notes.rst`). The clock tree, the clock muxes, the cells
on port nets, the macros and every placement stay as release 1.1 has them.
Its sign-off configuration is `signoff/taranaki_dpd_power.toml`.

Release 1.2 is not signed off: its one open item is the power goal, which
stands in `signoff/pending`. Run 32 (`runs/32_release_1_2.rst`), one
`make signoff THREADS=12` from an empty build folder on commit 4ff0d50,
rebuilt release 1.0 (`SIGNOFF PASS taranaki_dpd: 28 passed`) and release 1.1
(`SIGNOFF PASS taranaki_dpd_eco: 29 passed`, and 30 at the release bars) with
the databases of runs 28 and 31, and gave release 1.2 `SIGNOFF OPEN
taranaki_dpd_power (not signed off): 28 passed; open: goals`, and `SIGNOFF
FAIL ... 29 passed; failed: goals` at the release bars, which refuse a
pending row. Every other check passed, and every own check passed on all
three releases. Run 31's slew and setup misses are closed by commit 4ff0d50
(a slew bound on every changed cell, the allowance of a smaller cell checked
on all pins of its rerouted nets, and a setup floor of 10 ps). The figures
below are run 32's sign-off of each release.

| Target | Goal or limit | Release 1.2 | Release 1.1 | Release 1.0 |
| --- | --- | --- | --- | --- |
| Logic power, mode W at TT | release 1.2: 7% below release 1.1 | 28.15 mW (-1.57%), missed, pending | 28.60 mW | 27.81 mW |
| Power, mode W | | 85.81 mW | 86.26 mW | 85.46 mW |
| Setup, mode W at SS | release 1.2: at least +5 ps | +9.8 ps | +12.3 ps | +8.0 ps |
| Setup, modes N and `shift` at SS | no negative slack | +108.6 and +160.8 ps | +108.5 and +159.4 ps | +114.4 and +168.4 ps |
| Hold at FF, every mode | at least 10 ps | +12.0 ps | +11.4 ps | +11.9 ps |
| Hold to the output ports at FF (`make port-timing`) | no negative slack | +49.1 ps | +50.7 ps | +48.9 ps |
| Slew at SS | at most 0.32 ns | 0.2916 ns | 0.2871 ns | met |
| Cells | fewer than release 1.1 | 81,467 | 82,146 | 81,252 |
| Cell area | less than release 1.1 | 10,250.0 um2 | 10,310.7 um2 | 10,223.6 um2 |
| Frozen figures | each class with its reason | 0 added, 679 removed, 11,397 resized, 0 moved; 2,022 nets rerouted | 2,563 added, 1,669 removed, 5 resized; 7,911 nets | |
| Static IR drop | at most 3% a rail | 1.57% | 1.58% | 1.57% |
| Latency, modes W and N | 17 cycles | 17 | 17 | 17 |

The power goal cannot be met by an ECO that keeps the clock tree and the
flops. On release 1.1, the clock tree draws 6.74 mW of the 28.60 mW of logic
and the flops' clock pins 8.79 mW, and the bounds of run 29
(`runs/29_power_breakdown.rst`) leave at most 1.89 mW to swaps, downsizing
and hold buffer removal together, with no timing checked, against the
2.00 mW that the goal asks. The stage keeps what timing allows, and the row
stays in `signoff/pending`. Gating registers that hold their value, from RTL,
would save an estimated 1.7 mW more (run 29). Three attempts were made on
run 28's build before the release run: swaps and downsizing, buffer removal
by hold slack alone, and removal with the driver and distance rules
(`runs/30_power_eco_trials.rst`); runs 31 and 32 kept 0.45 mW with the
release stage.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: pipeline, arithmetic, memories, adaptation, clocks, modes, reset, floorplan |
| `doc/interface.rst` | ports, packets, registers, responses and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for the transceiver top |
| `doc/release_notes.rst` | what each release changes, and how to rebuild each |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, the sizing record and the project checks with their failure tests |

## Tools

The build needs the machine's installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/taranaki_dpd.toml`), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for `make model`. The ASAP7 platform files are read where
they lie under `$FLOW_HOME/platforms/asap7`.

## Make targets

| Target | What it does |
| --- | --- |
| `make ci` | what CI runs (about 27 minutes at 8 threads): model tests, the case currency check, `signoff --only lock,design,bench,coverage,mutants`, the clock mux, switchover and four-state reset checks, the formal proofs, the flow through global placement and scan stitching with its gates and the floorplan and scan check, `signoff --early` on the placed database, and the netlist latency check |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, design repair and detailed placement, one checkpoint per stage |
| `make gds` | the rest of the flow from the placed database: clock tree, global route, output port buffers, detailed route with antenna repair, the timing ECO, fill and the final database, parasitics and GDS |
| `make signoff` | `make gds`, then `signoff run signoff/taranaki_dpd.toml` recorded in `runs/signoff.csv` and the own checks on the final layout and the hand-off views, with the release 1.1 ECO built beside them (log `build/eco_build.log`), then the ECO's sign-off, recorded and then at the release bars (`--release`), with its own checks beside it (log `build/eco/eco_checks.log`) and release 1.2 built beside it (log `build/power_build.log`), then release 1.2's sign-off, recorded and at the release bars, with its own checks beside it (log `build/power_eco/power_checks.log`) |
| `make final-checks` | insertion, skew and clock-pin slew per mode and corner, SLVT share and utilization, switchover, four-state reset, latency and scan shift on the final netlist |
| `make handoff` | LEF abstract, a late and an early Liberty timing model for each functional mode at SS and FF, netlist, SPEF and one SDC per mode, in `build/flow/handoff/` |
| `make model-check` | each timing model against the netlist with SPEF under the same mode SDC, within 3 ps |
| `make formal-proofs` | the k-induction proofs that two control registers are loaded before use and that the response FIFO's store addresses stay below its depth in both releases |
| `make model` | the two Murphi models of the table protocol (outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make switchover`, `make reset-x`, `make latency` | the project's own switchover, four-state reset and netlist latency checks |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make port-registers` | the input register check, on `build/flow/final.odb` or `PORT_DESIGN=` a database or netlist |
| `make port-timing` | the worst setup paths at SS and hold paths at FF from the functional inputs in mode W, on `build/flow/final.odb` or `TIMING_DATABASE=` and `TIMING_SPEF=` |
| `make eco-source`, `make eco-bench` | the patched copy of release 1.1 under `build/eco/source`, and its function checks as CI runs them |
| `make eco-gds`, `make eco-signoff` | the release 1.1 ECO on the release 1.0 build, its GDS, and its sign-off and own checks |
| `make power-gds`, `make power-signoff` | the release 1.2 power ECO on the release 1.1 build, its GDS, and its sign-off and own checks |
| `make power-breakdown` | release 1.1's sign-off power by unit, cell role and flavour, the recovery bounds and the clock gating estimate (`POWER_DATABASE=`, `POWER_SIGNOFF=` for another release) |
| `make power-mode`, `make eco-power-mode`, `make power-eco-power-mode` | power per functional mode from the bench's activity, for releases 1.0, 1.1 and 1.2 |
| `make trace-reroutes` | every signal net whose wire differs between two routed databases (`TRACE_START`, `TRACE_FINAL`), less the nets that the route list and the changes report free (`TRACE_LIST`, `TRACE_CHANGES`), each with its cause, in a table (`TRACE_OUT`); by default release 1.1 against release 1.0, with sign-off's `nets_rerouted` beside the count when `build/signoff_eco/report.json` exists (`mk/trace.mk`) |

`make signoff` from an empty build took 3 h 37 min at 12 threads through
the three releases, with a peak of 16.1 GB (run 32). It exits non-zero
unless every sign-off verdict is PASS and every own check passes, so it
exits 2 while release 1.2's power goal is pending.
Thread counts are pinned by `THREADS` (default 12; CI uses 8). Build products go to
`build/`, which you can make a link to a cache folder.

## Open items

Only a `SIGNOFF PASS` from `signoff run signoff/taranaki_dpd.toml` signs
release 1.0 off, one from `signoff run signoff/taranaki_dpd_eco.toml`
release 1.1, and one from `signoff run signoff/taranaki_dpd_power.toml`
release 1.2, which has none. What stands open:

- Release 1.2's power goal: 28.15 mW of logic power in mode W, 1.57% below
  release 1.1's 28.60 mW, against 7% (runs 31 and 32). It stands in
  `signoff/pending`, so release 1.2 has no `SIGNOFF PASS`. The bounds of run 29 leave at most 1.89 mW to an ECO
  that keeps the clock tree and the flops, against the 2.00 mW asked, and the
  timing kept 0.45 mW of it. Gating held registers from RTL is the next
  step, at an estimated 1.7 mW.
- The ECO route stage stops on DRT-1231 in release 1.2 (at
  `u_align.u_correlator.g_lag[6].g_shared.u_lag.sum[29]_reg/SI` in run 32,
  `u_pair_1.write_data[31]_reg/SE` in run 31), retries and finishes, but
  leaves 60 to 70 router violations that its last iterations do not clear
  (trial 30f, runs 31 and 32); sign-off's routing and DRC checks passed on
  both.
- The power stage does not repeat to the cell: on one release 1.1 database
  it kept the same counts, removed buffers and nets in two runs, but 4 lines
  of the changes reports differ (run 32), since the failing paths that the
  timer returns at equal slack can differ.
- Release 1.2's reroute trace counts 17 nets more than sign-off's 2,022, and
  release 1.1's 111 more than its 7,911; the gaps were not traced.

- DRT-1231: the release flow's timing ECO stops on it at
  `u_update.u_scatter.rounded[41]_reg/SE` on every build of release 1.0 from
  the sorted netlist (runs 23, 24, 27 and 28), and frees every wire for its
  whole route, which costs 16 to 21 minutes a build (runs 27 and 28); that flow is frozen
  with release 1.0. The functional ECO reroutes the nets of the cells in the
  rows beside each new cell and did not stop on DRT-1231 in runs 25a, 25b,
  27 and 28; its retry on that stop has not met a failing case.
- Setup in mode W is +9.2 ps in run 20 and +8.0 ps in release 1.0 on the
  sorted netlist with the timing ECO at 18 ps (run 28), on the
  `s_axis_tuser` port path with about 78 ps of hold buffers. Release 1.1
  takes that path away and reads +12.3 ps (run 28), from the reset
  synchronizer to the response FIFO's store, with the correlator's paths
  next at about +16.6 ps.
- The block has 78,542 placed cells (run 20), 81,252 with the timing ECO at
  18 ps and 82,146 in release 1.1 (run 28), against about 50,000 in the
  requirements. Every unit came out above the plan's estimate, nothing is
  added or cut to reach a size, and `CORR_LAGS` is already at its minimum of
  8 (`runs/sizing.rst`).
- The SRAMs have a typical timing view only, so every path through them, the
  accumulate loop among them, and their share of power (57.7 mW of 85.1 mW, run 20)
  and IR drop are estimates.
- No ATPG pattern set or fault coverage figure exists.
- The port buffers are added between global and detailed routing. The
  stitching stage still places each `scan_out` gate at its port, so a later
  flow could add the buffer there, which needs a run from placement.
- The clock mux enables are not reset, so all three clocks must run while
  `rst_n` is low at power-up (`doc/integration.rst`).
- The block is one flat level, so the sign-off checks of hardened levels and
  flat timing across levels do not apply.

Closed for release 1.1 (runs 21 to 28): the input ports that met logic
before their first register (E1, the ECO); a synthesis that gave one
netlist for one commit in any folder, since the flow sorts the design after
`splitnets` (commit 03058bb; runs 24, 27 and 28 rebuilt one release 1.0
database, the same to the byte in its final netlist, DEF and SPEF for runs
23 and 24); the own hold goal on that database (E7, +11.9 ps at FF in run
28); a full clock leaf in the ECO (E9); the undriven read-multiplexer wires
of synthesis, which lie at store addresses that the proof `fifo-pointers`
shows are never read; and one `make signoff` that builds, signs off and
checks both releases (run 28).

Closed between run 15, the first release run, and release 1.0 (run 20): the electrical port-buffer item (runs 19 and 20, a
BUFx2 behind each `scan_out` gate, added before detailed routing), a full
build from an empty folder that ends in SIGNOFF PASS (run 20), clock slew at TT (67.5 to 46.5 ps, each SRAM pin on
a buffer of its own), hold margin (+3.2 to +10.2 ps at FF in every mode, held
as sign-off goals), the outline fixed in the settings, the two surviving
control mutants (one caught by a new bench check, one proved equivalent), the
shift SDC among the hand-off views, a check of the timing models against
the netlist (`make model-check`), and an early timing model for each mode and
corner. Its clock-to-output follows the earliest path, which lies up to
71.5 ps before the latest at SS and 41.2 ps at FF on run 17's database
(`rsp_axis_tvalid`), so hold at the top's receiving flops no longer reads
optimistic.

## RTL freeze

The RTL is frozen at commit 4f3daa8 (`runs/rtl_freeze.rst`). A later RTL
change needs a reason from a report, a review finding or a failing test.
