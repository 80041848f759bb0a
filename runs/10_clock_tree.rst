Clock tree structure
====================

The tree is built by ``flow/cts.tcl`` from the test mux output (net ``clk``)
with SLVT buffers, clock wires estimated on M5. The four unit clock gates are
taken out before the tree, their registers put on ``clk``, and a clone of the
gate then replaces each leaf buffer whose registers it gates. The SRAM clock
pins are disconnected before the tree and hung on it afterwards. Each variant
below was judged with ``scripts/clock_report.py`` on estimated parasitics; the
first four ran on the placement of run 01, the last on that of run 05.

Tool report of the last variant::

  [INFO CTS-0010]  Clock net "clk" has 7862 sinks.
  [INFO CTS-0019]  Total number of sinks after clustering: 329.
  [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
  [INFO CTS-0013]     Maximum number of buffers in the clock path: 6.
  [flow] u_align.u_clock_gate.u_icg: 110 leaf gates
  [flow] clknet_sram_3 from clknet_5_9__leaf_clk: u_pair_0.u_sram_a.u_macro and 24 registers

First variant. Each SRAM was put on the leaf that clocks most of its
capture registers. The SRAM clock pin has 25 fF, as much as forty flops, so
those leaves arrived late: ``u_pair_0.u_sram_a.u_macro/clk`` at 352 ps at SS
against 280 to 292 ps for its sum registers. The leaf gates (ICGx2) were 22 ps
slower than the BUFx16f leaves they replaced (median 304.7 against 282.6 ps).

Second variant. An ICGx8DC matches the leaf buffer's delay, but its clock
input is 5.9 fF against 2.3, and the level-5 nets that drive the leaves grew
to 195 fF and 78 ps (``clkbuf_5_7__f_clk``, 35 loads). One BUFx24 leaf per
table pair carried both SRAMs and all 64 capture registers; the estimate put
58 ps of wire between it and the SRAM pins.

Third and fourth variants. ICGx5 keeps the 2.2 fF input and costs 12 ps over
a leaf buffer. Each SRAM now gets its own BUFx16f leaf on the parent net of
its capture leaf, carrying its clock pin and up to 24 of the nearest
registers that capture its read data (the pair's sum and forward read
registers, so the accumulate loop launches and captures on one net). The
buffer is placed at the load-weighted centre, the SRAM pin counting forty.
Without the limit and the weighting, the registers at the far end of the
channel arrived 50 ps after the SRAM (skew 76.0 ps on the run 05 placement).

.. list-table:: Clock at SS, mode func_w, estimated parasitics
   :header-rows: 1

   * - Variant
     - Port to root
     - Tree
     - Insertion
     - Skew
     - Latest sink
   * - 1, placement 01
     - 98.8 ps
     - 253.4 ps
     - 349.8 ps
     - 91.8 ps
     - ``u_pair_0.u_sram_a.u_macro/clk``
   * - 2, placement 01
     - 98.8 ps
     - 250.7 ps
     - 349.5 ps
     - 88.5 ps
     - ``u_gain.stage10_ys[3]_reg/CLK``
   * - 3, placement 01
     - 98.8 ps
     - 234.7 ps
     - 333.5 ps
     - 67.0 ps
     - ``u_pair_0.forward_read_data[11]_reg/CLK``
   * - 3, placement 05
     - 98.2 ps
     - 241.9 ps
     - 340.1 ps
     - 76.0 ps
     - ``u_pair_0.forward_read_data[13]_reg/CLK``
   * - 4, placement 05
     - 98.2 ps
     - 207.5 ps
     - 305.7 ps
     - 41.6 ps
     - ``u_update.u_scatter.shadow_delta[41]_reg/CLK``

Limits: 130 ps port to root, 250 ps tree, 380 ps insertion, 80 ps skew. With
variant 4 the largest offset between an SRAM clock and a sum register of its
pair is 11 to 26 ps at SS. After setup and hold repair at SS and FF the stage ends
at +8.2 ps setup (SS) and +6.3 ps hold (FF) on the flow SDC, with 1,494 hold
buffers and SLVT at 2.5% of 75,861 cells, in 13 minutes.

The clock report was seen to fail on the placed database without a tree
(insertion 12,416 ps) and on a copy of the variant 4 tree whose level-5
buffer ``clkbuf_5_28__f_clk`` was swapped to BUFx2 (tree 266.9 ps, skew
102.0 ps).

Not checked here: routed and extracted parasitics, which come with the
routing runs, and the shift mode, which the report does not cover.
