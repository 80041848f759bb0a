Run 31: release 1.2, one make signoff
=====================================

Run 31 is the release record of release 1.2. It is one ``make signoff
THREADS=12`` from an empty build folder in a clean clone where the lock check
runs, started on 2026-12-23 at 03:10 on commit d04b909. It rebuilt release
1.0 from the frozen RTL, built release 1.1 on it and release 1.2 on 1.1, and
signed all three off.

The clone did not stay on one commit. Two fixes found by the trials of run
30 were pulled into it while the run went on, each before any stage that
reads the changed files had started:

- at 04:13, commit d2b5aa0, which changes only the ECO route stage
  (``flow/functional_eco_route.tcl``), while release 1.0's global route ran
  and before release 1.1's ECO stages;
- at 05:23, commit 9b9788d, which changes only the power ECO's edit stage
  and its settings (``flow/power_eco.tcl``, ``mk/power.mk``), while release
  1.1 was routed and before release 1.2's stages.

Every stage that ran before a pull read files that are the same in all three
commits, and the stage hashes, which follow file content, saw no change. The
run is therefore the one that a run from an empty folder on 9b9788d would
make, but it was not started on that commit.

Releases 1.0 and 1.1
--------------------

Release 1.0 gave ``SIGNOFF PASS taranaki_dpd: 28 passed``, with the same
figures as run 28 (setup +8.0 ps in mode W at SS, hold +11.9 ps at FF,
81,252 cells). Release 1.1 gave ``SIGNOFF PASS taranaki_dpd_eco: 29 passed``
with ``--record`` and ``30 passed`` with ``--release``, with the same
figures as run 28 (setup +12.3 ps in mode W, hold +11.4 ps, 82,146 cells,
logic power 28.60 mW in mode W). Every own check of release 1.1 passed on its
final layout and netlist: mode timing, clock report, cell check (SLVT 3.9%),
switchover, four-state reset, latency 17 in both modes, scan shift (32
chains, 7,904 flops, longest 328), the input register check on 65 of 65
ports, the hand-off views and the model check.

Release 1.2
-----------

The edit stage took 929 s at 6 threads beside release 1.1's sign-off. It
swapped 11,297 cells to RVT (4,424 of them scan flops), sized 324 cells
down and removed 696 buffers (753 taken, 57 put back), with 1,253 nets to
route, setup at +8.2 ps at SS and hold at +10.0 ps at FF on the flow
constraints, and no slew or load violation.

.. list-table:: Cells changed by release 1.2, from its changes report
   :header-rows: 1

   * - Class
     - Cells
     - Reason
   * - swapped to RVT, same outline and pins
     - 11,297, most often ``SDFHx1`` L to R (4,424), ``AO21x1`` L to R
       (948), ``INVx1`` L to R (890), ``XOR2x2`` L to R (868)
     - setup slack to spare in every mode at SS
   * - sized down at the same origin
     - 324, most often buffers to ``BUFx2``
     - setup slack to spare, with 8 ps kept above the floor
   * - removed
     - 696 single-load buffers
     - hold slack at the load of at least 16.1 ps without them
   * - moved or added
     - 0
     -

The route stage stopped on DRT-1231 at ``u_pair_1.write_data[31]_reg/SE``,
as in trial 30f, read the pin from the router's output, freed the nets of that
cell and of the cells beside it, routed them globally again and finished on
the retry. It left 66 router violations that its last iterations did not
clear. On the routed extraction the flow constraints read +4.3 ps of setup at
SS (the edit's +8.2 ps less 3.9 ps) and +12.0 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Verdict
   * - release 1.0, ``signoff run signoff/taranaki_dpd.toml --record``
     - ``SIGNOFF PASS taranaki_dpd: 28 passed``
   * - release 1.1, ``signoff run signoff/taranaki_dpd_eco.toml --record``
     - ``SIGNOFF PASS taranaki_dpd_eco: 29 passed``
   * - release 1.1, ``--release``
     - ``SIGNOFF PASS taranaki_dpd_eco: 30 passed``
   * - release 1.2, ``signoff run signoff/taranaki_dpd_power.toml --record``
     - ``SIGNOFF FAIL taranaki_dpd_power: 27 passed; failed: electrical, goals``
   * - release 1.2, ``--release``
     - ``SIGNOFF FAIL taranaki_dpd_power: 28 passed; failed: electrical, goals``

Release 1.2 fails three items, and passes every other check, frozen,
equivalence, routing, DRC, LVS, slack and IR drop among them:

- electrical: the slew at 49 pins of one scan enable net of the response
  FIFO is 0.3221 ns at SS against 0.32 ns (``wire20828/A`` and the store's
  ``SE`` pins). The stage held slew to the start's count of violations on
  the flow's view, which read it below the limit.
- goals, setup in mode W at SS: +4.3 ps against the goal of +5 ps. The
  routed extraction took 3.9 ps from the edit's +8.2 ps.
- goals, logic power in mode W: 28.152 mW against at most 26.599 mW, 1.57%
  below release 1.1's 28.601 mW against 7%. This row stands in
  ``signoff/pending`` with the bounds of run 29.

.. list-table:: Figures of the same build (sign-off of each release)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - setup at SS, modes W, N and ``shift``
     - +4.3, +108.6, +160.8 ps
     - +12.3, +108.5, +159.4 ps
     - +8.0, +114.4, +168.4 ps
   * - hold at FF, every mode
     - +12.0 ps
     - +11.4 ps
     - +11.9 ps
   * - placed cells, cell area
     - 81,450, 10,248.7 um2
     - 82,146, 10,310.7 um2
     - 81,252, 10,223.6 um2
   * - power in mode W (logic, the SRAMs' stated and Liberty share apart)
     - 85.81 mW (28.15 mW)
     - 86.26 mW (28.60 mW)
     - 85.46 mW (27.81 mW)
   * - logic by class: clock, sequential, combinational
     - 6.84, 9.97, 11.34 mW
     - 6.86, 10.18, 11.56 mW
     - 6.73, 9.95, 11.13 mW
   * - frozen figures
     - 0 added, 696 removed, 11,496 resized, 0 moved; 1,971 nets rerouted
     - 2,563 added, 1,669 removed, 5 resized, 0 moved; 7,911 nets rerouted
     -
   * - static IR drop
     - 1.57%
     - 1.58%
     - 1.57%

The power fell most in the flops (-0.21 mW, the RVT swaps of 4,424 of them)
and the combinational logic (-0.22 mW). Sign-off counts 11,496 cells resized,
that is 11,297 swaps and 324 smaller cells less the 125 cells that were both.

Power breakdown
~~~~~~~~~~~~~~~

``make power-breakdowns`` on run 31's sign-offs of releases 1.1 and 1.2
(mode W at TT on the workload, mW; macros from their Liberty share). Release
1.1's tables equal run 29's. Release 1.2 kept the roles of the cells that it
resized, and its removed buffers come off the repair and hold buffer roles.

.. list-table:: By role
   :header-rows: 1

   * - Role
     - Release 1.1
     - Release 1.2
     - Change
   * - flops
     - 10.181
     - 9.970
     - -0.211
   * - logic from synthesis
     - 8.376
     - 8.286
     - -0.090
   * - clock tree (left as it was)
     - 6.740
     - 6.720
     - -0.020
   * - setup and design repair buffers
     - 2.088 (5,241 cells)
     - 1.962 (4,728)
     - -0.126
   * - hold buffers
     - 0.847 (6,460 cells)
     - 0.849 (6,286)
     - +0.002
   * - release 1.1 ECO cells, port buffers
     - 0.369
     - 0.365
     - -0.004
   * - logic in all
     - 28.601
     - 28.152
     - -0.449

.. list-table:: By unit, macros included
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - ``u_capture``
     - 9.937
     - 9.927
   * - ``u_gain``
     - 8.913
     - 8.813
   * - ``u_pair_0`` to ``u_pair_3``
     - 27.380
     - 27.329
   * - ``u_align``
     - 5.100
     - 5.015
   * - ``u_config``
     - 4.375
     - 4.288
   * - ``u_amplitude``
     - 3.281
     - 3.223
   * - ``u_update``
     - 2.927
     - 2.883

The removed buffers were mostly setup and design repair buffers (513 of
696), whose drivers had slack to spare, and 174 hold buffers. A hold buffer
sits on a path that the timing ECO repaired to 18 ps, and after the route's
loss few keep the 16.1 ps that their removal needs.

Rerouted nets
~~~~~~~~~~~~~

``make trace-reroutes`` compares the routed wire of every net with the start.
For release 1.2, 1,270 nets were freed (1,253 by the edit and 17 by the
DRT-1231 retry): 1,208 came back with new shapes and 62 as they were. Beyond
them, 41 nets changed part of their wire within reach of a freed wire, where
the router's search and repair moves neighbours, 10 were rewritten in place,
9 clock nets were rewritten with their rule marks only, and none is
unexplained. With the 696 removed nets, the trace counts 1,985 against
sign-off's 1,971. For release 1.1 the same trace explains run 28's gap:
beyond the 6,619 freed nets, 20 nets changed shape beside freed wires, 510
clock nets were rewritten with the same shapes, and the 1,669 removed nets
count too, while 796 freed nets came back unchanged.

Port paths
~~~~~~~~~~

``make port-timing`` on each final database (OpenROAD, mode W):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2
     - Release 1.1
   * - setup from inputs at SS
     - +25.9 ps, ``rsp_axis_tready``
     - +28.4 ps, ``rsp_axis_tready``
   * - hold from inputs at FF
     - +17.4 ps, ``rsp_axis_tready``
     - +14.4 ps, ``rsp_axis_tready``
   * - setup to outputs at SS
     - +161.1 ps, ``rsp_axis_tdata[7]``
     - +159.5 ps, ``rsp_axis_tdata[7]``
   * - hold to outputs at FF
     - +49.0 ps, ``m_axis_tdata[5]``
     - +50.7 ps, ``m_axis_tdata[5]``

Own checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Run one by one by hand on the final database and netlist, each passed:
mode timing (setup +4.3 ps in W at SS from
``u_amplitude.stage7_even_select[7]_reg``, not a port), clock report, cell
check, switchover, four-state reset, latency (17 cycles in both modes), scan
shift (32 chains, 7,904 flops, longest 328) and the input register check (65
of 65 ports). The hand-off views were written from release 1.2's database, and the model
check passed on every arc of ``func_w`` and ``func_n`` at SS and FF. The
power per mode was still running when this record was written.

Make
----

``make signoff`` did not end by itself. After the background build of
release 1.2 had passed, its ``power-signoff`` step ran release 1.2's edit
stage again, because the stage's input hash came out different in that make
than in the build's own. The cause was not found. The make was stopped at
06:44, before the second edit had written anything, and release 1.2's
sign-off (``make power-signoff`` with the built database and GDS marked old)
was started by hand on the same clone. Its own checks, started inside it, ran
the edit stage again for the same reason and were stopped before it wrote
anything; they were then run one by one by hand on the built database. The
breakdowns, the reroute traces and the port paths were run by hand after the
sign-off.
