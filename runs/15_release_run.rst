Release run on the frozen RTL
=============================

``make signoff`` ran from a clean clone of commit 9120d6a at 12 threads,
after the fixes of runs 13 and 14: arrays mapped by word in synthesis, the
tau bounds and last token count without flops, and the hand-off target.
Before its sign-off stage the clone took commits up to 9412a69, which change
only the sign-off configuration (outline goal), the functional SDCs (cut from
``scan_in``, scan ports at the mean arrival), the scan enable check and the
pending list, none of which a flow stage reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - clock tree
     - setup +1.9 ps at SS, hold -0.7 ps at FF (flow SDC, estimates); 76,275 cells
     - 25 min, 3.2 GB
   * - global route
     - no overflow; after repair +7.2 ps, hold +9.8 ps
     - 56 min, 4.1 GB
   * - detailed route
     - 15,171 then 1,639 violations, down to 0; extracted setup +22.2 ps, hold -6.5 ps at FF
     - 56 min, 13.5 GB
   * - ECO
     - 14 cells changed, 28 nets rerouted clean; hold +3.2 ps at FF
     - 34 min, 15.5 GB
   * - fill, final database, GDS
     - 76,966 cells, 57.0% utilization without fill
     - 4 min

The sign-off run took 23 min::

  PASS  slack        63 of 63 items passed, 771 s
  PASS  rtl          7 of 7 items passed, 1207 s
  PASS  crossings    11 of 11 items passed, 372 s
  PASS  sdc          31 of 31 items passed, 1368 s
  FAIL  clocks       12 of 15 items passed, 1368 s
        fail slew/func_w/TT: 67.527 ps (at most 60),
        u_pair_2.forward_read_data[19]_reg/CLK; 7 of 7840 pins over
  SIGNOFF FAIL taranaki_dpd (not signed off): 26 passed; failed: clocks;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that failed in run 14 passed here. The one miss is the slew on
``clknet_sram_8``: one BUFx24 drives the SRAM clock pin of
``u_pair_2.u_sram_b`` and its 16 nearest capture registers, the worst of
which reads 67.5 ps at TT. The same leaf structure gave 51.3 ps on run 14's
placement, so the margin depends on where the registers land along the
channel. It stands in ``signoff/pending``.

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
     - +22.2 ps
     - +171.9 ps
     - +245.6 ps
     - +29.7 ps
     - +14.9 ps
     - +3.2 ps
   * - func_n
     - +112.8 ps
     - +215.8 ps
     - +273.5 ps
     - +29.7 ps
     - +14.9 ps
     - +3.2 ps
   * - shift
     - +168.4 ps
     - +259.2 ps
     - +310.8 ps
     - +13.4 ps
     - +14.9 ps
     - +3.2 ps

Other figures: IR drop 1.51% (10.6 mV), power 85.0 mW in mode W of which
57.7 mW is the SRAMs' (34.3 mW from their typical Liberty and 23.4 mW of
stated power, both estimates), port skew 32.8 ps in shift,
338.1 mm of signal wire with 213 um on M7, 0 DRC violations beyond the 15
rule classes that stock blocks break (30,256 markers on 59 of 294 windows),
73,026 synthesized cells, coverage 99.1% of lines and 98.0% of branches, and
``runs/signoff.csv`` as recorded by the run.

Clock report on the final layout (``make clock-report``, extracted
parasitics), every figure within its limit::

  mode     corner port-root  tree max insertion    skew  latest sink
  func_w   SS          98.0     213.0     311.0    51.7  u_pair_1.forward_read_data[28]_reg/CLK
  func_w   TT          76.0     174.1     250.1    47.1  u_pair_2.forward_read_data[16]_reg/CLK
  func_w   FF          64.0     155.6     219.6    45.7  u_pair_2.forward_read_data[16]_reg/CLK
  func_n   SS          87.5     212.9     300.4    51.7  u_pair_1.forward_read_data[27]_reg/CLK
  func_n   TT          66.3     174.2     240.5    47.1  u_pair_2.forward_read_data[16]_reg/CLK
  func_n   FF          54.8     155.6     210.4    45.7  u_pair_2.forward_read_data[16]_reg/CLK

The cell check gave SLVT 4.2% of 76,966 cells, 54.0% utilization at the
start and 57.0% at the end. On the final netlist the switchover
check passed (shortest ``clk_core`` phase 452.112 ps, windows of 32 edges,
latency 17 to 17 cycles), the latency check passed (17 cycles in modes W and
N), and the scan shift passed through all 32 chains (7,832 flops, longest
266, 1,716 buffers and no inverter on the chain paths, 7,832 of 7,832 scan
selects on ``scan_en``).

The hand-off views were written and checked (``HANDOFF CHECK PASS``; for
example ``et_code[2]`` clock-to-output 366.2 ps at SS and 223.6 ps at FF in
mode N). The whole ``make signoff`` took 4 h 10 min wall time with a peak of
15.5 GB (``/usr/bin/time -v``), and exited non-zero on the sign-off verdict.
