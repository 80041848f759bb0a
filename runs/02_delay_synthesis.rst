Delay-targeted synthesis, setup repair and first scan chains
=============================================================

Changes against run 01:

- ABC runs ``strash; dch; map -D 680; topo; buffer; upsize -D 680; dnsize -D
  680; stime -p``. The 680 ps target is the clk_w period less uncertainty,
  clock-to-output and setup, divided by the 5% derate, less 70 ps for wires.
- ``complex_multiplier``, ``bilinear_interpolator``, ``gradient``,
  ``scatter``, ``correlator_lag``, ``farrow_interpolator`` and ``square_root``
  keep their hierarchy through ABC and are flattened into their units after.
- ``repair_timing -setup`` after global placement (after ``repair_design``)
  and after detailed placement, both corners loaded, SLVT allowed only there.
- Scan chains are stitched after global placement along a Hilbert curve,
  domain after domain, cut into 32 equal chains, with a DLLx1 lockup where a
  chain entered another clock gate's domain (4 lockups).

The netlist alone now meets clk_w by 28.5 ps with no wire load (was -61.6),
with 71,873 cells. The RTL is that of f759587, in which the register file was
rewritten, so part of the drop in ``u_config`` (8,620 to 7,404 cells) is not
the mapping's. After detailed placement and repair every functional path is
within 4.7 ps, but four scan paths fail::

  u_update.u_block_control.fb_scale_snapshot[9]_reg/SI  850.92  909.62  -58.70 (VIOLATED)
  u_capture.feedback_even[7]_reg/SI                      851.62  909.00  -57.38 (VIOLATED)

  452.1  452.1   clock clk_w (fall edge)
  394.9  847.0   time given to startpoint
   56.8  903.8 v scan_lockup_1/Q (DLLx3_ASAP7_75t_SL)
  [WARNING STA-1010] No common period was found between clocks clk_shift and clk_w.

The D input of the lockup arrives at 111 ps, long before the latch opens, yet
the report gives the latch 395 ps of borrowed time. With clk_shift blocked at
the test mux by case analysis the same path has +230 ps, and under the mode W
constraints with scan_en left free it has +337 ps. OpenSTA mixes the clk_shift
launch into the clk_w latch because the two periods have no common multiple.
Repair spent its effort there and upsized the latches to DLLx3 SLVT.

Fix: each chain stays inside one clock gate's domain. The 32 chains are shared
among the five domains so that the longest is shortest (267 flops against
246), and no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - synthesized cells
     - 75,869
     - 71,873
   * - WNS / TNS at SS, global placement
     - -92.7 / -7,257 ps
     - -150.3 / -12,676 ps (before ``repair_design``)
   * - WNS / TNS at SS, detailed placement
     - -95.6 / -7,903 ps
     - -58.7 / -266 ps (functional -4.7)
   * - hold WNS at FF
     - -14.0 ps
     - -9.9 ps
   * - placed cells, utilization
     - 78,545, 56.3%
     - 73,231, 55.5%
   * - SLVT share
     - 0%
     - 0.4%
   * - scan chains
     - tied
     - 32, longest 246, 4 lockups, 20,309 um

Not checked: the accumulate loop (measured in run 03 on the same netlist).
The area column of runs.csv is taken from the utilization, as this run's
report was overwritten.
