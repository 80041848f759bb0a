Run 28: release 1.1, one make signoff on one commit
===================================================

Run 28 is the release record of release 1.1. It is one ``make signoff
THREADS=14``, from an empty build folder in a clean clone of commit 29a34e0
where the lock check runs, started on 2026-12-22 at 20:36 and left to its
end without a change to the clone or a stage run by hand. It rebuilt release
1.0 from the frozen RTL, signed it off and ran the own checks on it, built
the ECO on that database, signed the ECO off with ``--record`` and then at
the release bars, and ran the ECO's own checks on its final layout.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Verdict
   * - release 1.0, ``signoff run signoff/taranaki_dpd.toml --record``
     - ``SIGNOFF PASS taranaki_dpd: 28 passed``; not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - release 1.1, ``signoff run signoff/taranaki_dpd_eco.toml --record``
     - ``SIGNOFF PASS taranaki_dpd_eco: 29 passed``; not applicable: antenna, rebuilt, levels, faults, record
   * - release 1.1, ``signoff run signoff/taranaki_dpd_eco.toml --release``
     - ``SIGNOFF PASS taranaki_dpd_eco: 30 passed``; not applicable: antenna, rebuilt, levels, faults

Every own check that ``make signoff`` runs passed, on release 1.0 of this
build and on the ECO's final layout and netlist. The input register check,
run by hand on release 1.0 of the same build, fails there, as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1 (ECO)
   * - mode timing (``eco-mode-timing``)
     - not run by ``make signoff`` (it fails by design on the port path)
     - PASS: setup at SS +12.3 ps in W, +108.5 ps in N, +159.4 ps in
       ``shift``; hold at FF +11.4, +11.4 and +11.3 ps
   * - clock report
     - PASS: insertion 305.4 ps, skew 47.5 ps in W at SS
     - PASS: insertion 305.2 ps, skew 47.8 ps in W at SS
   * - cell check
     - PASS: SLVT 4.0% of 81,252 cells
     - PASS: SLVT 3.9% of 82,146 cells
   * - switchover on the final netlist
     - PASS: shortest phase 452.112 ps, windows of 32 edges
     - PASS: the same
   * - four-state reset
     - PASS in modes W and N
     - PASS in modes W and N
   * - latency on the final netlist
     - PASS: 17 cycles in both modes
     - PASS: 17 cycles in both modes
   * - scan shift
     - PASS: 32 chains, 7,832 flops, longest 266
     - PASS: 32 chains, 7,904 flops, longest 328
   * - input register check
     - FAIL on 5 of 65 ports (run by hand on this build's database)
     - PASS on 65 of 65 ports
   * - hand-off views and model check
     - PASS, every arc within 0.00 ps
     - PASS, every arc within 0.00 ps, views written from the ECO database

Run 27, the try before it
-------------------------

Run 27 was the same ``make signoff`` on commit bc006b6, whose flow, ECO and
sign-off files are those of 2611dca. It rebuilt release 1.0 to
``SIGNOFF PASS taranaki_dpd: 28 passed`` and built the ECO, with the
figures that run 28 repeats. Three faults of the project's own scripts then
stopped it short of a release verdict:

- The ECO's sign-off asked for ``--record`` and ``--release`` in one run,
  and the command refused it: "SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own". ``make
  eco-signoff`` now runs the two one after the other, with their own
  output folders.
- ``eco-mode-timing`` failed on the ECO. It took the worst path of the first
  path group that ``find_timing_paths`` returned, which was the ``rst_n``
  group at +98.6 ps, and not the worst of all groups, +12.3 ps from
  ``u_reset_sync.reset_reg``. It now takes the worst of the groups and fails
  if that path's slack is not the mode's worst. On release 1.0's final
  database of run 27 it still fails, as it must ("func_w ss setup 11.8 ps
  from s_axis_tuser (input port)").
- ``eco-cell-check`` looked for the ECO's own ``4_scan.odb``, which an ECO
  build does not have. It now reads release 1.0's, from which the ECO
  starts.

An unrecorded sign-off of run 27's ECO then gave ``SIGNOFF FAIL
taranaki_dpd_eco: 29 passed``, failed only on ``record`` (no row for the
ECO in ``runs/signoff.csv``), and every other own check of the ECO passed.

The ECO's targets
-----------------

The ECO's own goals stand in its sign-off configuration. The setup target is
written by ``flow/eco_targets.py`` from release 1.0's sign-off of the same
build.

.. list-table::
   :header-rows: 1

   * - Target
     - Goal
     - Run 28
   * - Setup, ``func_w`` at SS
     - above release 1.0's of the same build, +8.0 ps
     - +12.3 ps
   * - Start of the worst setup path in ``func_w``
     - not an input port
     - ``u_reset_sync.reset_reg`` to ``u_config.u_response_fifo.store[5][9]_reg`` (``make eco-mode-timing``)
   * - Hold at FF, every mode
     - at least 10 ps
     - +11.4 ps in ``func_w``, ``func_n`` and ``shift``
   * - Input registers
     - no functional input port meets logic before its first register,
       except the two protocol uses
     - PASS on the ECO (65 of 65 ports); FAIL on release 1.0 of the same build, as it must (5 of 65: ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``rsp_axis_tready``, ``fb_tvalid``)

Frozen figures
--------------

The ECO changed the released database only where the patch changed the
logic. Sign-off's ``frozen`` check compares the ECO's final database with
release 1.0's of the same build.

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Reason
   * - cells added
     - 2,563
     - the patched cones of the 372 changed or new sinks that the ECO's comparison of the two netlists found (2,459 cells), the 72 new flops (68 for the four new store words, and the FIFO's wider pointers, count and read flag), four copies of a full clock leaf's buffer for the new flops (design review E9), and 28 buffers of the setup and hold repair
   * - cells removed
     - 1,669
     - the released cones of the changed registers (credit count, response
       FIFO, feedback valid), which the patched cones replace
   * - cells resized
     - 5
     - released cells that meet the new logic, resized by the setup repair (three inverters and a buffer to SLVT, one buffer up a size); every other released cell was held
   * - cells moved
     - 0
     - none: released cells keep their place, new cells are placed around
       them
   * - nets rerouted
     - 7,911
     - the nets of every added or resized cell, of the released cells in the
       rows beside them (so that no released pin loses its access point,
       the cause of DRT-1231 in the release flow's timing ECO), and of every
       net whose pins the edit changed. The ECO stage freed 6,619 of them;
       sign-off counts 1,292 more (see the last section)

Before and after
----------------

Release 1.0 of the same build against the ECO, with run 20, the first
release 1.0, beside them. Each figure is sign-off's, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 20
     - Release 1.0, run 28
     - Release 1.1, run 28
   * - setup at SS, ``func_w``
     - +9.2 ps
     - +8.0 ps
     - +12.3 ps
   * - setup at SS, ``func_n`` and ``shift``
     - +113.5 and +168.9 ps
     - +114.4 and +168.4 ps
     - +108.5 and +159.4 ps
   * - hold at FF, every mode
     - +10.3 ps
     - +11.9 ps
     - +11.4 ps
   * - placed cells
     - 78,542
     - 81,252
     - 82,146
   * - cell area
     - 10,026.1 um2
     - 10,223.6 um2
     - 10,310.7 um2
   * - signal wire
     - 338.5 mm
     - 339.6 mm
     - 352.4 mm
   * - power, ``func_w``
     - 85.1 mW
     - 85.5 mW
     - 86.3 mW
   * - static IR drop
     - 1.57%
     - 1.57%
     - 1.58%
   * - clock slew at registers, TT
     - 47.1 ps
     - 46.4 ps
     - 46.5 ps
   * - synthesized cells
     - 73,026
     - 73,026
     - 73,555 (patched RTL)
   * - registers
     - 7,840
     - 7,840
     - 7,912

Release 1.0 of run 28 is the sorted netlist with the timing ECO's hold margin
at 18 ps. Its final netlist and DEF are the same as run 27's, byte for byte,
and its SPEF differs only in the date line; the ECO's final netlist and DEF
are the same as run 27's too. ``func_n`` and ``shift`` lose 6 to 9 ps in the
ECO, on the new reset paths into the store, and stay over 100 ps.

Run time and memory
-------------------

``/usr/bin/time`` read 2 h 33 min 58 s of wall time, 761% of a core on
average, and a peak resident size of 16.3 GB, in release 1.0's timing ECO.
Beside it, CI (``.ci/run`` at 8 threads) ran for 13 minutes during its
global route, and short timing reports at one or two threads ran in its
last half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis to detailed placement
     - 11 min 18 s
   * - clock tree
     - 473 s
   * - global route
     - 1,550 s
   * - port buffers
     - 76 s
   * - detailed route
     - 922 s
   * - timing ECO, to its stop on DRT-1231 at
       ``u_update.u_scatter.rounded[41]_reg/SE``
     - 1,005 s
   * - whole route after that stop
     - 961 s
   * - finish and GDS
     - 144 s
   * - release 1.0 sign-off (``--record``)
     - 9 min 03 s
   * - own checks of release 1.0, with the ECO's build beside them
     - 22 min 31 s
   * - ECO edit stage, at 7 threads
     - 354 s
   * - ECO route stage, at 7 threads
     - 1,267 s
   * - ECO sign-off, ``--record``
     - 10 min 42 s
   * - ECO sign-off, ``--release``
     - 10 min 37 s
   * - ECO own checks (beside the two sign-offs)
     - 25 min 34 s

What went unchecked
-------------------

- Release 1.0's sign-off in this run used ``--record`` only, not the
  release bars; run 20 holds its ``--release`` verdict.
- ``nets_rerouted`` is 7,911 in sign-off, and the ECO stage freed 6,619.
  The other 1,292 nets were not traced. The detailed router's repair passes
  can rip up released wires beside new ones, which is the likely cause.
- The SRAMs have a typical timing view only, so paths through them, their
  power and their share of IR drop are estimates, in both releases.
- No ATPG pattern set or fault coverage figure was made.
- The block has 82,146 placed cells against about 50,000 in the
  requirements.
- Hold at the output ports and flat timing at the top were not read in
  this run.
