Run 22: the release 1.1 ECO placed and routed on run 21's database
===================================================================

Run 21 stopped the release 1.1 ECO in its incremental global route. Run 22
took up the same start, run 21's release 1.0 database (commit aa427fc, built
from an empty folder and signed off), with the same cones, and tried the
ECO's route until it converged. Each try ran from a working copy of the ECO
scripts, outside make, at 4 or 5 threads beside another build. This is a
trial, not the release 1.1 run.

The ECO now runs as two stages, each with its database: the edit stage
(``flow/functional_eco.tcl``) edits, places and repairs, frees the wires of
the nets to route and writes ``eco_placed.odb``; the route stage
(``flow/functional_eco_route.tcl``) routes, fills, writes the final database
and extracts it. A route can then be tried again from the edited block in a
few minutes instead of ten.

What the global router does with an edited block
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - What it showed
   * - ``global_route -start_incremental`` in a new session, each freed net
       given its first pin again, then ``-end_incremental``
     - ``rerouting 0 nets``, and a usage of 0 on every layer: in a session of
       its own the incremental route takes no net as changed, and knows no
       other net's route. Reading release 1.0's guides first (``read_guides``)
       changed neither.
   * - the same in one session with the edits, after ``read_guides``
     - ``rerouting 3224 nets`` (those whose pins moved or are new); its maze
       routing was stopped after about 5 minutes, once the next try had shown
       a faster way
   * - ``global_route`` (whole) on the edited block
     - it routes only the 3,976 nets without wires and leaves every routed net
       as it stands; it does not count the released wires against a region's
       capacity either
   * - the same with the release flow's layer adjustments
     - more than 45 congestion passes in 50 minutes, stopped
   * - the same with ``-infinite_cap``
     - 9 s, but 76,000 of 80,000 units of demand on M2 and M3, where the
       released wires lie: the detailed router's first pass stood at 74,037
       violations at 80% after 37 minutes and was stopped
   * - the same with the release adjustments and 3 passes
     - 584 units of overflow, from the ECO's own nets alone
   * - the same with adjustments that leave each layer only what the
       released routes leave free, and 5 passes
     - 6,109 units of overflow, every region of it inside a box of about
       20 x 18 um around the response FIFO, between the ECO's own nets

The cause of the overflow lay in the placement, not in the router. Counted
over the box from (44, 106) to (62, 122) um:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells
     - Share of the area
   * - release 1.0
     - 1,230
     - 60.6%
   * - the ECO's new cells at the mean place of their loads, then legalized
       (run 21's method)
     - 1,875
     - 92.2%
   * - the cone cells placed by the global placer among the fixed released
       cells at a density of 0.7, then legalized
     - 1,607
     - 78.8%
   * - the same at 0.35
     - 1,094
     - 61.6%

The legalizer puts each new cell on the nearest free site, so that 2,459
cone cells filled every free site around the FIFO. The global placer counts
the released cells as fixed and the new ones against each region's free
space, and at 0.35 they take about a third of it. Wire length fell with it
(HPWL 323,361 um from the mean places, 311,520 um from the placer).

The changes that follow from this, in the ECO scripts:

- The edit stage places its new cells (cone cells and new flops) with
  ``global_placement -density 0.35`` (``ECO_PLACE_DENSITY``) with every
  released cell locked, then legalizes them.
- The route stage routes the freed nets globally with the adjustments of
  ``ECO_ROUTE_ADJUSTMENTS``, which leave each layer the share of its tracks
  that the release flow's adjustment and run 21's release global route
  (42, 33, 17, 6, 14 and 0% of M2 to M7) leave free, and at most 5
  congestion passes.
- New flops take their scan enable from the leaf net of the flop before them
  in the chain. Run 21's stage gave all 72 of them the leaf net of the first
  scan flop in the database, which made one net of 108 pins across the die.
- The change report listed every filler that the stage takes out as a
  removed cell (82,351 lines). It now counts removed cells against the
  released cells that are not fill, and fails unless that count equals the
  cells that the edit removed.

The ECO with those changes
--------------------------

Edit stage, 555 s at 5 threads, 4.6 GB:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
   * - release 1.0 database
     - +16.5 ps
     - +10.2 ps
   * - after the edit and placement
     - -43.9 ps
     - -27.3 ps
   * - after repair (estimates for new nets)
     - +12.0 ps
     - +10.2 ps

2,658 cells were added (2,459 cone cells, 72 flops, 124 hold buffers and 3
other buffers), 1,668 released cells removed, one resized (the input buffer
``input317``, to SLVT) and none moved. 989 released cells stand beside a new
one, and 5,121 nets were freed: the nets of the new and resized cells and
the signal nets of their neighbours. The box around the FIFO holds 1,134
cells, 56.7% of its area.

Route stage: the global route of the 5,120 nets that need a route took 7 s,
with no overflow and 53,407 um of wire (3.2% of the derated resources). The
detailed router's first pass left 4,233 violations.

The detailed router took 51.5 minutes at 6 threads beside two other runs
(13.5 GB at its peak), and its violations fell 4,233, 628, 499, 321, 1, 0
over six passes. The route stage then stopped on its own check of the
routed block::

    [eco] unrouted: net17102, 2 cell pins, 0 ports
    Error: functional_eco_route.tcl, 90 1 nets have no wires after the ECO's route

``net17102`` is a released net: in release 1.0 it ran from the hold buffer
``hold17102``, beside the ``fb_tvalid`` port at the die's south edge, to the
reset gate of ``u_capture.fb_valid``. The edit removed that gate and joined
``u_capture.fb_valid_reg/D``, 54 um to the north, to the net. No new, resized
or moved cell stands on it, so the edit stage did not free its wire, which
still ended where the gate had been; the global router then saw a routed
net, and the detailed router had no guide to the new pin. The edit stage now
also frees every net whose pins the edit changed (commit 4a536af, not yet
run). A first try of the same route had stopped at the same place on the
check that OpenROAD's ``design_is_routed`` makes, without naming the net,
and without writing the routed block; the stage now writes
``eco_routed.odb`` before its check and names each open net.

The input register check on that routed block (``make port-registers
PORT_DESIGN=.../eco_routed.odb``) passed on all 65 functional input ports,
against five failures on release 1.0's netlist:

.. list-table::
   :header-rows: 1

   * - Port
     - First register
     - Cells before it
   * - ``s_axis_tvalid``
     - ``u_amplitude.stage0_valid_reg``
     - 3 buffers and the qualifying gate with ``s_axis_tready`` (a stated use)
   * - ``s_axis_tuser``, ``s_axis_tlast``
     - ``u_amplitude.stage0_user_reg``, ``stage0_last_reg``
     - 3 buffers
   * - ``rsp_axis_tready``
     - the response FIFO's read logic, 29 registers (a stated use)
     - 5 buffers, 3 inverters, one scan mux and 99 cells of read logic
   * - ``fb_tvalid``
     - ``u_capture.fb_valid_reg``
     - 3 buffers

Each try ran the scripts of commit b8bfdc2 as they stood before their last
comments; the rule for cells in the rows above and below (commit 1026a18)
and the rule for nets with changed pins (commit 4a536af) came after it.

Not run in this trial: the route of ``net17102``; antenna repair, fill, the final
database, extraction and the GDS; the ECO's sign-off
(``signoff/taranaki_dpd_eco.toml``), with its frozen figures, equivalence and
timing goals; and every own check on a final layout but the input register
check above. The ECO's timing is therefore known only from the edit stage's
estimates.
