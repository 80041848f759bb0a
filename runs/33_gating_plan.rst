Run 33: the clock gating budget of release 1.3
==============================================

Release 1.3 must draw at most 26.60 mW of logic power in func_w at TT on the
workload, 2.00 mW below release 1.1's 28.601 mW of run 32. This run costs
each lever on release 1.1 before the first full build of 1.3. The register
groups come from ``make gating-budget`` on run 32's build (commit 34352b8,
``runs/gating_budget.txt``). The clock tree figures come from the first
clock tree stages of 1.3 (commit b737444).

Gating rule
-----------

A group gets a gate where its net saving on the workload is positive. The
net saving is the flops' clock pin and leaf wire power in the cycles where
the group does not load, against the gate's own cost, both measured on
release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock pin internal power per flop, at the full clock rate
     - 1.580 uW
   * - Leaf wire share per flop
     - 0.374 uW
   * - ICGx5 leaf gate, open and closed (internal power)
     - 3.641 and 1.255 uW
   * - BUFx16f leaf buffer (internal power, mean of 175)
     - 12.584 uW
   * - Cost charged per gate (closed power and parent wire difference)
     - 1.119 uW

The rule of a full leaf (about 24 flops) is kept with one exception. The 19
words of the response FIFO have 17 flops each and are written in 1.1% of the
workload cycles, so each saves 28.5 uW net, 0.54 mW together. A gate per word
keeps the word's own load condition in the gate and so needs no hold
multiplexer. The clock tree stage checks the parent nets that these small
leaves add to (at most 19 leaf drivers on one parent net, against the limit
of 24 that the stage enforces).

Groups that are not gated:

* the accumulate loops of the four table pairs (340 flops, with
  ``write_data``), which stay on the free clock, as R9 requires;
* the forward read registers of the table pairs (4 x 32 flops, 0.12 mW),
  whose enable is low only while tables load before the stream starts, and
  which capture SRAM data on the SRAM's own leaf;
* the clock muxes and synchronizers;
* groups under 20 flops other than the FIFO words (0.16 mW in 26 groups,
  each under 15 uW).

Expected savings against release 1.1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Lever
     - Flops
     - Gates
     - Expected saving
   * - Configuration slot stages 2 to 12 and the table cell and data, loaded
       only behind a valid slot (86.4% of workload cycles idle; no enable in
       1.1, so outside the budget table)
     - 595
     - 11
     - 0.99 mW
   * - Response FIFO words
     - 323
     - 19
     - 0.54 mW
   * - Update unit groups (gradient inputs, snapshots, held and result
       registers, block counters, scatter deltas)
     - 467
     - 7 and 3 rest gates
     - 0.38 mW
   * - Align unit groups (feedback and Farrow taps, forward words, peak
       search)
     - 265
     - 5 and 20 rest gates
     - 0.17 mW
   * - Packet decoder header and packet fields, FIFO port register, gain
       output register
     - 139
     - 5
     - 0.21 mW
   * - Hold multiplexers removed with the gated groups
     -
     -
     - at most 0.08 mW
   * - Clock leaf buffers in RVT instead of SLVT (trial at the clock tree
       stage)
     -
     -
     - 0.1 to 0.4 mW
   * - Total
     -
     - 63 in the RTL
     - 2.3 to 2.8 mW

The slot stages are costed as 595 flops x 1.954 uW x 0.864, less 11 gates
(synthesis merges the table data register with stage 9's data).
The other register rows are the net savings of ``runs/gating_budget.txt``.
Hold repair and threshold voltage are left as in release 1.0 for the first
build: the hold margins stay at release 1.0's values (design review G7), and
the flops stay LVT, whose clock pin draws 1.283 uW against 1.260 uW in RVT
(a saving of 0.18 mW at most, for a slower clock-to-output on every path).
Of release 1.1's 6,460 hold buffers, 4,811 sit on scan links (0.545 mW,
``scripts/hold_buffer_split.py`` on run 32's build),
1,216 on functional paths (0.222 mW) and 433 on both (0.080 mW); a buffer on
a scan link toggles with its flop in every mode, so it is the next lever if
the total falls short.

Clock tree trial
----------------

Both trials start from the same placed database of 1.3 and form each gate's
leaves before the tree is built.

.. list-table::
   :header-rows: 1

   * - Leaf drivers
     - Setup W at SS
     - Hold at FF
     - Cells after the stage
     - Clock cell power (default activity)
   * - BUFx16f and ICGx5, SLVT
     - +8.8 ps
     - +6.8 ps
     - 74,598
     - 1.474 mW
   * - BUFx16f and ICGx5, RVT
     - +9.8 ps
     - +7.0 ps
     - 74,952
     - 1.349 mW

The clock cell power is a stage estimate with placement parasitics and the
tool's default activity, so only the difference counts. The first full build
takes the SLVT leaves, which need 354 fewer repair cells; the RVT leaves are
judged again on a routed build with the workload's activity.
