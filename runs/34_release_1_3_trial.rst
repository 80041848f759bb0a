Run 34: first build of release 1.3
==================================

Run 34 built release 1.3 from synthesis to GDS once and signed it off without
``--record``. It is a trial, not the release record: the build started on the
RTL patch of commit 109f947 and the flow of commit b737444, and the later
commits of this session (the 40 ps gate latency before the tree, the final
clock tree script, ``ECO_PIN_ACCESS_FIX`` and the Icarus-clean slot code)
were not in it. The release record is one ``make signoff`` from an empty
build folder on one commit, and it is still to be made.

Verdict
-------

``signoff run signoff/taranaki_dpd_gated.toml --out build/signoff_gated_trial -j 8``
gave::

  PASS  goals        14 of 14 items passed, 0 s
  SIGNOFF FAIL taranaki_dpd_gated (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check and goal passed. The only failure is ``record``, because the
trial was not recorded.

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.1 (run 32)
     - Release 1.3 (run 34)
   * - Logic power, func_w at TT, workload
     - at most 26.60 mW
     - 28.601 mW
     - 24.007 mW (-16.1%)
   * - Placed cells
     - fewer than 82,146
     - 82,146
     - 79,896
   * - Cell area
     - less than 10,310.7 um2
     - 10,310.7 um2
     - 10,128.4 um2
   * - Setup, func_w at SS
     - at least +5 ps
     - +12.3 ps
     - +22.0 ps
   * - Setup, func_n and shift at SS
     - no violation
     - met
     - +92.2 ps and +151.2 ps
   * - Hold at FF, every mode
     - at least 10 ps
     - +11.4 ps
     - +11.3 ps
   * - Insertion and skew, W at SS
     - 380 and 80 ps
     - 305 and 47.8 ps (run 28)
     - 296.9 and 46.8 ps
   * - Insertion and skew, N at SS
     - 380 and 80 ps
     -
     - 289.0 and 46.8 ps
   * - Clock pin slew at TT (sign-off)
     - 60 ps
     - 46.5 ps (run 28)
     - 57.5 ps
   * - IR drop
     - as locked
     - met
     - 1.42%

Power by role and unit
----------------------

``make power-breakdown`` with run 29's scripts on this build
(``build/power_breakdown_1_3``), against run 32's breakdown of release 1.1:

.. list-table::
   :header-rows: 1

   * - Role
     - Release 1.1
     - Release 1.3
     - Change
   * - Flops
     - 10.181 mW (7,912)
     - 8.107 mW (7,912)
     - -2.074 mW
   * - Clock tree
     - 6.740 mW (516)
     - 5.360 mW (487)
     - -1.380 mW
   * - Logic and ECO logic
     - 8.696 mW
     - 7.967 mW
     - -0.729 mW
   * - Repair buffers
     - 2.088 mW (5,241)
     - 1.825 mW (4,778)
     - -0.263 mW
   * - Hold buffers
     - 0.847 mW (6,460)
     - 0.699 mW (7,016)
     - -0.148 mW
   * - Port buffers
     - 0.049 mW
     - 0.048 mW
     -

By unit, ``u_config`` fell from 4.375 to 1.071 mW, ``u_update`` from 2.927
to 2.334 mW and ``u_align`` from 5.100 to 4.949 mW. The register gates give
the flops' and the clock tree's share: run 33 expected 2.3 to 2.8 mW from
every lever, and the build gave 4.59 mW, because the flops' clock pins and
the gated leaves save more than the budget's per-flop figure (the budget
charged only the clock pin and the leaf wire share, not the flops' own
internal power in their idle cycles). The leaf buffers stayed SLVT and the
flops LVT, so those two levers are not used yet.

Own checks
----------

Run on the trial's final layout and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Mode timing
     - pass in func_w, func_n and shift
   * - Clock report
     - **fail**: 4 of 7,772 register clock pins at 57.5 ps of slew at TT
       against the project's own target of 50 ps, all on
       ``u_align.u_farrow_interpolator.rest_clock_leaf_20``; insertion and
       skew met
   * - Cell check
     - pass, SLVT 3.0% of 79,896 cells
   * - Switchover
     - pass
   * - Latency
     - pass, 17 cycles in W and N
   * - Scan shift
     - pass, 32 chains, 7,904 flops, longest 247
   * - Four-state reset
     - pass, enables and latches of all 292 gate copies known
   * - Input registers
     - pass
   * - Hand-off views and model check
     - pass
   * - LEF pin check
     - pass, outline and 199 pins as in release 1.1

Flow
----

From the clock tree to GDS the flow took 111.6 min at 8 threads; synthesis
took 1 min and placement 7 min. The timing ECO stopped on DRT-1231 at
``u_config.g_slot[6].data[4]_reg/SE``, as every release 1.0 build did,
because ``ECO_PIN_ACCESS_FIX`` was not yet in the flow, and the block was
routed again whole (27.7 min). The ECO repaired hold to its 18 ps margin on
the routed extraction, and the whole route left +11.3 ps at FF, so 1.3's own
loss from repair to sign-off is not yet measured on an incremental route
(design review G7).

What is open
------------

* The release record: one ``make signoff`` from an empty build on one
  commit, with ``--record`` and ``--release``.
* The clock pin slew of the Farrow rest gate's leaf (57.5 ps against the
  own target of 50 ps).
* Hold at FF of +11.3 ps leaves 1.3 ps above the goal, not the 2 ps of G7.
* The RVT leaf buffers (run 33's trial) and the scan-link hold buffers
  (7,016 hold buffers in 1.3) are levers not yet taken.
