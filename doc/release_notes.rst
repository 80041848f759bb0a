Release notes
=============

Taranaki-DPD is an envelope-tracking digital predistorter for one transmit
chain of a 5G handset transceiver, one flat hard block in ASAP7 clocked at
1105.92 MHz in mode W at SS. These notes give what each release changes, its
figures with the run and commit they come from, and how you rebuild it,
newest release first.

Release 1.4
-----------

Release 1.4 is a functional ECO of release 1.1, the delivered release. It
mends one defect: STATUS and the BUSY check of ``COMMAND.start`` saw the
block one edge late (design review D1). The block controller loads its
running flag, phase and outcome one edge after a START's stage 8 edge, the
capture end *E*, the accepted lag at *E + 1536* and a switchover's abandon at
*e + 2*. Its status outputs now also count those events while they are in
flight, and a START taken in the drain shows as abandoned from its own stage
8 edge. The sequencing of the block, the samples and the table are as in
release 1.1.

What you see at the ports:

- A STATUS read whose stage 8 edge follows an event by one edge shows that
  event: running and phase 1 one edge after a START, phase 2 at *E + 1*,
  phase 3 at *E + 1537*, and idle with outcome 4 at *e + 3*.
- A START whose stage 8 edge comes one edge after an abandon, or falls in a
  switchover's drain, is answered OK, and its block is abandoned at once.
  A START at the edge at which a block ends still gets BUSY.

Everything else is release 1.1's: the ports, pins, outline, clock tree and
placement of every cell that the change leaves, the timing budgets and the
bench cases, but that release 1.1's two last-beat cases run as one
(``last_beat``), since the sign-off bench allows twelve runs and
``status_timing`` is the twelfth.

How it is built
~~~~~~~~~~~~~~~

The patch ``eco/status_timing.patch`` is applied by ``make status-source`` to
a copy of release 1.1's source under ``build/status/source``. It changes
``rtl/block_control.sv``, the case generator and the list of bench runs, and
the copy's model writes its cases. The release flow synthesizes the copy, and
release 1.1's two ECO stages (``flow/functional_eco.tcl``,
``flow/functional_eco_route.tcl``) run on release 1.1's routed database with
the cell prefix ``eco_1_4_``. Random patterns seldom meet a START or a STATUS
read, which need a full address and opcode match, so the patch's changed
registers are also named to the cone finder (``--force``): the start pulse,
the stage 8 status code and bits 7:0 of the stage 8 read data. Sign-off's
equivalence check then proves the netlist against the RTL.

``make signoff`` builds release 1.0 and release 1.1 as ``make
signoff-chain`` does, builds release 1.4 on release 1.1's database, signs it
off with ``signoff/taranaki_dpd_status.toml`` (recorded, then at the release
bars), runs release 1.1's own checks on it with the copy's benches and cases,
the abstract against release 1.1's pins and the status case check, and
reports the port paths. It does not sign off releases 1.0 and 1.1 again; for
that, use ``make signoff-chain``. ``make status-gds`` builds release 1.4 on an
existing release 1.1 build.

Sign-off
~~~~~~~~

Release 1.4 is signed off. Run 35 (Run 35: release 1.4) rebuilt releases 1.0
and 1.1 from an empty build folder and built release 1.4 on them, and ``make
signoff`` on commit 2fad98a gave ``SIGNOFF PASS taranaki_dpd_status: 29
passed``, and 30 at the release bars. Every own check passed.

The routed ECO first read -6.0 ps of setup in mode W at SS. The copied read
decode loads the stage 7 address flops' outputs, so its own paths and the
released register file writes from those flops lost 22.6 ps against the edit
stage's placement estimates. The last stage, ``flow/eco_vt_fix.tcl``, moves
logic cells on the paths under 10 ps to faster twins of the same outline (58
from RVT to LVT and 8 from LVT to SLVT), so no cell moves and no wire changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 35)
     - Release 1.1 (run 32)
   * - Setup at SS, modes W, N and ``shift``
     - +11.8, +109.2 and +160.4 ps
     - +12.3, +108.5 and +159.4 ps
   * - Hold at FF, every mode
     - +11.5 ps
     - +11.4 ps
   * - Power, mode W at TT (logic alone)
     - 86.37 mW (28.72 mW)
     - 86.26 mW (28.60 mW)
   * - Placed cells and cell area
     - 83,002 and 10,357.6 um2
     - 82,146 and 10,310.7 um2
   * - Changes against the start
     - 1,365 cells added, 509 removed, 41 resized; 5,103 nets rerouted
     - 2,563 added, 1,669 removed, 5 resized; 7,911 nets rerouted

Release 1.4 from an empty build folder took 2 h 25 min to release 1.1's GDS
and about 55 minutes more, at 12 threads, with a peak of 15.9 GB.

Release 1.3
-----------

Release 1.3 adds register clock gating to the RTL of release 1.4, to meet
the power goal that release 1.2 could not reach by an ECO. The patch
``eco/clock_gating.patch`` on the copy of release 1.4 puts 63 register clock
gates on the root clock (commit 109f947, rebased onto release 1.4's source
with its status mend) and may change only ``rtl/``; the copy keeps release
1.4's model, bench and cases. Release 1.3 is built by the
whole flow from synthesis, with the settings of ``flow/gated.mk`` read last,
and signed off with ``signoff/taranaki_dpd_gated.toml``. Its goals:

.. list-table::
   :header-rows: 1

   * - Goal
     - Release 1.3
     - Release 1.1 (run 32)
   * - Logic power, mode W at TT
     - at most 26.60 mW
     - 28.60 mW
   * - Placed cells
     - fewer than 82,146
     - 82,146
   * - Cell area
     - less than 10,310.7 um2
     - 10,310.7 um2
   * - Setup, mode W at SS
     - at least +5 ps
     - +12.3 ps

The record of run 33 (Run 33: the clock gating budget of release 1.3)
expects 2.3 to 2.8 mW from its levers, against the 2.00 mW that the power
goal asks. Run 34 (Run 34: first build of release 1.3) built it once from
synthesis, before the last flow commits of that session, and signed it off
without ``--record``: every check and goal passed, with 24.01 mW of logic
power, 79,896 cells, 10,128.4 um2, setup +22.0 ps in mode W at SS and hold
+11.3 ps at FF. The own clock report failed on four register clock pins at
57.5 ps of slew at TT, against the project's target of 50 ps. Release 1.3 has
no release record yet, and run 34 had release 1.1's status defect.
``make gated-signoff`` builds and signs it off from an empty build folder.

Release 1.2
-----------

Release 1.2 is a power recovery ECO of release 1.1, with the same function,
ports, pins, outline, clock tree and placement. The repairs of the release
flow leave logic in faster and larger cells than timing needs, and the timing
ECO repairs hold to 18 ps for a goal of 10 ps. Release 1.2 takes back what the
timing allows, as a scripted stage on release 1.1's routed database:

#. Logic cells are swapped to their RVT twins, in batches of falling setup
   slack. An RVT twin has the same outline and pins as its LVT and SLVT
   variants, so no wire changes.
#. Logic cells are sized down to the smallest allowed drive of the same
   function whose outline fits their own, in the same batches, at their own
   origin. Their nets are routed again.
#. Buffers with one load are removed where the hold slack at that load, less
   the buffer's share of the earliest arrival there, keeps the goal of
   10 ps plus 6.1 ps, the most that routing took from hold after the timing
   ECOs of runs 23 and 28. The merged nets are routed again.

Every batch is timed on the flow constraints, which bound every mode's, at
SS and FF. Changes on or beside a path that falls under a floor (10 ps of
setup, 10 ps of hold) are undone, and a removed buffer whose load is on such a
path is put back at its own place. The setup floor keeps 5 ps above the goal
of +5 ps for the coupling that the route stage's new wires add beside
untouched nets (4.7 ps on one path in run 31). A changed cell must also keep
the slew on the nets it drives within 256 ps, the flow's own bound (the
kit's 320 ps less 20%), or within its slew before the change where that was
higher. A smaller cell must keep 8 ps more at every pin of the nets that are
routed again for it, not only at its own pins. The clock tree, the clock
muxes, the cells on port nets and the macros are left alone. Fill closes the
sites that smaller cells leave.

Sign-off
~~~~~~~~

Release 1.2 is not signed off: its one open item is the power goal, which
stands in ``signoff/pending``. Run 32, one ``make signoff THREADS=12`` from
an empty build folder on commit 4ff0d50, rebuilt release 1.0 (``SIGNOFF PASS
taranaki_dpd: 28 passed``) and release 1.1 (``SIGNOFF PASS taranaki_dpd_eco:
29 passed``, and 30 at the release bars) with the databases of runs 28 and
31. It gave release 1.2 ``SIGNOFF OPEN taranaki_dpd_power (not signed off):
28 passed; open: goals``, and ``SIGNOFF FAIL ... 29 passed; failed: goals``
at the release bars, which refuse a pending row. Every other check passed,
and every own check passed on all three releases.

Logic power in mode W fell from 28.60 to 28.15 mW (1.57%), against a goal of
7%. The stage swapped 11,144 cells to RVT, sized 378 down and removed 679
buffers. Run 31, before the fixes of commit 4ff0d50, had failed a slew of
0.3221 ns and a setup of +4.3 ps. Commit 4ff0d50 closed both misses with a
slew bound on every changed cell, the allowance of a smaller cell checked on
all pins of its rerouted nets, and a setup floor of 10 ps. The figures below
are run 32's sign-off of each release.

.. list-table:: Releases 1.2, 1.1 and 1.0, run 32
   :header-rows: 1

   * - Target
     - Goal or limit
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - Logic power, mode W at TT
     - release 1.2: 7% below release 1.1
     - 28.15 mW (-1.57%), missed, pending
     - 28.60 mW
     - 27.81 mW
   * - Power, mode W
     -
     - 85.81 mW
     - 86.26 mW
     - 85.46 mW
   * - Setup, mode W at SS
     - release 1.2: at least +5 ps
     - +9.8 ps
     - +12.3 ps
     - +8.0 ps
   * - Setup, modes N and ``shift`` at SS
     - no negative slack
     - +108.6 and +160.8 ps
     - +108.5 and +159.4 ps
     - +114.4 and +168.4 ps
   * - Hold at FF, every mode
     - at least 10 ps
     - +12.0 ps
     - +11.4 ps
     - +11.9 ps
   * - Hold to the output ports at FF (``make port-timing``)
     - no negative slack
     - +49.1 ps
     - +50.7 ps
     - +48.9 ps
   * - Slew at SS
     - at most 0.32 ns
     - 0.2916 ns
     - 0.2871 ns
     - met
   * - Cells
     - fewer than release 1.1
     - 81,467
     - 82,146
     - 81,252
   * - Cell area
     - less than release 1.1
     - 10,250.0 um2
     - 10,310.7 um2
     - 10,223.6 um2
   * - Frozen figures
     - each class with its reason
     - 0 added, 679 removed, 11,397 resized, 0 moved; 2,022 nets rerouted
     - 2,563 added, 1,669 removed, 5 resized; 7,911 nets
     -
   * - Static IR drop
     - at most 3% a rail
     - 1.57%
     - 1.58%
     - 1.57%
   * - Latency, modes W and N
     - 17 cycles
     - 17
     - 17
     - 17

The power goal
~~~~~~~~~~~~~~

The power goal cannot be met by an ECO that keeps the clock tree and the
flops (README, section Open items). On release 1.1, the clock tree draws
6.74 mW of the 28.60 mW of logic and the flops' clock pins 8.79 mW. The
bounds of run 29 (Run 29: where the power of release 1.1 goes) leave at most
1.89 mW to swaps, downsizing and hold buffer removal together, with no
timing checked, against the 2.00 mW that the goal asks: every non-clock cell
at RVT and at its smallest drive, and every hold buffer removed, would take
at most 1.9 mW of the 28.6 mW. The stage keeps what timing allows, and the
row stays in ``signoff/pending``. Gating registers that hold their value,
from RTL, would save an estimated 1.7 mW more (run 29); that is release 1.3.

Three attempts were made on run 28's build before the release run: swaps and
downsizing, buffer removal by hold slack alone, and removal with the driver
and distance rules (Run 30: power ECO trials on release 1.1). Runs 31 and 32
kept 0.45 mW with the release stage.

How it is built
~~~~~~~~~~~~~~~

``make power-gds`` builds release 1.2 on an existing release 1.1 build: the
edit stage (``flow/power_eco.tcl``) writes ``build/power_eco/flow/eco_placed.odb``
and the nets to route, and the route stage of release 1.1
(``flow/functional_eco_route.tcl``) routes them, fills, extracts and writes
the database. ``make power-signoff`` signs it off with
``signoff/taranaki_dpd_power.toml``, whose ``[frozen]`` table starts from
release 1.1's final database, and whose goals come from release 1.1's sign-off
of the same build (``flow/power_targets.py``). ``make signoff-chain``, which
was ``make signoff`` until release 1.3, builds and signs off all three
releases in turn: 3 h 37 min at 12 threads, with a peak of 16.1 GB, in run
32. It exits non-zero unless every sign-off verdict is PASS and every own
check passes, so it exits 2 while release 1.2's power goal is pending.

Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0. It changes how the block
counts response credits, so that no functional input port meets logic before
its first register, as the specification's interface rule requires. Release
1.0 counted a packet's last beat at the port, from ``s_axis_tvalid``,
``s_axis_tuser`` and ``s_axis_tlast``, and a taken response word from
``rsp_axis_tready``. That logic made the path from ``s_axis_tuser`` to
``u_config.credit[4]_reg`` release 1.0's worst path in mode W (design review
E1).

What you see at the ports:

- ``s_axis_tready`` follows a credit counter that sees a last beat one edge
  after it is accepted and a word one edge after it leaves the store. While
  ``s_axis_tready`` is high it needs 6 credits instead of 3.
- The response FIFO holds 20 words, a store of 19 and the port register, so
  that the input stays open wherever release 1.0 kept it open. With
  ``rsp_axis_tready`` low, six reads are accepted before the input stalls,
  one more than in release 1.0.
- A full table load takes about 2,880 cycles with the host taking every
  word, against about 3,080 in release 1.0 (reference model).
- ``fb_tvalid`` goes to its register without a gate, since that register no
  longer has a reset (design review E5).
- The switchover drain is specified as the RTL of both releases does it: a
  packet's last beat holds it up to stage 12, and a header that waits for its
  second beat holds it only in stage 0 (design review E6).

Everything else is release 1.0's: the ports, pins, outline, clock tree and
placement of every cell that the change leaves, and the timing budgets. The
interface specification gives the new rules in full, and the specification
derives them (section Response credits).

How it is built
~~~~~~~~~~~~~~~

The release 1.0 RTL and bench stay as they are, and so does the release
flow but for two fixes that a rebuild needed (section Release 1.0), so that
``make`` rebuilds release 1.0's database. The change is a patch in ``eco/``, which
``make eco-source`` applies to a copy of the RTL, model and bench under
``build/eco/source``, where the copy's model writes its bench cases. The
release flow synthesizes the patched RTL. The ECO is then two scripted
stages on release 1.0's routed database, edit and route. The edit stage
(``flow/functional_eco.tcl``):

#. Both synthesized netlists are simulated from the same values at every
   register and input port. Registers whose inputs differ, or that read a new
   register, are the changed ones (``flow/eco_cone.py``).
#. The fan-in cones of the changed inputs are copied from the patched netlist
   into the database, and the released logic that no longer drives anything
   is removed.
#. New flops become scan flops in the nearest chain of their clock domain,
   with clock and scan enable from the leaf nets of the flop before them.
#. New cells are placed beside their loads by the global placer, with every
   released cell fixed and a density that leaves them about a third of each
   region's free space, then legalized. Setup and hold are repaired on the
   flow constraints, which bound every mode's. The edit stage writes this
   block, with the wires of the changed nets and of the nets of the cells
   beside the new ones freed, as ``eco_placed.odb``.
#. The route stage (``flow/functional_eco_route.tcl``) routes the freed nets
   globally and in detail, around every wire that stands, then fills,
   extracts and writes the database. ``make eco-gds`` streams the GDS.

``signoff/taranaki_dpd_eco.toml`` signs the ECO off against the same locked
limits as release 1.0, with a ``[frozen]`` table that holds the ports, pins,
pin order, outline, clock tree and placement of release 1.0's database, and
goals of its own. The ECO stage lists the cells that it removed, and the
setup target in mode W is taken from release 1.0's sign-off of the same
build.

Rebuilding
~~~~~~~~~~

``make signoff-chain`` builds release 1.0 from the RTL, signs it off and runs
the own checks, then builds the ECO on that database, signs it off with
``--record`` and again at the release bars (``--release``), and runs the
own checks on it; it goes on to release 1.2. To build only release 1.0, use
``make gds``. To build release 1.1 on an existing release 1.0 build, use
``make eco-gds``, and ``make eco-signoff`` to sign it off. The whole ``make
signoff`` of that time, through release 1.1, took 2 h 34 min at 14 threads in
run 28, with a peak of 16.3 GB. If a build is stopped, the same target in the
same folder resumes from the last stage whose inputs are unchanged.

Sign-off
~~~~~~~~

Release 1.1 is signed off. Run 28 (Run 28: release 1.1, one make signoff on
one commit), one ``make signoff THREADS=14`` from an empty build folder on
commit 29a34e0, rebuilt release 1.0 and gave ``SIGNOFF PASS taranaki_dpd: 28
passed``, built the ECO on that database and gave ``SIGNOFF PASS
taranaki_dpd_eco: 29 passed``, and at the release bars ``SIGNOFF PASS
taranaki_dpd_eco: 30 passed``. Every own check passed on the ECO's final
layout and netlist. Setup in mode W at SS rose from +8.0 ps in release 1.0 of
the same build to +12.3 ps, and its worst path now starts at the reset
synchronizer, not at an input port. Runs 31 and 32 signed release 1.1 off
again with the same figures.

The README's picture shows release 1.1 as run 28 routed it. The ECO's
targets, with release 1.0 of the same build and run 20 beside them:

.. list-table:: Release 1.1 against release 1.0, runs 28 and 20
   :header-rows: 1

   * - Target
     - Goal or limit
     - Release 1.1 (run 28)
     - Release 1.0, same build (run 28)
     - Release 1.0 (run 20)
   * - Setup, mode W at SS
     - above release 1.0's of the same build
     - +12.3 ps
     - +8.0 ps
     - +9.2 ps
   * - Worst setup path, mode W
     - not from an input port
     - ``u_reset_sync.reset_reg`` to ``u_config.u_response_fifo.store[5][9]_reg``
     - ``s_axis_tuser`` to ``u_config.credit[4]_reg``
     - ``s_axis_tuser`` to ``u_config.credit[4]_reg``
   * - Hold at FF, every mode
     - at least 10 ps
     - +11.4 ps
     - +11.9 ps
     - +10.3 ps
   * - Input register check
     - only buffers, inverter pairs and the two protocol uses before the
       first register
     - PASS, 65 of 65 ports
     - FAIL, 5 of 65 ports
     - FAIL on run 21's netlist of the same RTL
   * - Frozen figures
     - each class reported with its reason
     - 2,563 cells added, 1,669 removed, 5 resized, 0 moved; 7,911 nets
       rerouted (reasons in the release record)
     -
     -
   * - Setup, mode N and ``shift`` at SS
     - no negative slack
     - +108.5 ps and +159.4 ps
     - +114.4 ps and +168.4 ps
     - +113.5 ps and +168.9 ps
   * - Insertion and skew, mode W at SS
     - at most 380 ps and 80 ps
     - 305.2 ps and 47.8 ps
     - 305.4 ps and 47.5 ps
     - 302.8 ps and 44.7 ps
   * - Clock slew at registers, TT
     - at most 60 ps
     - 46.5 ps
     - 46.4 ps
     - 47.1 ps
   * - Latency, both modes
     - at most 17 cycles
     - 17 on the final netlist
     - 17
     - 17
   * - Scan chains
     - at most 400 flops
     - 32 chains, 7,904 flops, longest 328
     - 32, 7,832, longest 266
     - 32, 7,832, longest 266
   * - Cells
     - about 50,000 placed
     - 82,146
     - 81,252
     - 78,542
   * - Cell area
     -
     - 10,310.7 um2
     - 10,223.6 um2
     - 10,026.1 um2
   * - Power, mode W
     -
     - 86.3 mW
     - 85.5 mW
     - 85.1 mW
   * - Static IR drop
     - at most 3% a rail
     - 1.58%
     - 1.57%
     - 1.57%
   * - Coverage and mutants
     - 90% lines and branches; 85% of 30, 70% of 20
     - 99.1% and 98.0%; 30 of 30, 20 of 20
     - 99.1% and 98.0%; 30 of 30, 19 of 20
     - 99.1% and 98.0%; 30 of 30, 19 of 20

Release 1.0's figures in the middle column are those of the sorted netlist
and the timing ECO at 18 ps, which run 28 signed off for the first time
(runs 23 and 24 built the same database). Runs 21 to 27 were the trials and
the first tries of the release run (the records of runs 21 to 25, and run 27
in the release record).

Closed for release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Runs 21 to 28 closed the input ports that met logic before their first
register (E1, the ECO); a synthesis that gave one netlist for one commit in
any folder, since the flow sorts the design after ``splitnets`` (commit
03058bb; runs 24, 27 and 28 rebuilt one release 1.0 database, the same to the
byte in its final netlist, DEF and SPEF for runs 23 and 24); the own hold
goal on that database (E7, +11.9 ps at FF in run 28); a full clock leaf in
the ECO (E9); the undriven read-multiplexer wires of synthesis, which lie at
store addresses that the proof ``fifo-pointers`` shows are never read; and
one ``make signoff`` that builds, signs off and checks both releases (run
28).

Release 1.0
-----------

Release 1.0 is the block from the frozen RTL. Since commit 03058bb,
synthesis sorts the design after splitting its nets, so that one commit gives
one netlist in any folder. A release 1.0 build from this repository then
differs from run 20's in the names of nets and buffers, with the same cells.
Run 21 rebuilt release 1.0 from commit aa427fc, before that change, and
passed sign-off again. Run 23, the first build with the sorted netlist,
passed every locked limit but missed the project's hold goal of 10 ps at FF
by 0.4 ps (design review E7). The release flow's timing ECO now repairs hold
to 18 ps instead of 15 (commit 1973487), which changes release 1.0's
database from the timing ECO on.

The release 1.0 database that the repository rebuilds is therefore that of
the sorted netlist (commit 03058bb) with the timing ECO's hold margin at
18 ps (commit 1973487). Runs 27 and 28 built it from an empty folder and gave
it a whole sign-off verdict, ``SIGNOFF PASS taranaki_dpd: 28 passed``, with
+8.0 ps of setup in mode W at SS, +11.9 ps of hold at FF and 81,252 cells;
the run 32 table of section Release 1.2 gives its figures beside releases
1.1 and 1.2 of the same build. Run 20 signed off the first release 1.0
database, before those two changes, and its figures below are the first
release's history.

History: run 20
~~~~~~~~~~~~~~~

Run 20 (Empty build run 20), a full ``make signoff`` from an empty build
folder in a clean clone, on the flow of commit ae3de91, gave ``SIGNOFF PASS
taranaki_dpd: 28 passed``, and every own check passed on its final layout and
netlist. The clone began at a4496b8 and took the ECO fixes when its ECO
stopped. Run 19 (Port buffer run 19) had passed first on run 17's databases
up to global route. Both runs carry a BUFx2 behind each of the 32
``scan_out`` gates, added in a stage between global and detailed routing,
which closed run 17's one miss (Closure run 17). The table gives each target
against run 20 unless it names another. ``runs/layout_routed.png`` shows run
20's routed block, and ``runs/layout.png`` and ``runs/layout_density.png``
show the placement of run 05.

.. list-table:: Release 1.0, run 20
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup, mode W
     - no negative slack at 904.2 ps
     - +9.2 ps at SS, extracted, 5% OCV
     - sign-off, run 20
   * - Setup, mode N
     - no negative slack at 1356.3 ps
     - +113.5 ps at SS
     - sign-off, run 20
   * - Setup, mode shift
     - no negative slack at 5 ns
     - +168.9 ps at SS
     - sign-off, run 20
   * - Hold, every mode
     - no negative slack
     - +10.3 ps at FF in every mode
     - sign-off, run 20
   * - Hold margin left for the top
     - at least 10 ps at FF in every mode (sign-off goal)
     - +10.3 ps in ``func_w``, ``func_n`` and ``shift``
     - sign-off, run 20
   * - Throughput
     - 1 sample a cycle
     - 1.0 (4,183 samples in 4,183 cycles)
     - bench run ``workload``
   * - Block update
     - at most 2200 cycles
     - 2010
     - bench run ``workload``
   * - Latency, port register to port register
     - at most 17 cycles
     - 17 in both modes on the RTL and on the final netlist
     - bench; ``make latency-final``, run 20
   * - Switchover
     - no ``clk_core`` phase under 452 ps, bit-exact
     - shortest phase 452.112 ps, windows of 32 edges, all records equal at
       latency 17, on the RTL and on the final netlist
     - ``make switchover``; ``make switchover-final``, run 20
   * - Insertion delay, W and N
     - at most 380 ps
     - 302.8 ps in W and 292.3 ps in N at SS
     - ``make clock-report``, run 20
   * - Skew within ``clk_core``, W and N
     - at most 80 ps
     - 44.7 ps in W and 44.8 ps in N at SS
     - ``make clock-report``, run 20
   * - Clock slew at registers, TT
     - at most 60 ps (design target 50 ps)
     - 47.1 ps, on the register leaf beside ``u_pair_2.u_sram_b``
     - sign-off, run 20
   * - Static IR drop
     - at most 3% a rail
     - 1.57% (11.0 mV), SRAM power as stated (estimate)
     - sign-off, run 20
   * - Routing
     - M1 to M7, M8 and M9 power only
     - 338.5 mm of signal wire on M2 to M7 (204 um on M7), none on M8 or M9,
       no router violation
     - sign-off, run 20
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 violations beyond the stock classes; LVS 7 of 7
     - sign-off, run 20
   * - Cells
     - about 50,000 placed
     - 78,542 placed, with ``CORR_LAGS`` = 8
     - sign-off, run 20
   * - Outline
     - fixed at the freeze, 27,590 to 27,870 um2
     - core 197.856 x 132.840 um (1.489:1), die 27,730 um2, 54.0% at start
     - sign-off goals, run 20
   * - Scan chains
     - at most 400 flops
     - 32 chains, 7,832 flops, longest 266, all shifted on the final netlist,
       every scan select on ``scan_en``
     - ``make scan-shift-final``, run 20
   * - Timing models
     - within 3 ps of the netlist timing
     - 0.00 ps on every arc of the late and early models of ``func_w`` and
       ``func_n`` at SS and FF
     - ``make model-check``, run 20
   * - Coverage
     - 90% lines and branches
     - 99.1% lines, 98.0% branches
     - sign-off, run 20
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 30 of 30, 19 of 20, the survivor proved equivalent
     - sign-off, run 20

Every own check of run 20 passed on its final layout and netlist: clock
report (insertion 302.8 ps and skew 44.7 ps at SS in W, every clock pin
under the 50 ps target), cell check, switchover, latency, scan shift through
32 chains, four-state reset, the hand-off views with late and early models,
and the model check (every arc within 0.00 ps).

.. list-table:: Worst paths of run 20, from the sign-off timing reports
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func_w
     - +9.2 ps, ``s_axis_tuser`` to ``u_config.credit[4]_reg``, through the
       hold buffers that the port's hold needs
     - +10.3 ps, ``u_gain.stage10_xa[6]_reg`` to the forward capture SRAM's
       ``wd_in[38]``
   * - func_n
     - +113.5 ps, ``rst_n`` to ``u_clk_mux_func.request_b_reg``
     - +10.3 ps
   * - shift
     - +168.9 ps, ``u_switch.mux_select_reg`` to ``u_clk_mux_func.request_b_reg``
     - +10.3 ps

As first built
~~~~~~~~~~~~~~

Release 1.0 was first run 20's build, from an empty folder on the flow of
ae3de91: SIGNOFF PASS with nothing pending, and ``signoff run
signoff/taranaki_dpd.toml --release`` on that build gave ``SIGNOFF PASS
taranaki_dpd: 29 passed``. The integration notes give run 19's figures,
which run 20 matches within 1.3 ps of slack and 1.2 ps of insertion and
skew. The release holds the frozen RTL (commit 4f3daa8), the testbench and
cases, the constraints of the three modes, the flow from synthesis to GDS
with its settings, the sign-off configuration and the own checks. Nothing
built is committed: the build rebuilds the GDS, the LEF abstract, the
netlist, the SPEF, one SDC per mode and the late and early Liberty timing
models of ``func_w`` and ``func_n`` at SS and FF, and sign-off judges them.
The integration notes list every view with its path under ``build/``.

To rebuild it, clone the repository, make ``build/`` a folder or a link to a
cache folder with about 10 GB free, and run ``make gds`` and then ``signoff
run signoff/taranaki_dpd.toml``. At the release, ``make signoff`` did both
and the own checks, in about 4 h 40 min at 14 threads and 16 GB of memory at
its peak as estimated from run 17's stage times and run 20's whole route in
the ECO. The
machine's tools listed in the README must be installed. ``make ci`` then ran
the checks of CI in about 27 minutes.

Known limits of release 1.0:

- The block has 78,542 placed cells (run 20) against about 50,000 in the
  requirements. Every unit came out above the plan's estimate, and nothing is
  added or cut to reach a size (Sizing of the correlator).
- ``CORR_LAGS`` is 8, the fewest the plan accepts. The correlator then
  accepts lags 1 to 6, so the host must set ``COARSE_DELAY`` to within about
  three cycles of the loop delay.
- The SRAMs have a typical timing view only, so every path through them,
  their share of power (57.7 mW of 85.1 mW in mode W, run 20) and of IR drop
  are estimates, derated by 10% in timing.
- No ATPG pattern set or fault coverage figure is part of release 1.0.

Closed before release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Between run 15, the first release run, and release 1.0 (run 20), these were
closed: the electrical port-buffer item (runs 19 and 20, a BUFx2 behind each
``scan_out`` gate, added before detailed routing); a full build from an empty
folder that ends in SIGNOFF PASS (run 20); clock slew at TT (67.5 to
46.5 ps, each SRAM pin on a buffer of its own); hold margin (+3.2 to
+10.2 ps at FF in every mode, held as sign-off goals); the outline fixed in
the settings; the two surviving control mutants (one caught by a new bench
check, one proved equivalent); the shift SDC among the hand-off views; a
check of the timing models against the netlist (``make model-check``); and
an early timing model for each mode and corner. Its clock-to-output follows
the earliest path, which lies up to 71.5 ps before the latest at SS and
41.2 ps at FF on run 17's database (``rsp_axis_tvalid``), so hold at the
top's receiving flops no longer reads optimistic.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4f3daa8 (RTL freeze). A later RTL change needs a
reason from a report, a review finding or a failing test.
