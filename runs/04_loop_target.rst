Table pairs mapped to the accumulate loop's budget
===================================================

The four table pair units are now mapped before the rest, to 420 ps with LVT
and SLVT, and ``optimize_mirroring`` follows the last legalization. ABC
reports 416 ps for each pair (``Delay = 416.25 ps``). A pair grew from 918 to
995 cells.

The accumulate loop now has 161 to 204 ps, and its logic takes 439 ps of the
507 ps budget::

  u_pair_2.u_sram_b.u_macro/rd_out[0] (fakeram7_256x32)   239.8   239.8
  ... AO22, AO21, AND2, MAJ, AO21 (SLVT), AND3, OR3, AO21, XNOR2 (SLVT) ...
  _118217_/Y (INVx2_ASAP7_75t_SL), fanout 16, the saturation select
  u_pair_2.sum[6]_reg/D                                           678.6
                                                          161.4   slack (MET)

After detailed placement every endpoint meets with ideal clocks, and repair
stopped at zero, with the nine worst endpoints within 0.4 ps::

  u_align.u_correlator.g_lag[7].g_shared.u_lag.sum[17]_reg/D  854.10  854.07  0.02 (MET)
  u_gain.u_bilinear_interpolator.stage13_q_middle[1][17]_reg/D  847.01  846.97  0.04 (MET)

A wall of paths at zero slack leaves the clock tree stage to repair every skew
it adds, so the next run repairs to a margin.

``make ci-flow`` from an empty build folder took 7 min 49 s at 6 threads
(synthesis about 2 min, global placement with stitching about 5 min), and
passed the flow checks and ``check_floorplan.py``. The same chains came out of
both builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - synthesized cells
     - 71,873
     - 72,181
   * - WNS / TNS at SS, detailed placement
     - -4.7 / -41.8 ps
     - +0.0 / 0 ps
   * - accumulate loop, worst pair
     - +66.6 ps
     - +161.4 ps
   * - placed cells, utilization
     - 73,231, 55.5%
     - 73,523, 55.5%
   * - SLVT share
     - 0.4%
     - 0.4%

Not checked: hold, which the clock tree stage repairs (-10.0 ps at FF with
ideal clocks). The SRAM figures rest on the macro's typical view with a 10%
derate, so the loop slack is an estimate.
