Closure run 17
==============

``make signoff`` ran at 14 threads from an empty build folder, in a clean
clone of commit 1c6ce70 beside the working folder, so that the lock check ran
(2 of 2 items passed). The commit holds every fix made for the misses of run
15's sign-off:

- each SRAM clock pin has a BUFx12f of its own at the pin, and its capture
  registers a sibling leaf from the same parent net;
- the flow SDC budgets the data ports against ``clk_shift`` too, so that hold
  repair sees every port path that a mode times;
- hold is repaired to 10 ps after the tree, 15 ps at global route and 15 ps
  at the ECO, and the sign-off goals ask for 10 ps at FF in every mode;
- the outline is fixed at 197.856 x 132.840 um;
- each ``scan_out`` leaves through an AND gate with ``test_mode``, found by the
  four-state reset check on run 15's netlist.

Before the hand-off step the clone took commit 327647c, which changes only
the hand-off script and the model check. Run 16, from commit c540b9d, was
stopped in the tree stage, where hold repair at 20 ps had grown the area by
2.4% in 4,500 rounds with its worst endpoint stuck at -13.1 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - synthesis to detailed placement
     - 54.0% at the start on the fixed core; setup +20.0 ps, hold -10.1 ps at
       FF (estimates); 73,692 cells
     - 19 min
   * - clock tree
     - 1,680 hold buffers; setup +1.7 ps, hold -0.9 ps at FF after
       legalization; 76,102 cells
     - 19 min, 3.2 GB
   * - global route
     - no overflow; setup +7.9 ps, hold +14.6 ps at FF after 1,266 hold
       buffers; 77,715 cells
     - 69 min, 4.2 GB
   * - detailed route
     - 14,674 violations down to 0; extracted setup +16.4 ps, hold -2.1 ps at
       FF
     - 50 min, 13.7 GB
   * - ECO
     - 802 hold buffers, 1,581 nets rerouted clean; setup +14.7 ps, hold
       +10.2 ps at FF
     - 41 min, 16.0 GB
   * - fill, final database, GDS
     - 78,517 cells, 57.4% utilization without fill
     - 5 min

The sign-off run took 25 min::

  PASS  slack        63 of 63 items passed, 684 s
  FAIL  electrical   18 of 19 items passed, 673 s
        fail port_buffers: 32 ports meet logic with no buffer or pad
        between: scan_out[0], scan_out[10], scan_out[11], scan_out[12],
        scan_out[13] and 27 more
  PASS  clocks       15 of 15 items passed, 1385 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF FAIL taranaki_dpd (not signed off): 27 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Both classes that failed or stood short in run 15 closed. Clock slew at TT
is 46.5 ps against 67.5 ps, on ``clknet_sram_registers_8``, the register leaf
beside ``u_pair_2.u_sram_b``. Hold at FF is +10.2 ps in every mode against
+3.2 ps, and the three hold goals pass. The one new miss came with the
``scan_out`` gates: the stitching stage put the AND gate where the port
buffer had been, so each gate drives its port directly, and the electrical
check wants a buffer at every port that switches. The fix is a scripted stage
after the ECO that puts a buffer between each such port and its driver
(run 18).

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
     - +9.4 ps
     - +160.6 ps
     - +241.5 ps
     - +29.3 ps
     - +19.9 ps
     - +10.2 ps
   * - func_n
     - +114.1 ps
     - +216.8 ps
     - +274.4 ps
     - +29.3 ps
     - +19.9 ps
     - +10.2 ps
   * - shift
     - +168.9 ps
     - +259.1 ps
     - +310.7 ps
     - +29.3 ps
     - +19.9 ps
     - +10.2 ps

Setup in mode W fell from +22.2 to +9.4 ps, and the worst path moved to a
port. ``s_axis_tuser`` reaches ``u_config.credit[4]_reg`` through two hold
buffers (``hold17447`` and ``hold14570``, 78 ps together) that the port path
now needs. Its minimum input delay of 0 at the mean clock arrival meets a
capture flop that the tree clocks later than the mean, and the 15 ps hold
margin asks for the difference. The correlator's accumulate paths come next
(``u_align.u_correlator.multiplier[5][12]_reg`` to
``g_lag[5].g_shared.u_lag.sum[25]_reg``, +18.9 ps).

The correlator path of run 15 (+22.2 ps, ``multiplicand[4][11]`` to
``g_lag[4].g_shared.u_lag.sum[22]``) shows what limits the lag units. Each
lag multiplies and accumulates in one cycle: the multiplicand flop (an SDFHx1
with 116 ps to its inverted output at 9.3 fF), about twenty levels of partial
product and carry logic, mostly RVT, and the 32-bit sum flop, 815 ps of data
path in 904 ps. A faster speed grade would first allow SLVT in the lag units
as in the accumulate loops, and then split the multiply from the accumulate
with a register (carry-save sums, one cycle more of correlator latency, which
the background alignment can take). Both change the RTL or the flow settings,
and neither has been tried.

Other figures: IR drop 1.57% (11.0 mV), power 85.1 mW in mode W of which
57.7 mW is the SRAMs' (typical Liberty plus stated power, both estimates),
port skew 22.8 ps, 338.5 mm of signal wire with 197 um on M7, 0 DRC
violations beyond the rule classes that stock blocks break, 73,026
synthesized cells, and ``runs/signoff.csv`` as recorded by the run.

.. list-table:: Run 15 against run 17
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - clock slew at TT
     - 67.5 ps (fail)
     - 46.5 ps
   * - hold at FF, every mode
     - +3.2 ps
     - +10.2 ps
   * - setup at SS, mode W
     - +22.2 ps
     - +9.4 ps
   * - setup at SS, mode N
     - +112.8 ps
     - +114.1 ps
   * - cells placed
     - 76,966
     - 78,517
   * - die area
     - 27,730 um2
     - 27,730 um2 (fixed)
   * - IR drop
     - 1.51%
     - 1.57%
   * - sign-off
     - 26 pass, clocks fail
     - 27 pass, electrical fails

Clock report on the final layout (``make clock-report``, extracted
parasitics, 0 failed)::

  mode     corner port-root  tree max insertion    skew  latest sink
  func_w   SS          98.0     204.0     302.0    43.5  u_pair_1.u_sram_a.u_macro/clk
  func_w   TT          75.9     165.5     241.4    38.5  u_pair_1.u_sram_a.u_macro/clk
  func_w   FF          63.9     148.1     212.0    38.0  u_pair_1.sum[21]_reg/CLK
  func_n   SS          87.4     204.0     291.4    43.4  u_pair_1.u_sram_a.u_macro/clk
  func_n   TT          66.3     165.6     231.9    38.5  u_pair_1.u_sram_a.u_macro/clk
  func_n   FF          54.8     148.1     202.9    38.0  u_pair_1.sum[21]_reg/CLK

  clock pin slew at TT, target 50.0 ps
  mode     class             pins  over   slew target margin  worst pin (leaf)
  func_w   SRAM leaves         11     0   19.5   50.0   30.5  u_pair_1.u_sram_a.u_macro/clk (clknet_sram_5)
  func_w   port registers     142     0   45.5   50.0    4.5  u_clk_mux_func.request_a_reg/CLK (clk_w_buffered)
  func_w   other registers   7698     0   46.5   50.0    3.5  u_pair_2.forward_read_data[19]_reg/CLK (clknet_sram_registers_8)

Insertion fell from 311.0 to 302.0 ps and skew from 51.7 to 43.5 ps at SS in
mode W. The SRAM clock pins read at most 19.5 ps, and the largest SRAM arrival
against its capture registers is -15.0 ps at FF (``u_capture.u_forward_odd``),
against 19.6 ps at TT in run 15. The least margin to the 50 ps target is on
the register leaf of ``u_pair_2.u_sram_b`` (3.5 ps) and on the clock mux
flops at the ``clk_w`` port buffer (4.5 ps).

The other own checks on the final netlist and database all passed:

- cell check: SLVT 4.1% of 78,517 cells, 54.0% utilization at the start and
  57.4% at the end without fill;
- switchover: shortest ``clk_core`` phase 452.112 ps, 0 glitches, windows of
  32 edges, latency 17 to 17 cycles;
- latency: 17 cycles in modes W and N;
- scan shift: 32 chains, 7,832 flops, longest 266, 3,219 buffers and no
  inverter on the chain paths, 7,832 of 7,832 scan selects on ``scan_en``;
- four-state reset: outputs known after reset and the first beat accepted
  at the fourth edge in modes W and N. Run 15's netlist failed this check on
  ``scan_out``, which the ``test_mode`` gates now hold low.

The hand-off views were written and checked (``HANDOFF CHECK PASS``, with
the shift SDC), and the model check compared every arc of the four timing
models with the netlist and SPEF::

  worst differences, model less netlist (ps)
    func_w ss: setup +0.00, hold +0.00, clock-to-output +0.00
    func_w ff: setup +0.00, hold +0.00, clock-to-output +0.00
    func_n ss: setup +0.00, hold +0.00, clock-to-output +0.00
    func_n ff: setup +0.00, hold +0.00, clock-to-output +0.00
  MODEL CHECK PASS

Each annotated session timed as the derated one (for example worst hold
10.208 ps before and after annotation, ``func_n`` at FF). The whole ``make
signoff`` took 4 h 37 min wall time with a peak of 16.0 GB (``/usr/bin/time
-v``), and exited non-zero on the sign-off verdict alone. Not run on this
build: ``signoff run --release``, which needs a passing sign-off first.

Run 18: port buffers on run 17's database
-----------------------------------------

Commit a84b6cd added a stage after the ECO that puts a BUFx2 between each
output port and a logic cell that drives it directly. Run 18 continued run
17's build in a second clone with that commit, so every stage up to the ECO
kept run 17's database by its input hashes. The stage found the 32
``scan_out`` ports and legalized the 32 buffers within 2.8 um of their pins,
but the router stopped about ten minutes in::

  [ERROR DRT-1231] Pin u_config.u_register_file.shape_table\[368\]_reg/SE does not have access point

That flop lies 54 um from the nearest new buffer, and the ECO stage had
routed the same database without the error. Commit 0254088 catches the
error, frees the nets of the named cell and routes again. Restarted with it,
the stage stopped on the same pin in its first route, and the second route
began with 14,728 violations in its first pass, a reroute of the whole
block, so run 18 was stopped before sign-off for lack of time. The stage
was taken out of the flow again, so that main rebuilds run 17, and the
port-buffer item stays in ``signoff/pending``. The clean fix is
to put the buffer behind the gate in the stitching stage, as the buffer was
before run 17, which needs a full run from placement.
