Baseline placement without timing repair
========================================

Commit 972a4a7 built through detailed placement with ideal clocks and no
timing repair. Synthesis used the stock ABC speed script, one ABC run for each
top-level unit, with LVT and RVT at SS.

The worst paths are all in ``u_gain``::

  u_gain.u_complex_multiplier.stage15_high_low[1][5]_reg -> product_i[18]_reg  -95.6 (VIOLATED)
  u_pair_2.forward_read_data[7]_reg -> u_gain.u_bilinear_interpolator.stage13_i_middle[2][16]_reg  -91.7 (VIOLATED)

The multiplier path runs through 24 cells, XNOR and XOR partial sums followed
by a chain of AO21, AO221 and MAJ cells that ripples the 33-bit assembly of
stage 16. The same netlist timed with no wire load already missed by 61.6 ps,
so two thirds of the miss comes from mapping, not from placement. ABC's speed
script does not take ``-D`` (``&nf`` with no delay target), and each unit is
one ABC run, so every adder in ``u_gain`` is relaxed toward the unit's slowest
path.

The next run maps to a delay target with the arithmetic blocks in ABC runs of
their own, adds setup repair after global and after detailed placement, and
stitches the scan chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 75,869 (14,329 um2)
   * - WNS, zero wire load (netlist)
     - -61.6 ps
   * - WNS / TNS at SS, detailed placement
     - -95.6 ps / -7,903 ps
   * - hold WNS at FF, ideal clocks
     - -14.0 ps
   * - placed cells, utilization
     - 78,545, 56.3%
   * - accumulate loop (``u_pair_0``)
     - +248.7 ps

Not checked: the placer's final overflow was not kept (0.10 is its stop
target). The scan inputs were still tied low.
