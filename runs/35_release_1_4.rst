Run 35: release 1.4
===================

Run 35 built release 1.4, the functional ECO of release 1.1 that shows the
block's state in STATUS and the START check at the specification's edges
(design review D1), and signed it off. Release 1.0 and release 1.1 were
rebuilt from an empty build folder on a new machine for it.

The build took three make calls in one folder (``build`` linked to a cache
folder), each resuming from the stages whose inputs were unchanged:

#. ``make eco-gds THREADS=12`` on commit 8e71769 built release 1.0 and release
   1.1 on it, in 2 h 25 min with a peak of 15.9 GB. The release 1.0 and 1.1
   stage inputs are the same on every later commit of this run, so neither
   later call ran those stages again.
#. ``make signoff THREADS=12`` on commit 28b7264 built release 1.4 (synthesis,
   cone, edit 253 s, route 1,014 s) and gave ``SIGNOFF FAIL
   taranaki_dpd_status: 28 passed; failed: slack``. It was stopped during the
   run at the release bars, and its row in ``runs/signoff.csv`` was dropped.
#. ``make signoff THREADS=12`` on commit 2fad98a ran the new setup fix stage
   and both sign-offs, with the own checks beside them.

Release 1.0 came out as in run 32: 81,252 cells, setup +11.7 ps at SS and
hold +11.9 ps at FF in its final report, and its timing ECO stopped on
DRT-1231 at ``u_update.u_scatter.rounded[41]_reg/SE`` and routed the block
again. Release 1.1's edit made the same changes as in run 32 (2,563 cells
added, 1,669 removed, 5 resized, 6,619 nets to route).

Verdicts
--------

::

  SIGNOFF PASS taranaki_dpd_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS taranaki_dpd_status: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first is the recorded run, the second the run at the release bars,
where ``record`` passed 21 of 21 items. ``equiv`` passed, so the netlist is
proved against release 1.4's RTL, and ``frozen`` passed against release
1.1's database.

The ECO
-------

The cone finder compared release 1.4's synthesized netlist with release
1.1's. Synthesis first recoded the block controller's phase register as a
state machine once STATUS read it through the look-ahead, which renamed its
flops; the patch keeps the binary encoding (``fsm_encoding = "none"``). The
random patterns then told no register apart, because a START or a STATUS
read needs a full address and opcode match, so the patch names the 12
registers behind them (``--force``): the start pulse, the stage 8 status code
and bits 7:0 of the stage 8 read data. Their cones hold 1,364 cells with 648
leaf registers, all in release 1.0's netlist.

::

  [eco] start: setup 12.3 ps, hold 10.6 ps
  [eco] repaired: setup 16.6 ps, hold 10.6 ps
  [eco] changes: added 1365 removed 509 resized 1 moved 0, 5342 nets rerouted

The route stage reached 0 violations. Sign-off then read -6.0 ps of setup in
mode W at SS, at 5 endpoints (14.7 ps in all). The worst path ran from
``u_config.slot_address[51]_reg`` through the copied read decode to
``u_config.slot_data[192]_reg``, and the next from
``u_config.slot_address[53]_reg`` through the released register file decode
to ``u_config.u_register_file.fb_scale[5]_reg``. The copied decode loads
the stage 7 address flops' outputs (``slot_address[53]`` drove 12 pins at
187 ps of slew), so released paths from those flops lost slack too, and the
placement estimates of the edit stage (+16.6 ps) missed 22.6 ps.

The fix is a last stage on the routed database, ``flow/eco_vt_fix.tcl``. It
moves logic cells on the paths under 10 ps to their next faster twin, which
has the same outline and pins, so no cell moves and the wires and the
extraction stay. A round that lowers hold at FF below its start is undone.

::

  [vt] start: setup -6.0 ps, hold 10.8 ps
  [vt] round 1: 66 cells swapped, setup 11.8 ps, hold 10.8 ps

It swapped 58 cells from RVT to LVT and 8 from LVT to SLVT: 26 of the ECO's
own cells and 40 released ones, which sign-off counts as resized in place.

Results against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Release 1.1 (run 32)
     - Release 1.4 (run 35)
   * - Setup, mode W at SS
     - no negative slack
     - +12.3 ps
     - +11.8 ps
   * - Setup, modes N and ``shift`` at SS
     - no negative slack
     - +108.5 and +159.4 ps
     - +109.2 and +160.4 ps
   * - Hold at FF, every mode
     - at least 10 ps
     - +11.4 ps
     - +11.5 ps
   * - Power, mode W at TT (logic, without the SRAMs)
     - reported
     - 86.26 mW (28.60 mW)
     - 86.37 mW (28.72 mW)
   * - Placed cells and cell area
     - reported
     - 82,146 and 10,310.7 um2
     - 83,002 and 10,357.6 um2
   * - Insertion and skew at SS, modes W and N
     - 380 ps and 80 ps
     - 305.2 and 47.8 ps (run 28)
     - 305.1 and 47.6 ps; 295.2 and 47.6 ps
   * - Clock slew at registers, TT
     - 60 ps (own target 50 ps)
     - 46.5 ps (run 28)
     - 46.5 ps
   * - SLVT share
     - at most 32%
     - 3.9%
     - 3.9%
   * - Static IR drop
     - at most 3% a rail
     - 1.58%
     - 1.58%
   * - Frozen figures
     - each class with its reason
     - 2,563 added, 1,669 removed, 5 resized, 0 moved
     - 1,365 added, 509 removed, 41 resized, 0 moved; 5,103 nets rerouted
   * - Coverage and mutants
     - 90% lines and branches; 26 of 30, 14 of 20
     - 99.1% and 98.0%; 30 of 30, 20 of 20
     - 99.1% and 98.1%; 30 of 30, 20 of 20

Own checks
----------

Every own check of release 1.1 ran on release 1.4's final database and
netlist, with the copy's benches and cases, beside the sign-off
(``build/status/status_checks.log``), and every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mode timing
     - W: +11.8 ps at SS, worst path from ``u_reset_sync.reset_reg``, not
       from an input port; N +109.2 ps, ``shift`` +160.4 ps; hold at FF
       +11.5, +11.5 and +11.4 ps
   * - clock report
     - insertion 305.1 ps and skew 47.6 ps in W, 295.2 and 47.6 ps in N at
       SS; worst register clock pin 46.5 ps at TT; 0 failed
   * - cell check
     - 83,002 logic cells, SLVT 3.9%
   * - switchover
     - shortest ``clk_core`` phase 452.112 ps, windows of 32 edges, latency 17
   * - four-state reset
     - outputs, enables and latches of 259 clock gates known; first beat at
       the fourth edge in modes W and N
   * - latency
     - 17 cycles in modes W and N
   * - scan shift
     - 32 chains, 7,904 flops, longest 328
   * - input register check
     - PASS, 65 of 65 ports
   * - hand-off views and model check
     - HANDOFF CHECK PASS, MODEL CHECK PASS
   * - abstract against release 1.1
     - outline and 199 pins (216 rectangles) as in release 1.1
   * - status case
     - both cases fail on release 1.1's RTL at the STATUS read one slot after
       a START (0x3 expected, 0x0 seen) and pass on release 1.4's

Port paths in mode W (``make status-port-timing``): setup from the inputs
+26.3 ps at SS (``rsp_axis_tready``), hold from the inputs +14.5 ps at FF
(``rsp_axis_tready``), setup to the outputs +160.2 ps at SS
(``rsp_axis_tdata[7]``) and hold to the outputs +50.7 ps at FF
(``m_axis_tdata[5]``).

The third make call took 30 min 24 s with a peak of 11.9 GB. Release 1.4 on
a release 1.1 build, from synthesis to the end of its checks, takes about
55 minutes at 12 threads (the second call up to its GDS, 25 minutes, and the
third call).

What went unchecked
-------------------

- Releases 1.0 and 1.1 were rebuilt but not signed off again in this run;
  ``make signoff-chain`` does that.
- Power in mode N (``make power-mode``) was not run on release 1.4.
- The own mode timing check reports each mode's slack but judges only where
  the worst setup path of mode W starts; it passed on the database that
  sign-off failed at -6.0 ps, and sign-off's slack check is the one that
  judges slack.
- The SRAMs' timing and power come from their typical view, as before.
