Taranaki-DPD specification
==========================

Taranaki-DPD is an envelope-tracking digital predistorter for one transmit
chain of a 5G handset transceiver. Each cycle it takes one complex sample,
looks up a complex gain in a table addressed by the sample's amplitude and by
the envelope tracker's supply code, interpolates the gain bilinearly and
multiplies the sample by it. The predistorted sample goes east to the DAC, and
an 8-bit supply code goes to the envelope tracker a programmable number of
cycles ahead of its sample. In the background the block captures blocks of
forward samples and of feedback from the observation receiver, aligns the two
in time, and adapts the table by direct-learning LMS.

The block is one flat hard macro, ``taranaki_dpd``, in ASAP7, timed at SS
(0.63 V, 100 C). It runs at 1105.92 MHz in mode W and at 737.28 MHz in mode N,
and the transceiver places two copies. Ports, packets and registers are
specified in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells, run 15
   * - ``amplitude``
     - squares, scaled power, square root, shaping table interpolation, supply code
     - 6,917
   * - ``gain``
     - cell address and weights, bilinear interpolation, complex multiply, round
       and saturate, supply code offset
     - 19,222
   * - ``table_pair`` (four)
     - two 256x32 banks, forward read register, accumulate and bypass of the update
     - 995 each, 3,980 in all
   * - ``capture``
     - two 256x64 forward macros, one 256x64 feedback macro, start and restart rules
     - 573
   * - ``align``
     - feedback magnitude, amplitude-difference correlator of ``CORR_LAGS`` lags,
       four-tap Farrow interpolator, sign-LMS fractional delay
     - 21,856 at 8 lags
   * - ``update``
     - error, gradient, scatter to four cells, update and replay passes, swap
     - 12,258
   * - ``config``
     - packet decoder, register file, shaping table, response FIFO
     - 7,309
   * - ``switch_control``
     - clock mode synchronizer, drain and switch sequence
     - 52
   * - top level
     - clock muxes, reset synchronizer and glue
     - 29
   * - total
     -
     - 72,196

The counts are those of the synthesis of run 15, taken unit by unit before
ties and pass buffers are added. The synthesized netlist holds 73,037 cells,
and the final layout of run 15 holds 76,966 after scan, the clock tree, hold
repair and the ECO (taps, fill and macros aside). This measured size is the
block's planned size. No logic is added or removed to reach a cell count.

``CORR_LAGS`` is a parameter of the top (planned 16, accepted 8 to 32). It
moves the size more than any other choice, about 1,580 cells a lag in the
flow's synthesis. The block is built with 8 lags, the fewest that the plan
accepts, and the sizing record ("Sizing of the correlator") compares the
counts per unit at 16 and 8 lags. The correlator then accepts lags 1 to 6, so
``COARSE_DELAY`` must place the loop delay within that window.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``>>`` a logical shift of a non-negative
value, and ``sat16(v)`` clamps ``v`` to -32768..32767.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - forward sample ``x`` (I, Q)
     - signed 16-bit each
   * - feedback sample ``y`` (I, Q)
     - signed 14-bit each
   * - table cell ``G`` (I, Q)
     - signed 16-bit each, 14 fraction bits (16384 is a gain of 1.0)
   * - amplitude ``xa``
     - unsigned 14-bit, grid units with 8 fraction bits
   * - supply code ``c``
     - unsigned 8-bit
   * - supply coordinate ``ys``
     - unsigned 8-bit, grid units with 4 fraction bits
   * - ``FB_SCALE``
     - bits 15:0, unsigned feedback gain in 4.12 format (0 to 15.9998)

Forward path
------------

Stages
~~~~~~

A beat accepted on ``s_axis`` at clock edge *t* (``s_axis_tvalid`` and
``s_axis_tready`` both high at that edge) is loaded into the stage 0 register at
edge *t* and into the stage *k* register at edge *t + k*. Every beat occupies
one slot of the pipeline. A slot carries a sample (``s_axis_tuser`` = 0), a
configuration beat (``s_axis_tuser`` = 1), or nothing when no beat was accepted.
A configuration slot produces no output sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work done for a sample
     - Work done for a configuration slot
   * - 0
     - input port register
     - input port register
   * - 1, 2
     - squares ``I*I`` and ``Q*Q``
     - packet decoder register (stage 1)
   * - 3
     - scaled power ``r``
     -
   * - 4 to 7
     - square root, ``xa`` in stage 7
     -
   * - 8
     - shaping table entries ``T[i]``, ``T[i+1]``
     - register write or read
   * - 9
     - supply code ``c``
     -
   * - 10
     - ``ys``, cell, four bank addresses, corner weights; sample written to the
       forward capture
     - table address
   * - 11
     - table read (the SRAM samples its address at edge *t + 11*)
     - table read or write
   * - 12
     - read register of the four banks
     - table read data
   * - 13, 14
     - bilinear interpolation, gain ``G`` in stage 14
     - response pushed to the FIFO (stage 13)
   * - 15, 16
     - complex multiply
     -
   * - 17
     - round, saturate, output port register ``m_axis``
     -

The supply code leaves through the ``et_code`` port register at edge
*t + 17 - ET_OFFSET*, so it leads its sample by ``ET_OFFSET`` cycles (0 to 7).
The fixed latency from input port register to output port register is 17
cycles in both modes.

Amplitude and supply code
~~~~~~~~~~~~~~~~~~~~~~~~~

::

   p  = I*I + Q*Q                       (unsigned, at most 2^31)
   r  = (p >> 3) - (p >> 8)             (at most 260,046,848, 28 bits)
   xa = floor(sqrt(r))                  (0 to 16,125)
   i  = xa >> 8                         (0 to 62)
   f  = xa & 255
   c  = T[i] + (((T[i+1] - T[i]) * f + 128) >>> 8)

The factor 1/8 - 1/256 scales a full-scale sample (I = Q = -32768) to
``xa`` = 16,125, so the amplitude cell never exceeds 62 and its upper neighbour
63 always exists. ``T`` is the 64-entry shaping table (registers ``SHAPE0`` to
``SHAPE63``). The interpolated code always lies between ``T[i]`` and ``T[i+1]``,
so it needs no clamp.

Table cell and weights
~~~~~~~~~~~~~~~~~~~~~~

::

   ys  = (15 * c) >> 4                  (0 to 239)
   a   = xa >> 8,  wa = xa & 255        (amplitude cell 0 to 62, weight /256)
   s   = ys >> 4,  ws = ys & 15         (supply cell 0 to 14, weight /16)
   w00 = (256 - wa) * (16 - ws)         cell (a,   s)
   w10 = wa * (16 - ws)                 cell (a+1, s)
   w01 = (256 - wa) * ws                cell (a,   s+1)
   w11 = wa * ws                        cell (a+1, s+1)

The four weights add up to 4096. Because ``a`` is at most 62 and ``s`` at most
14, no neighbour is ever clamped (design review R1).

Bilinear interpolation and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   GI = (w00*G00.I + w10*G10.I + w01*G01.I + w11*G11.I + 2048) >>> 12
   GQ = (same with .Q)
   zI = xI*GI - xQ*GQ
   zQ = xI*GQ + xQ*GI
   m_axis_tdata[15:0]  = sat16((zI + 8192) >>> 14)
   m_axis_tdata[31:16] = sat16((zQ + 8192) >>> 14)

The interpolated gain lies between the smallest and the largest of the four
cells, so ``GI`` and ``GQ`` fit in 16 bits. Any split of the sums across stages
13 to 16 is allowed, since only the exact results above are specified.

Gain table
----------

The gain table has 64 amplitude by 16 supply cells. Two copies, table A and
table B, hold it. One is active and feeds the forward path; the other is the
shadow, which only the update engine and configuration writes touch. Each copy
is four 256x32 banks, so the block has eight ``fakeram7_256x32`` macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - bank of cell (a, s)
     - ``k = 2*(a & 1) + (s & 1)``
   * - word of cell (a, s)
     - ``((a >> 1) << 3) | (s >> 1)``
   * - word layout
     - ``G.I`` in bits 15:0, ``G.Q`` in bits 31:16

The four neighbours of any base cell have four different parity pairs, so one
read of all four banks fetches them. Bank A(k) and bank B(k) form the pair
channel ``u_pair_k``, which holds the forward read mux and read register and
the update's accumulate and bypass.

The active table is selected by the table flag (``STATUS.active``). It is A
after reset. A forward or configuration read whose SRAM read edge (stage 11)
is at or after the swap edge of a block reads the new active table.

Capture
-------

A block starts with a capture of 512 consecutive forward samples and 512
consecutive feedback samples. Forward sample *n* is the sample in stage 10 at
edge ``tx0 + n``. It is stored in macro ``n & 1`` (``u_forward_even`` or
``u_forward_odd``) at word ``n >> 1``, as one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``xI``
   * - 31:16
     - ``xQ``
   * - 45:32
     - ``xa``
   * - 53:46
     - ``ys``
   * - 63:54
     - zero

Feedback sample *j* is the value loaded into the ``fb`` port register at edge
``tf0 + j``, where ``tf0 = tx0 + Ce - 2`` and ``Ce`` is the snapshot of
``COARSE_DELAY`` raised to at least 2. Feedback samples are stored two to a word
(sample 2w in bits 27:0 and sample 2w+1 in bits 55:28 of word w).

The capture starts with the first sample accepted after the packet that wrote
``COMMAND.start``. It restarts whenever its input is not continuous: if at an
edge *e* in ``tx0 .. tx0+511`` stage 10 holds no sample (a configuration slot counts as
no sample), or at an edge *e* in
``tf0 .. tf0+511`` the ``fb`` port register holds ``fb_tvalid`` = 0, both
captures begin again, and the new ``tx0`` is the first edge after *e* at which
stage 10 holds a sample. A gap in either stream therefore never misaligns the
block. The capture ends at edge ``E = tf0 + 511``.

Alignment
---------

The alignment pass runs from edge ``E + 1`` and takes exactly 1536 cycles. It
estimates the loop delay ``tau`` in 1/256 of a sample, as an integer lag ``D``
from the amplitude-difference correlation and a fraction from a sign-LMS
Farrow interpolator. The method follows the paper "A multilevel LUT
predistorter with loop delay compensation", sections II-B and II-C, and the
paper "Fractional delay compensation in DPD", section 3. The pass and the
update use forward samples 0 to ``N - 1`` only, where::

   N = 509 - CORR_LAGS                 (501 at 8 lags)

For these samples every feedback tap at every lag lies inside the captured
block (design review R4).

Integer lag
~~~~~~~~~~~

::

   ay(m) = max(|yI(m)|, |yQ(m)|) + (min(|yI(m)|, |yQ(m)|) >> 1)
   dx(n) = xa(n) - xa(n-1)
   dy(m) = ay(m) - ay(m-1)
   C(k)  = sum over n = 1 .. N-1 of dx(n) * dy(n + 2 + k),   k = 0 .. CORR_LAGS-1

``D`` is the smallest ``k`` at which ``C(k)`` is largest. The lag is accepted
only if ``1 <= D <= CORR_LAGS - 2`` and ``C(D) >>> 8`` is at least
``PEAK_THRESHOLD`` (signed). Otherwise the block ends after the alignment pass
with outcome 2 (peak at a window edge, whatever its value) or 3 (peak inside
the window but below the threshold), and the table is not touched.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

For a delay ``tau`` the interpolated feedback for forward sample *n* is::

   m  = n + 2 + (tau >>> 8)
   F  = tau & 255
   sq = F * F
   c1 = 384*F - (sq >> 1)
   cm = (sq - 256*F) >>> 1
   c0 = 65536 - c1 - 2*cm
   u  = (cm*y(m-1) + c0*y(m) + c1*y(m+1) + cm*y(m+2) + 32768) >>> 16     (I and Q apart)
   yh = sat16((u * FB_SCALE + 2048) >>> 12)                            (I and Q apart)

This is the modified Farrow structure with alpha = 0.5. ``FB_SCALE`` brings
the feedback to the forward sample's scale.

Fractional delay
~~~~~~~~~~~~~~~~

``tau`` starts at ``256*D`` and stays within ``256*D - 255 .. 256*D + 255``.
The samples 0 to ``N - 1`` are taken in sub-blocks of 32 (the last one shorter).
Within a sub-block ``tau`` is constant, and for each sample::

   e  = yh(n) - x(n)                        (I and Q apart)
   d  = y(m+1) - y(m)                       (I and Q apart)
   g  = eI*dI + eQ*dQ
   S  = S + sign(g)                         (sign is -1, 0 or +1)

After each sub-block ``tau`` moves by ``FRAC_STEP`` against the sign of ``S``
(down if ``S > 0``, up if ``S < 0``), then is clamped to its range, and ``S``
is cleared. ``tau`` is then frozen until the end of the block and reported in
``DELAY_ESTIMATE``.

Update and replay
-----------------

With ``tau`` frozen, the gradient of forward sample *n* is::

   e   = x(n) - yh(n)                                   (17-bit, I and Q apart)
   gI  = eI*xI + eQ*xQ
   gQ  = eQ*xI - eI*xQ
   dI  = sat18(gI >>> STEP_SHIFT),  dQ likewise        (sat18: -131072..131071)
   for each corner k:  deltaK = sat16((d * wK + 2048) >>> 12)   (I and Q apart)
   cell K <- sat16(cell K + deltaK)                      (I and Q apart)

with the corner weights of the sample's capture word. The cells of the
shadow table are updated as if the samples were applied one after another in
sample order. Updates of one sample go to four different banks.

Each shadow bank does one read-modify-write every two cycles. With the update
pass starting at edge ``U``, the banks read the cells of sample *n* at edge
``U + 2n`` and write them at edge ``U + 2n + 3``. When sample *n + 1* reads a
cell that sample *n* is about to write, the pair channel takes the registered
sum in place of the stale read (bypass), so the result equals the sequential
one. The accumulate (read data, table select, bypass, saturating add, sum
register) completes in one cycle.

.. list-table:: Block timeline after an accepted lag
   :header-rows: 1

   * - Event
     - Edge
   * - update pass, first read
     - ``U = E + 1537``
   * - update pass, last write
     - ``U + 2N + 1``
   * - swap (first forward or configuration read of the new active table)
     - ``U + 2N + 2``
   * - replay pass, reads and writes
     - ``U + 2N + 4 + 2n`` and ``U + 2N + 7 + 2n``
   * - replay pass, last write
     - ``U + 4N + 5``
   * - block ends, ``STATUS`` and counters updated
     - ``U + 4N + 6``

.. list-table:: ``STATUS`` during a block
   :header-rows: 1

   * - Field
     - Value
     - Loaded at edge
   * - phase 1 (capture)
     - running
     - the START write's stage 8 edge
   * - phase 2 (alignment)
     -
     - ``E``
   * - phase 3 (update)
     - lag accepted
     - ``E + 1536``
   * - phase 0, outcome 2 or 3, ``DELAY_ESTIMATE``, ``PEAK_VALUE``
     - lag rejected
     - ``E + 1536``
   * - phase 4 (replay), table flag
     -
     - ``U + 2N + 1``
   * - phase 0, outcome 1, counters, ``DELAY_ESTIMATE``, ``PEAK_VALUE``
     -
     - ``U + 4N + 6``

The table flag is loaded at edge ``U + 2N + 1``, so the SRAM read edges from
``U + 2N + 2`` on use the new active table. For a rejected lag
``DELAY_ESTIMATE`` holds ``D`` and ``tau = 256*D``, since no fractional search
runs.

The replay applies the same gradients to the new shadow table (the former
active one), because the gradients depend only on the captured samples and on
the frozen ``tau``, ``FB_SCALE`` and ``STEP_SHIFT``. After the replay both
tables are equal again. The block update takes ``4N + 6`` cycles (2010 at 8
lags and fewer at more lags, budget 2200), which ``UPDATE_CYCLES`` reports as the count of edges
from ``U`` to ``U + 4N + 5`` inclusive.

All adaptation settings (``COARSE_DELAY``, ``PEAK_THRESHOLD``, ``FRAC_STEP``,
``FB_SCALE``, ``STEP_SHIFT``) are copied when a block starts, so a register
write during a block takes effect at the next block (design review R3).

Table writes
~~~~~~~~~~~~

A configuration table write goes to both tables at its stage 11 edge: the
active bank through the forward port in the packet's own slot, the shadow bank
through its idle port. A table write whose stage 11 edge lies in
``U .. U + 4N + 5`` of a running block is refused with status BUSY and changes
nothing. A write during capture or alignment is accepted, and the update then
starts from the written value in both tables.

Reset in a block
~~~~~~~~~~~~~~~~

A reset abandons any block, clears ``CONTROL.adapt_enable`` and makes table A
active. It does not clear the tables. A reset during an update or replay pass
leaves the tables different, so the host must write the whole table before it
enables adaptation again.

Response credits
----------------

Each configuration packet returns one or three words through the response
FIFO (a store of 19 words behind the ``rsp_axis`` port register), and the host
may hold ``rsp_axis_tready`` low for as long as it likes. The block therefore
reserves three words for a packet before it takes the packet, and the input
stalls when no reservation is left. The counter and the rule for
``s_axis_tready`` are given in the interface specification, section Response
FIFO and back-pressure. This section derives them.

The counter is fed from registers only. A packet's last beat is counted when
it stands in the input register (stage 0), one edge after it was accepted, and
a word leaves the count one edge after it was read from the store. Let *C(e)*
be the counter after edge *e*, *A(e)* be 1 if a last beat is accepted at edge
*e*, and *R(e)* be the value loaded into ``s_axis_tready`` at edge *e*, so that
*A(e + 1)* can be 1 only if *R(e)* is. Then

*C(e + 1) >= C(e) - 3 A(e)*

because the only loss at edge *e + 1* is the beat accepted at edge *e*. The
rule loads *R(e)* = 1 only if *C(e) >= 3 + 3 R(e - 1)*, and *A(e) <= R(e - 1)*.
Assume *C(e) - 3 A(e) >= 0*, which holds after reset with *C* = 19 and no beat
accepted. If *R(e)* = 1, then *C(e + 1) - 3 A(e + 1) >= C(e) - 3 A(e) - 3 >= 0*,
since *C(e) >= 3 + 3 A(e)*. If *R(e)* = 0, no beat is accepted at *e + 1*, and
*C(e + 1) >= C(e) - 3 A(e) >= 0*. The counter therefore never falls below 0,
including after the last beat still in flight is counted.

The counter equals 19, less the words in the store, less three for every
counted packet whose response is not yet pushed, less one for a store read at
the edge before. A response that is pushed needs at most the three words
reserved for it, so a counter that stays at 0 or above keeps the store at 19
words or fewer, and every response word is kept. The counter never exceeds
19, so it fits in 5 bits.

The store size follows from the threshold. A count at the ports, as in release
1.0, needs 3 credits to take a packet, and its 16 words (a store of 15 and the
port register) kept ``s_axis_tready`` high while the port register held a word
and at most 12 more were owed, in the store or reserved. Counted one edge
later, a packet needs 6 credits while ``s_axis_tready`` is high. A store of 19
leaves 19 - 12 - 1 = 6 credits when 12 words are owed and a word left the
store at the edge before, so ``s_axis_tready`` stays high wherever release 1.0
kept it high. With a store of 15 the input would take a beat only every other
edge after four reads, even with the host taking every word (design review
E2).

With ``rsp_axis_tready`` low and one-beat reads offered at every edge, the
counter runs 19, 16, 13, 10, 7, 4, 1 over the edges that accept reads 1 to 6
and the edge after. ``s_axis_tready`` is loaded with 0 at the sixth edge,
because 4 is below the threshold of 6. Six packets, 18 words, are accepted.
A read needs one beat, so its last beats can come at consecutive edges. A
write needs two, so two last beats of writes are never closer than two edges.

A reset clears ``s_axis_tready`` at once through ``rst_n``, and the
synchronous reset then sets the counter to 19 and clears the input register,
the slot pipeline, the store, the store read register and the port register
together, so no reservation outlives the responses that it was made for. A
switchover lowers ``s_axis_tready`` but does not stop the count: a last beat
accepted at the edge at which the switchover begins is counted at the next
edge, and the switchover waits for its response to leave (section
Switchover).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk_w``
     - 1105.92 MHz
     - 904.2245 ps
     - transmit PLL, wide-bandwidth mode
   * - ``clk_n``
     - 737.28 MHz
     - 1356.3368 ps
     - the same PLL, narrow mode
   * - ``clk_core``
     - either
     -
     - glitch-free mux ``u_clk_mux_func``
   * - ``clk_shift``
     - 200 MHz
     - 5000 ps
     - test controller, asynchronous

``u_clk_mux_test`` selects ``clk_core`` or ``clk_shift`` by ``test_mode``, and
its output is the root of the one clock tree that reaches every flop and SRAM.
Each mux holds one enable per source, synchronized by two flops on the falling
edge of that source, and ends in one AO22 cell. The enables are not reset. The
unselected enable is forced low by its select term, so the mux settles from any
start within three falling edges of each source. Both source clocks must run
while ``rst_n`` is low and during a switchover.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``mode_sel``
     - ``test_mode``
     - ``scan_en``
     - Flops clocked by
   * - ``func_w``
     - 0
     - 0
     - 0
     - ``clk_w``
   * - ``func_n``
     - 1
     - 0
     - 0
     - ``clk_n``
   * - ``shift``
     - any
     - 1
     - 1
     - ``clk_shift``

Setup uncertainty is 3% of each period (27.13, 40.69 and 150 ps), hold
uncertainty 8 ps. Derates are 5% on cells and nets and 10% on the SRAMs, which
have a typical view only.

Timing margins
--------------

Setup must be met at SS in every mode after the uncertainties and derates
above, which already hold the clock's jitter and on-chip variation, so the
block needs no further setup margin at sign-off. The flow repairs setup to
10 ps after the tree and at global route, because the estimates there differ
from the routed parasitics by a few picoseconds either way.

Hold must be met by at least 10 ps at FF in every mode (``func_w``,
``func_n`` and ``shift``) beyond the 8 ps hold uncertainty. The transceiver
carries two copies, and flat timing at its top reads hold inside a copy a
few picoseconds worse than the block alone, because the clock ports see the
top's slew rather than an ideal edge, the parasitics across the boundary
differ, and the other copy's supply moves. The sign-off configuration holds
this margin as a goal in each mode, so a smaller one fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup repaired to
     - Hold repaired to
     - Reason
   * - clock tree
     - 10 ps
     - 10 ps
     - at 20 ps the repair had inserted buffers for 2.4% more area after
       4,500 rounds and not converged (run 16, stopped)
   * - global route
     - 10 ps
     - 15 ps
     - detailed routing moved hold by up to 16 ps at FF from the global-route
       estimate (run 15)
   * - ECO on the routed database
     - 0 ps
     - 18 ps
     - at 15 ps, sign-off read 10.3, 10.2 and 9.6 ps of hold at FF in runs
       20, 21 and 23, against the 10 ps goal
   * - sign-off
     - 0 ps at SS
     - 10 ps at FF
     - goal in every mode

The flow constraints bound all three modes at the ports: they budget the data
ports against ``clk_w``, ``clk_n`` and ``clk_shift`` alike, so hold repair sees
every port path that a mode times.

Switchover
----------

The block sequences a change of clock mode itself. ``mode_sel`` passes a
two-flop synchronizer into ``clk_core``. When its output differs from the
current mode, the block:

#. drops ``s_axis_tready`` and accepts nothing more,
#. abandons a capture or alignment in progress (outcome 4), while an update or
   replay pass runs to its end,
#. waits until every accepted sample and supply code has left the pipeline,
   every packet whose last beat was accepted has passed stage 12, where its
   response is pushed, the response FIFO is empty and the host has taken the
   last response word from ``rsp_axis``,
#. drives the select of ``u_clk_mux_func`` to the new source,
#. counts 32 ``clk_core`` edges and raises ``s_axis_tready`` again.

.. list-table:: Switchover edges
   :header-rows: 1

   * - Event
     - Edge
   * - ``mode_sel`` first sampled by the synchronizer
     - *e*
   * - ``s_axis_tready`` loaded with 0 (a beat can still be accepted at this
       edge), capture or alignment abandoned
     - *e + 2*
   * - select and ``STATUS.mode`` change
     - the first edge *S*, *e + 3* or later, before which stages 0 to 16 hold
       no sample, stage 0 holds no configuration beat, stages 1 to 12 hold no
       packet's last beat, the response FIFO and the ``rsp_axis`` port
       register are empty and no update or replay pass runs
   * - ``s_axis_tready`` loaded with 1
     - *S + 32*, counting every ``clk_core`` edge of either source

A block started by a START whose stage 8 edge is *e + 2* or later is abandoned
at once (outcome 4), and the START is answered OK. An alignment whose result
edge ``E + 1536`` is *e + 2* keeps its result.

Every accepted sample therefore leaves at the fixed latency, no supply code is
sent without its sample, and no response word is offered while ``clk_core`` is
stopped. The mux stops ``clk_core`` low for two to four source cycles.
Exactly one edge of the old source follows *S*, and it counts among the 32.
The high and low phases of ``clk_core`` are never shorter than 452 ps, half
the shorter period. The reference model skips the window between step 4 and
the rise of ``s_axis_tready``. Outputs on either side keep the 17-cycle
latency.

``mode_sel`` must be held for at least 64 cycles of the slower clock between
changes and must not change within 8 cycles of ``rst_n`` rising. If
``mode_sel`` returns to the current mode before *S*, the source is kept and
``s_axis_tready`` still rises at *S + 32*. A change after *S* starts the next
switchover at *S + 32*, and ``s_axis_tready`` stays low. While ``rst_n`` is
low the functional mux takes ``mode_sel`` directly (design review R5 and the
second review's case 2), so the block comes out of reset on the source that
``mode_sel`` names.

Reset
-----

``rst_n`` is asynchronous and active low. The four port handshake flops
(``s_axis_tready``, ``rsp_axis_tvalid``, ``m_axis_tvalid``, ``et_valid``) are
cleared by it asynchronously. Every other flop is reset synchronously by the
output of ``u_reset_sync``, two flops on the clock tree. The clock mux enables
are not reset.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - minimum ``rst_n`` low time, with ``clk_core`` running
     - 3 ``clk_core`` cycles
   * - internal reset released
     - at the second rising edge after ``rst_n`` rises
   * - ``s_axis_tready`` high
     - from the third rising edge after ``rst_n`` rises
   * - first accepted beat
     - at the fourth rising edge after ``rst_n`` rises

The block has one functional clock domain, ``clk_core``, so ``rst_n`` is the
reset of that domain. A reset empties the pipeline and the response FIFO,
drops responses that were owed, restores every register to its reset value,
and abandons any block as described above. ``clk_shift`` clocks the flops only
in mode ``shift``, where no reset is used.

Floorplan
---------

The core is a rectangle of 1.5:1, long side east-west. It was sized at the
RTL freeze from that synthesis at 54% starting utilization (cells, scan
flops, taps and macros over the core) and is now fixed in the flow settings,
so that no later synthesis setting or ECO can move it.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - core
     - 197.856 um
     - 132.840 um
     - 26,283 um2
   * - die (core plus a 2.16 um margin)
     - 202.176 um
     - 137.160 um
     - 27,730 um2

The width is a whole number of M5 pitches (0.432 um) and the height a whole
number of rail pairs (0.54 um), so the ratio is 1.489. The floorplan stage
stops if the synthesized cells would start above 57% of this core.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - centre row, north of centre
     - the four pair channels side by side, each bank A(k) and B(k) mirrored
       about a channel of about 14 um that holds the pair's logic; a gap at the
       centre line for the clock muxes and the tree root
   * - north band
     - forward path from the west input registers through the amplitude unit
       and the table stage to the interpolator, multiplier and east output
       registers
   * - south band
     - the three capture macros along the south edge, feedback input
       registers between them near the ``fb_`` pins, alignment and update
   * - edges
     - west ``s_axis_`` and ``rsp_axis_``, east ``m_axis_`` and ``et_``, south
       ``fb_``, north clocks, reset, mode and scan pins

Macros stand on the manufacturing grid and are never turned by 90 degrees, so
their M4 pins stay horizontal and on track. Halos at their pin edges leave room
for hold buffers. Signals route on M2 to M7, and M8 and M9 carry power only.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Limit
   * - clock port through its buffer and both muxes to the root
     - 130 ps
   * - tree from the root to any flop or SRAM clock pin
     - 250 ps
   * - insertion delay, clock port to any flop, modes W and N
     - 380 ps
   * - skew within ``clk_core``, modes W and N
     - 80 ps

The tree is built from the centre root with SLVT buffers on M5 to M7 under a
rule of double spacing. The SRAM clock pins hang on the register tree.
Unit clock gates (capture, alignment, update, configuration) sit at leaf level
in place of a leaf buffer. Each SRAM clock pin has a buffer of its own placed
at the pin, and the pair channel registers that capture its read data hang on
a sibling leaf from the same parent net, with no gate between them, because the
accumulate loop is the tightest path (design review R9): at 904.2 ps, less
27.1 ps uncertainty, 80 ps skew, 25 ps derate, about 240 ps SRAM
clock-to-output and 25 ps setup, about 507 ps remain for the read mux, bypass,
16-bit saturating add and sum register.

Clock-pin slew is designed to 50 ps at TT on extracted parasitics, below the
sign-off limit of 60 ps. The margin covers placement. One leaf that drove an
SRAM pin (25 fF, as much as forty flops) and 16 registers read 51.3 ps in
run 14 and 67.5 ps in run 15 with the same structure, because its slew
followed where the registers landed. A buffer at the pin now drives the pin
alone over a few micrometres, and a register leaf of 16 flops is smaller than
the tree's own 24-flop clusters. Estimates before routing are a guide only
(36.2 ps estimated against 67.5 ps extracted on that leaf in run 15).

Slew at SS is 1.07 to 1.25 times that at TT, so 50 ps at TT reads 53 to
63 ps at SS, where setup is timed. The scan flop's clock-to-output grows by
about 0.1 ps and its hold by about 0.13 ps for each picosecond of clock slew,
while its setup stays flat, so a slow edge costs the accumulate loop and the
hold margin a few picoseconds. The own clock report prints the worst
clock-pin slew at TT for SRAM leaves, port registers and other registers,
with the margin to 50 ps, and fails above it. It also prints each SRAM's
clock arrival against the mean arrival of the registers that capture its read
data.

Port budgets count from the mean clock arrival over the block's registers, so the
insertion delay does not eat into the 452 ps output budget. The integration
notes give the measured insertion so that the transceiver balances its clock.

Power
-----

M1 rails, M2 straps, straps on M5 to M7, and M8 and M9 for power alone with the
block pins on M9. Macro grids reach the SRAMs' M4 supply pins through M5
straps. The static IR drop is at most 3% on VDD and on VSS in mode W, with
1.8 mW for each 256x32 and 3.0 mW for each 256x64 macro, fed at the block's M9
pins. The block is one flat level, so the whole limit is its own; the
integration notes state the measured drop for the transceiver's own budget.

Scan and threshold voltages
---------------------------

Every ``clk_core`` flop becomes a scan flop (SDFH, inverted output, so the
chains invert). Thirty-two chains of at most 400 flops each are stitched by
location. Each chain stays inside one scan domain, so no lockup latch is
needed. In release 1.3 the chains cross the register clock gates, which are
open in shift, without lockups. The port handshake flops keep their
asynchronous reset behind a scan mux. The clock mux flops are on no chain.
LVT and RVT serve the logic; SLVT is used for the clock muxes, the clock tree,
the accumulate loop and timing repair, at most 32% of the cells in all.
