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

The release 1.0 RTL, bench and flow stay as they are, so that ``make``
rebuilds release 1.0's database. The change is a patch in ``eco/``, which
``make eco-source`` applies to a copy of the RTL, model and bench under
``build/eco/source``, where the copy's model writes its bench cases. The
release flow synthesizes the patched RTL. The ECO stage
(``flow/functional_eco.tcl``) then works on release 1.0's routed database:

#. Both synthesized netlists are simulated from the same values at every
   register and input port. Registers whose inputs differ, or that read a new
   register, are the changed ones (``flow/eco_cone.py``).
#. The fan-in cones of the changed inputs are copied from the patched netlist
   into the database, and the released logic that no longer drives anything
   is removed.
#. New flops become scan flops in the nearest chain of their clock domain,
   clocked from their neighbour's leaf net.
#. New cells are placed beside their loads and legalized with every other
   cell fixed. Setup and hold are repaired on the flow constraints, which
   bound every mode's.
#. The changed nets, and the nets of the cells beside the new ones, are
   routed again incrementally. The stage then fills, extracts and writes the
   database. ``make eco-gds`` streams the GDS.

``signoff/taranaki_dpd_eco.toml`` signs the ECO off against the same limits
as release 1.0, with a ``[frozen]`` table that holds the ports, pins, pin
order, outline, clock tree and placement of release 1.0's database. The ECO
stage lists the cells that it removed, and the setup target in mode W is
taken from release 1.0's sign-off of the same build.

Rebuilding
~~~~~~~~~~

``make signoff`` builds release 1.0 from the RTL, signs it off and runs the
own checks, then builds the ECO on that database, signs it off and runs the
own checks on it. To build only release 1.0, use ``make gds``. To build
release 1.1 on an existing release 1.0 build, use ``make eco-gds``, and
``make eco-signoff`` to sign it off.

Release 1.1 is not yet signed off. Its function checks pass on the patched
copy, and its ECO stage has run on a release 1.0 database up to the
incremental global route, which did not finish in the time given (run 21).

Release 1.0
-----------

Release 1.0 is the first signed-off block: run 20, a ``make signoff`` from an
empty build folder, gave ``SIGNOFF PASS taranaki_dpd: 28 passed`` and
``--release`` gave 29. Its RTL is frozen at commit 4f3daa8.

Since commit 03058bb, synthesis sorts the design after splitting its nets, so
that one commit gives one netlist in any folder. A release 1.0 build from
this repository then differs from run 20's in the names of nets and
buffers, with the same cells. Run 21 rebuilt release 1.0 from commit
aa427fc, before that change, and passed sign-off again. No build with the
sorted netlist has been signed off yet.
