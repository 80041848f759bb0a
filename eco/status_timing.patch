Release 1.4: STATUS and the START check at the specification's edges

diff --git a/design.json b/design.json
index 4ffa08c..eb05ce2 100644
--- a/design.json
+++ b/design.json
@@ -79,8 +79,8 @@
       "+test=rsp_backpressure",
       "+test=swap_boundary",
       "+test=credit_stall",
-      "+test=reset_last_beat",
-      "+test=switch_last_beat"
+      "+test=last_beat",
+      "+test=status_timing"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 04932f1..246d4c7 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -9,11 +9,11 @@ from collections import deque
 
 from loop import FeedbackLoop, OfdmSource
 from taranaki_dpd_model import (
-    ALIGNMENT_CYCLES, BAD_ADDRESS, BAD_LENGTH, BAD_OPCODE, BLOCK_COUNT, BUSY, COARSE_DELAY, COMMAND,
-    CONTROL, CREDIT_RESET, DELAY_ESTIMATE, FB_SCALE, FRAC_STEP, ID, ID_VALUE, OK, OUTCOME_ABANDONED,
+    ALIGNMENT_CYCLES, BAD_ADDRESS, BAD_LENGTH, BAD_OPCODE, BLOCK_COUNT, BUSY, CAPTURE_LENGTH, COARSE_DELAY,
+    COMMAND, CONTROL, CREDIT_RESET, DELAY_ESTIMATE, FB_SCALE, FRAC_STEP, ID, ID_VALUE, OK, OUTCOME_ABANDONED,
     OUTCOME_BELOW_THRESHOLD, OUTCOME_UPDATED, OUTCOME_WINDOW_EDGE, PEAK_THRESHOLD, PEAK_VALUE,
-    PHASE_CAPTURE, REG_READ, REG_WRITE, SHAPE0, STATUS, STEP_SHIFT, STORE_WORDS, TABLE_READ, TABLE_WRITE,
-    UPDATE_CYCLES, Stimulus, TaranakiDpd, cell_address, pack_sample,
+    PHASE_ALIGNMENT, PHASE_CAPTURE, REG_READ, REG_WRITE, SHAPE0, STATUS, STEP_SHIFT, STORE_WORDS, TABLE_READ,
+    TABLE_WRITE, UPDATE_CYCLES, Stimulus, TaranakiDpd, cell_address, pack_sample,
 )
 
 CORR_LAGS = 8
@@ -324,6 +324,8 @@ class Case:
 def bring_up(case, table_seed, settings=()):
     case.reset()
     case.load_table(initial_table(table_seed))
+    if not settings:
+        return
     for response in case.transact(*[case.reg_write(address, value) for address, value in settings]):
         case.expect_status(response, OK)
 
@@ -914,10 +916,20 @@ def case_credit_stall():
     return case
 
 
-def case_reset_last_beat():
-    case = Case("reset_last_beat", "reads offered from the first cycle after release with rsp_axis_tready low, "
+# Last beats at reset and at a switchover
+RESET_LAST_BEAT = ("reads offered from the first cycle after release with rsp_axis_tready low, "
                 "the first accepted at the fourth edge, then a reset between the two beats of a REG_WRITE whose "
-                "data beat, offered after the release, is taken as a packet of its own", seed=23)
+                "data beat, offered after the release, is taken as a packet of its own")
+SWITCH_LAST_BEAT = ("a REG_WRITE and a TABLE_READ whose last beats are accepted at the edge at "
+                "which a switchover drops s_axis_tready, and a REG_WRITE whose header is accepted there and whose "
+                "data beat follows the switch, with rsp_axis_tready low for part of each drain; then with "
+                "rsp_axis_tready high and the stream stopped before the switch, a REG_WRITE and a failing REG_READ "
+                "at that edge, whose one-word answers leave before they pass stage 16, a switch with nothing "
+                "in flight, and a REG_WRITE whose header alone is in flight at that edge, which holds the switch "
+                "only while it is in stage 0")
+
+
+def reset_last_beat(case):
     bring_up(case, 13, [(SHAPE0 + 4, 55)])
     case.streaming = True
     case.run(100)
@@ -984,14 +996,7 @@ def expect_switch(case, edge, text):
         raise RuntimeError(f"{case.name}: clock switched at edge {switched}, {edge} planned ({text})")
 
 
-def case_switch_last_beat():
-    case = Case("switch_last_beat", "a REG_WRITE and a TABLE_READ whose last beats are accepted at the edge at "
-                "which a switchover drops s_axis_tready, and a REG_WRITE whose header is accepted there and whose "
-                "data beat follows the switch, with rsp_axis_tready low for part of each drain; then with "
-                "rsp_axis_tready high and the stream stopped before the switch, a REG_WRITE and a failing REG_READ "
-                "at that edge, whose one-word answers leave before they pass stage 16, a switch with nothing "
-                "in flight, and a REG_WRITE whose header alone is in flight at that edge, which holds the switch "
-                "only while it is in stage 0", seed=24)
+def switch_last_beat(case):
     bring_up(case, 14)
     case.streaming = True
     case.run(200)
@@ -1098,6 +1103,244 @@ def case_switch_last_beat():
     case.settle()
     return case
 
+
+# Status timing
+IDENTITY_CELL = (16384, 0)
+SWITCH_LEAD = 20
+ALIGNMENT_LEAD = 100
+
+
+def identity_table():
+    return {(a, s): IDENTITY_CELL for a in range(64) for s in range(16)}
+
+
+def offer_at(case, first, packets, switch=None):
+    """Offer packets back to back from edge first and return the stage 8 edge of each. With switch = (e, mode),
+    mode_sel changes so that the synchronizer first samples it at edge e."""
+    beats = [beat for packet in packets for beat in packet]
+    last = first + len(beats) - 1
+    case.run_to_edge(first - 1)
+    if case.offer is not None or case.queue:
+        raise RuntimeError(f"{case.name}: s_axis busy before edge {first}")
+    case.queue.extend(beats)
+
+    stop = last if switch is None else max(last, switch[0])
+    for edge in range(first, stop + 1):
+        if switch is not None and edge == switch[0]:
+            case.mode_sel = switch[1]
+            case.note(f"mode_sel set to {switch[1]} ({'WN'[switch[1]]}) for edge {edge}")
+        accepted = case.cycle()
+        if case.model.edge != edge:
+            raise RuntimeError(f"{case.name}: edge {case.model.edge} stepped, {edge} planned")
+        if edge <= last and (accepted is None or accepted.data != beats[edge - first][0]):
+            raise RuntimeError(f"{case.name}: packet beat not accepted at edge {edge}")
+
+    stages, edge = [], first - 1
+    for packet in packets:
+        edge += len(packet)
+        stages.append(edge + 8)
+    return stages
+
+
+def answer(case, stage):
+    """Return the response to the packet whose last beat reached stage 8 at edge stage."""
+    accepted = stage - 8
+    case.run_until(lambda: any(response["edge"] == accepted for response in case.responses), 200)
+    return next(response for response in case.responses if response["edge"] == accepted)
+
+
+def expect_reads(case, reads):
+    for stage, planned, text in reads:
+        response = answer(case, stage)
+        case.expect_status(response, OK)
+        seen = response["value"] & 0xFF
+        if seen != planned:
+            raise RuntimeError(f"{case.name}: STATUS read at stage 8 edge {stage} ({text}) gave 0x{seen:02X}, "
+                               f"planned 0x{planned:02X}")
+    case.note("STATUS " + ", ".join(f"0x{planned:02X} at {stage}" for stage, planned, _ in reads))
+
+
+def expect_starts(case, starts):
+    for stage, status in starts:
+        case.expect_status(answer(case, stage), status)
+    case.note("START " + ", ".join(f"{STATUS_NAMES[status]} at {stage}" for stage, status in starts))
+
+
+def expect_block_edges(case, block, start, end):
+    if block.start_edge != start or block.end_edge != end or block.outcome != OUTCOME_ABANDONED:
+        raise RuntimeError(f"{case.name}: block from edge {block.start_edge} ended at {block.end_edge} with "
+                           f"outcome {block.outcome}, planned {start} to {end} abandoned")
+
+
+def blocks_from(case, edge):
+    return [block for block in case.model.blocks if block.start_edge >= edge]
+
+
+def switch_done(case, mode):
+    wait_switch(case, mode)
+    case.streaming = True
+    case.run(50)
+
+
+def align_block(case):
+    """Start a block and return it and an edge e well inside its alignment."""
+    block = case.start_block()
+    case.run_until(lambda: block.e is not None, 2000)
+    if block.phase != PHASE_ALIGNMENT:
+        raise RuntimeError(f"{case.name}: block not in alignment after its capture")
+    return block, case.model.edge + ALIGNMENT_LEAD
+
+
+def status_block(case):
+    """Read STATUS on both sides of a START, of the capture end E and of the accepted lag at E + 1536."""
+    t = case.model.edge + 10
+    before, start, first, second = offer_at(
+        case, t - 2, [case.reg_read(STATUS), case.reg_write(COMMAND, 1), case.reg_read(STATUS),
+                      case.reg_read(STATUS)])
+    case.run_to_edge(start)
+    block = case.model.block
+    if block is None or block.start_edge != start:
+        raise RuntimeError(f"{case.name}: no block started at edge {start}")
+    expect_starts(case, [(start, OK)])
+    expect_reads(case, [(before, 0x00, "idle"), (first, 0x03, "running, capture"),
+                        (second, 0x03, "running, capture")])
+
+    # Read on both sides of the capture end E
+    case.run_until(lambda: block.tf0 is not None, 200)
+    end = block.tf0 + CAPTURE_LENGTH - 1
+    stages = offer_at(case, end - 8, [case.reg_read(STATUS), case.reg_read(STATUS)])
+    case.run_to_edge(end)
+    if block.e != end or block.outcome != OUTCOME_UPDATED:
+        raise RuntimeError(f"{case.name}: capture ended at {block.e} with outcome {block.outcome}, "
+                           f"planned {end} with the lag accepted")
+    expect_reads(case, [(stages[0], 0x03, "capture at E"), (stages[1], 0x05, "alignment at E + 1")])
+
+    # Read on both sides of the accepted lag at E + 1536
+    accepted = end + ALIGNMENT_CYCLES
+    stages = offer_at(case, accepted - 8, [case.reg_read(STATUS), case.reg_read(STATUS)])
+    expect_reads(case, [(stages[0], 0x05, "alignment at E + 1536"), (stages[1], 0x07, "update at E + 1537")])
+    if block.u != accepted + 1:
+        raise RuntimeError(f"{case.name}: update starts at {block.u}, planned {accepted + 1}")
+    case.wait_block_end(block)
+    case.expect_outcome(block, OUTCOME_UPDATED)
+    case.run(50)
+
+
+def start_in_drain(case, mode):
+    """With no block running, START at stage 8 edge s = e + 2, the first edge of the drain, and read STATUS at e,
+    s + 1 and s + 2."""
+    e = case.model.edge + SWITCH_LEAD
+    before, start, first, second = offer_at(
+        case, e - 8, [case.reg_read(STATUS), case.reg_write(COMMAND, 1), case.reg_read(STATUS),
+                      case.reg_read(STATUS)], (e, mode))
+    switch_done(case, mode)
+    expect_starts(case, [(start, OK)])
+    expect_reads(case, [(before, 0x10, "idle, outcome 1 before"), (first, 0x40, "abandoned at s"),
+                        (second, 0x40, "abandoned at s")])
+    started = blocks_from(case, e)
+    if len(started) != 1:
+        raise RuntimeError(f"{case.name}: {len(started)} blocks started in the drain, 1 planned")
+    expect_block_edges(case, started[0], e + 2, e + 2)
+
+
+def abandon_read(case, mode):
+    """Read STATUS at e + 2 and e + 3, around the abandon of a block in its alignment."""
+    block, e = align_block(case)
+    stages = offer_at(case, e - 6, [case.reg_read(STATUS), case.reg_read(STATUS)], (e, mode))
+    switch_done(case, mode)
+    expect_reads(case, [(stages[0], 0x45, "alignment at e + 2, outcome 4 before"), (stages[1], 0x40, "abandoned at e + 3")])
+    expect_block_edges(case, block, block.start_edge, e + 2)
+
+
+def start_after_abandon(case, mode):
+    """START at e + 3, after the abandon at e + 2: taken, and abandoned at once."""
+    block, e = align_block(case)
+    start, after = offer_at(case, e - 6, [case.reg_write(COMMAND, 1), case.reg_read(STATUS)], (e, mode))
+    switch_done(case, mode)
+    expect_starts(case, [(start, OK)])
+    expect_reads(case, [(after, 0x40, "abandoned at e + 3")])
+    expect_block_edges(case, block, block.start_edge, e + 2)
+    started = blocks_from(case, e)
+    if len(started) != 1:
+        raise RuntimeError(f"{case.name}: {len(started)} blocks started after the abandon, 1 planned")
+    expect_block_edges(case, started[0], e + 3, e + 3)
+
+
+def start_before_abandon(case, mode):
+    """START at e + 2, the abandon edge itself: refused by the running block."""
+    block, e = align_block(case)
+    start, after = offer_at(case, e - 7, [case.reg_write(COMMAND, 1), case.reg_read(STATUS)], (e, mode))
+    switch_done(case, mode)
+    expect_starts(case, [(start, BUSY)])
+    expect_reads(case, [(after, 0x40, "abandoned at e + 3")])
+    expect_block_edges(case, block, block.start_edge, e + 2)
+    if blocks_from(case, e):
+        raise RuntimeError(f"{case.name}: a block started by the refused START")
+
+
+def two_starts_in_drain(case, mode):
+    """START at s = e + 2 and at s + 2, both in the drain: each taken and abandoned at once."""
+    e = case.model.edge + SWITCH_LEAD
+    first, second, after = offer_at(
+        case, e - 7, [case.reg_write(COMMAND, 1), case.reg_write(COMMAND, 1), case.reg_read(STATUS)], (e, mode))
+    switch_done(case, mode)
+    expect_starts(case, [(first, OK), (second, OK)])
+    expect_reads(case, [(after, 0x40, "abandoned at s + 2")])
+    started = blocks_from(case, e)
+    if len(started) != 2:
+        raise RuntimeError(f"{case.name}: {len(started)} blocks started in the drain, 2 planned")
+    expect_block_edges(case, started[0], e + 2, e + 2)
+    expect_block_edges(case, started[1], e + 4, e + 4)
+
+
+def status_timing(name, corr_lags, prefix=""):
+    case = Case(name, prefix + "STATUS reads and START answers at the edges where the block's state changes, each "
+                "in mode W and in mode N: reads on both sides of a START, of the capture end E, of the accepted "
+                "lag at E + 1536 and of a switchover's abandon at e + 2; a START refused at e + 2 and one taken "
+                "at e + 3; one START and two STARTs whose stage 8 edges fall in the drain from e + 2, each taken "
+                "and abandoned at once", seed=25, corr_lags=corr_lags)
+    case.reset()
+    case.load_table(identity_table())
+    case.expect_status(case.transact(case.reg_write(CONTROL, 1))[0], OK)
+    case.streaming = True
+    case.run(100)
+
+    # Block in mode W, then a start in the drain to N
+    status_block(case)
+    start_in_drain(case, 1)
+
+    # Reset in mode N, so that its block is read from outcome 0 as in mode W, then a start in the drain to W
+    case.settle()
+    case.reset()
+    case.expect_status(case.transact(case.reg_write(CONTROL, 1))[0], OK)
+    case.streaming = True
+    case.run(100)
+    status_block(case)
+    start_in_drain(case, 0)
+
+    # Switchover edges from W and from N
+    for check in (abandon_read, start_after_abandon, start_before_abandon, two_starts_in_drain):
+        check(case, 1)
+        check(case, 0)
+    case.settle()
+    return case
+
+
+def case_last_beat():
+    """Both last-beat sequences in one bench run, so that the bench keeps to twelve runs."""
+    case = Case("last_beat", "first " + RESET_LAST_BEAT + "; then " + SWITCH_LAST_BEAT, seed=23)
+    reset_last_beat(case)
+    return switch_last_beat(case)
+
+
+def case_status_timing():
+    return status_timing("status_timing", CORR_LAGS)
+
+
+def case_status_timing_lags32():
+    return status_timing("status_timing_lags32", 32, "for a build with CORR_LAGS = 32, not a bench run: ")
+
+
 CASES = (
     case_workload,
     case_mode_n,
@@ -1111,8 +1354,9 @@ CASES = (
     case_shift_clock,
     case_reset_access,
     case_credit_stall,
-    case_reset_last_beat,
-    case_switch_last_beat,
+    case_last_beat,
+    case_status_timing,
+    case_status_timing_lags32,
 )
 
 
diff --git a/rtl/block_control.sv b/rtl/block_control.sv
index 5d23a52..16b8c61 100644
--- a/rtl/block_control.sv
+++ b/rtl/block_control.sv
@@ -69,6 +69,9 @@ module block_control #(
   localparam logic [3:0] ABANDONED = 4'd4;
 
   logic        running;
+  // Keep the binary phase encoding. Synthesis would recode it as a state machine once STATUS reads it through the
+  // look-ahead, and the ECO finds the released phase flops by name.
+  (* fsm_encoding = "none" *)
   logic [2:0]  phase;
   logic        start_seen;
   logic [11:0] block_cycle;
@@ -89,6 +92,8 @@ module block_control #(
   logic        pass_begin;
   logic        rejecting;
   logic        abandoning;
+  logic        start_abandoned;
+  logic        status_idle;
 
   // Decode the phase
   assign capturing = phase == CAPTURE;
@@ -225,10 +230,32 @@ module block_control #(
   assign table_busy = busy_window || pass_begin;
   assign pass_running = pass_active || pass_begin;
 
+  // Show each status change from the edge of its event. The sequencer loads a start, a capture end, an accepted
+  // lag and an abandon one edge later, so STATUS and the start check also count those still in flight. A start
+  // taken in the drain is abandoned at once.
+  assign start_abandoned = start && abandon_request;
+  assign status_idle = rejecting || abandoning || start_abandoned;
+  assign block_running = (running || start) && !status_idle;
+
+  always_comb begin
+    block_phase = phase;
+    if (start) begin
+      block_phase = CAPTURE;
+    end
+    if (capturing && capture_done) begin
+      block_phase = ALIGNMENT;
+    end
+    if (pass_begin) begin
+      block_phase = UPDATE;
+    end
+    if (status_idle) begin
+      block_phase = IDLE;
+    end
+  end
+
+  assign block_outcome = (abandoning || start_abandoned) ? ABANDONED : rejecting ? align_outcome : outcome;
+
   // Show a rejected lag from the align_done edge
-  assign block_running = running && !rejecting;
-  assign block_phase = rejecting ? IDLE : phase;
-  assign block_outcome = rejecting ? align_outcome : outcome;
   assign delay_tau = rejecting ? align_tau : tau;
   assign delay_lag = rejecting ? align_lag : lag;
   assign peak_value = rejecting ? align_peak_value : peak;
