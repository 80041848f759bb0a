SRAM leaf slew
==============

Variant 4 of run 10 met insertion and skew, but its SRAM leaves broke the
kit's 60 ps limit on clock-pin slew at TT. Measured on the run 10 tree at TT
in mode W, estimated parasitics, every pin over 45 ps lay on an SRAM leaf::

  worst clock pin slew 64.224586 at u_pair_0.forward_read_data[10]_reg/CLK
      24 clknet_sram_3
      24 clknet_sram_10
      12 clknet_sram_4
      11 clknet_sram_8

Each such leaf is one BUFx16f driving a 25 fF SRAM clock pin and 24
registers spread down the 42 um pair channel. Fix: the SRAM leaves use BUFx24
(``CLOCK_SRAM_BUFFER``) and take the 16 nearest capture registers
(``CLOCK_SRAM_REGISTERS``) instead of 24, the rest staying on their own
leaves.

.. list-table:: Mode W, estimated parasitics
   :header-rows: 1

   * - Figure
     - Run 10
     - This run
   * - worst clock-pin slew, TT
     - 64.2 ps
     - 54.9 ps
   * - insertion, skew at SS
     - 305.7 ps, 41.6 ps
     - 305.7 ps, 41.6 ps
   * - largest SRAM to sum register offset, SS
     - 25.5 ps
     - 26.5 ps
   * - setup WNS at SS, hold WNS at FF, flow SDC
     - +8.2 ps, +6.3 ps
     - +4.9 ps, +8.6 ps
   * - cells
     - 75,861
     - 75,970

The slew was read with ``get_property slew_max`` on every register clock pin
in a session at TT alone; it is not one of the project's scripted checks, and
sign-off's clock check judges it on the routed layout.
