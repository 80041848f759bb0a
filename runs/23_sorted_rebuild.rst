Run 23: release 1.0 rebuilt from the sorted netlist
===================================================

Release 1.0 was rebuilt with ``make signoff`` at 10 threads from an empty
build folder, in a clean clone of commit 8b33c94, the first build of release
1.0 whose synthesis sorts the design after splitting its nets (commit
03058bb). It ran beside run 22's ECO trials, so its stage times are longer
than an idle machine's.

The netlist had 73,026 cells, as in run 21, and the placement reached the
same figures as run 21's at the start of global routing (setup -66.3 ps, TNS
-6,287.9 ps). Detailed routing then differed: the routed block read +22.1 ps
of setup and -1.4 ps of hold before the timing ECO (run 21: +17.5 and -1.0
ps), and the timing ECO changed 851 cells and routed 1,675 nets
again (run 21: 828 and 1,629). It did not stop on DRT-1231, so its
whole-route fallback did not run, and the cause of that stop was again not
seen.

Stage times at 10 threads: clock tree 17 min, global route 59 min, port
buffers 3 min, detailed route 55 min, timing ECO 37 min, finish 4 min.

Sign-off
--------

``signoff run signoff/taranaki_dpd.toml`` gave::

    SIGNOFF FAIL taranaki_dpd (not signed off): 27 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  goals        7 of 10 items passed
          fail hold_slack_func_w_FF_ns: 0.009633 (at least 0.01)
          fail hold_slack_func_n_FF_ns: 0.009633 (at least 0.01)
          fail hold_slack_shift_FF_ns: 0.009633 (at least 0.01)

Every check of the locked limits passed; the project's own hold goal of 10
ps at FF, the margin that the integration notes leave for the top, did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (aa427fc)
     - Run 23 (8b33c94)
   * - Setup, SS, ``func_w`` / ``func_n`` / ``shift``
     - +12.7 / +114.2 / +167.6 ps
     - +11.1 / +114.4 / +169.0 ps
   * - Hold, FF, every mode
     - +10.2 ps
     - +9.6 ps
   * - Placed cells
     - 78,575
     - 78,598
   * - Clock slew, TT
     - 47.6 ps
     - 47.8 ps
   * - IR drop, power in ``func_w``
     - 1.57%, 85.2 mW
     - 1.57%, 85.2 mW

The worst hold path runs from ``u_capture.feedback_even[19]_reg`` through
two hold buffers to ``wd_in[19]`` of the feedback SRAM, whose library hold
time is 50 ps. The timing ECO had repaired hold to +15.0 ps at its margin of
15 ps on the routed block's parasitics; its incremental route of 1,675 nets
then left +9.6 ps in the stage's own extraction, which sign-off read too.
Runs 20 and 21 lost as much and passed with 10.3 and 10.2 ps, so the margin
was never more than about 0.3 ps above the goal (design review E7).

Of the own checks, the clock report, the cell check and the switchover check
passed; the latency check was stopped while it compiled, and the scan shift,
four-state reset, hand-off and model checks did not run, because the ECO
stage was to be rebuilt.

The timing ECO again, at 18 ps
------------------------------

The release flow's timing ECO now repairs hold with a margin of 18 ps
(``ECO_HOLD_MARGIN``). On the same build, make reran only the ECO stage and
the finish from run 23's routed database. The repair found 3,689 endpoints
under 18 ps at FF (852 under 15 ps before), and the stage changed 3,505
cells and freed 6,958 nets for its incremental route (851 and 1,675 at 15
ps). The detailed router's first pass left 1,833 violations (374 in run 21).

The incremental route then stopped on DRT-1231::

    [ERROR DRT-1231] Pin u_update.u_scatter.rounded\[41\]_reg/SE does not have access point

and the stage freed the wires of all 74,371 signal nets for the whole route
of ``flow/eco_reroute.tcl``. What stands around that pin, read from the
routed database before the ECO and the unrouted one after it:

- The flop (``SDFHx1``, flipped, at x 175.50 to 176.85 um, y 65.61 um) keeps
  its place and its SE net (42 pins), whose wires the ECO left.
- The ECO gave two of its other nets a hold buffer: ``hold19162`` now drives
  its SI pin, and ``hold19543`` takes its QN to the next flop's SI. Both
  buffers stand in the row directly below it, at x 176.09 and 176.36 um,
  under the flop's right half, where release 1.0 had fill.
- Its SI and QN nets were therefore routed again, and its SE pin, whose M2
  shape runs along the cell's whole width, was not.

The pin that loses its access point is then a pin of an untouched net on a
cell whose other nets the ECO reroutes, with the new cells beside it in the
next row rather than in its own. The release flow's timing ECO (frozen with
release 1.0's flow) frees only the nets whose pins changed. The functional
ECO's route stage, on DRT-1231, frees the wires of every signal net of the
stuck pin's cell and of the cells beside it in its row, and routes again;
that retry has not yet met a failing case. Its edit stage also frees the
nets of the cells beside each new cell in the same row only, not in the
rows above and below, which this case shows to be a gap (open item).

The incremental route had passed two passes (1,833 and 257 violations) when
it stopped; the stage took 45 minutes to there. The whole route from the
guides then cleared 14,967 violations to 0 in seven passes (45 minutes at 10
threads, 54 for the session), and the finish wrote the final database:
81,252 cells (2,654 more than at 15 ps, nearly all hold buffers).

Sign-off of the timing checks on that layout, ``signoff run
signoff/taranaki_dpd.toml --only slack,corners,parasitics,goals``::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners      14 of 14 items passed
    ERROR goals        3 of 8 items passed
    SIGNOFF FAIL taranaki_dpd (not signed off): 3 passed; failed: goals; not run: ...

The three hold goals passed; the five others had no figure, because the
checks that measure them (bench, layout) were left out of this run, and the
command counts that as an error. This is not a sign-off: lock, function,
equivalence, layout, DRC, LVS, power and the other checks did not run on
this layout, and neither did the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 15 ps (run 23)
     - Margin 18 ps
   * - Hold, FF, every mode
     - +9.6 ps
     - +11.9 ps
   * - Setup, SS, ``func_w`` / ``func_n`` / ``shift``
     - +11.1 / +114.4 / +169.0 ps
     - +8.0 / +114.4 / +168.4 ps
   * - Placed cells
     - 78,598
     - 81,252

The margin bought 2.3 ps of hold at FF for 3.1 ps of setup in mode W and
2,654 cells. Release 1.1's ECO starts from this database in the next build,
so its setup goal in mode W (above release 1.0's of the same build) starts
from +8.0 ps.
