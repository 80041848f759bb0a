Logic checks on the clock-tree database
=======================================

While the first full flow routed, the sign-off logic checks ran on its clock
tree database (``6_cts.odb`` of commit 69a8237) through a scratch copy of
``signoff/taranaki_dpd.toml`` whose ``files.odb`` pointed at it. Placement,
grid, macros, structure and equiv passed. Two checks failed::

  FAIL  crossings    7 of 11 items passed, 114 s
        fail unlisted/func_w: 4 crossings with no [[crossing]] entry: rst_n
        (asynchronous) to u_gain.m_axis_tvalid_reg (clk_w).
  FAIL  rtl          5 of 6 items passed, 484 s
        fail registers: 151 of 8064 registers' next states differ from the
        RTL: u_align.u_correlator.multiplicand[1][0], ...

Crossings. The reset entry for the four port handshake flops named them by
their port names, which match no instance. With the instance names
(``u_config.s_axis_tready*`` and the like) the check passed 11 of 11 on the
same database.

RTL, first cause. The netlist had ``multiplicand[0][0]`` to
``multiplicand[0][71]`` and ``multiplicand[1][0]`` to ``multiplicand[1][71]``
for an array of eight 18-bit words: Yosys's ``memory_share`` had packed the
per-lag registers into two wide words, so the netlist's
``multiplicand[1][0]`` was a different lag's bit from the RTL's. Synthesis
now runs ``memory_collect`` and ``memory_map`` before ``synth``, which keeps
``multiplicand[lag][bit]``. On a new synthesis taken to the floorplan, the
difference fell to 14 registers, and equiv still passed::

  FAIL  rtl          5 of 6 items passed, 374 s
        fail registers: 14 of 8060 registers' next states differ from the
        RTL: u_align.phase[0], u_align.tau[0], ...
        note: 10 registers of the RTL have no partner: u_align.token_last[1],
        u_align.tau_low[0], u_align.tau_high[7], ...

RTL, second cause. ``tau_low``, ``tau_high`` and ``token_last`` only ever
loaded values whose low bits are fixed (the clamp bounds end in 0x01 and
0xFF, and every token count has bit 1 set). Yosys ties such flops to the
constant, as they have no initial value, while the check starts the RTL's
copies free. Listing them under ``[[retimed]]`` did not serve: the check's
random cycles never reach the alignment passes::

  ERROR rtl          0 of 1 items passed, 552 s
        error run: nothing behind [[retimed]] changed in the random cycles

The RTL now derives the bounds from ``lag``, which holds from the decision to
the end of the pass, and ``token_last`` from ``final_block``. The bench
passes unchanged. This is the last RTL change before the freeze
(``runs/rtl_freeze.rst``). On the floorplan of commit 9120d6a the check
then passed, with equiv and size::

  PASS  rtl          7 of 7 items passed, 486 s
        note: not a full proof: 105 of 24570 compare points rest on 20000
        random cycles (u_gain.u_bilinear_interpolator.gain_i[0], ...)
  figures: synth_cells=73026

.. list-table::
   :header-rows: 1

   * - Database
     - crossings
     - rtl
   * - clock tree of 69a8237
     - 7 of 11
     - 151 registers differ
   * - floorplan, arrays mapped by word
     - 11 of 11 (toml fixed, on the clock tree database)
     - 14 registers differ
   * - floorplan of 9120d6a, bounds without flops
     - not run
     - 7 of 7 passed
