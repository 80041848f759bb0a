Run 32: release 1.2 with the slew and setup fixes, one make signoff
====================================================================

Run 32 is the release record of release 1.2 after the fixes of commit
4ff0d50. It is one ``make signoff THREADS=12`` from an empty build folder in
a clean clone where the lock check runs, on commit 4ff0d50 from start to end,
started on 2026-12-23 at 08:15. It rebuilt release 1.0 from the frozen RTL,
built release 1.1 on it and release 1.2 on 1.1, signed all three off and ran
every own check on each. It took 3 h 36 min 48 s, with a peak of 16.1 GB
(``/usr/bin/time -v``), and exited with status 2, since release 1.2 is not
``SIGNOFF PASS``.

What changed since run 31
-------------------------

Run 31's release 1.2 failed a slew, its setup goal and its power goal, and
its ``make power-signoff`` ran the edit stage a second time. Commit 4ff0d50
changes the power ECO's edit stage and the stage hashes only:

- Slew. Run 31 sized ``load_slew20829`` from ``BUFx16f`` down to ``BUFx2``
  onto 33 scan enable pins, and the routed extraction read 0.3221 ns at SS
  at ``wire20828/A`` against 0.32 ns. The edit had held only the count of
  pins over the kit's limit. A changed cell now keeps the worst slew on the
  nets it drives within 256 ps (the kit's 320 ps less the flow's
  ``SLEW_MARGIN`` of 20%), or within its slew before the change where that
  was higher.
- Setup. Endpoint slacks of run 31's edit (edited database on release 1.1's
  extraction) and of its routed extraction were compared at SS for every
  endpoint under 80 ps. Of the 925 endpoints under 40 ps at the edit, the
  worst losses were 12.4 ps at ``u_align.u_correlator.g_lag[0]`` sum and
  carry registers, through ``place11931``, the other load of
  ``place11932``. That buffer was sized from ``BUFx3`` to ``BUFx2`` with its
  own pins clear of the allowance, and its input net came back at 11.2 fF.
  A smaller cell now keeps the allowance at every pin of the nets that are
  routed again for it. The path that set run 31's +4.3 ps
  (``u_amplitude.stage7_even_select[7]_reg`` to ``stage8_entry_step[8]``)
  had no net routed again and lost 4.7 ps (9.0 to 4.3 ps) through 0.4 fF
  more coupling on the register's output net. The setup floor therefore
  rises from 8 to 10 ps, 5 ps above the goal.
- The stage hash of the edit was never written in run 31, because its folder
  did not exist when the background build hashed it (``No such file or
  directory`` in ``build/power_build.log``); the next make found no hash and
  ran the stage again. The hash macro now makes the hash's own folder. In
  run 32 the edit stage ran once.

Trial on run 31's release 1.1
-----------------------------

Before the release run, the edit and route stages of 4ff0d50 ran on run 31's
release 1.1 database (8 threads for the edit, 4 for the route), and
``signoff run signoff/taranaki_dpd_power.toml --record -j 4`` on the result
gave ``SIGNOFF OPEN taranaki_dpd_power: 28 passed; open: goals``: electrical
passed (worst slew 0.2916 ns at SS), setup +9.8 ps in mode W, and only the
pending power goal was open. Its figures equal run 32's below.

Verdicts
--------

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
     - ``SIGNOFF OPEN taranaki_dpd_power (not signed off): 28 passed; open: goals``
   * - release 1.2, ``--release``
     - ``SIGNOFF FAIL taranaki_dpd_power (not signed off): 29 passed; failed: goals``

Release 1.2's one open item is its power goal: logic power in mode W of
28.152 mW against at most 26.599 mW (1.57% below release 1.1's 28.601 mW,
against 7%). It stands in ``signoff/pending``, which the record run reports
as open and the release bars refuse. Every other check of release 1.2 passed,
frozen, equivalence, electrical, slack, clocks, routing, DRC, LVS, IR drop
and the other goals among them.

Releases 1.0 and 1.1 rebuilt the databases of runs 28 and 31: the final
netlist and DEF of both are the same to the byte as run 31's, and release
1.0's SPEF differs only in its ``*DATE`` line (compared with ``cmp``).

Every own check passed on each release's final layout and netlist: mode
timing, clock report, cell check, switchover, four-state reset, latency 17
in modes W and N, scan shift, the input register check, the hand-off views
and the model check (logs ``build/eco/eco_checks.log`` and
``build/power_eco/power_checks.log`` of the run, and the make log for
release 1.0).

Figures of the same build
-------------------------

.. list-table:: Sign-off of each release, run 32
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - setup at SS, modes W, N and ``shift``
     - +9.8, +108.6, +160.8 ps
     - +12.3, +108.5, +159.4 ps
     - +8.0, +114.4, +168.4 ps
   * - hold at FF, every mode
     - +12.0 ps
     - +11.4 ps
     - +11.9 ps
   * - placed cells, cell area
     - 81,467, 10,250.0 um2
     - 82,146, 10,310.7 um2
     - 81,252, 10,223.6 um2
   * - power in mode W at TT (logic: less the SRAMs' share)
     - 85.81 mW (28.15 mW)
     - 86.26 mW (28.60 mW)
     - 85.46 mW (27.81 mW)
   * - logic by class: clock, sequential, combinational
     - 6.84, 9.97, 11.34 mW
     - 6.86, 10.18, 11.56 mW
     - 6.73, 9.95, 11.13 mW
   * - worst slew at SS
     - 0.2916 ns
     - 0.2871 ns
     -
   * - static IR drop
     - 1.57%
     - 1.58%
     - 1.57%
   * - frozen figures
     - 0 added, 679 removed, 11,397 resized, 0 moved; 2,022 nets rerouted
     - 2,563 added, 1,669 removed, 5 resized, 0 moved; 7,911 nets rerouted
     -

Power per mode of one copy at TT on the bench's activity
(``make power-eco-power-mode`` in the own checks, SRAMs from their typical
view and their stated power): release 1.2 draws 85.66 mW in mode W and
59.25 mW in mode N.

The edit stage
--------------

The edit took its start figures from release 1.1 (setup +12.3 ps at SS,
hold +10.6 ps at FF on the flow constraints). It swapped 11,144 cells to
RVT (4,377 of them ``SDFHx1`` L to R), sized 378 down (125 of them also
swapped, so sign-off counts 11,397 resized), removed 679 single-load buffers
(736 taken, 57 put back), and left 1,340 nets to route, with setup at
+10.1 ps and hold at +10.0 ps and no slew or load violation. The route stage
stopped on DRT-1231 at ``u_align.u_correlator.g_lag[6].g_shared.u_lag.sum[29]_reg/SI``
(run 31: ``u_pair_1.write_data[31]_reg/SE``), freed the nets of that cell and
its row neighbours, routed them globally again and finished, with 67 router
violations left in its last iteration; sign-off's routing and DRC checks
passed. The routed extraction read +9.8 ps of setup at SS and +12.0 ps of
hold at FF.

The edit does not repeat to the cell: the trial (8 threads) and run 32
(6 threads) on the same release 1.1 database kept the same counts, the same
removed buffers and the same 1,340 nets, but 4 lines of their changes
reports differ (two swaps in one, two others in the other).

Reroute trace
-------------

``make power-traces``: of release 1.2's 2,039 nets with other wires or
removed, 1,274 were freed and came back with new shapes, 81 were freed and
came back as they were, 679 are the removed buffers' nets, 35 lie beside
freed wires (the router's repair reach), 9 clock nets carry only new rule
marks, 12 were rewritten in place with the same shapes, and none is
unexplained. Sign-off counts 2,022; the trace counts 17 more, and the gap was not traced
further. Release 1.1's trace has none unexplained either, 8,022 nets against
sign-off's 7,911.

Port paths
----------

``make port-timings``, mode W: release 1.2's worst input setup at SS is
+26.2 ps (``rsp_axis_tready``), input hold at FF +17.3 ps
(``rsp_axis_tready``), output setup at SS +161.1 ps (``rsp_axis_tdata[7]``)
and output hold at FF +49.1 ps (``m_axis_tdata[5]``); release 1.1 reads
+50.7 ps of output hold and release 1.0 +48.9 ps.

Power breakdown
---------------

``make power-breakdowns`` (mode W at TT on the workload, mW): release 1.2's
logic falls by 0.449 mW from release 1.1, most in the flops (10.181 to
9.973), the repair buffers (2.088 to 1.960) and the logic from synthesis
(8.376 to 8.286). The clock tree reads 6.721 mW against 6.740, with its cells
unchanged.

What was not checked
--------------------

- Release 1.2's power goal is not met and stays pending: the bounds of run
  29 leave at most 1.89 mW to an ECO that keeps the clock tree and the flops,
  against the 2.00 mW asked, and three attempts (run 30's trials of swaps
  with downsizing, then buffer removal by hold slack, then removal with the
  driver and distance rules, and runs 31 and 32) reached 0.45 mW.
- The SRAMs' power and timing are estimates from their typical view.
- No ATPG pattern set exists.
