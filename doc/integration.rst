Integration notes
=================

``taranaki_dpd`` is one flat hard block, and the transceiver top places two
copies of it, one for each transmit chain. These notes give what you need to
place, feed, clock, constrain and test each copy. The ports, packets and
registers are in the interface specification, and the function in the
specification. Every figure names the run that made it. Most figures come
from run 19, the first build that passed sign-off. Release 1.0 is the build
of run 20, the same flow from an empty build folder, which passed sign-off
too and matches run 19 within 1.3 ps of slack and 1.2 ps of insertion and
skew. Release 1.1 is the ECO built and signed off in run 28, on that run's
rebuild of release 1.0. It keeps the outline, pins, clock tree and power
grid, and changes the port timing, the credit count and the hold margin
below, which name run 28. Release 1.2, a power recovery ECO of release 1.1
with the same function, ports, pins, clock tree and placement, was built in
run 32, and section Release 1.2 gives what changes for the top. Release 1.4,
a functional ECO of release 1.1 that shows the block's state in STATUS and
the START check at the specified edges, is the release to integrate, and
section Release 1.4 gives its figures. Where a figure comes from another
run, the text says which run and why.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 202.176 x 137.160 um (27,730 um2)
     - final database, run 19
   * - core
     - 197.856 x 132.840 um, 2.16 um inside the die on every side
     - final database, run 19
   * - signal pins
     - 0.3 um long, on the die edge, at least 6 routing tracks apart
     - LEF abstract, run 19
   * - supply pins
     - 9 ``VDD`` and 10 ``VSS`` stripes on M9
     - LEF abstract, run 19

The signal pins sit on four edges. Positions are pin centres, measured from the
lower left corner of the die in the LEF abstract of run 19.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - M4
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready``, ``rsp_axis_tready``,
       ``rsp_axis_tdata[15:0]``, ``rsp_axis_tvalid``, ``rsp_axis_tlast``
     - y = 109.8 to 125.4 um
   * - east
     - M4
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``et_code[7:0]``,
       ``et_valid``
     - y = 111.7 to 123.5 um
   * - south
     - M5
     - ``fb_tdata[27:0]``, ``fb_tvalid``
     - x = 78.7 to 86.7 um
   * - north
     - M5
     - ``clk_n``, ``clk_shift``, ``clk_w``, ``mode_sel``, ``rst_n``,
       ``scan_en``, ``test_mode``
     - x = 100.3 to 102.0 um
   * - north
     - M5
     - ``scan_in[31:0]``, ``scan_out[31:0]``, each ``scan_out[k]`` next to its
       ``scan_in[k]``
     - x = 5.1 to 197.1 um

Keep-outs
~~~~~~~~~

The abstract obstructs M1 to M9 over the whole die, so the top places no cell
inside the outline and routes nothing across the block below the Pad layer.
Reach each signal pin from outside the outline on its own layer, M4 on the west
and east edges and M5 on the north and south edges. The Pad layer over the
block is free for the top's power straps.

Power connection
~~~~~~~~~~~~~~~~

The supply pins are stripes on M9 that run north to south from y = 2.15 to
135.01 um. They are 1.6 um wide, ``VDD`` and ``VSS`` alternate, and each net
repeats every 21.6 um (``VSS`` from x = 3.36 um, ``VDD`` from x = 6.96 um, left
edges). Feed them from horizontal straps on the Pad layer with V9 vias onto
every stripe that a strap crosses. A strap anywhere between y = 2.2 and
135.0 um crosses all 19 stripes, in any orientation of the block. Feed every
stripe, because the block's IR drop figure assumes an ideal supply at each of
them.

Placing two copies
~~~~~~~~~~~~~~~~~~

A copy can be placed as drawn (R0), mirrored about its vertical axis (MY) or
mirrored about its horizontal axis (MX). Mirroring keeps every pin on its
layer, and the timing models, SDCs and IR figure hold in every orientation. The
abstract declares no ``SYMMETRY``, so set each copy's orientation explicitly in
the top's floorplan.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Orientations
     - Result
   * - stacked north and south
     - lower copy R0, upper copy MX
     - Both copies keep their inputs on the west and outputs on the east. The
       clock and mode pins of the two copies face each other across the
       channel between them, so one clock spine can feed both with equal
       branches. The data pins of both lie within 28 um of that channel, and
       the ``fb_`` pins face outwards.
   * - side by side east and west
     - west copy R0, east copy MY
     - Both output edges face the channel between the copies, and the inputs
       are on the outer edges.
   * - side by side, one orientation
     - both R0
     - The west copy's outputs and the east copy's inputs share the channel
       between them.

Clocks
------

``clk_w`` and ``clk_n`` come from the transmit PLL and ``clk_shift`` from the
test controller. The block holds its own glitch-free muxes, so the top
delivers the three clocks to the north edge without muxing them.

Each clock port drives one ``BUFx8_ASAP7_75t_SL`` input, about 1.0 fF with its
wire. The mode SDCs drive every input, the clock ports included, from a
``BUFx2_ASAP7_75t_R``, and the block is timed with the edge that this driver
gives. Deliver each clock with a transition (10% to 90%) no slower than the
table's. The figures are those of the rising edge at ``clk_w`` on the final
database of run 19, with its extracted parasitics and the mode W SDC, one
corner at a time. ``clk_w`` is the slowest of the three clock ports by up to
0.5 ps. A slower edge adds to the insertion delay and to the slew at the
registers. In run 19 the worst register clock pin reads 47.1 ps at TT, 2.9 ps
inside the 50 ps design target.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock port load
     - Transition at the clock port
   * - SS
     - 0.90 to 1.10 fF
     - 14.2 ps
   * - TT
     - 0.97 to 1.16 fF
     - 9.5 ps
   * - FF
     - 1.07 to 1.26 fF
     - 7.0 ps

The port budgets below count from the mean clock arrival at the block's
registers. Balance the top's clock to that arrival. The largest insertion and
the skew are for the top's clock budget. Modes W and N come from the clock
report of run 19 (``make clock-report``, extracted parasitics) and the mean
arrivals from the sign-off run of run 19. The clock report covers the
functional modes only, so mode ``shift`` has its mean arrival alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port to tree root
     - Largest insertion
     - Mean arrival
     - Skew
   * - ``func_w``
     - SS
     - 98.0 ps
     - 302.0 ps
     - 253.7 ps
     - 43.6 ps
   * - ``func_w``
     - TT
     - 75.9 ps
     - 241.8 ps
     - 199.9 ps
     - 38.9 ps
   * - ``func_w``
     - FF
     - 63.9 ps
     - 212.5 ps
     - 172.1 ps
     - 38.5 ps
   * - ``func_n``
     - SS
     - 87.5 ps
     - 291.5 ps
     - 244.1 ps
     - 43.6 ps
   * - ``func_n``
     - TT
     - 66.3 ps
     - 232.2 ps
     - 191.1 ps
     - 38.9 ps
   * - ``func_n``
     - FF
     - 54.8 ps
     - 203.3 ps
     - 163.8 ps
     - 38.5 ps
   * - ``shift``
     - SS
     -
     -
     - 229.3 ps
     -
   * - ``shift``
     - TT
     -
     -
     - 181.2 ps
     -
   * - ``shift``
     - FF
     -
     -
     - 156.4 ps
     -

The mux enables are not reset, so that a reset never cuts a clock phase
short. Each enable settles only on edges of its own source. You must
therefore run all three clocks while ``rst_n`` is held low at power-up, for at
least four cycles of each (25 ns is enough), and keep ``clk_w`` and ``clk_n``
running through every reset and every switchover. A source that stops while
its enable is set stops ``clk_core``.

Port timing
-----------

The budgets assume a ``BUFx2_ASAP7_75t_R`` driver at each input and 5 fF on
each output, and they count from the mean clock arrival above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode W
     - Mode N
     - Mode ``shift``
   * - ``s_axis_*`` inputs, ``rsp_axis_tready``
     - input 407 ps
     - input 611 ps
     - input 2250 ps
   * - ``fb_*``
     - input 362 ps
     - input 543 ps
     - input 2000 ps
   * - ``m_axis_*``, ``et_*``, ``s_axis_tready``, ``rsp_axis`` outputs
     - output 452 ps
     - output 679 ps
     - output 2500 ps
   * - ``scan_in``
     - cut
     - cut
     - input 2000 ps
   * - ``scan_en``
     - held at 0
     - held at 0
     - input 2000 ps
   * - ``scan_out``
     - low (gated by ``test_mode``)
     - low (gated by ``test_mode``)
     - output 2000 ps

``test_mode`` is held at 0 in modes W and N and at 1 in mode ``shift``.
``mode_sel`` and ``rst_n`` are asynchronous and are bounded inside the block
only. The minimum delays are 0 at every port.

The budgets are the same in both releases. In release 1.0 the input ports
``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``rsp_axis_tready``
and ``fb_tvalid`` meet logic before their first register, and the path from
``s_axis_tuser`` to the credit counter is the worst in mode W. In release
1.1 each functional input meets only buffers before its first register,
except ``s_axis_tvalid`` into the input valid register and
``rsp_axis_tready`` into the response port register and the FIFO read
(interface specification, section Ports). On the final databases of run 28
the input register check fails on release 1.0 (5 of 65 ports) and passes on
release 1.1 (65 of 65).

The worst paths from the functional inputs in mode W, as ``make
port-timing`` reads them on run 28's final databases with extracted
parasitics (OpenROAD's timer, which read the release 1.0 port path 3.8 ps
more optimistic than sign-off's +8.0 ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0
     - Release 1.1
   * - setup at SS
     - +11.8 ps, ``s_axis_tuser`` to ``u_config.credit[4]_reg``
     - +28.4 ps, ``rsp_axis_tready`` to the response port register
       (``rsp_axis_tdata[5]_reg``)
   * - hold at FF
     - +21.8 ps, ``s_axis_tdata[7]`` to the input register
     - +14.4 ps, ``rsp_axis_tready`` to ``rsp_axis_tvalid_reg``

The top sees the response credits only through ``s_axis_tready``. In
release 1.1 the block counts them from registers: the counter loses 3 one
edge after the input register holds a packet's last beat, gains 1 one edge
after a store read and gains 2 for a one-word answer, and ``s_axis_tready``
stays high while 6 or more credits are left and rises again at 3 or more
when it is low. The response FIFO holds 20 words, a store of 19 and the port
register. With the host taking every response word, four read packets back
to back leave ``s_axis_tready`` high, as in release 1.0. With
``rsp_axis_tready`` held low, six reads are accepted before it falls, one
more than in release 1.0, and 18 words are then owed (interface
specification, section Response FIFO and back-pressure).

Hold margin
~~~~~~~~~~~

Flat timing at the top reads hold inside a copy a few picoseconds worse than
the block alone, because the clock ports see the top's edge and the
parasitics across the boundary differ. The block therefore leaves at least
10 ps of hold slack at FF in every mode at sign-off, held as a sign-off goal.
You can count on that 10 ps inside each copy. Run 28, the release run of
release 1.1, leaves +11.9 ps in every mode in release 1.0 of that build and
+11.4 ps in release 1.1. Run 15 left 3.2 ps and missed the goal, and so did
run 23, a rebuild of release 1.0 from the sorted netlist, with 9.6 ps,
before the timing ECO repaired hold to 18 ps instead of 15. The figures come
from the sign-off timing of each run, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Hold slack at FF
     - Target
     - Release 1.1, run 28
     - Release 1.0, run 28
     - Run 15
   * - inside the block, ``func_w``
     - at least 10 ps
     - +11.4 ps
     - +11.9 ps
     - +3.2 ps, target missed
   * - inside the block, ``func_n``
     - at least 10 ps
     - +11.4 ps
     - +11.9 ps
     - +3.2 ps, target missed
   * - inside the block, ``shift``
     - at least 10 ps
     - +11.4 ps
     - +11.9 ps
     - +3.2 ps, target missed
   * - output ports, every mode
     - no negative slack
     - not read
     - not read
     - +45.7 ps (and run 19)

Power and IR drop
-----------------

The power of each functional mode comes from the bench's own traffic. The
sign-off run reports mode W on the bench run ``workload``, a table load and an
OFDM stream at one sample a cycle with one adaptation block. Mode N was
measured with ``scripts/power_mode.py`` on the bench run ``mode_n``, the same
kind of stream on ``clk_n`` at its period of 1356.3368 ps with gaps and
register reads between samples, and mode W again with the same script so that
the two compare. Both were measured on run 19's final netlist and layout. The
script runs each case on the final netlist without cell delays, writes the
toggle count of every cell pin as SAIF, and reports power in OpenROAD at TT
(0.7 V, 25 C) with the extracted parasitics and the mode's SDC. Glitch power
is therefore left out.

The SRAMs have a typical view only, so their share is an estimate. It is the
sum of the power that their Liberty gives for the simulated activity and the
power that the specification states for them (1.8 mW for each 256x32 and
3.0 mW for each 256x64 macro, 23.4 mW for the eleven). The sign-off adds the
two, and the table does the same, with the stated power unchanged in mode N.
Two copies draw twice these figures.

The script's mode W total is within 0.2 mW of the sign-off figure. Outside the
SRAMs, mode N draws 12.3 mW against 27.5 mW in mode W, less than the ratio of
the clocks, because its case also carries fewer samples a cycle (2,092 samples
in 5,343 cycles, against 4,717 in 7,921 for ``workload``).

.. list-table:: Power of one copy at TT, run 19
   :header-rows: 1

   * - Group
     - Mode W, sign-off
     - Mode W, own script
     - Mode N, own script
   * - clock tree and clock muxes
     - 6.73 mW
     - 6.72 mW
     - 3.88 mW
   * - registers
     - 9.98 mW
     - 9.96 mW
     - 4.39 mW
   * - logic
     - 10.79 mW
     - 10.78 mW
     - 3.99 mW
   * - SRAMs from their Liberty (estimate)
     - 34.25 mW
     - 34.15 mW
     - 23.22 mW
   * - SRAMs, stated power (estimate)
     - 23.40 mW
     - 23.40 mW
     - 23.40 mW
   * - total
     - 85.1 mW
     - 85.0 mW
     - 58.9 mW

The static IR drop is the block's own, in mode W, from an ideal supply at each
M9 stripe and with the SRAMs at their stated power. The drop of the top's grid
up to the stripes adds to it, so budget the top's grid for the transceiver's
supply tolerance less the block's figure. The block's own limit is 3% a rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static IR drop
     - Source
   * - ``VDD``
     - 1.57% (11.0 mV)
     - sign-off, run 19
   * - ``VSS``
     - 1.40% (9.8 mV)
     - sign-off, run 19

Reset and switchover
--------------------

``rst_n`` is asynchronous and active low. Hold it low for at least three
``clk_core`` cycles with the clocks running. ``s_axis_tready`` rises at the
third rising edge after ``rst_n`` rises, responses owed before the reset are
dropped, and the gain tables keep their contents (interface specification,
"Reset and switchover at the ports").

``mode_sel`` is asynchronous. Hold it for at least 64 cycles of the slower
clock between changes and keep it still from 8 cycles before ``rst_n`` rises.
While ``rst_n`` is low the block follows ``mode_sel``, so it comes out of reset
on the clock that ``mode_sel`` names.

When ``mode_sel`` changes in operation, the block drops ``s_axis_tready`` at the
second edge after it samples the change, drains every accepted slot at the
fixed latency of 17 cycles, and switches ``clk_core`` only once the host has
taken the last response word. Keep ``rsp_axis_tready`` high during a switch,
since the drain waits on it: while you hold it low, the mode change and the
input wait. ``m_axis_tvalid`` and ``et_valid`` are not forced
low, no response word is offered while ``clk_core`` is stopped, and
``s_axis_tready`` rises 32 ``clk_core`` edges after the select changes. The
upstream must hold its samples for the whole window.

The switchover simulation of run 19 (``make switchover-final``) ran three
switches on the final netlist under a full stream, with a capture abandoned by
the first switch and a response in flight during the second drain. Every
record matched the reference model, every sample left at a latency of 17
cycles, and no ``clk_core`` phase was shorter than 452.112 ps (high and low,
9,468 phases, no glitch).

.. list-table::
   :header-rows: 1

   * - Switch
     - Drain, edges of the old clock from the ``mode_sel`` change
     - ``clk_core`` stopped
     - Window, ``clk_core`` edges to ``s_axis_tready`` high
   * - W to N
     - 21
     - 2938.7 ps
     - 32 (1 of ``clk_w``, 31 of ``clk_n``)
   * - N to W
     - 21
     - 2260.6 ps
     - 32 (31 of ``clk_w``, 1 of ``clk_n``)
   * - W to N, one sample accepted at the edge that drops ``s_axis_tready``
     - 21
     - 2486.6 ps
     - 32 (1 of ``clk_w``, 31 of ``clk_n``)

Table loading
-------------

The gain tables power up unknown and are not cleared by reset. Write all 1024
cells before the first sample that matters, and again after any reset that
may have hit an adaptation block. Each packet reserves three response words
until its response is pushed, so writes cannot run at one beat a cycle. With
the host taking every response word, a full load takes about 2,880 cycles in
release 1.1 and took about 3,080 in release 1.0 (reference model, back-to-back
``TABLE_WRITE`` packets, first beat to last response word).

Test
----

In mode ``shift`` the tester holds ``test_mode`` high for the whole test, which
selects ``clk_shift`` for every flop. ``scan_en`` high shifts the 32 chains from
``scan_in[k]`` to ``scan_out[k]`` on ``clk_shift``, and ``scan_en`` low captures.
In the functional modes both are held low. The chains are stitched by location
and hold at most 400 flops each. The scan flops have an inverted output, so a
chain inverts when it has an odd number of flops. The chain report lists each
chain's flops in order.

The scan shift simulation of run 19 (``make scan-shift-final``) traced every
chain on the final netlist and shifted a pattern through it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
   * - chains
     - 32
   * - scan flops
     - 7,832
   * - longest chain
     - 266 flops
   * - chains shifted with their reported length and inversion
     - 32 of 32
   * - scan selects on ``scan_en`` or a buffer of it
     - 7,832 of 7,832
   * - cells on the chain paths
     - 3,259 buffers, no inverter

No ATPG pattern set and no fault coverage figure are part of this release.
The chains were shifted in simulation, and no capture from a scan pattern has
been simulated or graded.

Estimates and checks not run
----------------------------

These figures are estimates:

- Every timing path through an SRAM, including the accumulate loop, because
  the SRAMs have one typical view that serves SS, TT and FF with a 10% derate.
- The SRAMs' share of power and of IR drop, from the same view and the stated
  power.
- Power as a whole, because the activity comes from simulation without cell
  delays.

These checks were not run for this release:

- ATPG and fault grading.
- IR drop in mode N and any dynamic IR drop. The sign-off drop is static, in
  mode W.
- Power at SS or FF.
- Flat timing of two copies in a top.

Release 1.4
-----------

Release 1.4 is a functional ECO of release 1.1 and the release to integrate.
It changes STATUS and the answer to ``COMMAND.start`` (release notes,
section Release 1.4), and keeps release 1.1's outline, pins, abstract, clock
tree, power grid and placement of every cell that the change leaves. Its
figures from run 35:

.. list-table:: Release 1.4 against release 1.1, run 35
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.1 (run 32)
   * - power of one copy in mode W at TT, SRAMs at their stated power
       (sign-off)
     - 86.37 mW
     - 86.26 mW
   * - logic power in mode W (the SRAMs apart)
     - 28.72 mW
     - 28.60 mW
   * - setup inside the block at SS, mode W
     - +11.8 ps
     - +12.3 ps
   * - hold inside the block at FF, every mode
     - +11.5 ps
     - +11.4 ps
   * - setup from the inputs at SS, mode W (``make port-timing``)
     - +26.3 ps, ``rsp_axis_tready``
     - +28.4 ps
   * - hold from the inputs at FF, mode W
     - +14.5 ps, ``rsp_axis_tready``
     - +14.4 ps
   * - hold to the outputs at FF, mode W
     - +50.7 ps, ``m_axis_tdata[5]``
     - +50.7 ps
   * - insertion and skew at SS, modes W and N
     - 305.1 and 47.6 ps, 295.2 and 47.6 ps
     - 305.2 and 47.8 ps in mode W (run 28)
   * - static IR drop
     - 1.58%
     - 1.58%

Budget two copies at 172.7 mW in mode W at TT. Power in mode N was not
measured on release 1.4; release 1.1's 59.4 mW a copy (run 28) stands. The hand-off views and
timing models of release 1.4 are written by ``make status-checks`` into
``build/status/final/handoff/``, and the model check and the abstract check
against release 1.1's pins passed on them in run 35.

Release 1.2
-----------

Release 1.2 changes cell masters in place and removes buffers, so the
outline, the pins, the abstract, the clock ports' loads and the clock tree
stay as release 1.1 has them. What changes for the top is the power, the
timing models and the port paths.

Release 1.2 is not signed off: run 32 (``SIGNOFF OPEN``) left only its power
goal open, a goal of the release and not a limit of the block (release
notes, section Release 1.2). Its figures from run 32:

.. list-table:: Release 1.2 against release 1.1, run 32
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - power of one copy in mode W at TT, SRAMs at their stated power
       (sign-off)
     - 85.81 mW
     - 86.26 mW
   * - logic power in mode W (the SRAMs apart)
     - 28.15 mW
     - 28.60 mW
   * - power of one copy at TT on the bench's activity
       (``make power-eco-power-mode``), modes W and N
     - 85.66 and 59.25 mW
     - 59.4 mW in mode N (run 28)
   * - setup inside the block at SS, mode W
     - +9.8 ps
     - +12.3 ps
   * - hold inside the block at FF, every mode
     - +12.0 ps
     - +11.4 ps
   * - setup from the inputs at SS, mode W (``make port-timing``)
     - +26.2 ps, ``rsp_axis_tready``
     - +28.4 ps
   * - hold from the inputs at FF, mode W
     - +17.3 ps, ``rsp_axis_tready``
     - +14.4 ps
   * - hold to the outputs at FF, mode W
     - +49.1 ps, ``m_axis_tdata[5]``
     - +50.7 ps

Budget two copies at twice these figures: 171.6 mW in mode W and 118.5 mW
in mode N at TT, with the SRAMs' share an estimate from their typical view.
Release 1.2's timing models and SDCs are written by the own checks
(``make power-checks``) into ``build/power_eco/flow/handoff/``, each model
with one corner loaded, and the model check passed on them in run 32.

Hand-off views
--------------

``make handoff`` writes the views for the top into ``build/flow/handoff/``,
and the finish stage writes the GDS.

.. list-table::
   :header-rows: 1

   * - View
     - Path under ``build/``
   * - LEF abstract, pins and obstructions on M1 to M9
     - ``flow/handoff/taranaki_dpd.lef``
   * - final netlist
     - ``flow/handoff/taranaki_dpd.v``
   * - extracted parasitics, one SPEF for every corner
     - ``flow/handoff/taranaki_dpd.spef``
   * - SDC of mode W, as timed on the built tree
     - ``flow/handoff/taranaki_dpd_func_w.sdc``
   * - SDC of mode N, as timed on the built tree
     - ``flow/handoff/taranaki_dpd_func_n.sdc``
   * - SDC of mode ``shift``, as timed on the built tree
     - ``flow/handoff/taranaki_dpd_shift.sdc``
   * - Liberty timing model, mode W, SS and FF
     - ``flow/handoff/taranaki_dpd_func_w_ss.lib``,
       ``flow/handoff/taranaki_dpd_func_w_ff.lib``
   * - Liberty timing model, mode N, SS and FF
     - ``flow/handoff/taranaki_dpd_func_n_ss.lib``,
       ``flow/handoff/taranaki_dpd_func_n_ff.lib``
   * - early Liberty timing model, mode W, SS and FF
     - ``flow/handoff/taranaki_dpd_func_w_ss_early.lib``,
       ``flow/handoff/taranaki_dpd_func_w_ff_early.lib``
   * - early Liberty timing model, mode N, SS and FF
     - ``flow/handoff/taranaki_dpd_func_n_ss_early.lib``,
       ``flow/handoff/taranaki_dpd_func_n_ff_early.lib``
   * - GDS
     - ``flow/final.gds``
   * - scan chain report
     - ``flow/reports/scan_chains.rpt``

Each timing model is written with one corner loaded and without port
drivers, so add your own driver at each input. The arcs are referenced to
``clk_w`` in mode W and ``clk_n`` in mode N, since ``clk_core`` is a
combinational copy of the selected source. Each SDC is written with resolved
values and names no file of the build machine.

Each mode and corner has a late and an early model. Both hold the same arcs
and tables, except that each clock-to-output table follows the output's
latest path in the late model and its earliest path in the early one. Read
the late model for setup and the early one for hold at each corner, as in
this mode W example for sta::

   read_liberty -corner ss -max taranaki_dpd_func_w_ss.lib
   read_liberty -corner ss -min taranaki_dpd_func_w_ss_early.lib
   read_liberty -corner ff -max taranaki_dpd_func_w_ff.lib
   read_liberty -corner ff -min taranaki_dpd_func_w_ff_early.lib

If you read both files without ``-min`` and ``-max``, sta keeps only the last
one read for both analyses, so setup across the boundary reads the early
tables. ``define_scene`` takes the same pair through ``-liberty_max`` and
``-liberty_min``. Time the top with propagated clocks. With ideal clocks, sta
takes the block's insertion delay out of every clock-to-output arc.

Each ``scan_out[k]`` leaves the block through an AND gate with
``test_mode`` and then a BUFx2 port buffer, so the port is low in the
functional modes, as the RTL ties it, and carries no arc in their models.
The gate is added at scan stitching and the buffer in a stage between global
and detailed routing (from run 19 on). In run 15 the port was the chain's
last flop, buffered, and carried unreset state after reset. In run 17 the
gate drove the port with no buffer, which the sign-off electrical check does
not accept.

Timing model check
~~~~~~~~~~~~~~~~~~

``make model-check`` compares each timing model (``func_w`` and ``func_n``,
at SS and FF) with the block's own netlist and SPEF, timed in sta under the
same mode SDC with one corner loaded and no port drivers. For every input it
compares the setup and hold requirement at the port, relative to the clock
port, in the late and the early model. For every output it compares the late
model's clock-to-output with the latest arrival after the launching edge, and
the early model's with the earliest. Output tables are read at the SDC's 5 fF plus the model pin's
capacitance, as your timer reads them. The check fails on any difference
over 3 ps, on a port or arc present on one side only, and on a file that
cannot be read.

The setup and hold arcs are scalars, so they carry no interpolation error,
and the 3 ps covers the routed port net. ``write_timing_model`` ignores
``set_timing_derate``, so the flow annotates every delay arc with its derated
delay before writing, after checking that the annotated block times as the
derated one. The writer's clock-to-output tables count the 5 fF port load
twice, so the flow takes the driver's delay over that load out of each table
once. The tables are therefore exact at 5 fF and follow the writer's driver
slope at other loads. The flow then moves each table of the early model by
the difference between the earliest and the latest arrival at 5 fF, so the
early tables share that slope and the output transitions of the latest path. The check compares numbers from the same timer on both
sides, so it finds a model that drops or shifts timing, not an error of the
timer itself.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst difference, setup
     - Worst difference, hold
     - Worst difference, clock-to-output
     - Worst difference, early clock-to-output
     - Earliest less latest arrival, widest
   * - ``func_w`` SS
     - 0.00 ps (130 arcs)
     - 0.00 ps (130 arcs)
     - 0.00 ps (122 arcs)
     - 0.00 ps (122 arcs)
     - 71.3 ps
   * - ``func_w`` FF
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 41.1 ps
   * - ``func_n`` SS
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 69.4 ps
   * - ``func_n`` FF
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 39.5 ps

The table is from run 19's hand-off views and database (``MODEL CHECK
PASS``). The early models' setup and hold arcs match the netlist as the late
ones do. The widest spread between earliest and latest arrival is at
``rsp_axis_tvalid`` in every mode and corner, and the early model carries it.

On run 15's layout the models as then written were optimistic by 11 to 34 ps
(setup 28.9 ps, hold 19.4 ps and clock-to-output 9.7 ps at SS in ``func_w``),
from the dropped derates and the doubled load. The check was seen to fail on
a model whose ``s_axis_tvalid`` setup table had been moved by 10 ps. On run
17's database it fails on an early model whose ``rsp_axis_tvalid`` fall table
was raised by 10 ps, and on a copy of the late model in place of the early
one (122 of 122 arcs over 3 ps, worst 71.46 ps). These failure tests were not
repeated on run 19, whose models come from the same hand-off and check
scripts.

The models do not carry these, so take them from the SDCs and these notes:

- ``mode_sel`` and ``rst_n`` are bounded by a 452 ps maximum delay with hold
  cut. The model's setup arcs from them do not represent that bound.
- ``scan_en``, ``test_mode`` and ``scan_in`` have no arcs in the functional
  modes, where case analysis holds the first two at 0.
- The early model's clock-to-output tables are exact at 5 fF only. Away from
  it they follow the latest path's driver slope and output transitions.
- The setup and hold arcs are scalars at a 0 ps input slew, so your drive
  strength into the block is not reflected.
