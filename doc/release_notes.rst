Release notes
=============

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
release 1.0's database from the timing ECO on. On run 23's layout, sign-off's
timing checks then read +11.9 ps of hold at FF and +8.0 ps of setup in mode
W; run 24 rebuilt the same database at 14 threads, and its sign-off
verdict was lost with the machine, so no build with that margin has a
whole sign-off verdict yet.
