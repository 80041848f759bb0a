Run 25: the release 1.1 ECO on run 23's database, and the full clock leaf
========================================================================

Run 25 took the release 1.1 ECO from its edit to its sign-off for the first
time. Its start was run 23's release 1.0 database with the timing ECO at 18
ps, whose final netlist, DEF and SPEF run 24 rebuilt with the same content
(``runs/24_release_rebuild.rst``). Each try ran the ECO's stages through
make's rules, in a working copy of the named commit, from a copy of that
database, at 4 or 5 threads beside other runs; the times are therefore
longer than on an idle machine. This is a trial, not the release 1.1 run.

The patched RTL synthesized by the release flow (``make eco-synth``) gave
73,555 cells. Yosys warned of 884 wires used without a driver, all in the
response FIFO's read multiplexer; release 1.0's synthesis warns of 68 of the
same kind. They were taken as the multiplexer's inputs beyond the FIFO's
depth and were not analysed further.

25a: the edit of 5a0a530
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Edit stage (583 s at 5 threads)
     - 372 registers changed or new, 2,459 cone cells; 2,548 cells added,
       1,669 removed, 2 resized, 0 moved; 2,452 neighbour cells whose nets
       are routed again; 6,573 nets freed. On estimates after repair: setup
       +16.9 ps, hold +11.9 ps (+11.7 and +11.9 ps before repair)
   * - Route stage (3,950 s at 5 threads)
     - global route without overflow (62,160 um); detailed route from 4,098
       to 344, 201, 11 and 0 violations in 48.4 min; no DRT-1231, no open
       net. The stage's own report: setup -12.9 ps at SS, hold -44.3 ps at
       FF; 82,131 cells
   * - ECO sign-off (``signoff run signoff/taranaki_dpd_eco.toml``, not
       recorded)
     - ``SIGNOFF FAIL taranaki_dpd_eco: 25 passed``; failed: ``frozen``,
       ``slack``, ``clocks``, ``goals``, ``record``

What failed, as sign-off printed it:

- ``frozen``: the exception ``FILLER*`` matched no change. Fill is not part
  of the frozen comparison, so the exception is dropped (baf4646).
- ``slack``: setup -12.9 ps in ``func_w`` at SS, from the FIFO's
  ``write_pointer[0]`` to ``store[0][14]``; hold -44.3 ps at FF, from
  ``rsp_axis_tdata[7]_reg`` to the scan input of ``store[18][8]``.
- ``clocks``: clock slew 237 ps at TT at ``store[15][3]/CLK``, on 79 pins
  against the limit of 60 ps.
- ``goals``: the ECO's hold goal at FF, and its setup goal in W (above
  +11.1 ps). ``flow/eco_targets.py`` read that start from the release 1.0
  sign-off report in the trial's build folder, which was run 23's sign-off
  of its first timing ECO at 15 ps; the database that the ECO started from,
  with the timing ECO at 18 ps, reads +8.0 ps (run 24). In a ``make
  signoff`` both come from one build.
- ``record``: no row for the ECO in ``runs/signoff.csv``, since the run did
  not record.

Every other check passed, among them ``equiv`` (the final netlist against
the patched RTL synthesized by the release flow), ``lvs``, ``drc``,
``bench``, ``rtl``, ``mutants`` and ``coverage``. The frozen figures were
2,548 cells added, 1,669 removed, 2 resized and 0 moved, and 7,859 nets
rerouted.

The cause of the slew and the hold: the edit stage clocks each new flop from
the leaf net of its scan chain neighbour. The 69 new FIFO flops all found
their neighbour on ``clknet_leaf_121_clk``, a leaf of 24 sinks, whose one
BUFx16f then drove 93. Of the 328 leaves that the released block has, 210
hold 24 sinks and none more than 26: the clock tree builder fills every leaf
to its cluster size. The edit stage had read +11.9 ps of hold because it
timed that leaf on release 1.0's extraction, which annotated the net with
its 24 old pins only (design review E9).

25b: leaf buffer copies and estimates for changed nets
------------------------------------------------------

The edit stage of baf4646, with its setup margin still at 10 ps:

- Where more than a sixth of a cluster of new flops joins a full leaf, the
  group is halved along its longer side until each part fits the cluster
  size of 24, and each part gets a copy of the leaf's buffer, driven from
  that buffer's own input net and placed at the part's centroid. In run 25b
  the 69 flops went to four copies of 17, 17, 17 and 18 flops, all driven
  from ``clknet_5_14__leaf_clk``; two other leaves kept 2 and 1 new flops.
- Released nets whose pins the edit changed are timed on placement
  estimates: ``flow/eco_spef_filter.py`` writes the released extraction
  without them.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Edit stage
     - on estimates after repair: setup +15.5 ps, hold +10.4 ps; 6,582 nets
       freed
   * - Route stage (5,219 s at 5 threads beside two other runs)
     - detailed route from 4,167 to 328, 218, 10 and 0 violations; the
       stage's own report: setup -0.9 ps at SS, hold +10.4 ps at FF; 82,133
       cells

The clock slew was no longer among the worst figures of the stage's report.
The worst setup path runs from ``u_reset_sync.reset_reg`` to
``store[3][9]``, a new FIFO flop, through new cells on long nets
(``eco_1_1_cell_0``, an INVx1 with a fanout of 11 and 195 ps of slew),
with the launch clock at 268 ps and the capture clock, behind a leaf buffer
copy, at 208 ps. From the estimate (+15.5 ps) to the routed extraction the
path lost 16.4 ps. The setup margin of the edit's repair is now 30 ps
(baf4646), so that such a loss leaves the 10 ps that the repair aims at;
that margin has not yet run.

The worst hold path, +10.4 ps at FF, runs from ``u_config.slot_data[51]``
to ``slot_data[83]``, both released flops. Its slack moved because the
parent of the copied leaf buffers, ``clknet_5_14__leaf_clk``, was routed
again with four more loads. The edit's repair does not change released
paths, so this margin of 0.4 ps over the goal is not one that the ECO
controls.

The ECO sign-off of run 25b was started, and was stopped with every other
run on the machine before its verdict; the build folder was lost when the
machine was replaced. Run 25b has, then, no sign-off verdict.

25c, the edit of baf4646 at its setup margin of 30 ps, was started and was
stopped in the same way before its edit stage finished.

What went unchecked
-------------------

- The ECO with the setup margin of 30 ps, on any database.
- The sign-off and the own checks of run 25b's layout.
- The 884 undriven-wire warnings of the patched synthesis, beyond their
  location. After this run they were traced to the read multiplexer that
  Yosys builds over the whole 5-bit address space of the 19-word store: the
  leaves for addresses 19 to 31 have no driver (13 addresses, 17 bits, two
  read ports, each warned twice). Release 1.0's store of 15 gives 68 for
  address 15. The proof ``fifo-pointers`` in ``make formal-proofs`` shows
  that no store address reaches the depth in either release.
