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

The picture shows the routed block of run 15: the eight table banks as four
mirrored pairs across the middle, the three capture macros on the south edge,
the forward path in the north band and the clock muxes in the centre gap.
`runs/layout.png` and `runs/layout_density.png` show the placement of run 05.

The design is **not signed off**. Run 15, a full `make signoff` from a clean
clone of commit 9120d6a with the sign-off configuration, mode SDCs and
pending list of commit 9412a69, passed 26 checks and failed one: clock slew
at TT on one SRAM leaf. The table gives each target against the figure of
that run unless it names another.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, mode W | no negative slack at 904.2 ps | +22.2 ps at SS, extracted, 5% OCV | sign-off, run 15 |
| Setup, mode N | no negative slack at 1356.3 ps | +112.8 ps at SS | sign-off, run 15 |
| Setup, mode shift | no negative slack at 5 ns | +168.4 ps at SS | sign-off, run 15 |
| Hold, every mode | no negative slack | +3.2 ps at FF in every mode | sign-off, run 15 |
| Throughput | 1 sample a cycle | 1.0 (4,183 samples in 4,183 cycles) | bench run `workload` |
| Block update | at most 2200 cycles | 2010 | bench run `workload` |
| Latency, port register to port register | at most 17 cycles | 17 in both modes on the RTL and on the final netlist | bench; `make latency-final`, run 15 |
| Switchover | no `clk_core` phase under 452 ps, bit-exact | shortest phase 452.112 ps, windows of 32 edges, all records equal at latency 17, on the RTL and on the final netlist | `make switchover`; `make switchover-final`, run 15 |
| Insertion delay, W and N | at most 380 ps | 311.0 ps in W and 300.4 ps in N at SS (98.0 port to root, 213.0 tree in W) | `make clock-report`, run 15 |
| Skew within `clk_core`, W and N | at most 80 ps | 51.7 ps in W and in N at SS, 47.1 at TT, 45.7 at FF | `make clock-report`, run 15 |
| Clock slew at registers, TT | at most 60 ps | 67.5 ps on 7 of 7,840 pins, all on one SRAM leaf (open) | sign-off, run 15 |
| Static IR drop | at most 3% a rail | 1.51% (10.6 mV), SRAM power as stated (estimate) | sign-off, run 15 |
| Routing | M1 to M7, M8 and M9 power only | 338.1 mm of signal wire on M2 to M7 (213 um on M7), none on M8 or M9, no router violation | sign-off, run 15 |
| DRC and LVS | no class of error beyond a stock block's | 0 violations (30,256 markers in 15 classes that stock blocks break); LVS by wire trace, 7 of 7 | sign-off, run 15 |
| Cells | about 50,000 placed | 76,966 placed, with `CORR_LAGS` = 8 | sign-off, run 15 |
| SLVT share | at most 32% | 4.2% of 76,966 cells | `make cell-check`, run 15 |
| Outline | 1.5:1, 54% at start | core 197.9 x 132.8 um (1.489:1), 54.0% at start, 57.0% at the end | sign-off goal and `make cell-check` |
| Scan chains | at most 400 flops | 32 chains, 7,832 flops, longest 266, all shifted on the final netlist, every scan select on `scan_en` | `make scan-shift-final`, run 15 |
| Coverage | 90% lines and branches | 99.1% lines, 98.0% branches | sign-off, run 15 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | sign-off, run 15 |

Runs 14 and 15 are recorded in `runs/14_first_full_run.rst` and
`runs/15_release_run.rst`. Every own check of run 15 on its final layout and
netlist passed.

Worst paths of run 15, from the sign-off timing reports:

| Mode | Setup at SS | Hold at FF |
| --- | --- | --- |
| func_w | +22.2 ps, `u_align.u_correlator.multiplicand[4][11]_reg` to `u_align.u_correlator.g_lag[4].g_shared.u_lag.sum[22]_reg` | +3.2 ps, `u_gain.sample_valid[10]_reg` to `u_pair_2.forward_read_data[26]_reg` |
| func_n | +112.8 ps, `rst_n` to `u_clk_mux_func.request_b_reg` (452 ps max delay) | +3.2 ps, same path |
| shift | +168.4 ps, `u_switch.mux_select_reg` to `u_clk_mux_func.request_b_reg` | +3.2 ps, same path |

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

`make signoff` from a clean clone took 4 h 10 min at 12 threads, with a peak
of 15.5 GB in the ECO's detailed route (run 15, stage times in its record).
It exits non-zero while the sign-off verdict is not PASS.
Thread counts are pinned by `THREADS` (default 12; CI uses 8). Build products go to
`build/`, which you can make a link to a cache folder.

## Open items

Only a `SIGNOFF PASS` from `signoff run signoff/taranaki_dpd.toml` signs the
block off. What stands open:

- Clock slew at TT (`clocks`, in `signoff/pending`): 67.5 ps against 60 ps
  on seven registers of `clknet_sram_8`, the leaf that one BUFx24 drives to
  the SRAM clock pin of `u_pair_2.u_sram_b` (25 fF) and its 16 nearest
  capture registers. Run 14's layout had 51.3 ps. Splitting that leaf, or
  giving the SRAM pin a buffer of its own, is the next change; it has not
  been run.
- Hold at FF has 3.2 ps of margin in run 15, and run 14's layout missed it
  by 0.7 ps in mode shift on one port path: the ECO stage repairs hold on the
  flow SDC alone, whose port reference differs from a mode SDC's by a few
  picoseconds. A larger ECO hold margin would cover it; it has not been run.
- The block has 76,966 placed cells against about 50,000 in the
  requirements. Every unit came out above the plan's estimate, and
  `CORR_LAGS` is already at its minimum of 8 (`runs/sizing.rst`).
- The SRAMs have a typical timing view only, so every path through them, the
  accumulate loop among them, and their share of power and IR drop are
  estimates.
- Two control mutants survive. Both change a reset value that is never read
  (`settle_count` in `switch_control`, `forward_valid` in `table_pair`).
- The clock mux enables are not reset, so all three clocks must run while
  `rst_n` is low at power-up (`doc/integration.rst`).
- The block is one flat level, so the sign-off checks of hardened levels and
  flat timing across levels do not apply.
- Runs 14 and 15 were made in clones outside the working folder, where the
  sign-off lock check had nothing to compare (N/A); `signoff lock` in the
  working folder passes.

## RTL freeze

The RTL is frozen at commit 4f3daa8 (`runs/rtl_freeze.rst`). A later RTL
change needs a reason from a report, a review finding or a failing test.
