Project checks and their failure tests
======================================

The project writes these checks for what the ``signoff`` command does not
judge. Each was run on the design and was also seen to fail once on a bad
input, as listed. CI runs every one marked "CI".

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 8

   * - Check
     - What it holds
     - Bad input and what it printed
     - Where
   * - ``make clock-mux``
     - ``clock_mux`` alone, from unknown and random starts, in Icarus and
       Verilator: no phase under 452.1 ps, break-before-make
     - an enable flop on the rising edge: ``FAIL: clock_mux_tb, 180 errors``
       in both simulators; no break-before-make: 45 and 51 errors
     - CI
   * - ``make switchover``
     - the switchover case with ``clk_core`` probed: every phase at least
       452 ps, windows of 32 edges, all records equal, latency 17
     - one flipped bit in a copied expected file: "m_axis_tdata differ"; a
       netlist with the AO22's A2 tied high: 235 phases of 226 ps; the RTL
       before commit bfe3f4e: windows of 33 edges
     - CI (RTL)
   * - ``make reset-x``
     - four-state Icarus run from all-unknown state: no output unknown after
       reset, first beat accepted at the fourth edge, modes W and N
     - ``reset_sync`` output stuck low in a scratch copy: 119 errors
     - CI
   * - ``make latency``
     - the bench's ``workload`` and ``mode_n`` runs on a gate netlist, latency
       at most 17 in both modes
     - a bench that printed no mode N figure, and a missing netlist: both FAIL
     - CI (synthesized netlist)
   * - ``make cases-check``
     - the committed cases equal a fresh run of the generator
     - a case file with one changed digit: ``diff`` reports it and exits 1
     - CI
   * - ``scripts/flow_checks.tcl``
     - on the placed database: every constraint matches an object, no
       unconstrained endpoint or unclocked register, macros placed legally,
       every supply pin connected
     - the flow SDC plus a false path to ``u_gain.no_such_register_reg/D``:
       ``FAIL: constraint matches nothing: [WARNING STA-0363] ...``, 2 failures
     - CI
   * - ``scripts/check_floorplan.py``
     - starting utilization, aspect, macro halos, keep-outs and orientation,
       pin sides, routing layers, 32 chains of at most 400 flops traced in the
       netlist, no chain ending on a synchronizer's first stage, SLVT at most
       32%
     - a chain of 401 flops, a chain ending on
       ``u_reset_sync.first_stage_reg``, a missing chain report, and a
       database with half the cells in SLVT (44.8%): each FAIL, in
       ``05_setup_margin.rst``
     - CI
   * - ``make scan-shift``
     - the detailed-placed netlist in test mode: every chain traced from
       ``scan_in`` to ``scan_out`` and shifted with 662 cycles of pattern, each
       showing its reported length as delay with the expected inversion
     - a netlist with two SI pins swapped between chains 5 and 6: "6 problems
       on chains 5 6"; a report with chain 17 one flop too long: "2 problems
       on chains 17"
     - outside CI, which stops at global placement
   * - scan enable, in ``make scan-shift``
     - every SE pin and scan mux select is on ``scan_en`` or a buffer of it,
       which the cut from ``scan_in`` in the functional SDCs rests on
     - the routed netlist of the first full flow with one SE pin moved to
       ``test_mode``: "u_align.align_done_reg/SE is on test_mode, not on
       scan_en or a buffer of it", FAIL (the good netlist: 7862 of 7862)
     - outside CI, in ``make signoff``
   * - ``make model``
     - the two Murphi models: no lost update, tables equal after replay,
       ordered or refused writes, reload after reset, no deadlock
     - 23 broken variants (no bypass, late swap, short BUSY window and
       others), each with its counterexample
     - outside CI
   * - ``model/test_model.py``
     - the reference model against the specification's formulas
     - ``test_wrong_expectation_is_caught`` flips one bit and expects the
       comparison to fail
     - CI

   * - ``make reset-x-final``
     - the four-state reset run on the final netlist, modes W and N
     - run 15's netlist, whose ``scan_out`` carried unreset chain flops: 108
       errors, "unknown with rst_n low: scan_out"; a netlist copy with the
       reset synchronizer's first stage tied low: 119 errors
     - outside CI, in ``make signoff``
   * - ``make -C formal all``
     - ``settle_count`` and ``forward_valid`` are loaded before any use after
       reset; every read and write address of the response FIFO's store stays
       below its depth, in release 1.0's RTL (15) and release 1.1's patched
       copy (19), with free inputs (k-induction, with covers)
     - a sequencer whose reset state is the settle state, a gain unit
       whose valid pipeline ignores reset, and a response FIFO whose pointer
       wraps at its depth instead of one below: each proof FAILs, which the
       target requires (the FIFO's at step 6, on ``write_pointer_2``)
     - CI
   * - clock slew in ``make clock-report``
     - worst clock-pin slew at TT per leaf class at most the 50 ps design
       target
     - run 15's layout: "SRAM leaves slew 67.5 ps at
       u_pair_2.forward_read_data[19]_reg/CLK, 7 of 139 pins over 50.0 ps",
       FAIL
     - outside CI, in ``make signoff``
   * - ``make model-check``
     - each timing model's setup, hold and clock-to-output within 3 ps of
       the netlist with SPEF under the same mode SDC, SS and FF, the early
       model's clock-to-output against the earliest arrival
     - a model with the ``s_axis_tvalid`` setup table moved by 10 ps, and
       run 15's models as then written (11 to 34 ps optimistic): FAIL. On
       run 17's database, an early ``func_w`` SS model with the
       ``rsp_axis_tvalid`` fall table raised by 10 ps: "1 of 122
       clock-to-output arcs differ by more than 3.0 ps", and the late model
       in place of the early one: "122 of 122", worst +71.46 ps, each FAIL; a
       missing early model: "missing or empty", FAIL
     - outside CI, in ``make signoff``
   * - early models in ``make handoff``
     - each early model names its own library and repeats the late model's
       arcs and tables, with no clock-to-output table above the late one
     - on run 17's database, an early ``func_n`` FF model with the
       ``rsp_axis_tvalid`` rise table raised by 50 ps: "above in ['cell_rise
       of rsp_axis_tvalid']", FAIL
     - outside CI, in ``make signoff``
   * - hand-off SDCs in ``make handoff``
     - each mode's SDC creates the three clocks and names no file
     - an SDC with ``source /opt/signoff/sdc.tcl`` appended: "names
       ['/opt/signoff/sdc.tcl']", FAIL
     - outside CI, in ``make signoff``
   * - ``make port-registers``, ``eco-port-registers``
     - every functional input port meets only buffers, inverter pairs, the
       scan mux and the two protocol uses of ports before its first register
     - release 1.0's final database of runs 27 and 28: "5 of 65 ports failed"
       (``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``rsp_axis_tready``, ``fb_tvalid``), PORT REGISTERS FAIL; the ECO's
       final database of each build: PASS on all 65
     - outside CI, in ``make signoff`` (on the ECO)
   * - ``eco-mode-timing`` (``scripts/mode_timing.tcl``)
     - slack of each mode in a session of its own on the ECO's final
       database; in mode W the worst setup path at SS must not start at an
       input port
     - release 1.0's final database of runs 27 and 28: "func_w ss setup 11.8 ps from
       s_axis_tuser (input port)", MODE TIMING FAIL. The first version took
       the first path group's worst path, not the worst of all groups, and
       so failed on the ECO too (``rst_n`` at +98.6 ps, with the worst path at
       +12.3 ps from ``u_reset_sync.reset_reg``); it now takes the worst of
       the groups and fails if that path's slack is not the mode's worst
     - outside CI, in ``make signoff`` (on the ECO)
   * - ``flow/power_eco.tcl`` floors
     - the power ECO's edit stage starts only from a database above its
       setup floor, keeps every batch above the setup floor at SS and the
       hold floor at FF, puts back removed buffers on failing paths, and
       stops if a floor is missed or slew and load limits are broken
     - a setup floor of 20 ps on run 28's release 1.1 database (+12.3 ps):
       "the start database misses the setup floor", exit 1; the first
       removals of trial 30b fell to -9.4 ps of hold and 42 buffers were put
       back
     - outside CI, in ``make signoff`` (release 1.2)
   * - ``flow/power_targets.py``
     - release 1.2's goals are written from release 1.1's recorded sign-off
     - a report with ``power_mw`` only: "has no figure macro_power_mw", exit 1
     - outside CI, in ``make signoff``
   * - ``make power-breakdown`` (``scripts/power_breakdown.py``)
     - every powered instance of a sign-off has a role and unit, and the
       tables add up to the sign-off's instance power
     - a cut roles file: "436685 powered instances have no role"; a missing
       sign-off folder; a broken line: each exit 1
     - outside CI, in ``make signoff``
   * - ``make trace-reroutes`` (``scripts/trace_reroutes.py``)
     - each net whose wire differs between an ECO's start and final database
       is either freed by the ECO or put in a class by its cause
     - a missing file, a truncated database, a route list naming a net that
       the final database lacks: each FAIL, exit 1
     - outside CI, in ``make signoff``
   * - ``scripts/power_mode.py``
     - power of each functional mode from the bench's activity, at least 95%
       of pins annotated, every SRAM in the power report
     - a missing ``final.odb``, a missing bench file, a copied bench that does
       not read ``+cases``: each POWER FAIL
     - outside CI, in ``make signoff`` (release 1.2)
   * - fixed outline in ``scripts/check_floorplan.py``
     - core and die equal the fixed sizes of the settings
     - settings with a core width of 197.8 um: "core width 197.856 um (fixed
       197.800 um)", FAIL
     - CI

   * - ``make status-case-check`` (``scripts/run_status_case.py``)
     - release 1.4's ``status_timing`` case, and the same case at
       ``CORR_LAGS`` = 32, fail on a bench mismatch with release 1.1's RTL
       and pass with release 1.4's
     - release 1.1's copy on both sides: "design.json does not list
       +test=status_timing among the bench runs", exit 1; release 1.4's copy
       on both sides: both runs before the mend pass, "2 passed, 2 failed",
       exit 1; a run time-out of 0: all four runs "simulation killed", exit 1
     - CI
