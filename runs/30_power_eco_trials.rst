Run 30: power ECO trials on release 1.1
=======================================

The power ECO's edit stage (``flow/power_eco.tcl``) was developed on run 28's
build of release 1.1 (commit 29a34e0), copied into a scratch folder. Each
trial ran the edit stage alone or with the ECO route stage, at 4 to 8
threads. Release 1.1 reads +12.3 ps of setup at SS and +10.6 ps of hold at FF
on the flow constraints, the same setup as its sign-off (+12.3 ps) and a hold
0.8 ps more pessimistic (+11.4 ps). Nothing of these trials is a release
figure: the release record gives those.

Swaps and downsizing (30a)
--------------------------

Batches of cells with a setup slack of at least 60, 30, 15 and 5 ps above the
floor of 8 ps were swapped to RVT, and then sized down. A first batch of
13,092 cells at 60 ps fell to -368.6 ps, because a path holds many swapped
cells in series, and the stage undid the changes on the failing paths in a
few rounds.

Three faults were found and fixed on the way:

- A change undone only where it lay on a failing path left misses that no
  changed cell explained. Swapped cells beside a path (loads of the path's
  nets) slow its drivers, and a swapped register's clock pin moves its leaf's
  arrival. Both are now undone with the path's own cells, and where still no
  change is found, the quarter of the batch with the least slack goes back.
- Downsizing took a cell with a clock net on an input pin, whose net the
  route stage must not free ("clock net clknet_5_15__leaf_clk would be routed
  again"). A cell with a clock net on any pin but a register's or clock
  gate's clock pin is now left alone.
- The family of a scan flop has no allowed smaller master (``SDF*`` is
  barred), which the stage did not expect.

Three runs of the swap phase with the first clock rule kept the same 11,312
swaps. Two runs with the final rule kept 11,298 and 11,300, and downsizing
then kept 544 cells. The swap phase took about 9 minutes and the
downsizing about 12.

Buffer removal (30b to 30e)
---------------------------

A buffer with one load is removed where its hold slack, less its share of
the earliest arrival at the load, keeps 16.1 ps (the goal of 10 ps and the
6.1 ps that routing took from hold after the timing ECO of run 28).

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Offered, removed
     - After the edit (flow view)
     - After the route stage
   * - 30b
     - one load, setup slack of 28 ps at the buffer
     - 2,514, 2,349 (42 put back)
     - setup +12.3 ps, hold +10.6 ps
     - setup -18.8 ps (41 endpoints, -303 ps), hold +10.4 ps; 2 slew
       violations in sign-off
   * - 30c
     - 30b, and 40 ps of setup slack at the driver pin, merged nets on
       placement estimates
     - 1,642, 1,487 (51 put back)
     - setup +12.3 ps, hold +10.6 ps
     - setup -36.7 ps
   * - 30d
     - 30c after the swaps and downsizing
     - 3,446, 2,998 (123 put back)
     - 5,444 slew and load violations: stage stopped
     -
   * - 30e
     - load within 10 um, 40 ps at the worst pin of the driver's net
     - 855, 775 (24 put back)
     - setup +12.3 ps, hold +10.6 ps
     - setup +12.8 ps, hold +10.6 ps, 759 nets routed with no violation
   * - 30f
     - 30e after the swaps and downsizing, with the slew and load check in
       every batch
     - 898, 672 (57 put back)
     - setup +8.2 ps, hold +10.0 ps, no slew or load violation
     - stopped on DRT-1231, see below

In 30b the worst path ran from ``u_align.u_correlator.multiplicand[3][6]_reg``,
whose ``QN`` net had taken a removed buffer's load and wire (13.3 fF, a slew
of 174.5 ps). Sign-off of that trial passed the frozen, equivalence,
placement, LVS, crossing and grid checks, and failed slack and slew only.
In 30c the driver rule did not hold, because a register's output pin carries
no slack of its own, so ``multiplicand[3][14]_reg`` took the load of the
repair buffer ``place12256`` and lost 49 ps. The rule now takes the worst
slack at every pin of the driver's net. In 30d the stage stopped on 5,444
slew and load violations. A run without the placement estimates gave the same
count, so they came from the downsizing, whose batches were timed but not
held to the limits. Every batch is now held to the start's count of
violations. The estimates were dropped as well, and the distance rule bounds
the merged nets' new wire instead.

The whole stage (30f)
---------------------

On the final rules the stage took 969 s at 3 threads, beside other jobs, and
kept 11,300 swaps to RVT (4,424 of them scan flops), 369 smaller cells and
672 removed buffers, with 1,319 nets to route. In the downsizing, the first
batch of 764 cells broke 8,268 slew and load limits, which the undo rounds
cleared. On release 1.1's extraction, with the merged nets unannotated, the
edited block's logic power reads 28.17 mW against 28.60 mW, 1.5% less
(sign-off's power set-up at TT, the workload activity of run 28). Sign-off's
frozen check passed on the edited database, the clock tree included.

The route stage then stopped on DRT-1231 at
``u_pair_1.write_data[31]_reg/SE``, a flop that the stage left as it was,
beside cells that it swapped to RVT. Its retry never ran, because the error
that the router raises names only its code ("no pin named in: DRT-1231").
The stage now writes the router's output with ``tee`` and reads the pin from
it, frees the nets of that cell and of the cells beside it, routes them
globally again and retries. On the same edit the retry ran: the second
detailed route (21 minutes at 4 threads) routed 1,336 nets, but stopped with
64 violations that its last iterations did not clear (20 end-of-line
keep-outs, 11 shorts, 11 cut spacings, 9 metal spacings), spread over the
block. Setup then read +0.8 ps at SS on the flow constraints, 7.4 ps below
the edit's +8.2 ps, on a path through ``place10900``, a BUFx6f that the stage
had sized down to BUFx2 onto 12 loads. A cell sized down now keeps 8 ps
above the floor. The route stage has no repair for violations that its
detailed route leaves.

What failed or went unchecked
-----------------------------

- The release record gives the stage's result on the release build, with
  the route retry.
- The order of the three measures follows the issue: swaps, then
  downsizing, then removal. Removal after the swaps finds about twice the
  offers, because the swaps slow hold paths.
- The stage does not repeat to the cell. Its undo rounds varied by a few
  cells between runs at the same thread count (813 and 797 in one round,
  and 11,298 against 11,300 kept swaps), since the failing paths that the
  timer returns at equal slack can differ.
