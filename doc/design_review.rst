Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below came with a failing case. A second round of cases (S1 to
S5) was raised against the plan later, with nothing run, and each was checked
against the specification. The last column names the test or run that covers
the finding. The status of each test is in the table of targets of the
project overview.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A full-scale sample (I = Q = -32768) and supply codes of 240 or more
       put the base cell on the table edge, so clamped neighbours share a bank
       and one slot owes two read-modify-writes to one bank.
     - serious
     - Amplitude and supply are scaled so that the base cell is at most
       (62, 14) and the top neighbour always exists. The four neighbours always
       sit in four banks.
     - bench run ``table_edges``; accumulate pipeline model
   * - R2
     - After ``mode_sel`` changes, ``clk_core`` has no edge for several
       nanoseconds while the upstream and the DAC keep running, so transfers
       are lost or repeated.
     - serious
     - The block sequences the switch: it drops ``s_axis_tready``, drains,
       switches, and resumes after 32 cycles. The model skips the window.
     - bench run ``switchover``; switchover simulation with phase widths
   * - R3
     - A table write during an update pass reaches the active table only and
       vanishes at the swap. A register write between passes changes the
       replayed gradients. A reset in mid-pass leaves the tables different.
     - serious
     - Table writes go to both tables and are refused with BUSY during the
       update and replay passes. Settings are copied at the block start. A
       reset clears ``adapt_enable``, and the host reloads the table.
     - table protocol model; bench run ``config_during_passes``
   * - R4
     - At the last lag the forward samples near the end of the block need
       feedback past the captured block, and an out-of-window delay still
       yields an edge lag.
     - serious
     - Only samples 0 to ``N - 1`` (``N = 509 - CORR_LAGS``) are used, whose
       taps are always captured. A lag at a window edge or below the threshold
       is rejected and the table is left alone.
     - bench run ``loop_window``
   * - R5
     - ASAP7 scan flops have no reset pin, so a short ``rst_n`` pulse is
       missed, ``s_axis_tready`` stays high for edges after assertion, and a
       clock mux reset to off gives no clock.
     - serious
     - The four port handshake flops reset asynchronously behind a scan mux.
       All other flops reset synchronously. The specification states a minimum
       pulse of 3 cycles. The mux enables are not reset (see S2).
     - bench run ``reset``; four-state reset simulation
   * - R6
     - Port buffer, two muxes of AND and OR gates, a tree and a unit gate level
       add up to 440 to 520 ps of insertion against 380 ps.
     - serious
     - Each mux ends in one SLVT AO22. The budget is 130 ps to the root and
       250 ps of SLVT tree on M5 to M7, and unit gates sit at leaf level.
     - insertion and skew script, both modes, after clock tree synthesis
   * - R7
     - A 32-bit read returns two words, so back-to-back reads overflow the
       return path even with ``rsp_axis_tready`` high.
     - minor
     - A 16-word response FIFO with a credit counter drops ``s_axis_tready``
       before it can overflow.
     - bench run ``rsp_backpressure``
   * - R8
     - A swap counted from the update start meets the pass's last writes.
     - minor
     - The update pass ends at its last write, and the swap edge is the next
       edge (``U + 2N + 2``).
     - accumulate pipeline model; bench run ``swap_boundary``
   * - R9
     - With the SRAMs on the ungated tree and the accumulator behind a unit
       gate, the one-cycle accumulate loop shares no clock below the root and
       fails with an RVT or ripple adder.
     - serious
     - The pair channel registers share their SRAMs' clock leaf with enables
       instead of a gate, and the adder is a parallel-prefix adder.
     - accumulate loop path in placed and routed timing at SS
   * - R10
     - The block's 3% IR drop adds to the transceiver grid's own drop.
     - raised as serious, not adopted
     - The 3% per rail is this block's own target and the block is one flat
       level. The integration notes state the measured drop.
     - ``ir`` check of the sign-off run; integration notes
   * - S1
     - A gap in the sample stream (a packet beat, or ``s_axis_tvalid`` low)
       during a capture shifts the feedback against the stored sample numbers,
       so half the block is compared with the wrong feedback.
     - serious
     - The capture restarts whenever stage 10 holds no sample inside the
       forward window or ``fb_tvalid`` is low inside the feedback window.
     - bench run ``loop_window`` (gaps in both streams)
   * - S2
     - A reset in mode N forced the mux to ``clk_w``, cutting a ``clk_n`` high
       phase short, and hung the block if ``clk_w`` was stopped.
     - serious
     - The mux enables are not reset. While ``rst_n`` is low the mux select
       follows ``mode_sel`` through the normal break-before-make handshake.
       Both source clocks must run during reset and switchover.
     - bench run ``reset`` in mode N; clock mux testbench
   * - S3
     - The switchover dropped ``s_axis_tready`` and the output valids at once,
       so samples already accepted were lost or left at another latency.
     - serious
     - The block drains every accepted slot before it drives the mux select,
       and the output valids are not forced low.
     - bench run ``switchover``
   * - S4
     - ``rsp_axis_tvalid`` stayed high while ``clk_core`` was stopped, so the
       host took one response word several times.
     - serious
     - The switch waits until the response FIFO and the port register are
       empty, so no word is offered while the clock is stopped.
     - bench run ``switchover`` with responses outstanding
   * - S5
     - Counting the 452 ps output budget from the clock port leaves about 45 ps
       after 380 ps of insertion.
     - not a fault here
     - The port budgets count from the mean clock arrival at the block's
       registers, as the sign-off timing check applies them, so the insertion
       delay does not eat into the budget. The integration notes give the
       insertion for the transceiver's clock balancing.
     - port budgets and port register skew in the sign-off timing check

Release 1.1
-----------

The sign-off of release 1.0 found that the response credit count broke the
rule that every port is registered (E1). The change counts from registers and
alters the interface, so the changed sections of the specification and the
interface specification were reviewed before the patch was written, against
the requirements alone. The review modelled the stated rules in a short
script and searched every reachable state (275,458) of reads, writes,
samples, ``rsp_axis_tready``, reset and switchover. It found no overflow, no
lost or repeated word and no deadlock, and it raised E2 to E4. Its search
was run again on the rules with the store of 19 (E2): 1,178,517 states, the
counter within 0 to 19, the store never above 19 words, and every state back
to a full count with ``s_axis_tready`` high within 40 edges of the host
taking words. Its one remaining case is E3. The input register check and the
new bench cases raised E5 and E6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - ``s_axis_tvalid``, ``s_axis_tuser`` and ``s_axis_tlast`` reach
       ``u_config.credit`` and the ``s_axis_tready`` register through several
       levels of logic, and ``rsp_axis_tready`` reaches them through the
       taken-word signal. The input budget leaves 55% of the cycle, and the
       path from ``s_axis_tuser`` to ``u_config.credit[4]_reg`` was release
       1.0's worst in mode W (+9.2 ps at SS in run 20, with about 78 ps of
       hold buffers on it).
     - moderate
     - Count a last beat from the input register and a word from a store read
       register, one edge later, with a threshold of 6 while
       ``s_axis_tready`` is high. Only the two uses of the AXI4-Stream
       handshake stay at the ports (interface, section Ports).
     - input register check on both final databases of run 28 (FAIL on 5
       ports of release 1.0, PASS on release 1.1); bench run
       ``credit_stall``; the ECO's sign-off in run 28, where the worst setup
       path in ``func_w`` starts at ``u_reset_sync.reset_reg``
   * - E2
     - With ``rsp_axis_tready`` high, four reads accepted back to back leave
       the counter at 3 for about ten edges while their responses are on the
       way. The threshold of 6 then lets samples in only every other edge,
       where release 1.0 took one a cycle.
     - moderate
     - The store grows from 15 to 19 words, so that the counter keeps 6
       credits wherever release 1.0 kept 3 (specification, section Response
       credits).
     - bench runs ``credit_stall`` and ``workload``; model self-tests
   * - E3
     - The changed sections did not say that ``s_axis_tready`` falls when a
       reset begins, so a beat could seem to be taken at the first edge of
       reset and never answered.
     - minor
     - No change: ``rst_n`` clears ``s_axis_tready`` asynchronously, two
       edges before the synchronous reset acts (interface, section Reset and
       switchover at the ports). The specification's section on credits now
       says so.
     - bench runs ``reset`` and ``reset_last_beat``; four-state reset
       simulation
   * - E4
     - A host that holds ``rsp_axis_tready`` low during a switchover holds
       off the mode change and the input, since the switchover waits until
       the last response word is taken.
     - minor
     - No change: release 1.0 drains the responses on purpose, so that no
       word is offered while ``clk_core`` stops. The interface now says that
       the host must keep taking words during a mode change.
     - bench runs ``switchover`` and ``switch_last_beat``
   * - E5
     - The input register check, run on release 1.0's netlist, finds an
       inverter and a NOR2 between ``fb_tvalid`` and ``u_capture.fb_valid``:
       the register's synchronous reset.
     - minor
     - The feedback valid register has no reset. The capture reads it only
       while a capture runs, and a reset stops any capture.
     - input register check on both final netlists; bench runs ``reset``
       and ``loop_window``; four-state reset simulation
   * - E6
     - The specification let a switchover select the new clock only once
       configuration beats had left stage 16, while the RTL's drain waits
       for a packet's last beat to pass stage 12, where its response is
       pushed, and for a header still waiting for its second beat only while
       it is in stage 0. Cases whose last slot is a configuration beat, with
       ``rsp_axis_tready`` high, saw ``s_axis_tready`` rise two edges early
       against the model, and 14 edges early for a header accepted at the
       last edge before the drain.
     - minor
     - The specification and the model follow the RTL. A packet past stage
       12 has no effect left, and a header's second beat can come only after
       the switch.
     - bench run ``switch_last_beat``
   * - E7
     - Release 1.0 rebuilt from the sorted netlist (run 23, commit 8b33c94)
       failed its own hold goal: 9.6 ps at FF in every mode, on
       ``u_capture.feedback_even[19]_reg`` to the feedback SRAM's
       ``wd_in[19]``, against 10 ps. The timing ECO had met its 15 ps margin
       on the routed parasitics (15.0 ps); its own route then took 5.4 ps of
       it. Runs 20 and 21 had passed with 10.3 and 10.2 ps.
     - moderate
     - The timing ECO's hold margin is 18 ps (``ECO_HOLD_MARGIN``), 3 ps
       above the largest loss seen.
     - sign-off's timing checks on run 23's layout rebuilt from the timing
       ECO at 18 ps: +11.9 ps at FF in every mode; run 24 rebuilt the same
       database and its sign-off recorded +11.9 ps, but its verdict was lost
       (``runs/24_release_rebuild.rst``); runs 27 and 28 rebuilt it again
       and signed it off with +11.9 ps (``runs/28_release_1_1.rst``)
   * - E8
     - The ECO stage placed its new cells at the mean place of their loads
       and legalized them to the nearest free sites. Around the response FIFO
       that filled a box of 288 um2 to 92% (release 1.0: 61%), and the
       freed nets overflowed the global router by 6,109 units, between the
       ECO's own nets (run 22).
     - major
     - The global placer places the new cells among the fixed released cells
       at a density of 0.35 of each region's free space; the box then holds
       57% and the global route has no overflow.
     - run 22's global route of the freed nets
   * - E9
     - The ECO stage clocked each new flop from the leaf net of its nearest
       scan flop. The 69 new FIFO flops all joined ``clknet_leaf_121_clk``,
       a leaf of 24 sinks, whose one buffer then drove 93. Its extracted
       clock slew reached 237 ps at TT (limit 60) and its latency rose by
       about 100 ps at FF, and sign-off read hold -44.3 ps at FF and setup
       -12.9 ps in ``func_w`` (run 25a). The edit stage had estimated +11.9
       ps of hold, because it timed that leaf on release 1.0's extraction,
       which held only the 24 old pins.
     - major
     - Where more than a sixth of a cluster of new flops joins a full leaf,
       the ECO halves the group along its longer side until each part fits
       the clock tree builder's cluster size, and gives each part a copy of
       the leaf's buffer, driven from that buffer's own input. Released nets
       whose pins the edit changed are timed on placement estimates, not on
       the released extraction.
     - run 25b (``runs/25_eco_clock_leaf.rst``): the route stage's own
       report read hold +10.4 ps at FF and setup -0.9 ps at SS, with the
       slew no longer among its worst figures; run 28, the release run
       (``runs/28_release_1_1.rst``): four leaf buffer copies, clock slew
       46.5 ps at TT, and sign-off's ``clocks`` check passed on the ECO

Release 1.3
-----------

Release 1.3 replaces release 1.1's four unit clock gates with 63 register
gates from the RTL. Its plan was reviewed before the RTL against the
requirements, the plan and the specification, and the review raised G1 to
G7. Run 34 is the first build of 1.3 from synthesis to sign-off, made before
every fix below was in the flow; the table names the run that covers each
finding and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A gate placed below the balance point of the tree puts its flops 40
       to 60 ps after the ungated ones, so skew rises from 47.8 ps to about
       100 ps and every short path into a gated flop loses that much hold. A
       register gate below a unit gate doubles it.
     - serious
     - Every unit keeps one gate level: the unit gates of ``u_align`` and
       ``u_update`` become a rest gate per submodule with the unit enable,
       beside the group gates, all on the root clock. The tree stage cuts
       each gate's registers into leaves of their own, gives each leaf a
       copy of the gate, and builds the tree over a stand-in flop for each
       leaf driver, so a gate copy sits where a leaf buffer would.
     - ``runs/gated_cts_trial.txt``: insertion 309.4 ps and skew 45.0 ps in
       W at SS (380 and 80 allowed), hold +5.8 ps at FF after the stage;
       run 34's clock report on the routed block
   * - G2
     - Gates cloned per leaf of a tree built over all registers give each
       leaf about three drivers and overload the parent nets (88.5 ps of
       skew in run 10).
     - serious
     - Each gate's registers fill leaves of their own, at most 24 registers
       and 30 um across; the stage stops if a parent net carries more than
       24 leaf drivers, release 1.1's largest count.
     - run 34's clock tree stage: 408 leaf drivers on 32 parent nets, at
       most 19 on one; the limit was seen to stop the stage at 10
   * - G3
     - The stitching gives each clock net chains of its own and stops with
       more gate domains than chains.
     - serious
     - With ``SCAN_CROSS_GATES`` chains cross register gate domains without
       lockups, since every gate is held open by ``scan_en`` in shift, which
       the stitching checks for each crossed gate.
     - run 34: 32 chains through 63 gates, longest 247 flops; a test copy
       with 92 gate domains passed the scan shift check on ideal clocks; the
       scan shift check and hold in mode ``shift`` at FF on run 34
   * - G4
     - The power goal does not follow from the cited figures: gating alone
       gives at most about 1.65 mW before the gates' own cost.
     - serious
     - Each group is costed on release 1.1 (``make gating-budget``), only
       groups with a net saving are gated, and the levers are totalled
       before the first full build. The goal stays.
     - run 33 (expected 2.3 to 2.8 mW); run 34's power against release 1.1
   * - G5
     - The four-state reset check sees only the ports, so an unknown gate
       enable from an unreset register passes.
     - minor
     - The check fails on any unknown gate enable or latched enable at the
       fourth edge after reset release, in RTL and netlist runs.
     - ``make gated-reset-x`` (in CI): all 63 gates known in modes W and N;
       it failed once on a copy whose capture gate enable comes from a
       register without reset, and on a netlist with one floating enable
   * - G6
     - Registering every enable a cycle ahead adds ungated flops.
     - minor
     - No enable is registered ahead. Before the tree each gate's clock pin
       is timed 40 ps early (``constraints/gated/gate_latency.tcl``), the
       largest leaf driver delay at SS; after the tree the gate pins carry
       their own arrival.
     - the placement and tree stages of the next build (run 34 was made
       before the latency file), and sign-off's setup check in every mode
   * - G7
     - A hold aim of the goal plus release 1.0's loss lands on the goal.
     - minor
     - The repair margins stay at release 1.0's (10 ps at the tree, 15 ps at
       global route, 18 ps in the timing ECO) until 1.3's own loss from
       repair to sign-off is measured.
     - run 34's hold at FF in every mode at sign-off, against the ECO
       stage's last figure

Release 1.4
-----------

Release 1.4 is a functional ECO of release 1.1 that mends one defect found
after release 1.1 was delivered (D1). No design review preceded it; the
case below is the defect as reported, with the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - STATUS and the BUSY check of ``COMMAND.start`` see the block one edge
       late. The block controller loads its running flag, phase and outcome
       one edge after a START's stage 8 edge, the capture end *E*, the
       accepted lag at *E + 1536* and a switchover's abandon at *e + 2*, and
       STATUS and the start check read those registers directly. A STATUS
       read one slot after a START returns idle, and a START at *e + 3*
       after an abandon at *e + 2* is refused with BUSY. Releases 1.0 to 1.2
       and the release 1.3 trial of run 34 have it.
     - serious
     - The controller's sequencing is unchanged. Its status outputs, and so
       the start check, also count the events still in flight: the start
       pulse, a start that meets the drain (abandoned at once), the capture
       end, the accepted lag and the abandon (``eco/status_timing.patch``;
       release 1.3's patch carries the same change).
     - bench run ``status_timing`` (cases 1 to 7 in modes W and N) and
       ``make status-case-check``, which also plays the case at
       ``CORR_LAGS`` = 32 and fails on release 1.1's RTL

Surviving mutants
-----------------

The sign-off mutant run draws 20 mutants in the control logic. Two survived
the bench at the RTL freeze, and each was worked through again.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Status
     - Test or proof
   * - 105
     - ``settle_count`` in ``switch_control`` loads bit 3 inverted, so the
       switchover window is 24 cycles of ``clk_core`` instead of 32.
     - caught
     - The bench now checks the window length at every switch (33 or 34
       falling edges of the new clock from W to N, 34 or 35 from N to W), and
       bench runs ``switchover`` and ``reset`` fail on the mutant. The reset
       value itself is never read, because the settle state is entered only
       from the drain state, which loads 31 first: ``make -C formal
       settle-count`` proves it by k-induction and fails on a sequencer whose
       reset state is the settle state.
   * - 111
     - ``forward_valid`` in ``u_pair_0``'s ``table_pair`` resets to 1, so the
       forward read register loads a bank word at the reset edges and at the
       first edge after reset.
     - equivalent
     - The register is loaded again by a real forward read before any use
       (a sample at stage 13 or a ``TABLE_READ`` response), because the same
       reset clears the sample and slot pipelines, and the first accepted beat
       comes at the fourth edge after reset. ``make -C formal forward-read``
       proves it by k-induction over the amplitude, configuration and gain
       units and the four table pairs, and fails on a gain unit whose valid
       pipeline ignores reset. Bench run ``reset`` with case ``reset_access``
       offers every access in the first cycle after reset ends.

For release 1.1, 31 mutants were also made by hand on the changed logic:
every threshold, reset value and term of the credit count, the store read
flag, the store depth, the pointer wrap and the count width, and
``fb_valid`` with its reset back. The sign-off draw of the patched copy
caught 30 of 30 and 20 of 20. Of the hand mutants, 29 are caught by the
patched bench. Two survive:

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Status
     - Test or proof
   * - hand
     - The store holds 20 words instead of 19.
     - survives
     - Not proved. The counter never lets the store hold more than 19
       words, so the 20th is never written, and no port differs in any run.
   * - hand
     - ``fb_valid`` keeps its synchronous reset.
     - survives
     - Not proved. The register is loaded at every edge and read only while
       a capture runs, which a reset stops, so no port differs in any run.
       The input register check tells the two apart.

For release 1.3, the sign-off draw of the patched copy caught 30 of 30 and
20 of 20 (``make gated-function`` in CI on commit a277d47, with lines at
99.0% and branches at 98.0%). Gate enables were also changed by hand
in the align unit and the bench run again: dropping ``candidate_first`` from
the best-value gate, and holding the feedback or Farrow tap gate open, are
caught. Two survive and are not yet proved or caught:

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 44

   * - Mutant
     - Change
     - Status
     - Test or proof
   * - hand
     - The forward word gate of ``u_align`` is held open, so
       ``forward_word`` and ``forward_previous`` load at every align clock
       edge, not only with ``forward_arriving``.
     - survives
     - Not proved. The registers are read only in the cycles after a forward
       read arrives, so no port differs in any bench run. This is a gate
       enable forced to 1, which the plan lists as changing no function; an
       equivalence proof is open.
   * - hand
     - ``reset`` is dropped from the peak search decision gate, so
       ``peak_value``, ``accept``, ``outcome`` and ``lag`` keep their values
       through a reset until the next decision.
     - survives
     - Not proved. No bench run reads these registers between a reset and
       the next decision. The four-state reset check starts with all state
       unknown and does not see it either, because the registers reach no
       port before a decision. A bench case or a proof is open.
