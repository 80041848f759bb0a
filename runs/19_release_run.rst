Port buffer run 19
==================

Run 17 failed one sign-off item: the 32 ``scan_out`` gates drove their ports
with no buffer between. Run 18 buffered them after the ECO, and its router
stopped on a pin without an access point. Run 19 moves the fix ahead of
detailed routing. A new stage between global and detailed routing
(``flow/port_buffers.tcl``, commit baf5dbb, summary fixed in a4496b8) puts a
BUFx2 between every output port and a driver that is not a buffer, legalizes
the new cells alone with every other cell locked, and routes the changed nets
globally. Detailed routing then routes the whole block in one piece, as in
every earlier run.

``make signoff`` ran at 14 threads in a clean clone of a4496b8, in a copy of
run 17's build folder. Every stage up to global route kept run 17's database,
since the stage hashes of their inputs were unchanged, and every stage from
the port buffers on ran anew. Before the hand-off step the clone took the
commits up to 9c2fb95, which change the hand-off script, the model check,
the shift, reset and switchover benches' shared include, the documents and
``signoff/pending``, and no input of a flow stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - port buffers
     - 32 ``scan_out`` ports found, each buffer legalized in the top row
       under its pin
     - 2 min, 3.4 GB
   * - detailed route
     - 14,978 violations down to 0, no antenna violation; extracted setup
       +21.2 ps, hold -1.9 ps at FF
     - 45 min, 13.8 GB
   * - ECO
     - 824 cells changed, 1,622 nets rerouted clean; setup +13.2 ps, hold
       +10.3 ps at FF
     - 39 min, 16.1 GB
   * - fill, final database, GDS
     - 78,571 cells, 57.5% utilization without fill
     - 4 min

The first sign-off verdict failed on the pending row alone, since the item
that it excused now passed::

  FAIL  electrical   19 of 20 items passed, 477 s
        fail pending/port_buffers: nothing fails under the pending row
        taranaki_dpd:electrical:port_buffers: remove the row

With the row removed (9c2fb95), ``signoff run`` on the same build, with its
own output folder, passed::

  PASS  electrical   19 of 19 items passed, 767 s
  SIGNOFF PASS taranaki_dpd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and its port-buffer item reads ``0 ports meet logic with no buffer or pad
between``.

.. list-table:: Slack, extracted, 5% OCV
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func_w
     - +8.6 ps
     - +160.4 ps
     - +241.4 ps
     - +32.0 ps
     - +19.9 ps
     - +10.3 ps
   * - func_n
     - +113.1 ps
     - +216.1 ps
     - +273.8 ps
     - +32.0 ps
     - +19.9 ps
     - +10.3 ps
   * - shift
     - +167.6 ps
     - +258.5 ps
     - +310.5 ps
     - +32.0 ps
     - +19.9 ps
     - +10.3 ps

The worst path in mode W is the same as in run 17, ``s_axis_tuser`` to
``u_config.credit[4]_reg`` through the hold buffers that the port path needs,
and it lost 0.8 ps. Hold at FF is bound by the feedback capture SRAM's write
data (``u_capture.feedback_even[19]_reg`` to ``wd_in[19]``).

.. list-table:: Run 17 against run 19
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - sign-off
     - 27 pass, electrical fails
     - 28 pass, SIGNOFF PASS
   * - setup at SS, modes W, N, shift
     - +9.4, +114.1, +168.9 ps
     - +8.6, +113.1, +167.6 ps
   * - hold at FF, every mode
     - +10.2 ps
     - +10.3 ps
   * - clock slew at TT
     - 46.5 ps
     - 47.1 ps
   * - insertion and skew at SS, mode W
     - 302.0 and 43.5 ps
     - 302.0 and 43.6 ps
   * - cells placed
     - 78,517
     - 78,571
   * - IR drop, power in mode W
     - 1.57%, 85.1 mW
     - 1.57%, 85.1 mW
   * - signal wire
     - 338.5 mm
     - 338.5 mm

Every own check passed on the final netlist and database:

- clock report: insertion 302.0 ps and skew 43.6 ps at SS in mode W (291.5
  and 43.6 ps in mode N), worst clock pin slew 47.1 ps at TT against the
  50 ps target, SRAM clock against its capture registers at most 13.2 ps;
- cell check: SLVT 4.1% of 78,571 cells;
- switchover: shortest ``clk_core`` phase 452.112 ps, 0 glitches, windows of
  32 edges, latency 17 to 17 cycles;
- latency: 17 cycles in modes W and N;
- scan shift: 32 chains, 7,832 flops, longest 266, 3,259 buffers (run 17:
  3,219) and no inverter on the chain paths;
- four-state reset: outputs known after reset and the first beat accepted at
  the fourth edge in modes W and N;
- hand-off views: ``HANDOFF CHECK PASS``, with the late and early models;
- model check: every arc of the eight models within 0.00 ps::

    worst differences, model less netlist (ps)
      func_w ss late: setup +0.00, hold -0.00, clock-to-output -0.00
      func_w ss early: setup +0.00, hold -0.00, clock-to-output +0.00
      func_n ff early: setup +0.00, hold -0.00, clock-to-output +0.00
    MODEL CHECK PASS

Release run
-----------

With nothing pending, ``signoff run signoff/taranaki_dpd.toml --release``
ran on the same build with its own output folder and passed, its record
item comparing the figures with ``runs/signoff.csv``::

  PASS  gatesim      18 of 18 items passed, 1225 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS taranaki_dpd: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Its first attempt failed ``gatesim`` on the build of the final netlist's
simulator (``make: *** wait: No child processes``, its compile jobs
``Terminated``), because another job on the machine stopped a compile of
this run from outside at 05:20.
The item passed in the second attempt, with nothing changed in between.

``make signoff`` took 2 h 37 min wall time from the port buffer stage, with a
peak of 16.1 GB, and exited non-zero on the first verdict, which the pending
row failed. Run 19 is not a build from an empty folder: its stages up to
global route are run 17's. Run 20 repeats the whole flow from an empty build
folder (``runs/20_empty_build.rst``).
