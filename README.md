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

The current release is 1.4, a functional ECO of release 1.1 that shows the
block's state in STATUS and in the START check at the edges that the
specification gives (design review D1). Release 1.0 is the block from the
frozen RTL, and release 1.1 is a functional ECO of it that counts the
response credits from registers. Releases 1.0 to 1.2 and release 1.3's trial
build show STATUS one edge late. Release 1.2 is a power recovery ECO of
release 1.1 and is OPEN on its power goal. Release 1.3 adds register clock
gating to release 1.4's RTL to meet that goal, and has one trial build. The
release notes give each release's changes, figures and history.

![Release 1.4 routed layout](runs/layout_release_1_4.png)

The picture shows release 1.4 as run 35 routed it, without the power grid
and fill: the eight table banks as four mirrored pairs across the middle, the
three capture macros on the south edge, the forward path in the north band
and the clock muxes in the centre gap. It was drawn by `make route-picture
BUILD_DIR=build/status/final LOG_DIR=build/status/final/logs -o
build/status/final/final.odb`.

## Targets and results

Run 35 signed off release 1.4 on commit 2fad98a with `SIGNOFF PASS
taranaki_dpd_status: 29 passed`, and 30 at the release bars, and every own
check passed. Release 1.1's column is run 32's sign-off on commit 4ff0d50
(rows marked run 28 were not recorded again).

| Target | Limit | Release 1.4 (run 35) | Release 1.1 (run 32) |
| --- | --- | --- | --- |
| Setup, mode W at SS | no negative slack | +11.8 ps | +12.3 ps |
| Worst setup path, mode W | not from an input port | from `u_reset_sync.reset_reg` | `u_reset_sync.reset_reg` to `u_config.u_response_fifo.store[5][9]_reg` (run 28) |
| Setup, modes N and `shift` at SS | no negative slack | +109.2 and +160.4 ps | +108.5 and +159.4 ps |
| Hold at FF, every mode | at least 10 ps | +11.5 ps | +11.4 ps |
| Input register check | only buffers, inverter pairs and the two protocol uses before the first register | PASS, 65 of 65 ports | PASS, 65 of 65 ports |
| Insertion and skew, mode W at SS | at most 380 ps and 80 ps | 305.1 ps and 47.6 ps | 305.2 ps and 47.8 ps (run 28) |
| Clock slew at registers, TT | at most 60 ps | 46.5 ps | 46.5 ps (run 28) |
| Latency, modes W and N | at most 17 cycles | 17 on the final netlist | 17 on the final netlist |
| Scan chains | at most 400 flops | 32 chains, 7,904 flops, longest 328 | 32 chains, 7,904 flops, longest 328 |
| Power, mode W at TT (logic alone) | reported | 86.37 mW (28.72 mW) | 86.26 mW (28.60 mW) |
| Cells and cell area | about 50,000 placed | 83,002 and 10,357.6 um2 | 82,146 and 10,310.7 um2 |
| Static IR drop | at most 3% a rail | 1.58% | 1.58% |
| Frozen figures | each class reported with its reason | 1,365 cells added, 509 removed, 41 resized, 0 moved; 5,103 nets rerouted | 2,563 cells added, 1,669 removed, 5 resized, 0 moved; 7,911 nets rerouted |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.1% and 98.1%; 30 of 30, 20 of 20 | 99.1% and 98.0%; 30 of 30, 20 of 20 (run 28) |

## Closed

Unless another run is named, the figures of releases 1.0 to 1.2 in this
section and the next come from run 32, one `make signoff` (now `make
signoff-chain`) from an empty build folder on commit 4ff0d50.

- Release 1.4: `SIGNOFF PASS taranaki_dpd_status: 29 passed`, and 30 at the release bars (run 35, commit 2fad98a). STATUS and the START check show the block's state at the specified edges: the bench run `status_timing` passes, and `make status-case-check` fails on release 1.1's RTL and passes on 1.4's, at `CORR_LAGS` 8 and 32. The netlist is proved against the RTL by sign-off's equivalence check.
- Release 1.0: `SIGNOFF PASS taranaki_dpd: 28 passed`, setup +8.0 ps in mode W at SS, hold +11.9 ps at FF, 81,252 cells. Run 20 first signed it off.
- Release 1.1: `SIGNOFF PASS taranaki_dpd_eco: 29 passed`, and 30 at the release bars. It removes the input port logic before the first register (design review E1), and its release 1.0 base meets the hold goal on the sorted netlist (E7).
- Release 1.2: every check but the power goal passed. Commit 4ff0d50 closed run 31's slew and setup misses.
- Every own check passed on all four releases.

## Open items

- Release 1.3 has one trial build (run 34), made before the status mend, and no release record: one `make gated-signoff` from an empty build folder on one commit is still to be made. In run 34 the own clock report failed on 4 register clock pins at 57.5 ps of slew at TT (own target 50 ps, sign-off limit 60 ps) behind the Farrow rest gate's leaf, and hold at FF was +11.3 ps, 1.3 ps above the goal where design review G7 asks for 2 ps.
- Release 1.2's power goal stays pending (`signoff/pending`), so release 1.2 has no `SIGNOFF PASS`: 28.15 mW of logic power in mode W, 1.57% below release 1.1's 28.60 mW, against 7% (runs 31 and 32). The bounds of run 29 leave at most 1.89 mW to an ECO that keeps the clock tree and the flops, against the 2.00 mW asked, and timing kept 0.45 mW of it. Gating held registers from RTL, estimated at 1.7 mW, is release 1.3. Release 1.2 is built on release 1.1 and keeps the status defect.
- The reference model differs from the RTL and the specification in two places, found when the specification was checked against the code and not yet mended or covered by a case. It drops a table write whose stage 11 edge is the third edge after `rst_n` falls, which the RTL writes to both tables. It ignores a `mode_sel` change during the 32 edges after *S* until the count ends, so it raises `s_axis_tready` for one edge at *S + 32* and starts the next drain one edge late, where the RTL keeps `s_axis_tready` low.
- The sign-off bench allows twelve runs, so release 1.4 runs release 1.1's two last-beat cases as one (`last_beat`) and `status_timing` as the twelfth. The case at `CORR_LAGS` = 32 runs only in `make status-case-check`.
- Release 1.2's ECO route stops on DRT-1231 (at `u_align.u_correlator.g_lag[6].g_shared.u_lag.sum[29]_reg/SI` in run 32, `u_pair_1.write_data[31]_reg/SE` in run 31), retries, and ends with 60 to 70 router violations that its last iterations do not clear (trial 30f, runs 31 and 32). Sign-off's routing and DRC checks passed on both, and the note on DRT-1231 (section The markers of the ECO routes) finds the markers in the router's state, not in the layout.
- The power stage does not repeat to the cell: two runs on one release 1.1 database kept the same counts, buffers and nets, but 4 lines of their changes reports differ (run 32). Since commit 50bb83f the edit runs on one thread, where two runs gave the same report; no release run has used it yet.
- Release 1.2's reroute trace counts 17 nets more than sign-off's 2,022, and release 1.1's 111 more than its 7,911; the gaps were not traced.
- The release flow's timing ECO stops on DRT-1231 at `u_update.u_scatter.rounded[41]_reg/SE` on every release 1.0 build from the sorted netlist (runs 23, 24, 27, 28 and 35) and routes the whole block again; that flow is frozen with release 1.0. Release 1.3 sets `ECO_PIN_ACCESS_FIX` (commit fbc9a4d), which routed run 32's database incrementally to 0 violations.
- The block has 78,542 placed cells (run 20), 81,252 with the timing ECO at 18 ps and 82,146 in release 1.1 (run 28), against about 50,000 in the requirements. Every unit came out above the plan's estimate, and `CORR_LAGS` is already at its minimum of 8 (Sizing of the correlator).
- The SRAMs have a typical timing view only, so the paths through them, the accumulate loop among them, and their share of power (57.7 mW of 85.1 mW, run 20) and IR drop are estimates.
- No ATPG pattern set or fault coverage figure exists.
- The port buffers are added between global and detailed routing. Stitching still places each `scan_out` gate at its port, so a later flow could add the buffer there, with a run from placement.
- The clock mux enables are not reset, so all three clocks must run while `rst_n` is low at power-up (Integration notes, section Clocks).
- The block is one flat level, so the sign-off checks of hardened levels and flat timing across levels do not apply.

## Tools

The build needs the machine's installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/taranaki_dpd.toml`; `signoff help`
documents it), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and rumur for `make model`. The ASAP7
platform files are read where they lie under `$FLOW_HOME/platforms/asap7`.
Only a `SIGNOFF PASS` signs a release off, from `signoff run` with
`signoff/taranaki_dpd.toml` for release 1.0, `taranaki_dpd_eco.toml` for 1.1,
`taranaki_dpd_power.toml` for 1.2, `taranaki_dpd_gated.toml` for 1.3 and
`taranaki_dpd_status.toml` for 1.4.

## Make targets

| Target | What it does |
| --- | --- |
| `make signoff` | builds release 1.0, release 1.1 on it and release 1.4 on 1.1 from an empty build folder, signs release 1.4 off recorded and at the release bars, and runs its own checks and port paths (`mk/status.mk`); about 3 h 20 min at 12 threads from an empty folder (run 35, in three calls: 2 h 25 min to release 1.1's GDS, then about 55 min for release 1.4), 15.9 GB peak |
| `make gated-signoff` | builds release 1.3 from an empty build folder (release 1.4's copy with `eco/clock_gating.patch`, whole flow in `build/gated/flow`), signs it off recorded and at the release bars, and runs its own checks (`mk/gated.mk`); time not yet measured |
| `make signoff-chain` | what run 32 did: builds release 1.0 and signs it off, builds release 1.1 on it and release 1.2 on 1.1, each beside the sign-off before it, signs each off, and runs every own check, the power breakdowns, reroute traces and port paths; 3 h 37 min at 12 threads, 16.1 GB peak (run 32), and it exits 2 while release 1.2's power goal is pending |
| `make status-function`, `make status-case-check` | release 1.4's sign-off function checks, and its status case on release 1.1's RTL (must fail) and on 1.4's (must pass) |
| `make status-gds`, `make status-checks` | release 1.4 on a release 1.1 build, and its own checks |
| `make gated-function` | release 1.3's sign-off function checks (lock, design, bench, coverage, mutants) |
| `make gated-checks` | release 1.3's own checks on its final layout and netlist, each run even when one fails |
| `make gating-budget` | release 1.1's register groups by RTL enable, their idle cycles on the locked bench and the net saving of a clock gate on each |
| `make lef-check LEF=...` | an abstract's outline and pins against release 1.1's table, each difference named |
| `make reset-x RESET_X_SOURCE=...` | the four-state reset check on a copy's RTL, such as `build/gated/source`; on `rtl/` without it |
| `make ci` | what CI runs, release 1.4's function checks and status case check, and release 1.3's function checks, reset check and flow to global placement among them; 26 minutes at 8 threads on an idle machine (commit 1e1f571) |
| `make place`, `make gds` | release 1.0 to the placed database, and on to the GDS |
| `make eco-gds`, `make eco-signoff` | release 1.1 on a release 1.0 build, and its sign-off and own checks |
| `make power-gds`, `make power-signoff` | release 1.2 on a release 1.1 build, and its sign-off and own checks |
| `make final-checks`, `make handoff`, `make model-check` | release 1.0's own checks on the final layout and netlist, its hand-off views, and the timing models against the netlist |
| `make port-registers`, `make port-timing` | the input register check, and the worst paths from the functional inputs |
| `make power-breakdown`, `make power-mode`, `make trace-reroutes` | power by unit and cell role, power per mode from the bench's activity, and the nets that an ECO rerouted |
| `make bench`, `make function`, `make cases`, `make formal-proofs`, `make model` | bench, function checks, bench cases from the reference model, the k-induction proofs and the Murphi models |

`THREADS` pins the thread count (default 12; CI uses 8). Build products go
to `build/`, which you can make a link to a cache folder. A stopped build
resumes from the last stage whose inputs are unchanged.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: pipeline, arithmetic, memories, adaptation, clocks, modes, reset, floorplan |
| `doc/interface.rst` | ports, packets, registers, responses and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for the transceiver top |
| `doc/release_notes.rst` | what each release changes, its figures and history, and how to rebuild it |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`), a record of each run that decided something, the RTL freeze, the sizing record and the project checks with their failure tests |
