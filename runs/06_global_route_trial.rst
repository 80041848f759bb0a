Global route trial
==================

The clock tree and global route stages (``flow/cts.tcl``,
``flow/global_route.tcl``) ran on a copy of the run 01 placement (commit
972a4a7 netlist, before the synthesis and scan changes of runs 02 to 05), in
``build/backend``. The run shows whether the block routes, ahead of a run on
the current placement.

The tree was variant 3 of ``10_clock_tree.rst``. Its clock report on the
run 01 placement (estimated parasitics)::

  mode     corner port-root  tree max insertion    skew
  func_w   SS          98.8     233.2     332.0    65.9
  func_w   FF          62.0     171.0     233.0    57.4
  func_n   SS          96.4     233.2     329.6    65.8
  clock report: 0 failed

Global route with layer adjustments of 0.25 on M2 to M7 left no overflow::

  M2              612009        224992           36.76%             0 /  0 /  0
  M3              818621        221292           27.03%             0 /  0 /  0
  Total          3652325        605523           16.58%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 469341 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed placement
     - After the tree and repair
     - After global route and repair
   * - worst setup slack at SS, func_w
     - -95.6 ps (ideal clocks)
     - +8.7 ps
     - -24.8 ps (TNS -54.8 ps)
   * - worst hold slack at FF
     - -14.0 ps (ideal clocks)
     - +7.4 ps
     - +10.0 ps
   * - insertion, skew at SS (W)
     -
     - 332.0 ps, 65.9 ps
     -
   * - cells, utilization
     - 78,545, 56.3%
     - 80,230, 57.4%
     - 80,688, 57.5%
   * - SLVT share
     - 0%
     - 3.6%
     - 5.4%

The repair at global route took 51 minutes, most of it
in hold repair, and left 8 setup endpoints in the bilinear interpolator up to
24.8 ps short. Detailed routing was started on this database and had not
finished when the run was recorded, so routing violations, extracted timing,
GDS, DRC, LVS and IR drop were not measured. The whole back end has still to
run on the current placement (run 05).
