Taranaki-DPD interface
======================

This is what you see at the ports and registers of ``taranaki_dpd``. It gives
every rule that a testbench or a host driver needs. Times are in cycles of
``clk_core``; "edge *t*" is a rising edge of ``clk_core``.

Ports
-----

Every port is registered at the block boundary. Each input goes through
buffers alone to its first register, with two exceptions that every
AXI4-Stream interface needs. ``s_axis_tvalid`` is combined with the
``s_axis_tready`` register into the input valid register, so that a beat is
taken only when it is offered and accepted. ``rsp_axis_tready`` decides the
load of the ``rsp_axis`` port register and the read of the response FIFO behind
it, because a word that the host takes must be replaced at the same edge to
keep one word a cycle. The response credits (below) are counted from registers
only.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Timing (mode W, mode N the same fractions)
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 32
     - west
     - input 407 ps (45%)
     - sample (I in 15:0, Q in 31:16) or packet beat
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - in
     - 1
     - west
     - input 407 ps
     - beat valid, beat is configuration, last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - output 452 ps (50%)
     - block accepts a beat
   * - ``rsp_axis_tdata``
     - out
     - 16
     - west
     - output 452 ps
     - response word
   * - ``rsp_axis_tvalid``, ``rsp_axis_tlast``
     - out
     - 1
     - west
     - output 452 ps
     - word valid, last word of a response
   * - ``rsp_axis_tready``
     - in
     - 1
     - west
     - input 407 ps
     - host takes a word
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - output 452 ps (50%)
     - predistorted sample, I in 15:0, Q in 31:16
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output 452 ps
     - sample valid (the DAC takes every cycle, no back-pressure)
   * - ``et_code``
     - out
     - 8
     - east
     - output 452 ps
     - envelope tracker supply code
   * - ``et_valid``
     - out
     - 1
     - east
     - output 452 ps
     - code valid
   * - ``fb_tdata``
     - in
     - 28
     - south
     - input 362 ps (40%)
     - feedback sample, I in 13:0, Q in 27:14
   * - ``fb_tvalid``
     - in
     - 1
     - south
     - input 362 ps
     - feedback valid
   * - ``clk_w``, ``clk_n``, ``clk_shift``
     - in
     - 1
     - north
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - north
     - asynchronous
     - reset, active low
   * - ``mode_sel``
     - in
     - 1
     - north
     - asynchronous
     - 0 selects ``clk_w`` (mode W), 1 selects ``clk_n`` (mode N)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - ``clk_shift``
     - scan test controls, 0 in functional modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - north
     - ``clk_shift``
     - scan chains (``scan_out`` is low in RTL; the chains are stitched in layout)

Sample stream
-------------

A beat with ``s_axis_tuser`` = 0 is a sample, and ``s_axis_tlast`` is ignored
on it. A sample accepted at edge *t* leaves on ``m_axis`` at edge *t + 17*
with ``m_axis_tvalid`` high, and its supply code leaves on ``et_code`` at edge
*t + 17 - ET_OFFSET* with ``et_valid`` high. In a cycle whose slot holds no
sample, ``m_axis_tvalid`` and ``et_valid`` are low and the data outputs hold
their previous values. ``et_code`` is taken from the stage given by the
``ET_OFFSET`` value held before the edge. The arithmetic is in the
specification.

``s_axis_tready`` is low during reset, during a switchover, and when the
response FIFO has no room (below). Samples then wait upstream, since the
sample stream and configuration share one port.

Configuration packets
---------------------

A packet is one or two beats with ``s_axis_tuser`` = 1; ``s_axis_tlast`` marks
its last beat. A packet with more beats than its opcode needs, three or more
included, gets BAD_LENGTH. Sample beats may come between the beats of a
packet. The first beat is the header.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode
   * - 27:20
     - tag, returned in the response
   * - 19:16
     - zero
   * - 15:0
     - address: a register address, or a cell ``(a << 4) | s`` for the table

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - Action
   * - 1
     - REG_WRITE
     - 2
     - second beat is the 32-bit value
   * - 2
     - REG_READ
     - 1
     - response carries the value
   * - 3
     - TABLE_WRITE
     - 2
     - second beat is the cell, I in 15:0, Q in 31:16, written to both tables
   * - 4
     - TABLE_READ
     - 1
     - response carries the cell of the active table

A packet takes effect when its last beat has been accepted. A register write
or read happens when that beat's slot is in stage 8, at edge *t + 8*: every
sample accepted after the packet sees the new value, every sample accepted
before it the old one. A table access happens at the slot's stage 11 edge
*t + 11*, the same edge at which a sample would read the table, so it is
ordered with the samples in the same way. A read returns the value held just
before its edge, and a write is seen by every read at a later edge. Packets take
effect in the order of their last beats.

Responses
---------

Every packet gets one response on ``rsp_axis``, in packet order. The first word
is the status word; a successful read adds two data words (bits 15:0, then bits
31:16). ``rsp_axis_tlast`` is high on the last word.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - status
   * - 11:8
     - opcode of the packet (as received)
   * - 7:0
     - tag

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - done
   * - 1
     - BUSY
     - table write during an update or replay pass; ``COMMAND.start`` while a
       block runs or while ``CONTROL.adapt_enable`` is 0
   * - 2
     - BAD_OPCODE
     - opcode other than 1 to 4
   * - 3
     - BAD_ADDRESS
     - unmapped register, write to a read-only register, or table address
       above 1023
   * - 4
     - BAD_LENGTH
     - packet with more or fewer beats than its opcode needs

The decoder checks in this order: opcode, then length, then address, then
BUSY, and reports the first failure. ``COMMAND.start`` is checked against the
block state held just before its stage 8 edge, so a START at the edge at which
a block ends gets BUSY. Header bits 19:16 are ignored. A packet with a status
other than OK changes nothing and returns one word.
The response words of a packet enter the response FIFO together at the slot's
stage 13 edge *t + 13*.

Response FIFO and back-pressure
-------------------------------

The response FIFO holds 20 words: a store of 19 words and the ``rsp_axis``
port register at its head. At each edge the head word is removed if
``rsp_axis_tvalid`` and ``rsp_axis_tready`` are both high, then the port
register takes the oldest word that was in the store before that edge (a
store read). A word pushed at edge *e* therefore appears on the port at edge
*e + 1* at the earliest, so with an empty FIFO and ``rsp_axis_tready`` high the
first response word leaves at edge *t + 14*.

A credit counter keeps the store from overflowing (design review R7 and E1).
It is 19 after reset, the size of the store, and at each edge it changes as
follows.

.. list-table::
   :header-rows: 1

   * - Event before the edge
     - Change
   * - the input register holds a packet's last beat, accepted at the edge
       before
     - -3
   * - a word was read from the store at the edge before
     - +1
   * - a one-word response is pushed at this edge
     - +2

``s_axis_tready`` is loaded at each edge with 1 only if the block is out of
reset, no switchover is in progress, and the counter after that edge's changes
is at least 3, or at least 6 while ``s_axis_tready`` is high. The counter sees
a last beat one edge after it is accepted, so the higher threshold leaves room
for a last beat accepted at the same edge.

The counter never falls below 0, so the store never holds more than 19 words
(the derivation is in the specification, section Response credits). With
``rsp_axis_tready`` low, one-beat reads offered at every edge are accepted at
six consecutive edges and the input stalls from the seventh. The 18 words of
their responses then fill the port register and 17 words of the store, and
the counter rests at 2. Samples wait with the packets, since they share the
port. Once ``rsp_axis_tready`` rises, each word leaves once and in order, and
``s_axis_tready`` rises again at the edge at which the counter reaches 3.

.. list-table:: Worst case, ``rsp_axis_tready`` low, reads offered at every edge from edge 1
   :header-rows: 1

   * - Edge
     - Packet accepted
     - Counter after the edge
     - ``s_axis_tready`` after the edge
   * - 1
     - read 1
     - 19
     - 1
   * - 2
     - read 2
     - 16
     - 1
   * - 3
     - read 3
     - 13
     - 1
   * - 4
     - read 4
     - 10
     - 1
   * - 5
     - read 5
     - 7
     - 1
   * - 6
     - read 6
     - 4
     - 0
   * - 7
     - none
     - 1
     - 0
   * - 16
     - none
     - 2 (read 1 is pushed at edge 14, and its first word moves into the
       port register at edge 15)
     - 0

With ``rsp_axis_tready`` high, four reads back to back leave
``s_axis_tready`` high throughout, as release 1.0's count at the ports did.
If samples follow a fifth read, the input takes a beat every other edge
until the first responses have left the store, where release 1.0 stalled
it.

Registers
---------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7A4D5001
     - block identifier
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``adapt_enable``; bits 10:8 ``ET_OFFSET`` (0 to 7)
   * - 0x002
     - ``COMMAND``
     - WO
     -
     - bit 0 ``start``: writing 1 starts one block, and writing 0 does nothing
       and returns OK; reads return 0
   * - 0x003
     - ``COARSE_DELAY``
     - RW
     - 16
     - bits 7:0, cycles from forward stage 10 to the feedback register, less the
       correlator's lag
   * - 0x004
     - ``PEAK_THRESHOLD``
     - RW
     - 0
     - signed threshold for ``C(D) >>> 8``
   * - 0x005
     - ``FRAC_STEP``
     - RW
     - 4
     - bits 7:0, fractional delay step in 1/256 sample
   * - 0x006
     - ``FB_SCALE``
     - RW
     - 0x4000
     - bits 15:0, unsigned feedback gain in 4.12 format (0 to 15.9998)
   * - 0x007
     - ``STEP_SHIFT``
     - RW
     - 24
     - bits 4:0, gradient shift
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 block running; bits 3:1 phase (0 idle, 1 capture, 2 alignment,
       3 update, 4 replay); bits 7:4 last outcome (0 none, 1 table updated,
       2 peak at window edge, 3 peak below threshold, 4 abandoned); bit 8
       active table (0 A, 1 B); bit 9 clock mode (0 W, 1 N), which follows
       ``mode_sel`` during reset
   * - 0x009
     - ``DELAY_ESTIMATE``
     - RO
     - 0
     - bits 15:0 ``tau`` of the last aligned block; bits 23:16 ``D``
   * - 0x00A
     - ``PEAK_VALUE``
     - RO
     - 0
     - ``C(D) >>> 8`` of the last aligned block (low 32 bits)
   * - 0x00B
     - ``BLOCK_COUNT``
     - RO
     - 0
     - bits 15:0, blocks that updated the table
   * - 0x00C
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - cycles from the first update read to the last replay write of the last
       updated block
   * - 0x040 to 0x07F
     - ``SHAPE0`` to ``SHAPE63``
     - RW
     - 4 times the index
     - bits 7:0, shaping table entry

The fields of ``STATUS``, ``DELAY_ESTIMATE``, ``PEAK_VALUE``, ``BLOCK_COUNT``
and ``UPDATE_CYCLES`` change at the end of the alignment pass (edge
``E + 1536``) for a rejected lag, and at the block's end (edge ``U + 4N + 6``)
for an update. ``STATUS.phase`` follows the block as it runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - sample read and table write of the same cell
     - ordered by their stage 11 edges; a sample accepted after the write packet
       reads the new value
   * - table write during capture or alignment
     - written to both tables; the update starts from it
   * - table write during an update or replay pass
     - refused with BUSY, nothing written
   * - table read during a block
     - reads the table that is active at its stage 11 edge
   * - register write during a block
     - the block keeps the values it copied at its start
   * - ``ET_OFFSET`` change while samples flow
     - ``et_code`` and ``et_valid`` are unspecified for the 8 cycles after the
       write's stage 8 edge; change it with the stream idle
   * - ``COMMAND.start`` while a block runs
     - BUSY, the running block goes on
   * - ``CONTROL.adapt_enable`` cleared during a block
     - the block runs to its end; the enable is checked only at the start
   * - gap in samples or in ``fb_tvalid`` during a capture
     - the capture restarts
   * - ``mode_sel`` change during a block
     - capture and alignment are abandoned; an update or replay pass finishes
       first
   * - packet beat between samples, sample beats between packet beats
     - allowed; the slot of a packet beat produces no output sample

Reset and switchover at the ports
---------------------------------

While ``rst_n`` is low, ``s_axis_tready``, ``rsp_axis_tvalid``,
``m_axis_tvalid`` and ``et_valid`` are low. The synchronous reset clears the
data outputs (``m_axis_tdata``, ``et_code``, ``rsp_axis_tdata``,
``rsp_axis_tlast``) to 0 at the third edge after ``rst_n`` falls. At the
first two edges after ``rst_n`` falls the data outputs are unspecified.
``rsp_axis_tdata`` and ``rsp_axis_tlast`` hold their values while
``rsp_axis_tvalid`` is low. ``s_axis_tready`` rises at the third
rising edge after ``rst_n`` rises, and the first beat can be accepted at the
fourth. Responses owed before the reset are dropped, and so is a packet whose
last beat was not accepted before the reset: the first configuration beat
after it starts a new packet. A table write whose stage 11 edge is one of the
first three edges after ``rst_n`` falls is written to both tables, and a later
one is dropped.

When ``mode_sel`` changes, ``s_axis_tready`` falls and the pipeline drains. The
host must keep taking response words, because the clock switches only once the
last response word is taken. While it holds ``rsp_axis_tready`` low, the mode
change and the input wait. ``s_axis_tready`` rises again 32
``clk_core`` edges after the select changes. Any configuration beat, including a
``STATUS`` poll, leaves an empty sample slot and so restarts a capture in
progress: poll after the capture has ended.
