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

![Placed layout](runs/layout.png)

The picture shows the placed block of run 05: the eight table banks as four
mirrored pairs north of centre, the three capture macros on the south edge,
the forward path in the north band and the clock muxes in the centre gap.
`runs/layout_density.png` is its placement density map.

The design is **not signed off**. The table below gives each target against
the latest measured figure and the run that made it. Open items are listed in
`signoff/pending` and under [Open items](#open-items).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock at SS, mode W | 904.2 ps | placed, ideal clocks: worst setup slack +20.0 ps, TNS 0 | `runs/05_setup_margin.rst` |
| Clock at SS, mode N | 1356.3 ps | placed, ideal clocks: +263.9 ps | `runs/05_setup_margin.rst` |
| Accumulate loop | one cycle | +161.4 ps at placement (SRAM typical view, estimate) | `runs/05_setup_margin.rst` |
| Throughput | 1 sample a cycle | 1.0 (4,183 samples in 4,183 cycles) | bench run `workload` |
| Block update | at most 2200 cycles | 2010 | bench run `workload` |
| Latency, port register to port register | at most 17 cycles | 17 in every bench run (RTL) | bench, all runs |
| Switchover | no `clk_core` phase under 452 ps, bit-exact | shortest phase 452.1 ps, windows of 32 edges, all records equal (RTL) | `make switchover` |
| Cells | about 50,000 placed | 73,651 placed, with `CORR_LAGS` = 8 | `runs/sizing.rst`, `runs/05_setup_margin.rst` |
| SLVT share | at most 32% | 1.1% placed | `runs/05_setup_margin.rst` |
| Outline | 1.5:1, 54% at start | core 197.9 x 132.8 um (1.49:1), 54.0% at start, 55.6% placed | `make check-floorplan` on run 05 |
| Scan chains | at most 400 flops | 32 chains, 7,862 flops, longest 267, all shifted in simulation | `runs/05_setup_margin.rst`, `make scan-shift` |
| Coverage | 90% lines and branches | 99.1% lines, 98.1% branches | `make function` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make function` |
| Insertion delay, W and N | at most 380 ps | 305.7 ps at SS in W after the tree, estimated parasitics (98.2 port to root, 207.5 tree) | `runs/10_clock_tree.rst` |
| Skew within `clk_core`, W and N | at most 80 ps | 41.6 ps at SS in W, estimated parasitics | `runs/10_clock_tree.rst` |
| Setup and hold, all modes, extracted | no negative slack | after the tree (flow SDC, estimated): setup +8.2 ps at SS, hold +6.3 ps at FF; extracted sign-off timing not run | `runs/10_clock_tree.rst` |
| Static IR drop | at most 3% a rail | not run | |
| Routing | M2 to M7, M8 and M9 power only | global route of an earlier placement: no overflow, M7 unused; detailed routing not finished | `runs/06_global_route_trial.rst` |

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: pipeline, arithmetic, memories, adaptation, clocks, modes, reset, floorplan |
| `doc/interface.rst` | ports, packets, registers, responses and ordering rules |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for the transceiver top |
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
| `make ci` | what CI runs (about 18 minutes): model tests, the case currency check, `signoff --only lock,design,bench,coverage,mutants`, the clock mux, switchover and four-state reset checks, the flow through global placement and scan stitching with its gates and the floorplan and scan check, `signoff --early` on the placed database, and the netlist latency check |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, design repair and detailed placement, one checkpoint per stage |
| `make gds` | the rest of the flow from the placed database: clock tree, global route, detailed route with antenna repair, the timing ECO, fill and the final database, parasitics and GDS |
| `make signoff` | `make gds`, then `signoff run signoff/taranaki_dpd.toml` recorded in `runs/signoff.csv`, then the own checks on the final layout and the hand-off views |
| `make final-checks` | insertion and skew per mode and corner, SLVT share and utilization, switchover, latency and scan shift on the final netlist |
| `make handoff` | LEF abstract, a Liberty timing model for each functional mode at SS and FF, netlist, SPEF and one SDC per mode, in `build/flow/handoff/` |
| `make model` | the two Murphi models of the table protocol (outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make switchover`, `make reset-x`, `make latency` | the project's own switchover, four-state reset and netlist latency checks |
| `make cases` | regenerates `tests/cases` from the reference model |

Thread counts are pinned by `THREADS` (default 12; CI uses 8). Build products go to
`build/`, which you can make a link to a cache folder.

## Open items

Only a `SIGNOFF PASS` from `signoff run signoff/taranaki_dpd.toml` signs the
block off, and no full run has been made yet. What stands open:

- The flow that CI and `make place` run ends at detailed placement. The
  clock tree has been built on the current placement and global routing has
  run on an earlier one, but detailed routing, the ECO stage, GDS and the
  full sign-off run in all three modes have not finished, so the timing,
  layout and deck checks have not run. They are listed in
  `signoff/pending`. The back-end scripts (`flow/cts.tcl` and later,
  `mk/backend.mk`) are in the repository with that status.
- The placed block has 73,651 cells against about 50,000 in the
  requirements. Every unit came out above the plan's estimate, and
  `CORR_LAGS` is already at its minimum of 8 (`runs/sizing.rst`).
- Insertion delay and skew are measured with estimated parasitics only. The
  scan shift simulation runs on the placed netlist, not yet on a routed one.
- Two control mutants survive. Both change a reset value that is never read
  (`settle_count` in `switch_control`, `forward_valid` in `table_pair`).
- The clock mux enables are not reset, so all three clocks must run while
  `rst_n` is low at power-up (`doc/integration.rst`).
- The block is one flat level, so the sign-off checks of hardened levels and
  flat timing across levels do not apply.
