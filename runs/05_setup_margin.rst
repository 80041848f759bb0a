Setup repair to a 20 ps margin
==============================

Same netlist and global placement as run 04. Both setup repairs, after global
placement and after detailed placement, now run with ``-setup_margin 20``,
about the local skew that the clock tree will add between neighbouring
registers. Only the repair and detailed placement stages ran again (5 min).

Repair after global placement::

  [INFO RSZ-0045] Inserted 185 buffers, 2 to split loads.
  [INFO RSZ-0051] Resized 762 instances: 50 up, 0 up match, 0 down, 712 VT
  [INFO RSZ-0049] Cloned 4 instances.

Worst endpoints after detailed placement::

  u_gain.u_complex_multiplier.stage15_high_low[1][14]_reg/D  848.73  828.71  20.01 (MET)
  u_gain.u_bilinear_interpolator.gain_i[10]_reg/D            840.05  819.92  20.13 (MET)

``check_floorplan.py`` passes on this database: 32 chains holding all 7,862
flops of clk_core, the longest 267, the netlist traced equal to
``reports/scan_chains.rpt``, SLVT 1.1% of 73,651 cells.

The chain check was seen to fail on a report in which chain 0 had taken 134
flops from chain 1::

  FAIL longest chain 401 flops (limit 400)
  FAIL chain 0: 401 flops listed, 401 in its header, limit 400
  FAIL netlist chains match the report (chain 0 traced 195 flops to scan_out[0]; chain 1 traced 260 flops to scan_out[1])
  floorplan checks: 3 failed

A report that ended a chain on ``u_reset_sync.first_stage_reg`` and dropped
its second stage failed the end, coverage and trace checks, a missing report
failed as unreadable, and a copy of the database with half the cells swapped
to SLVT failed at 44.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 04
     - Run 05
   * - WNS / TNS at SS, detailed placement
     - -95.6 / -7,903 ps
     - +0.0 / 0 ps
     - +20.0 / 0 ps
   * - hold WNS at FF, ideal clocks
     - -14.0 ps
     - -10.0 ps
     - -10.0 ps
   * - accumulate loop, worst pair
     - +248.7 ps
     - +161.4 ps
     - +161.4 ps
   * - placed cells, utilization
     - 78,545, 56.3%
     - 73,523, 55.5%
     - 73,651, 55.6%
   * - design area (macros included)
     - 15,340 um2
     - 14,598 um2
     - 14,610 um2
   * - SLVT share
     - 0%
     - 0.4%
     - 1.1%

Not checked: hold, the clock tree's real skew and routed parasitics, which
come in the clock tree stage. The scan chains were not simulated here.
