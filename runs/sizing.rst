Sizing of the correlator
========================

The correlator's lag count, ``CORR_LAGS``, is the one parameter that the plan
leaves open for sizing (planned 16, accepted 8 to 32). It is set so that the
placed cell count comes nearest 50,000.

Both synthesis runs below used the flow's ``flow/synth.tcl`` (Yosys with
``read_slang``, units kept apart until they are counted, LVT and RVT at SS)
and its report ``build/flow/reports/synth_units.rpt``. The first ran on the
working tree of commit 1e4e6f9 with 16 lags, the second on commit 76f5dea with
8 lags. Placed cells exclude taps, fill and macros.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Plan estimate
     - 16 lags
     - 8 lags
   * - forward path (``u_amplitude``, ``u_gain``)
     - 20,000
     - 27,973
     - 28,095
   * - alignment (``u_align``)
     - 9,000
     - 34,890
     - 22,283
   * - update (``u_update``, four ``u_pair_*``)
     - 14,000
     - 16,280
     - 16,230
   * - capture, configuration and control (``u_capture``, ``u_config``,
       ``u_switch``, top)
     - 5,000
     - 9,261
     - 9,261
   * - total synthesized
     - 48,000
     - 88,381
     - 75,869
   * - placed (detailed placement, no repair)
     -
     -
     - 78,545

Each lag costs about 1,580 cells in the flow's synthesis (about 1,360 in a
unit synthesis of ``align`` alone). The fewest lags that the plan accepts, 8,
give the count nearest 50,000, so the block is built with ``CORR_LAGS = 8``.
The count stays about 57% above 50,000 and 21% below the locked planned size
of 96,000 cells.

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
