Scan chains inside clock domains
================================

Same netlist as run 02. Each chain now holds the flops of one clock net only:
14 chains on ``clk``, 8 on ``u_align.align_clock``, 6 on the update engine's
gate, 3 on ``u_config.register_clock`` and 1 on ``u_capture.capture_clock``
(59 flops). The longest chain has 267 flops, and there is no lockup.

Setup repair after detailed placement reached +0.025 ps, yet the stage ended
at -4.7 ps. The second legalization, which places the repair's buffers, undid
the mirroring of the first::

  [INFO DPL-0020] Mirrored 20698 instances
  [INFO DPL-0023] HPWL delta               -1.5 %
  ...
  original HPWL          281249.1 u
  legalized HPWL         285591.8 u

The accumulate loop of the table pairs has only +66.6 ps, against +248.7 in
run 01::

  u_pair_3.u_sram_a.u_macro/rd_out[1] (fakeram7_256x32)   239.8   239.8
  ... 11 RVT cells and one buffer ...
  u_pair_3.sum[14]_reg/D                                          781.4
                                                           66.6   slack (MET)

Its logic takes 541 ps against the 507 ps that the clock tree budget leaves
after the SRAM read. ABC starts the path at zero where the SRAM has already
spent 240 ps, so at 680 ps it recovered area on the loop and chose RVT.

Fixes for the next run: the table pair units are mapped first to 420 ps
(507 ps divided by the derate, less 60 ps for wires) with LVT and SLVT, and
``optimize_mirroring`` runs again after the last legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS / TNS at SS, after ``repair_timing`` (global placement)
     - -59.3 / -223 ps
     - +0.0 / 0 ps
   * - WNS / TNS at SS, detailed placement
     - -58.7 / -266 ps
     - -4.7 / -41.8 ps
   * - accumulate loop, worst pair
     -
     - +66.6 ps
   * - scan chains
     - 32, longest 246, 4 lockups
     - 32, longest 267, no lockup, 20,312 um

Not checked: hold, which the clock tree stage repairs.
