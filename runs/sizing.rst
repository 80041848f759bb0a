Sizing of the correlator
========================

The correlator's lag count, ``CORR_LAGS``, is the one parameter that the plan
leaves open for sizing (planned 16, accepted 8 to 32). It was set so that the
placed cell count comes nearest the 50,000 of the requirements. The block's
size is now the measured one at that setting, and no logic is added or removed
to reach a cell count.

Every synthesis below used the flow's ``flow/synth.tcl`` (Yosys with
``read_slang``, units kept apart until they are counted, LVT and RVT at SS)
and its report ``build/flow/reports/synth_units.rpt``. The first ran on the
working tree of commit 1e4e6f9 with 16 lags, the second on commit 76f5dea with
8 lags. The third is run 15, the release run on commit 9120d6a with 8 lags,
whose synthesis maps register arrays word by word. Placed cells exclude taps,
fill and macros.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Plan estimate
     - 16 lags
     - 8 lags
     - 8 lags, run 15
   * - forward path (``u_amplitude``, ``u_gain``)
     - 20,000
     - 27,973
     - 28,095
     - 26,139
   * - alignment (``u_align``)
     - 9,000
     - 34,890
     - 22,283
     - 21,856
   * - update (``u_update``, four ``u_pair_*``)
     - 14,000
     - 16,280
     - 16,230
     - 16,238
   * - capture, configuration and control (``u_capture``, ``u_config``,
       ``u_switch``, top)
     - 5,000
     - 9,261
     - 9,261
     - 7,963
   * - total synthesized, counted by unit
     - 48,000
     - 88,381
     - 75,869
     - 72,196
   * - synthesized netlist with ties and pass buffers
     -
     -
     -
     - 73,037
   * - placed (detailed placement)
     -
     -
     - 78,545 (no repair)
     - 73,690
   * - final layout (clock tree, hold repair and ECO)
     -
     -
     -
     - 76,966

Each lag costs about 1,580 cells in the flow's synthesis (about 1,360 in a
unit synthesis of ``align`` alone). The fewest lags that the plan accepts, 8,
give the count nearest 50,000, so the block is built with ``CORR_LAGS = 8``.
The final layout of run 15 is still about 54% above 50,000.

The setting ``cells`` = 96,000 in the sign-off limits is no planned size but
the base of a ceiling. The sign-off accepts at most 1.5 times that many
synthesized cells, buffers and ties aside (144,000), and run 15 had 68,483
such cells.

The estimates of the plan were low in every unit. The largest gap is the
alignment unit: besides the correlator, it holds the four-tap Farrow
interpolator with per-sample coefficients, the feedback scaling and the
sign-LMS error product, about twelve multipliers that the estimate left
out. The forward path's eight bilinear and four complex multiplies, with the
register copies added to meet 904 ps, make up most of its excess.

With 8 lags the correlator accepts lags 1 to 6, so the host must set
``COARSE_DELAY`` to within about three cycles of the loop delay. The update
uses 501 samples a block, and a block update takes 2010 cycles against the
budget of 2200 (bench run ``workload``, figure ``bench_update_cycles``).
