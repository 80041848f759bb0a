Empty build run 20
==================

Run 20 is ``make signoff`` at 14 threads from an empty build folder, in a
clean clone of a4496b8, the flow of run 19, to show that the release flow
rebuilds the block from committed files alone. Before its sign-off step the
clone took the later commits, which change the hand-off script and the
documents and empty ``signoff/pending``.

Synthesis did not repeat run 17's netlist byte for byte: 4,446 lines of
``synth.v`` differ, in net names such as those of the adder trees. Every stage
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
as they were.

Third attempt
-------------

``make signoff`` continued from ae3de91 in the same clone and build folder,
so that every stage before the ECO kept run 20's own databases from the
empty start. The ECO's incremental route stopped on the same pin, as the
pinned thread count makes it repeat, and the whole route took over:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time, peak memory
   * - ECO, repair and incremental route
     - 794 cells changed; stopped on DRT-1231 at
       ``u_update.u_block_control.tau[4]_reg/SI``; 77,057 nets freed
     - 28 min, 16.0 GB
   * - whole route from the guides
     - 14,853 violations down to 0 in seven passes; setup +14.3 ps, hold
       +10.3 ps at FF
     - 34 min, 13.8 GB
   * - fill, final database, GDS
     - 78,542 cells, 57.5% utilization without fill
     - 4 min

The sign-off run passed::

  PASS  electrical   19 of 19 items passed, 446 s
  PASS  slack        63 of 63 items passed, 453 s
  SIGNOFF PASS taranaki_dpd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

.. list-table:: Run 19 against run 20, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - setup at SS, modes W, N, shift
     - +8.6, +113.1, +167.6 ps
     - +9.2, +113.5, +168.9 ps
   * - hold at FF, every mode
     - +10.3 ps
     - +10.3 ps
   * - clock slew at TT
     - 47.1 ps
     - 47.1 ps
   * - IR drop, power in mode W
     - 1.57%, 85.1 mW
     - 1.57%, 85.1 mW
   * - cells placed
     - 78,571
     - 78,542
   * - signal wire
     - 338.5 mm
     - 338.5 mm

The worst setup path in mode W is again ``s_axis_tuser`` to
``u_config.credit[4]_reg``. Hold at FF is bound by
``u_gain.stage10_xa[6]_reg`` into the forward capture SRAM's ``wd_in[38]``.

Every own check passed on the final netlist and database:

- clock report: insertion 302.8 ps and skew 44.7 ps at SS in mode W (292.3
  and 44.8 ps in mode N), worst clock pin slew 47.1 ps at TT against the
  50 ps target, SRAM clock against its capture registers at most 13.1 ps;
- cell check: SLVT 4.1% of 78,542 cells;
- switchover: shortest ``clk_core`` phase 452.112 ps, 0 glitches, windows of
  32 edges, latency 17 to 17 cycles;
- latency: 17 cycles in modes W and N;
- scan shift: 32 chains, 7,832 flops, longest 266, 3,247 buffers and no
  inverter on the chain paths;
- four-state reset: outputs known after reset and the first beat accepted at
  the fourth edge in modes W and N;
- hand-off views: ``HANDOFF CHECK PASS``;
- model check: every arc of the eight models within 0.00 ps
  (``MODEL CHECK PASS``).

Release run
-----------

With nothing pending, ``signoff run signoff/taranaki_dpd.toml --release``
ran on run 20's build with its own output folder::

  PASS  gatesim      18 of 18 items passed, 1096 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS taranaki_dpd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Run 20's build is release 1.0. From the empty start to the ECO's first stop
the run took 2 h 55 min, the second ECO attempt 24 min and the third attempt
to the end of the own checks 1 h 59 min, with a peak of 16.1 GB. The third
attempt's ``make signoff`` exited with status 0. Not
repeated on this build: the failure tests of the own checks, which ran on
earlier layouts (``runs/own_checks.rst``).

