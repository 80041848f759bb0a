Integration notes
=================

These notes are for the transceiver top that places two copies of
``taranaki_dpd``. The ports, packets and registers are in the interface
specification, and the function in the specification.

Clocks
------

``clk_w`` and ``clk_n`` come from the transmit PLL and ``clk_shift`` from the
test controller. The block holds its own glitch-free muxes, so the top
delivers the three clocks to the north edge without muxing them.

The mux enables are not reset, so that a reset never cuts a clock phase
short. Each enable settles only on edges of its own source. You must
therefore run all three clocks while ``rst_n`` is held low at power-up, for at
least four cycles of each (25 ns is enough), and keep ``clk_w`` and ``clk_n``
running through every reset and every switchover. A source that stops while
its enable is set stops ``clk_core``.

``mode_sel`` is asynchronous. Hold it for at least 64 cycles of the slower
clock between changes and keep it still from 8 cycles before ``rst_n`` rises.
During the switch the block drains its pipeline and needs the host to take
every response word, so keep ``rsp_axis_tready`` high.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pins. Balance the top's clock to the block's
measured insertion delay, which the sign-off run reports per mode. The
budgets assume a BUFx2 driver at each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode W
     - Mode N
   * - ``s_axis_*`` inputs, ``rsp_axis_tready``
     - input 407 ps
     - input 611 ps
   * - ``fb_*``
     - input 362 ps
     - input 543 ps
   * - ``m_axis_*``, ``et_*``, ``s_axis_tready``, ``rsp_axis`` outputs
     - output 452 ps
     - output 679 ps

Power and IR drop
-----------------

The block's supply pins are on M9. The block is flat and takes the whole IR
drop limit of 3% per rail for its own grid, fed at its M9 pins. The
transceiver's grid drop adds to it, so budget the top's grid with the
measured figure that the sign-off run gives.

Table loading
-------------

The gain tables power up unknown and are not cleared by reset. Write all 1024
cells before the first sample that matters, and again after any reset that
may have hit an adaptation block. A table write takes about three cycles at
full rate, because each packet reserves three response words until its
response is taken, so a full load takes about 3,100 cycles.

Test
----

In mode ``shift`` (``test_mode`` and ``scan_en`` high) the 32 chains run from
``scan_in[k]`` to ``scan_out[k]`` on ``clk_shift``. The chains are stitched by
location and hold at most 400 flops each. The scan flops have an inverted
output, so a chain inverts when it has an odd number of flops.

Hand-off views
--------------

``make handoff`` writes the views for the top into ``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``taranaki_dpd.lef``
     - abstract with pins and obstructions on M1 to M9
   * - ``taranaki_dpd_func_w_ss.lib``, ``_func_w_ff.lib``, ``_func_n_ss.lib``, ``_func_n_ff.lib``
     - timing models of the two functional modes at SS and FF
   * - ``taranaki_dpd_func_w.sdc``, ``taranaki_dpd_func_n.sdc``
     - the block's constraints in each mode, as timed on the built tree
   * - ``taranaki_dpd.v``, ``taranaki_dpd.spef``
     - final netlist and extracted parasitics

Each timing model is written with one corner loaded and without port
drivers, so add your own driver at each input. The arcs are referenced to
``clk_w`` in mode W and ``clk_n`` in mode N, since ``clk_core`` is a
combinational copy of the selected source. The models keep clock-to-output
arcs on ``scan_out``; cut ``scan_out`` in the functional modes at the top, as
the block's own SDCs do.
