Release notes
=============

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
routed again for it, not only at its own pins. The clock tree, the clock muxes, the cells on
port nets and the macros are left alone. Fill closes the sites that smaller
cells leave.

Release 1.2 is not signed off: its power goal is pending. Run 32 (commit
4ff0d50) built it on its own rebuild of releases 1.0 and 1.1 and gave
``SIGNOFF OPEN taranaki_dpd_power: 28 passed; open: goals``, and ``SIGNOFF
FAIL`` at the release bars for the same pending row. Logic power in mode W
fell from 28.60 to 28.15 mW (1.57%), against a goal of 7%. Every other
target is met: setup +9.8 ps in mode W, hold +12.0 ps at FF, worst slew
0.2916 ns at SS, 81,467 cells against release 1.1's 82,146. The stage
swapped 11,144 cells to RVT, sized 378 down and removed 679 buffers. Run 31,
before the slew bound and the setup floor of 10 ps, had failed a slew of
0.3221 ns and a setup of +4.3 ps.

The power goal cannot be met by an ECO (section Open items of the README). The bounds of run 29 show why: on release 1.1,
every non-clock cell at RVT and at its smallest drive, and every hold buffer
removed, would take at most 1.9 mW of the 28.6 mW, against the 2.0 mW that
the goal asks, before any timing is checked.

How it is built
~~~~~~~~~~~~~~~

``make power-gds`` builds release 1.2 on an existing release 1.1 build: the
edit stage (``flow/power_eco.tcl``) writes ``build/power_eco/flow/eco_placed.odb``
and the nets to route, and the route stage of release 1.1
(``flow/functional_eco_route.tcl``) routes them, fills, extracts and writes
the database. ``make power-signoff`` signs it off with
``signoff/taranaki_dpd_power.toml``, whose ``[frozen]`` table starts from
release 1.1's final database, and whose goals come from release 1.1's sign-off
of the same build (``flow/power_targets.py``). ``make signoff`` builds and
signs off all three releases in turn.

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
release flow synthesizes the patched RTL. The ECO's edit stage
(``flow/functional_eco.tcl``) then works on release 1.0's routed database:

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

``signoff/taranaki_dpd_eco.toml`` signs the ECO off against the same limits
as release 1.0, with a ``[frozen]`` table that holds the ports, pins, pin
order, outline, clock tree and placement of release 1.0's database. The ECO
stage lists the cells that it removed, and the setup target in mode W is
taken from release 1.0's sign-off of the same build.

Rebuilding
~~~~~~~~~~

``make signoff`` builds release 1.0 from the RTL, signs it off and runs the
own checks, then builds the ECO on that database, signs it off with
``--record`` and again at the release bars (``--release``), and runs the
own checks on it. To build only release 1.0, use ``make gds``. To build
release 1.1 on an existing release 1.0 build, use ``make eco-gds``, and
``make eco-signoff`` to sign it off. The whole ``make signoff`` took
2 h 34 min at 14 threads in run 28, with a peak of 16.3 GB. If it is
stopped, ``make signoff`` in the same folder resumes from the last stage
whose inputs are unchanged.

Release 1.1 is signed off by run 28 (``runs/28_release_1_1.rst``), one
``make signoff`` from an empty build folder on commit 29a34e0. Setup in mode
W at SS rose from +8.0 ps in release 1.0 of the same build to +12.3 ps, and
its worst path now starts at the reset synchronizer, not at an input port.
Hold at FF is +11.4 ps in every mode. The ECO added 2,563 cells, removed
1,669, resized 5 and moved none, and sign-off counted 7,911 nets rerouted.

Release 1.0
-----------

Release 1.0 is the first signed-off block: run 20, a ``make signoff`` from an
empty build folder, gave ``SIGNOFF PASS taranaki_dpd: 28 passed`` and
``--release`` gave 29. Its RTL is frozen at commit 4f3daa8.

Since commit 03058bb, synthesis sorts the design after splitting its nets, so
that one commit gives one netlist in any folder. A release 1.0 build from
this repository then differs from run 20's in the names of nets and
buffers, with the same cells. Run 21 rebuilt release 1.0 from commit
aa427fc, before that change, and passed sign-off again. Run 23, the first
build with the sorted netlist, passed every locked limit but missed the
project's hold goal of 10 ps at FF by 0.4 ps (design review E7). The release
flow's timing ECO now repairs hold to 18 ps instead of 15, which changes
release 1.0's database from the timing ECO on. Runs 27 and 28 built that
database from an empty folder and gave it a whole sign-off verdict,
``SIGNOFF PASS taranaki_dpd: 28 passed``, with +8.0 ps of setup in mode W
and +11.9 ps of hold at FF. This is the release 1.0 database that the
repository rebuilds. Run 20's database is the first release's history.
