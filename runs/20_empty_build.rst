Empty build run 20
==================

Run 20 is ``make signoff`` at 14 threads from an empty build folder, in a
clean clone of a4496b8, the flow of run 19, to show that the release flow
rebuilds the block from committed files alone. Before its sign-off step the
clone took the later commits, which change the hand-off script and the
documents and empty ``signoff/pending``.

Synthesis did not repeat run 17's netlist byte for byte: 4,446 lines of
``synth.v`` differ, all in the names of nets in the adder trees. Every stage
summary up to the clock tree equals run 17's, and global route ended with
77,716 cells against run 17's 77,715. From there the two builds differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20
     - Run 19 (run 17's stages to global route)
   * - global route
     - 77,716 cells; setup +7.9 ps, hold +14.6 ps at FF
     - 77,715 cells; the same slack
   * - port buffers
     - 32 buffers; 77,748 cells
     - 32 buffers; 77,747 cells
   * - detailed route
     - 14,894 violations down to 0; extracted setup +12.1 ps, hold -1.4 ps
       at FF
     - 14,978 down to 0; +21.2 ps, -1.9 ps
   * - ECO
     - 794 cells changed, 1,566 nets to reroute; stopped, see below
     - 824 cells changed, 1,622 nets rerouted clean

The ECO stopped twice, each time in a step that runs 17 and 19 had passed:

1. Its incremental global route ended with congestion around the new hold
   buffers, which the flow treated as an error (``[ERROR GRT-0116] Global
   routing finished with congestion``). Commit 9e70aa6 lets that route
   finish with local overflow and leaves it to the detailed router.
2. Restarted from the routed database, the ECO's detailed route went from
   396 to 59 violations and then stopped in its third pass on a pin of a
   cell that the ECO had not touched::

     [ERROR DRT-1231] Pin u_update.u_block_control.tau\[4\]_reg/SI does not have access point

   Commit ae3de91 catches that stop, frees every signal wire and routes the
   whole block from its guides in a new session (``flow/eco_reroute.tcl``),
   since the wires already in place are what leave such a pin without an
   access point.

Both changes act only when their step fails, so they leave runs 17 and 19
as they were. The third attempt of run 20, from ae3de91, was still running
when this record was written, so the flow as now committed has not yet been
shown to rebuild the block from an empty folder. Release 1.0 therefore rests
on run 19.
