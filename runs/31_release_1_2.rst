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
constraints, and no slew or load violation. The route stage and the
sign-off of release 1.2 were still running when this record was written.
