First full flow and sign-off
============================

``make signoff`` ran from a clean clone of commit 6a9b675 at 12 threads:
synthesis to GDS, then ``signoff run signoff/taranaki_dpd.toml`` in the
three modes at SS, TT and FF, then the own checks on the final netlist. The
flow scripts are those of the current back end; the RTL, the synthesis
script and the sign-off configuration were changed after this run (below), so
its sign-off verdict is superseded by run 15.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - clock tree
     - setup +4.9 ps at SS, hold +8.6 ps at FF (flow SDC, estimates); 75,970 cells
     - 24 min, 3.2 GB
   * - global route
     - no overflow, 445 mm of wire, M7 at 0.08%; after repair +9.1 ps, hold +10.0 ps
     - 50 min, 4.1 GB
   * - detailed route
     - 15,081, 1,692, 1,017, 31, 7, 7 and 0 violations over the iterations; no antenna net
     - 52 min, 13.4 GB
   * - ECO
     - routed and extracted: setup +17.8 ps, hold -4.1 ps; 20 cells changed, 40 nets rerouted clean; then hold +5.0 ps at FF
     - 35 min, 15.4 GB
   * - fill, final database, GDS
     - 76,594 cells, 57.0% utilization without fill
     - 4 min

The whole ``make signoff`` took 4 h 04 min wall time with a peak of 15.4 GB
(``/usr/bin/time -v``), of which the sign-off run took 28 min and the own
checks on the final netlist 25 min.

Detailed routing converged in seven iterations, where the trial of run 11
stalled on Rect Only markers with the double-width clock rule.

Sign-off
--------

Every check that the run judged passed, except four, and each of those
passed on this layout once its cause was mended (run 13 and below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - rtl
     - 151 registers differ
     - synthesis packed the correlator arrays and tied constant flops; fixed in synthesis and RTL (``runs/13_logic_checks.rst``)
   * - crossings
     - 7 of 11
     - the reset entry named ports, not flops; fixed in the configuration
   * - slack
     - 50 of 63: setup -1.108 ns and hold -0.158 ns at SS in func_w and func_n, all on ``scan_in`` to SI
     - case analysis on ``scan_en`` leaves the SI checks; the functional SDCs now cut ``scan_in``
   * - sdc
     - 29 of 31: ``scan_in`` input delay 1.814 ns against the mean arrival, 2 ns required
     - the functional SDCs referenced the scan ports to the clock edge, not to the tree's mean arrival
   * - every other check
     - passed, or failed only because the pending list still held a row for it
     - the pending list is now empty

Figures of the run: IR drop 1.58% (11.0 mV), power 84.9 mW in mode W of
which 57.7 mW is the SRAMs' (typical Liberty plus stated power, estimates), 0 DRC violations beyond
the 16 rule classes that stock blocks break (29,839 markers, on 59 of 294
windows), clock slew 51.3 ps at TT, port skew 20.0 ps, 337.7 mm of signal
wire with 199 um on M7 and none on M8 or M9, lines 99.1% and branches 98.1%.
On the same layout with the mended SDCs, slack passed 62 of 63 items: hold
in mode shift at FF missed by 0.7 ps from ``s_axis_tuser`` to
``u_amplitude.stage0_user_reg``, a port path that the ECO repairs only on the
flow SDC, whose reference for the port differs by a few picoseconds::

  fail hold/shift/FF: -0.000682 ns (at least 0), s_axis_tuser to
  u_amplitude.stage0_user_reg/D; 1 of 24616 endpoints miss

Clock report (``make clock-report``, extracted parasitics)::

  mode     corner port-root  tree max insertion    skew  latest sink
  func_w   SS          90.1     198.0     288.1    44.9  u_update.u_scatter.shadow_delta[56]_reg/CLK
  func_w   TT          68.8     160.8     229.6    40.3  u_pair_0.u_sram_b.u_macro/clk
  func_w   FF          57.3     143.1     200.4    38.9  u_pair_0.u_sram_b.u_macro/clk
  func_n   SS          88.3     197.9     286.2    44.8  u_update.u_scatter.shadow_delta[56]_reg/CLK
  func_n   TT          67.1     160.8     227.9    40.3  u_pair_0.u_sram_b.u_macro/clk
  func_n   FF          55.6     143.2     198.8    38.9  u_pair_0.u_sram_b.u_macro/clk

Own checks on the final netlist: SLVT 4.0% of 76,594 cells, utilization
54.0% at the start and 57.0% at the end, and the switchover simulation
passed (shortest ``clk_core`` phase 452.112 ps, windows of 32 edges, latency
17 to 17 cycles, Verilator build 515 s), the latency check passed (17
cycles in modes W and N), and the scan shift passed through all 32 chains
(7,862 flops, longest 267, 1,525 buffers and no inverter on the chain
paths).
