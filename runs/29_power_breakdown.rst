Run 29: where the power of release 1.1 goes
===========================================

Release 1.1 (run 28's build of commit 29a34e0) signs off at 86.255 mW in
func_w at TT on the workload activity, of which the SRAM macros take
57.654 mW. The logic takes the other 28.60 mW. This run breaks the logic down
before a power-recovery ECO. Every figure below comes from run 28's build
(``signoff_eco_release``, ``eco/flow/final.odb``, release 1.0's stage
databases in ``flow``) and from this run's scripts on it. You can repeat it
with ``make power-breakdown`` (see Use below).

Cell roles
----------

``scripts/cell_roles.tcl`` puts every placed cell in one role, in this order
of precedence:

.. list-table::
   :header-rows: 1

   * - Role
     - Rule
   * - ``fill``
     - filler and tap cells, left out of every table
   * - ``macro``
     - block masters (the 11 SRAMs)
   * - ``clock_tree``
     - a Liberty clock-gating cell (a clock pin but no register clock pin), or any other non-register cell with an output on a net of signal type CLOCK
   * - ``flop``
     - a Liberty cell with a register clock pin
   * - ``eco_function``
     - added by the ECO change list and named with ``ECO_PREFIX`` by the ECO edit
   * - ``port_buffer``
     - a buffer on a port net in the database of the stage that added it (``5_1_global_place`` runs ``buffer_ports``, ``7_1_port_buffers`` buffers the scan outputs)
   * - ``hold_buffer``
     - a buffer added by a stage that repairs hold (``6_cts``, ``7_1_global_route``, ``8_eco``, the ECO), of the hold repair's cell ``BUFx2_ASAP7_75t_R``, with TT hold slack below its TT setup slack
   * - ``repair``
     - any other buffer added after ``4_scan``, and every cell added by a stage that repairs setup (clones)
   * - ``logic``
     - the rest, from synthesis and scan insertion

A cell's stage is the first stage database that holds its name. Where one
stage repairs both setup and hold, the resizer's own log count (RSZ-0032)
separates them: in ``6_cts`` and ``7_1_global_route`` the buffers of the hold
cell number exactly the logged hold buffers, and ``5_2_repair_design`` and
``5_3_detail_place``, which repair setup alone, added none of that cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
     - Logged (RSZ-0032)
     - Setup and design buffers
     - Median TT slack at a hold buffer (setup, hold)
     - Same at a setup or design buffer
   * - ``6_cts``
     - 1680
     - 1680
     - 209
     - 759 ps, 44 ps
     - 290 ps, 103 ps
   * - ``7_1_global_route``
     - 1266
     - 1266
     - 339
     - 765 ps, 40 ps
     - 332 ps, 56 ps
   * - ``8_eco``
     - 3504
     - 31
     - 0
     - 792 ps, 43 ps
     - none
   * - ECO of release 1.1
     - 10
     - 10
     - 18
     - 776 ps, 36 ps
     - 467 ps, 63 ps

Note that the ``8_eco`` log count is that of the last repair pass only. The
stage reports 3505 changed cells, all ``BUFx2_ASAP7_75t_R``, and its setup
repair found no violation, so every one of them is a hold buffer (one was
later removed by the ECO).

A cell whose name carries its hierarchy (registers, macros, clock muxes,
synchronizers) takes the first part of the name as its unit. Every other
cell takes the unit that most of its loads have, worked backwards from the
registers, so a combinational cell goes with the registers its output cone
feeds. A load on an output port counts as ``top``, ties go to the first unit
in name order, and 438 cells that drive no load are given ``top``.

Breakdown of release 1.1
------------------------

``scripts/power_breakdown.py`` joins the roles with the sign-off's
``power/instances.tsv``. The instance table sums to 62.855 mW, because the
sign-off adds the SRAM power that ``power.macro_mw`` states to the macros'
Liberty power (34.254 mW here). Logic is the same 28.60 mW either way.

.. list-table:: By role (mW)
   :header-rows: 1

   * - Role
     - Internal
     - Switching
     - Leakage
     - Total
     - Cells
   * - flop
     - 9.222
     - 0.938
     - 0.021
     - 10.181
     - 7912
   * - logic
     - 4.225
     - 4.119
     - 0.033
     - 8.376
     - 59365
   * - clock_tree
     - 3.572
     - 3.144
     - 0.025
     - 6.740
     - 516
   * - repair
     - 0.714
     - 1.365
     - 0.009
     - 2.088
     - 5241
   * - hold_buffer
     - 0.569
     - 0.278
     - 0.001
     - 0.847
     - 6460
   * - eco_function
     - 0.072
     - 0.247
     - 0.001
     - 0.320
     - 2459
   * - port_buffer
     - 0.019
     - 0.029
     - 0.000
     - 0.049
     - 193
   * - macro (Liberty part)
     - 32.761
     - 0.075
     - 1.418
     - 34.254
     - 11

The sign-off classes are clock 6.859 mW, sequential 10.181 mW and
combinational 11.561 mW. The clock class is 0.119 mW above the clock-tree
role. The sign-off's own class rule was not reproduced, so that difference
is not broken down here.

.. list-table:: By unit (mW, macros included)
   :header-rows: 1

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total
     - Cells
   * - u_capture
     - 9.220
     - 0.330
     - 0.388
     - 9.937
     - 1041
   * - u_gain
     - 5.661
     - 3.232
     - 0.020
     - 8.913
     - 20992
   * - u_pair_0 to u_pair_3
     - 25.397
     - 0.946
     - 1.037
     - 27.380
     - 4946
   * - u_align
     - 3.150
     - 1.918
     - 0.031
     - 5.100
     - 24795
   * - u_config
     - 3.004
     - 1.360
     - 0.011
     - 4.375
     - 9666
   * - u_amplitude
     - 2.254
     - 1.022
     - 0.005
     - 3.281
     - 5046
   * - u_update
     - 1.941
     - 0.974
     - 0.012
     - 2.927
     - 12870
   * - top
     - 0.487
     - 0.400
     - 0.002
     - 0.889
     - 2675
   * - clock muxes, u_switch, u_reset_sync
     - 0.040
     - 0.013
     - 0.000
     - 0.052
     - 126

By flavour, LVT x1 cells (mostly the ``SDFHx1_ASAP7_75t_L`` scan flops) take
10.93 mW, RVT x2 5.66 mW, SLVT x16 (clock buffers) 5.13 mW, RVT x1 2.43 mW,
SLVT x5 (leaf clock gates) 1.23 mW and LVT x2 1.20 mW. The rest is below
0.5 mW per group. Leakage is 0.09 mW of the logic's 28.60 mW, so the
threshold voltage matters through internal power, not leakage.

Recovery bounds
---------------

``scripts/power_bounds.tcl`` swaps masters on the routed database in the
sign-off power set-up (TT libraries of all three flavours, ``TT.spef``,
``ports.sdc``, the workload activity) and measures the logic again. These
are upper bounds, not timing-legal changes: no timing is checked, the
routed parasitics are kept, and the clock tree and the SRAMs stay as they
are.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells changed
     - Logic (mW)
     - Saving (mW)
   * - released
     - 0
     - 28.601
     - 0
   * - (b) flops to RVT
     - 7912
     - 28.147
     - 0.454
   * - (a) every cell off the clock tree to RVT
     - 21483
     - 27.841
     - 0.760
   * - (c) as (a), and every buffer and x2+ gate at its smallest allowed drive
     - 23688
     - 27.562
     - 1.038
   * - (d) every hold buffer removed (their own power)
     - 6460
     - 27.754
     - 0.847

Downsizing 2205 buffers and gates adds 0.279 mW to case (a).

A flavour swap is the ECO a routed database takes best, because the RVT,
LVT and SLVT cells share their outlines and pins (see below), so no cell
moves and no wire changes. It costs delay, and the flops and the setup
repair buffers sit on the paths that 5_2 to 7_1 made fast with LVT and
SLVT, so a real ECO keeps only the swaps with setup slack to spare.
Downsizing changes pin capacitance and drive on routed nets and costs more
timing than the swap. Removing hold buffers changes wires and breaks the
hold margins they were put in for, so (d) is only recoverable where hold
repair overshot; it is mainly a figure for the next build to aim at, for
example with a lower ``ECO_HOLD_MARGIN``. The clock tree (6.74 mW) and the
SRAMs cannot be recovered by an ECO on the routed database.

Clock gating estimate
---------------------

This is an estimate for a later release from RTL, not a measurement. The
flops' data pins were set to zero activity and power computed again, which
leaves the clock-pin part of each flop's internal power (8.79 of 9.22 mW).
Flops were grouped into 464 registers by name, dropping the bit index. A
register can be gated in a cycle where none of its bits changes. With p the
toggle probability of a bit per cycle (its Q density over its own clock rate),
that share of cycles is at least 1 - sum(p) and at most 1 - max(p). Each flop
also carries its share of its leaf clock buffer or gate (4.92 mW over all
leaves).

.. list-table:: Clock gating estimate (mW)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock-pin part
     - Leaf share
     - Saving, low
     - Saving, high
   * - u_config
     - 1658
     - 1.725
     - 1.058
     - 0.835
     - 1.936
   * - u_update
     - 1443
     - 1.157
     - 0.544
     - 0.286
     - 1.400
   * - u_align
     - 2122
     - 1.549
     - 0.616
     - 0.205
     - 1.560
   * - u_pair_0 to u_pair_3
     - 512
     - 0.744
     - 0.675
     - 0.224
     - 1.207
   * - u_gain
     - 1375
     - 2.305
     - 1.262
     - 0.028
     - 2.241
   * - u_amplitude
     - 694
     - 1.211
     - 0.618
     - 0.026
     - 1.046
   * - others
     - 108
     - 0.101
     - 0.150
     - 0.096
     - 0.205
   * - all
     - 7912
     - 8.791
     - 4.923
     - 1.701
     - 9.594

The low figure (1.7 mW) is the one to plan with. The high figure assumes the
bits of a register always change together, which a datapath register does
not. The estimate leaves out the power of the new clock gates and their
enable logic, glitches (the activity comes from a zero-delay run), the
effect of gating on the upper clock tree, and registers that the existing
gates in u_align, u_capture, u_config and u_update already hold (their clock
rate is taken as measured, so they are counted at what remains).

Outline check
-------------

``scripts/check_vt_lefs.sh`` maps the cell suffix and the implant layers of
the kit's RVT, LVT and SLVT LEFs to one name and compares them with
``diff``::

  R: 212 cells
  L: 212 cells
  R and L: identical apart from names and implant layers
  SL: 212 cells
  R and SL: identical apart from names and implant layers

Use
---

``make power-breakdown`` runs the roles, the breakdown, the bounds, the
clock gating estimate and the outline check on release 1.1 of the build
folder. ``make signoff`` runs it on releases 1.1 and 1.2 of its own build
(``make power-breakdowns``). For another database, set ``POWER_DATABASE``,
``POWER_SIGNOFF`` (a sign-off output folder), ``POWER_STAGES`` (release 1.0's
build folder) and ``POWER_CHANGES`` (every ECO change list). The join fails,
and names the first cases, when an instance is in one table and not the
other, when a line cannot be read or when a file is missing. Run times on
run 28's build with 4 threads: cell roles 56 s, breakdown 2 s, bounds 104 s,
clock gating 1 s, outline check below 1 s.

Not checked
-----------

For this record the steps were run one by one with the target's settings on
a copy of run 28's build, not through make. No timing was
checked on any bound case. The unit rule for combinational cells was not
compared with the RTL hierarchy, as the synthesized netlist is flat.
