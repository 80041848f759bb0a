Run 21: release 1.0 rebuilt, and a first trial of the release 1.1 ECO
=====================================================================

Release 1.0 was rebuilt with ``make gds`` at 10 threads from an empty build
folder, in a clean clone of commit aa427fc (the flow of release 1.0, before
synthesis sorted its netlist). The release 1.1 ECO stage was then tried on
that database from a working copy of the ECO scripts, outside make, because
the machine holds no other release 1.0 database this session. This is a
trial, not the release 1.1 run: that needs one ``make signoff`` from an empty
folder on one commit.

Release 1.0 rebuilt
-------------------

``signoff run signoff/taranaki_dpd.toml`` on the rebuild gave::

    SIGNOFF PASS taranaki_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within the 2% of ``runs/signoff.csv`` (``record``, 21 of 21
items), but they are not run 20's, since synthesis named nets differently.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - Setup, SS, ``func_w`` / ``func_n`` / ``shift``
     - +9.2 / +113.5 / +168.9 ps
     - +12.7 / +114.2 / +167.6 ps
   * - Hold, FF, every mode
     - +10.3 ps
     - +10.2 ps
   * - Placed cells
     - 78,542
     - 78,575
   * - Clock slew, TT
     - 47.1 ps
     - 47.6 ps
   * - IR drop, power in ``func_w``
     - 1.57%, 85.1 mW
     - 1.57%, 85.2 mW

The release flow's own timing ECO (``flow/eco.tcl``) changed 828 cells and
rerouted 1,629 nets incrementally. It did not stop on DRT-1231 this time, so
its whole-route fallback did not run, and the cause of that stop could not be
studied on this build. Stage times at 10 threads: clock tree 17 min, global
route 58 min, detailed route 57 min, ECO 42 min, finish 5 min.

ECO trial
---------

The patched RTL was synthesized by the release flow (sorted netlist). The
cone step compared 8,579 register, clock gate, macro and output inputs of the
two netlists on 2,560 patterns and found 372 registers to change:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - response FIFO store, 19 words
     - 323
     - 68 new (words 15 to 18), 255 read the new pointer bits
   * - FIFO pointers, count, port register, store read flag
     - 29
     - 4 new, the rest read them
   * - ``u_config.credit``, ``s_axis_tready``
     - 6
     - read the store read flag
   * - ``u_switch`` state, mux select and settle count
     - 8
     - read the new count bit through ``fifo_empty``
   * - ``u_capture.fb_valid``
     - 1
     - reset removed

The ``u_switch`` registers differed on no random pattern: their drain needs
every busy signal low at once. The step marks them because their cones read
a new register, and it was given that rule after this case.

The stage then copied 2,459 cone cells into the database and removed 1,668
released cells that drove nothing any more (341 INVx1, 266 AO221x1, 230
OA21x2, 222 AO32x1 and others), among them one input buffer, ``input315``,
which had fed only ``fb_tvalid``'s reset gate. The two scan muxes in front of
``s_axis_tready`` and ``rsp_axis_tvalid`` stayed, with the new cones on their
functional inputs. The 72 new flops joined the chains after the nearest flop
of their domain, at most 2.0 um away, and the longest chain grew from 266 to
327 flops. Legalization moved the 2,531 new cells by 0.2 um on average
(11.4 um at most) with every released cell fixed.

Timing in the stage, on the flow constraints with release 1.0's extraction
for the nets that the ECO left and placement estimates for the rest:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
   * - release 1.0 database
     - +16.5 ps
     - +10.2 ps
   * - after the edit
     - -43.9 ps
     - -27.3 ps, at ``u_capture.fb_valid_reg/D``
   * - after repair
     - +10.4 ps
     - +3.9 ps, at ``u_pair_1.forward_read_data[17]_reg/SI``

Repair was held to the new cells, the released cells and nets that meet
them, and the port nets behind new cone inputs. A first attempt without the
port nets could not fix the hold miss at ``fb_valid``, whose delay must sit
on the port's own net, and one before that, with no such limit, changed 750
released cells far from the change. The worst hold path left after repair
is a scan path that the ECO did not touch; release 1.0's sign-off read +10.2
ps for such paths, so the stage's reading there differs from sign-off's.

2,555 cells were added, resized or moved, 701 released cells stood beside
them, and 3,977 nets were freed for routing: the nets of the changed cells
and the signal nets of their neighbours. The incremental global route of
those nets then ran in one thread for more than 25 minutes, in the maze
routing of FastRoute (seen in a stack trace), and was stopped. A first trial
without ``-allow_congestion`` had run as long on 6,941 nets. A third, with
the global route bounded to 5 congestion passes, was still in the same maze
routing after 25 minutes and was stopped for lack of time before the
landing, so the bound does not limit that step.

Not run: detailed routing of the ECO, its extraction, the ECO's sign-off
(``signoff/taranaki_dpd_eco.toml``), the frozen figures, and every own check
on the ECO's final layout. The release flow's own ECO routed 1,629 nets in
the same way within its 42 minutes, so the next trial should first find why
these 3,977 nets take so much longer: the congestion report around the FIFO,
the share of the nets that only belong to neighbours, and whether the
incremental route starts from the guides of release 1.0's global route.
