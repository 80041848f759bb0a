Clock wire rule on the first route
==================================

The global route trial of run 06 (placement of run 01, tree variant 3 of run
10) went on into detailed routing, with the clock nets under a rule of double
width and double spacing on M5 to M7.

Global route had no overflow, with most of the demand on M2 and M3 and M7
nearly empty::

  M2              612009        224992           36.76%             0 /  0 /  0
  M5              650158         19771            3.04%             0 /  0 /  0
  M7              472342             0            0.00%             0 /  0 /  0
  Total          3652325        605523           16.58%             0 /  0 /  0

Setup at SS fell from +8.7 ps on placement parasitics to -49.6 ps on the
global route's, and repair there brought it back to -24.8 ps (TNS -54.8 ps)
in 51 minutes. Detailed routing then stalled::

  [INFO DRT-0199]   Number of violations = 28218.    (iteration 0)
  [INFO DRT-0199]   Number of violations = 475.      (iteration 11)
  [INFO DRT-0199]   Number of violations = 402.      (iteration 19)

  violation type: Rect Only
        srcs: net:clknet_sram_9
        bbox = (170.8320, 86.0320) - (170.8560, 86.0800) on Layer M5

Of the 394 markers at iteration 15, 393 were Rect Only on M5, all on clock
nets. The technology LEF gives M2 to M7 the RECTONLY property and allows only
the widths 0.024, 0.12, 0.216 um and up on M5, and the kit's DRC deck rejects
every even multiple of the minimum width on M4 to M7 (M5.W.3 and the like).
A 48 nm M5 clock wire joined to a via or a pin makes a shape that is no
rectangle, which the router cannot mend. The run was stopped after 1 h 40 min
of detailed routing (13.1 GB peak).

Fix: the clock rule keeps double spacing on M5 to M7 and the default width,
and it is assigned in ``flow/global_route.tcl`` right before routing instead
of at the end of the clock tree stage. The layer adjustments became 0.5 on M2,
0.4 on M3 and 0.2 above (0.25 everywhere before), to move long nets onto the
lower-resistance layers that stood nearly empty and to thin out M2, where
detailed routing spends its time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS, FF
     - Cells
     - Time, peak memory
   * - clock tree
     - +8.7 / 0 ps
     - +7.4 ps
     - 80,230
     - 21 min, 3.1 GB
   * - global route
     - -24.8 / -54.8 ps
     - +10.0 ps
     - 80,688
     - 51 min, 5.1 GB
   * - detailed route
     - not timed
     - not timed
     - 80,688
     - stopped at 1 h 40 min, 13.1 GB

Not done on this run: extraction, ECO, fill, GDS and sign-off; the placement
was superseded by run 05 before the route ended.
