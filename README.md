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

Release 1.0 passes sign-off. Release 1.1, a functional ECO of it, has
landed as a patch, an ECO stage and a sign-off configuration, and is not yet
signed off (section Release 1.1 below).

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

## Release 1.0

Release 1.0 is run 20's build, from an empty folder on the flow of ae3de91: SIGNOFF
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
its first register (design review E1, `doc/release_notes.rst`). Its patch,
its two ECO stages (edit, then route) and its sign-off configuration
(`signoff/taranaki_dpd_eco.toml`) have landed, and `make signoff` builds and
signs off release 1.0, builds the ECO on that build beside 1.0's sign-off,
and signs off the ECO with its own checks beside, at the release bars
(`--release`). Release 1.1 is not signed off: no `make signoff` on one
commit has yet built it. Run 26, the first such run, started from an empty
folder on commit 2611dca at 14 threads and routed release 1.0 with the
figures of runs 23 and 24 (setup -66.3 ps at the start of global route, then
+22.1 ps of setup and -1.4 ps of hold after detailed route). It was stopped
in release 1.0's timing ECO, and its build folder was lost with the machine,
so it has no verdict. Run 27, the next release run, started from an empty
folder on commit bc006b6, whose flow, ECO and sign-off files are those of
2611dca.

What stands, and from which run:

| Item | Result | Run |
| --- | --- | --- |
| The ECO configuration's function checks on the patched copy | 12 bench runs pass; lines 99.05%, branches 98.03%; mutants 30 of 30 and 20 of 20 | `make eco-bench` on commit ae26c43 |
| The patched bench on release 1.0's RTL | every run fails, first at cycle 16 (`s_axis_tready` against the count) | a check of the bench, not a numbered run |
| Input register check on release 1.0's synthesized netlist | fails on `s_axis_tvalid`, `s_axis_tuser`, `s_axis_tlast`, `rsp_axis_tready` and `fb_tvalid` | `make port-registers`, run 21's netlist |
| Release 1.0 rebuilt from an empty folder (aa427fc) | SIGNOFF PASS (29); setup +12.7 ps in W, hold +10.2 ps | run 21 |
| Release 1.0 rebuilt from the sorted netlist (8b33c94) | SIGNOFF FAIL (27 passed): the own hold goal of 10 ps missed at 9.6 ps, at an SRAM input (design review E7); every locked limit passed | run 23, `runs/23_sorted_rebuild.rst` |
| Release 1.0's timing ECO again at a hold margin of 18 ps, on run 23's routed database | the incremental route stopped on DRT-1231 at `u_update.u_scatter.rounded[41]_reg/SE`, a flop whose SI and QN nets got new hold buffers in the row below while its SE net kept its wires, and the whole route cleared to 0; timing checks of sign-off only (`--only slack,corners,parasitics,goals`): hold +11.9 ps at FF, setup +8.0 ps in W, 81,252 cells; not signed off | run 23 |
| ECO edit stage on run 21's database | 372 registers changed or new; new cells placed by the global placer at 0.35 of the free space; 2,658 cells added, 1,668 removed, 1 resized, 0 moved; +12.0 ps setup and +10.2 ps hold on estimates; 5,121 nets freed | run 22, `runs/22_eco_route.rst` |
| ECO route stage on that edit | global route of 5,120 nets in 7 s with no overflow; detailed route to 0 violations in six passes (52 min at 6 threads); one net left open, a released net whose pins the edit changed with no changed cell on it (fixed in the edit stage, not yet run); no extraction, sign-off or own check on a final layout | run 22 |
| Input register check on the ECO's routed database | passes on all 65 functional input ports | run 22 |
| Release 1.0 rebuilt at 14 threads from an empty folder (5a0a530) | to its GDS in 4 h 05 min, peak 16.6 GB; final netlist, DEF and SPEF the same as run 23's at 18 ps; the timing ECO stopped on DRT-1231 at the same pin; the sign-off recorded setup +8.0 ps in W and hold +11.9 ps, but its verdict and the own checks were lost with the machine | run 24, `runs/24_release_rebuild.rst` |
| ECO of 5a0a530 on run 23's database, through its sign-off | SIGNOFF FAIL (25 passed; failed frozen, slack, clocks, goals, record): 69 new flops joined one clock leaf of 24 sinks, 237 ps of clock slew at TT, hold -44.3 ps at FF, setup -12.9 ps in W (design review E9); equiv, lvs, drc, bench, rtl, mutants and coverage passed; 2,548 cells added, 1,669 removed, 2 resized, 0 moved, 7,859 nets rerouted | run 25a, `runs/25_eco_clock_leaf.rst` |
| ECO of baf4646 with leaf buffer copies, at a setup margin of 10 ps | route stage's report: setup -0.9 ps at SS, hold +10.4 ps at FF, 82,133 cells; sign-off stopped before its verdict; the margin of 30 ps that baf4646 sets has not run | run 25b |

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
| `make signoff` | `make gds`, then `signoff run signoff/taranaki_dpd.toml` recorded in `runs/signoff.csv` and the own checks on the final layout and the hand-off views, with the release 1.1 ECO built beside them (log `build/eco_build.log`), then the ECO's sign-off with its own checks beside it (log `build/eco/eco_checks.log`) |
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
| `make eco-source`, `make eco-bench` | the patched copy of release 1.1 under `build/eco/source`, and its function checks as CI runs them |
| `make eco-gds`, `make eco-signoff` | the release 1.1 ECO on the release 1.0 build, its GDS, and its sign-off and own checks |

`make signoff` from an empty build took 3 h 50 min to release 1.0's sign-off
verdict at 14 threads, with a peak of 16.0 GB in the timing ECO (run 17, stage
times in its record). Release 1.1's ECO adds its two stages (10 and 63
minutes at 5 and 6 threads beside other runs, run 22), its sign-off and its
own checks; `make signoff` has not yet run through both releases.
It exits non-zero while the sign-off verdict is not PASS.
Thread counts are pinned by `THREADS` (default 12; CI uses 8). Build products go to
`build/`, which you can make a link to a cache folder.

## Open items

Only a `SIGNOFF PASS` from `signoff run signoff/taranaki_dpd.toml` signs
release 1.0 off, and one from `signoff run signoff/taranaki_dpd_eco.toml`
release 1.1. What stands open:

- Release 1.1 has not been built by `make signoff` on one commit, so it has
  no sign-off verdict, no frozen figures from a release run and no own checks
  on a final layout. Its one sign-off so far (run 25a, on run 23's database)
  failed on a full clock leaf (E9); the fixed edit (run 25b) reached -0.9 ps
  of setup at SS in its route stage's report at a setup margin of 10 ps, and
  the margin of 30 ps now set has not run (`runs/25_eco_clock_leaf.rst`).
  Hold at FF in run 25b was +10.4 ps, on a released path that the ECO's
  repair does not change, 0.4 ps above the goal.
- Release 1.0 with the sorted netlist and the timing ECO at 18 ps has no
  sign-off verdict: run 23 read its timing checks only, and run 24, which
  rebuilt the same database, lost its verdict with the machine
  (`runs/24_release_rebuild.rst`). Both read +11.9 ps of hold at FF and
  +8.0 ps of setup in W, with 81,252 cells.
- DRT-1231: the release flow's timing ECO stops on it at
  `u_update.u_scatter.rounded[41]_reg/SE` on every build of release 1.0 from
  the sorted netlist (runs 23 and 24), and frees every wire for its whole
  route, as release 1.0's flow did; that flow is frozen with release 1.0.
  The functional ECO reroutes the nets of cells in the rows above and below
  each new cell and did not stop on DRT-1231 in runs 25a and 25b; its
  retry on that stop has not met a failing case.
- `make signoff` through both releases takes longer than one working stretch
  of the machine: release 1.0 to its GDS took 4 h 05 min at 14 threads (run
  24), and the ECO's build beside 1.0's sign-off and then its sign-off about
  2 h 30 min more, from run 25's stage times. Run 26 (2611dca) was stopped
  before the ECO and its folder lost; run 27 (bc006b6) is the next try. A
  stopped run resumes by `make` in the same folder from the last stage whose
  inputs are unchanged, but not on a new machine, which starts empty.
- Setup in mode W is +9.2 ps (run 20), down from +22.2 ps in run 15, and
  +8.0 ps on the sorted netlist's database with the timing ECO at 18 ps
  (runs 23 and 24). The
  worst path is the `s_axis_tuser` port path, which carries about 78 ps of
  hold buffers that the 15 ps hold margin put there.
- The block has 78,542 placed cells (run 20), and 81,252 with the timing
  ECO at 18 ps (runs 23 and 24), against about 50,000 in the
  requirements. Every unit came out above the plan's estimate, nothing is
  added or cut to reach a size, and `CORR_LAGS` is already at its minimum of
  8 (`runs/sizing.rst`).
- The SRAMs have a typical timing view only, so every path through them, the
  accumulate loop among them, and their share of power (57.7 mW of 85.1 mW, run 20)
  and IR drop are estimates.
- No ATPG pattern set or fault coverage figure exists.
- Synthesis did not repeat its netlist byte for byte between builds, so two
  builds of one commit differed from global route on (runs 17, 20 and 21).
  The cause was the order in which `splitnets` adds bit wires, which follows
  memory addresses and sets the names that `insbuf` gives. The flow now sorts
  the design after it (commit 03058bb), and four syntheses of one commit in
  two folders gave one netlist. The change renames nets and buffers of
  release 1.0's netlist and changes no cell. The first release 1.0 build
  with it (run 23) failed the own hold goal by 0.4 ps (E7); see the second
  open item.
- The port buffers are added between global and detailed routing. The
  stitching stage still places each `scan_out` gate at its port, so a later
  flow could add the buffer there, which needs a run from placement.
- The clock mux enables are not reset, so all three clocks must run while
  `rst_n` is low at power-up (`doc/integration.rst`).
- The block is one flat level, so the sign-off checks of hardened levels and
  flat timing across levels do not apply.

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
