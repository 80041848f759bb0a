Release 1.3: register clock gating

diff --git a/rtl/align.sv b/rtl/align.sv
index 8a017d0..bcf5776 100644
--- a/rtl/align.sv
+++ b/rtl/align.sv
@@ -60,6 +60,8 @@ module align #(
 
   logic               align_clock;
   logic               align_clock_enable;
+  logic               feedback_clock;
+  logic               forward_clock;
   logic               stop;
 
   logic [3:0]         phase;
@@ -127,6 +129,7 @@ module align #(
   // Gate the alignment logic between passes and streams
   assign align_clock_enable = reset || capture_done || stream_start || (phase != IDLE) || align_done || stream_pending || streaming || (token_sample != '0) || stream_valid;
 
+  // Gate the remaining registers
   clock_gate u_clock_gate (
     .clk       (clk),
     .enable    (align_clock_enable),
@@ -379,17 +382,27 @@ module align #(
   end
 
   // Register the read data
-  always_ff @(posedge align_clock) begin
-    if (feedback_arriving) begin
-      feedback_sample <= token_half[1] ? feedback_read_data[55:28] : feedback_read_data[27:0];
-    end
+  clock_gate u_feedback_clock_gate (
+    .clk       (clk),
+    .enable    (align_clock_enable && feedback_arriving),
+    .scan_en   (scan_en),
+    .clk_gated (feedback_clock)
+  );
+
+  always_ff @(posedge feedback_clock) begin
+    feedback_sample <= token_half[1] ? feedback_read_data[55:28] : feedback_read_data[27:0];
   end
 
-  always_ff @(posedge align_clock) begin
-    if (forward_arriving) begin
-      forward_word <= forward_read_data[53:0];
-      forward_previous <= forward_word[45:32];
-    end
+  clock_gate u_forward_clock_gate (
+    .clk       (clk),
+    .enable    (align_clock_enable && forward_arriving),
+    .scan_en   (scan_en),
+    .clk_gated (forward_clock)
+  );
+
+  always_ff @(posedge forward_clock) begin
+    forward_word <= forward_read_data[53:0];
+    forward_previous <= forward_word[45:32];
   end
 
   // Form dy(m) and dx(m-2) for the correlator, zero outside the sums
@@ -438,7 +451,9 @@ module align #(
     .LAGS  (LAGS),
     .STEPS (LAST_ACTIVE - CLEAR_CYCLE)
   ) u_correlator (
-    .clk                 (align_clock),
+    .clk                 (clk),
+    .clock_enable        (align_clock_enable),
+    .scan_en             (scan_en),
     .feedback_difference (feedback_difference),
     .forward_difference  (forward_difference),
     .clear               (correlator_clear),
@@ -455,7 +470,9 @@ module align #(
   peak_search #(
     .LAGS (LAGS)
   ) u_peak_search (
-    .clk            (align_clock),
+    .clk            (clk),
+    .clock_enable   (align_clock_enable),
+    .scan_en        (scan_en),
     .reset          (reset),
     .search_enable  (search_enable),
     .search_index   (token_count[4:0]),
@@ -470,7 +487,9 @@ module align #(
 
   // Interpolate the feedback at tau
   farrow_interpolator u_farrow_interpolator (
-    .clk               (align_clock),
+    .clk               (clk),
+    .clock_enable      (align_clock_enable),
+    .scan_en           (scan_en),
     .feedback_load     (feedback_arriving),
     .feedback_sample   (feedback_sample),
     .fraction          (tau[7:0]),
diff --git a/rtl/block_control.sv b/rtl/block_control.sv
index 2776f4c..96a818a 100644
--- a/rtl/block_control.sv
+++ b/rtl/block_control.sv
@@ -4,6 +4,8 @@ module block_control #(
   parameter int CORR_LAGS = 16
 ) (
   input  logic        clk,
+  input  logic        clock_enable,
+  input  logic        scan_en,
   input  logic        reset,
   input  logic        start,
   input  logic [7:0]  coarse_delay,
@@ -68,6 +70,12 @@ module block_control #(
   localparam logic [3:0] UPDATED = 4'd1;
   localparam logic [3:0] ABANDONED = 4'd4;
 
+  logic        rest_clock;
+  logic        snapshot_clock;
+  logic        held_clock;
+  logic        result_clock;
+  logic        count_clock;
+
   logic        running;
   logic [2:0]  phase;
   logic        start_seen;
@@ -89,6 +97,7 @@ module block_control #(
   logic        pass_begin;
   logic        rejecting;
   logic        abandoning;
+  logic        replay_end;
   logic        start_abandoned;
   logic        status_idle;
 
@@ -102,29 +111,68 @@ module block_control #(
   assign pass_begin = aligning && align_done && align_accept;
   assign rejecting = aligning && align_done && !align_accept;
   assign abandoning = abandon_request && (capturing || (aligning && !align_done));
+  assign replay_end = replaying && (block_cycle == 12'(BLOCK_END - 1));
+
+  // Gate the sequencer
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
+
+  // Gate the snapshots
+  clock_gate u_snapshot_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && start),
+    .scan_en   (scan_en),
+    .clk_gated (snapshot_clock)
+  );
+
+  // Gate the held lag
+  clock_gate u_held_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && pass_begin),
+    .scan_en   (scan_en),
+    .clk_gated (held_clock)
+  );
+
+  // Gate the reported lag
+  // Leave abandoning out of the enable. It needs capture, or alignment before align_done, so it never meets
+  // rejecting or the replay end.
+  clock_gate u_result_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && (reset || rejecting || replay_end)),
+    .scan_en   (scan_en),
+    .clk_gated (result_clock)
+  );
+
+  // Gate the block counters
+  clock_gate u_count_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && (reset || replay_end)),
+    .scan_en   (scan_en),
+    .clk_gated (count_clock)
+  );
 
   // Copy the adaptation settings at the start
-  always_ff @(posedge clk) begin
-    if (start) begin
-      coarse_delay_snapshot <= coarse_delay;
-      peak_threshold_snapshot <= peak_threshold;
-      frac_step_snapshot <= frac_step;
-      fb_scale_snapshot <= fb_scale;
-      step_shift_snapshot <= step_shift;
-    end
+  always_ff @(posedge snapshot_clock) begin
+    coarse_delay_snapshot <= coarse_delay;
+    peak_threshold_snapshot <= peak_threshold;
+    frac_step_snapshot <= frac_step;
+    fb_scale_snapshot <= fb_scale;
+    step_shift_snapshot <= step_shift;
   end
 
   // Hold the accepted lag until the block ends
-  always_ff @(posedge clk) begin
-    if (pass_begin) begin
-      held_tau <= align_tau;
-      held_lag <= align_lag;
-      held_peak <= align_peak_value;
-    end
+  always_ff @(posedge held_clock) begin
+    held_tau <= align_tau;
+    held_lag <= align_lag;
+    held_peak <= align_peak_value;
   end
 
   // Sequence the block
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (reset) begin
       running <= 1'b0;
       phase <= IDLE;
@@ -187,7 +235,7 @@ module block_control #(
         busy_window <= 1'b0;
       end
 
-      if (replaying && (block_cycle == 12'(BLOCK_END - 1))) begin
+      if (replay_end) begin
         running <= 1'b0;
         phase <= IDLE;
         reads_enabled <= 1'b0;
@@ -198,26 +246,41 @@ module block_control #(
   end
 
   // Report the block result
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (reset) begin
       outcome <= 4'd0;
-      tau <= '0;
-      lag <= '0;
-      peak <= '0;
-      block_count <= '0;
-      update_cycles <= '0;
     end else if (abandoning) begin
       outcome <= ABANDONED;
     end else if (rejecting) begin
       outcome <= align_outcome;
+    end else if (replay_end) begin
+      outcome <= UPDATED;
+    end
+  end
+
+  // Report the rejected or accepted lag
+  always_ff @(posedge result_clock) begin
+    if (reset) begin
+      tau <= '0;
+      lag <= '0;
+      peak <= '0;
+    end else if (rejecting) begin
       tau <= align_tau;
       lag <= align_lag;
       peak <= align_peak_value;
-    end else if (replaying && (block_cycle == 12'(BLOCK_END - 1))) begin
-      outcome <= UPDATED;
+    end else begin
       tau <= held_tau;
       lag <= held_lag;
       peak <= held_peak;
+    end
+  end
+
+  // Count the updated blocks
+  always_ff @(posedge count_clock) begin
+    if (reset) begin
+      block_count <= '0;
+      update_cycles <= '0;
+    end else begin
       block_count <= block_count + 16'd1;
       update_cycles <= UPDATE_CYCLES;
     end
diff --git a/rtl/configuration.sv b/rtl/configuration.sv
index 0944b12..4b9e3f4 100644
--- a/rtl/configuration.sv
+++ b/rtl/configuration.sv
@@ -76,12 +76,16 @@ module configuration (
   logic [2:0]        checked_status;
 
   logic [12:2]       slot_valid;
-  logic [12:2][2:0]  slot_status;
-  logic [12:2][3:0]  slot_opcode;
-  logic [12:2][7:0]  slot_tag;
-  logic [8:2][9:0]   slot_address;
-  logic [12:9][1:0]  slot_bank;
-  logic [12:2][31:0] slot_data;
+  logic [2:0]        slot_status [12:2];
+  logic [3:0]        slot_opcode [12:2];
+  logic [7:0]        slot_tag [12:2];
+  logic [9:0]        slot_address [8:2];
+  logic [1:0]        slot_bank [12:9];
+  logic [31:0]       slot_data [12:2];
+
+  logic [12:2]       slot_clock_enable;
+  logic [2:0]        slot_status_next [12:2];
+  logic [31:0]       slot_data_next [12:2];
 
   logic              adapt_enable;
   logic              register_clock;
@@ -108,6 +112,7 @@ module configuration (
   packet_decoder u_packet_decoder (
     .clk               (clk),
     .reset             (reset),
+    .scan_en           (scan_en),
     .stage0_valid      (stage0_valid),
     .stage0_user       (stage0_user),
     .stage0_last       (stage0_last),
@@ -141,44 +146,125 @@ module configuration (
     end
   end
 
-  // Register the checked packet in stage 2
+  // Advance the slot valids
   always_ff @(posedge clk) begin
     if (reset) begin
-      slot_valid[2] <= 1'b0;
-      slot_status[2] <= OK;
-      slot_opcode[2] <= '0;
-      slot_tag[2] <= '0;
-      slot_address[2] <= '0;
-      slot_data[2] <= '0;
+      slot_valid <= '0;
     end else begin
-      slot_valid[2] <= packet_valid;
-      slot_status[2] <= checked_status;
-      slot_opcode[2] <= packet_opcode;
-      slot_tag[2] <= packet_tag;
-      slot_address[2] <= packet_address[9:0];
-      slot_data[2] <= packet_value;
+      slot_valid <= {slot_valid[11:2], packet_valid};
     end
   end
 
-  // Carry the slot through stages 3 to 7
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      for (int stage = 3; stage <= 7; stage++) begin
-        slot_valid[stage] <= 1'b0;
-        slot_status[stage] <= OK;
-        slot_opcode[stage] <= '0;
-        slot_tag[stage] <= '0;
-        slot_address[stage] <= '0;
-        slot_data[stage] <= '0;
+  // Register the checked packet in stage 2 and carry it through stage 12.
+  // Each stage's fields load only behind a valid slot, on a clock gate of
+  // their own.
+  assign slot_clock_enable[2] = reset || packet_valid;
+  assign slot_clock_enable[12:3] = {10{reset}} | slot_valid[11:2];
+
+  assign slot_status_next[2] = checked_status;
+  assign slot_data_next[2] = packet_value;
+
+  for (genvar stage = 3; stage <= 12; stage++) begin : g_next
+    assign slot_status_next[stage] = (stage == 8 && command_start && start_refused) ? BUSY :
+                                     (stage == 11 && write_refused) ? BUSY : slot_status[stage-1];
+    assign slot_data_next[stage] = (stage == 8 && slot_opcode[7] == REG_READ) ? register_read_data : slot_data[stage-1];
+  end
+
+  for (genvar stage = 2; stage <= 12; stage++) begin : g_slot
+    logic        stage_clock;
+    logic [2:0]  status;
+    logic [3:0]  opcode;
+    logic [7:0]  tag;
+    logic [31:0] data;
+    logic [3:0]  slot_opcode_next;
+    logic [7:0]  slot_tag_next;
+
+    clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (slot_clock_enable[stage]),
+      .scan_en   (scan_en),
+      .clk_gated (stage_clock)
+    );
+
+    always_ff @(posedge stage_clock) begin
+      if (reset) begin
+        status <= OK;
+        opcode <= '0;
+        tag <= '0;
+        data <= '0;
+      end else begin
+        status <= slot_status_next[stage];
+        opcode <= slot_opcode_next;
+        tag <= slot_tag_next;
+        data <= slot_data_next[stage];
       end
-    end else begin
-      for (int stage = 3; stage <= 7; stage++) begin
-        slot_valid[stage] <= slot_valid[stage-1];
-        slot_status[stage] <= slot_status[stage-1];
-        slot_opcode[stage] <= slot_opcode[stage-1];
-        slot_tag[stage] <= slot_tag[stage-1];
-        slot_address[stage] <= slot_address[stage-1];
-        slot_data[stage] <= slot_data[stage-1];
+    end
+
+    if (stage == 2) begin : g_first
+      assign slot_opcode_next = packet_opcode;
+      assign slot_tag_next = packet_tag;
+    end else begin : g_carry
+      assign slot_opcode_next = slot_opcode[stage-1];
+      assign slot_tag_next = slot_tag[stage-1];
+    end
+
+    assign slot_status[stage] = status;
+    assign slot_opcode[stage] = opcode;
+    assign slot_tag[stage] = tag;
+    assign slot_data[stage] = data;
+
+    // Keep the address to stage 8 and the bank from stage 9
+    if (stage <= 8) begin : g_address
+      logic [9:0] address;
+      logic [9:0] address_next;
+
+      if (stage == 2) begin : g_first
+        assign address_next = packet_address[9:0];
+      end else begin : g_carry
+        assign address_next = slot_address[stage-1];
+      end
+
+      always_ff @(posedge stage_clock) begin
+        if (reset) begin
+          address <= '0;
+        end else begin
+          address <= address_next;
+        end
+      end
+
+      assign slot_address[stage] = address;
+    end else begin : g_bank
+      logic [1:0] bank;
+      logic [1:0] bank_next;
+
+      if (stage == 9) begin : g_first
+        assign bank_next = {slot_address[8][4], slot_address[8][0]};
+      end else begin : g_carry
+        assign bank_next = slot_bank[stage-1];
+      end
+
+      always_ff @(posedge stage_clock) begin
+        if (reset) begin
+          bank <= '0;
+        end else begin
+          bank <= bank_next;
+        end
+      end
+
+      assign slot_bank[stage] = bank;
+    end
+
+    // Load the table cell and its data with stage 9, as the gain unit reads
+    // them only with table_access
+    if (stage == 9) begin : g_table
+      always_ff @(posedge stage_clock) begin
+        if (reset) begin
+          table_cell <= '0;
+          table_write_data <= '0;
+        end else begin
+          table_cell <= slot_address[8];
+          table_write_data <= slot_data[8];
+        end
       end
     end
   end
@@ -223,24 +309,12 @@ module configuration (
     .shape_table    (shape_table)
   );
 
-  // Record the stage 8 results
+  // Record the stage 8 start
   always_ff @(posedge clk) begin
     if (reset) begin
       start <= 1'b0;
-      slot_valid[8] <= 1'b0;
-      slot_status[8] <= OK;
-      slot_opcode[8] <= '0;
-      slot_tag[8] <= '0;
-      slot_address[8] <= '0;
-      slot_data[8] <= '0;
     end else begin
       start <= command_start && !start_refused;
-      slot_valid[8] <= slot_valid[7];
-      slot_status[8] <= (command_start && start_refused) ? BUSY : slot_status[7];
-      slot_opcode[8] <= slot_opcode[7];
-      slot_tag[8] <= slot_tag[7];
-      slot_address[8] <= slot_address[7];
-      slot_data[8] <= (slot_opcode[7] == REG_READ) ? register_read_data : slot_data[7];
     end
   end
 
@@ -251,45 +325,9 @@ module configuration (
     if (reset) begin
       table_access <= 1'b0;
       table_write <= 1'b0;
-      table_cell <= '0;
-      table_write_data <= '0;
     end else begin
       table_access <= table_slot;
       table_write <= table_slot && (slot_opcode[8] == TABLE_WRITE);
-      table_cell <= slot_address[8];
-      table_write_data <= slot_data[8];
-    end
-  end
-
-  // Carry the response through stages 9 to 12
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      for (int stage = 9; stage <= 12; stage++) begin
-        slot_valid[stage] <= 1'b0;
-        slot_status[stage] <= OK;
-        slot_opcode[stage] <= '0;
-        slot_tag[stage] <= '0;
-        slot_bank[stage] <= '0;
-        slot_data[stage] <= '0;
-      end
-    end else begin
-      slot_valid[9] <= slot_valid[8];
-      slot_status[9] <= slot_status[8];
-      slot_opcode[9] <= slot_opcode[8];
-      slot_tag[9] <= slot_tag[8];
-      slot_bank[9] <= {slot_address[8][4], slot_address[8][0]};
-      slot_data[9] <= slot_data[8];
-      for (int stage = 10; stage <= 12; stage++) begin
-        slot_valid[stage] <= slot_valid[stage-1];
-        slot_status[stage] <= slot_status[stage-1];
-        slot_opcode[stage] <= slot_opcode[stage-1];
-        slot_tag[stage] <= slot_tag[stage-1];
-        slot_bank[stage] <= slot_bank[stage-1];
-        slot_data[stage] <= slot_data[stage-1];
-      end
-      if (write_refused) begin
-        slot_status[11] <= BUSY;
-      end
     end
   end
 
@@ -306,6 +344,7 @@ module configuration (
     .clk             (clk),
     .reset           (reset),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .push            (push),
     .push_with_data  (push_with_data),
     .push_status     (push_status),
diff --git a/rtl/correlator.sv b/rtl/correlator.sv
index 578bd8d..45d41ba 100644
--- a/rtl/correlator.sv
+++ b/rtl/correlator.sv
@@ -5,6 +5,8 @@ module correlator #(
   parameter int STEPS = 508
 ) (
   input  logic               clk,
+  input  logic               clock_enable,
+  input  logic               scan_en,
   input  logic signed [14:0] feedback_difference,
   input  logic signed [14:0] forward_difference,
   input  logic               clear,
@@ -26,10 +28,19 @@ module correlator #(
   logic [LAGS-1:0]    lag_product;
   logic [39:0]        lag_sum [0:LAGS-1];
   logic [39:0]        lag_carry [0:LAGS-1];
+  logic               rest_clock;
+
+  // Gate the control and operand registers
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
 
   // Pass the controls one lag per cycle
   // Lags 8 and up stay idle while lags 0 to 7 multiply for the Farrow stages.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     lag_clear <= {lag_clear[LAGS-2:0], clear};
     lag_product <= {lag_product[LAGS-2:0], farrow_mode};
     lag_active[0] <= active;
@@ -42,7 +53,7 @@ module correlator #(
   // Lag k then sees dy(m) and dx(m-2-k) together, k cycles after lag 0, so
   // each register drives one lag only. Lags 0 to 7 load their Farrow
   // operands into the same registers.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     for (int lag = 0; lag < LAGS; lag++) begin
       logic signed [14:0] chain_multiplicand;
       logic signed [14:0] chain_multiplier;
@@ -78,6 +89,8 @@ module correlator #(
         .STEPS              (STEPS)
       ) u_lag (
         .clk          (clk),
+        .clock_enable (clock_enable),
+        .scan_en      (scan_en),
         .multiplicand (multiplicand[lag]),
         .multiplier   (multiplier[lag]),
         .clear        (lag_clear[lag]),
@@ -96,6 +109,8 @@ module correlator #(
         .STEPS              (STEPS)
       ) u_lag (
         .clk          (clk),
+        .clock_enable (clock_enable),
+        .scan_en      (scan_en),
         .multiplicand (multiplicand[lag][14:0]),
         .multiplier   (multiplier[lag][14:0]),
         .clear        (lag_clear[lag]),
diff --git a/rtl/correlator_lag.sv b/rtl/correlator_lag.sv
index 16a96f6..81531bf 100644
--- a/rtl/correlator_lag.sv
+++ b/rtl/correlator_lag.sv
@@ -6,6 +6,8 @@ module correlator_lag #(
   parameter int STEPS = 508
 ) (
   input  logic                                 clk,
+  input  logic                                 clock_enable,
+  input  logic                                 scan_en,
   input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
   input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
   input  logic                                 clear,
@@ -50,6 +52,7 @@ module correlator_lag #(
   logic [WIDTH-1:0]         merged_carry;
   logic [WIDTH-1:0]         sum_next;
   logic [WIDTH-1:0]         carry_next;
+  logic                     rest_clock;
 
   assign multiplier_bits = (2*DIGITS)'(multiplier);
   assign single_multiple = PARTIAL_WIDTH'(multiplicand);
@@ -111,7 +114,17 @@ module correlator_lag #(
   assign sum_next = merged_sum ^ merged_carry ^ previous_carry;
   assign carry_next = ((merged_sum & merged_carry) | (merged_sum & previous_carry) | (merged_carry & previous_carry)) << 1;
 
-  always_ff @(posedge clk) begin
+  // Gate the accumulator with the unit
+  // Only the unit enable gates it, as lags 0 to 7 also form the Farrow
+  // products on every cycle.
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
+
+  always_ff @(posedge rest_clock) begin
     if (clear) begin
       sum <= ACCUMULATE_START;
       carry <= '0;
diff --git a/rtl/farrow_interpolator.sv b/rtl/farrow_interpolator.sv
index 29bc944..aef1e27 100644
--- a/rtl/farrow_interpolator.sv
+++ b/rtl/farrow_interpolator.sv
@@ -2,6 +2,8 @@
 
 module farrow_interpolator (
   input  logic                 clk,
+  input  logic                 clock_enable,
+  input  logic                 scan_en,
   input  logic                 feedback_load,
   input  logic [1:0][13:0]     feedback_sample,
   input  logic [7:0]           fraction,
@@ -45,19 +47,34 @@ module farrow_interpolator (
   logic [15:0]             gradient_carry_upper;
   logic                    gradient_carry_lower;
   logic                    gradient_lower_zero;
+  logic                    rest_clock;
+  logic                    tap_clock;
+
+  // Gate the remaining registers
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
 
   // Keep y(m-1), y(m) and y(m+1) behind the newest sample y(m+2)
-  always_ff @(posedge clk) begin
-    if (feedback_load) begin
-      tap_after <= feedback_sample;
-      tap_center <= tap_after;
-      tap_before <= tap_center;
-    end
+  clock_gate u_tap_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && feedback_load),
+    .scan_en   (scan_en),
+    .clk_gated (tap_clock)
+  );
+
+  always_ff @(posedge tap_clock) begin
+    tap_after <= feedback_sample;
+    tap_center <= tap_after;
+    tap_before <= tap_center;
   end
 
   // Derive the coefficients from the fraction of tau
   // c0 never appears, because c0 = 65536 - c1 - 2*cm is folded into the taps.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     fraction_square <= fraction * fraction;
     fraction_delayed <= fraction;
   end
@@ -75,12 +92,12 @@ module farrow_interpolator (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     difference <= difference_next;
     center <= tap_center;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     center_delayed <= center;
   end
 
@@ -101,7 +118,7 @@ module farrow_interpolator (
   end
 
   // Add the tap products and round, keeping only the carry of the low half
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     for (int channel = 0; channel < 2; channel++) begin
       logic [31:0] first_sum;
       logic [31:0] first_carry;
@@ -132,7 +149,7 @@ module farrow_interpolator (
   end
 
   // Scale by FB_SCALE and round at bit 12
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     for (int channel = 0; channel < 2; channel++) begin
       logic [31:0] rounded_sum;
       logic [31:0] rounded_carry;
@@ -146,7 +163,7 @@ module farrow_interpolator (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     for (int channel = 0; channel < 2; channel++) begin
       scaled[channel] <= scaled_sum_upper[channel] + scaled_carry_upper[channel] + 20'(scaled_carry_lower[channel]);
     end
@@ -167,7 +184,7 @@ module farrow_interpolator (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     interpolated <= saturated;
   end
 
@@ -179,7 +196,7 @@ module farrow_interpolator (
   end
 
   // Carry the slope y(m+1) - y(m) towards the error stage
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     slope[0] <= difference;
     for (int stage = 1; stage < 7; stage++) begin
       slope[stage] <= slope[stage-1];
@@ -187,7 +204,7 @@ module farrow_interpolator (
   end
 
   // Sum eI*dI + eQ*dQ and keep its sign
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     logic [31:0] first_sum;
     logic [31:0] first_carry;
     logic [31:0] final_sum;
@@ -204,7 +221,7 @@ module farrow_interpolator (
     gradient_lower_zero <= lower[15:0] == 16'd0;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     logic [15:0] upper;
     upper = gradient_sum_upper + gradient_carry_upper + 16'(gradient_carry_lower);
     gradient_negative <= upper[15];
diff --git a/rtl/gain.sv b/rtl/gain.sv
index 894d53b..ead0d1f 100644
--- a/rtl/gain.sv
+++ b/rtl/gain.sv
@@ -4,6 +4,7 @@ module gain (
   input  logic                clk,
   input  logic                reset,
   input  logic                rst_n,
+  input  logic                scan_en,
   input  logic                stage9_sample,
   input  logic signed [15:0]  stage9_x_i,
   input  logic signed [15:0]  stage9_x_q,
@@ -60,6 +61,7 @@ module gain (
   logic signed [15:0] saturated_q;
 
   logic [7:0]         offset_valid;
+  logic               output_clock;
   logic [7:0]         offset_code [0:7];
 
   // Track sample slots through stages 10 to 16
@@ -200,10 +202,17 @@ module gain (
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_output_gate (
+    .clk       (clk),
+    .enable    (reset || sample_valid[16]),
+    .scan_en   (scan_en),
+    .clk_gated (output_clock)
+  );
+
+  always_ff @(posedge output_clock) begin
     if (reset) begin
       m_axis_tdata <= '0;
-    end else if (sample_valid[16]) begin
+    end else begin
       m_axis_tdata <= {saturated_q, saturated_i};
     end
   end
diff --git a/rtl/gradient.sv b/rtl/gradient.sv
index b0b104f..b2dd353 100644
--- a/rtl/gradient.sv
+++ b/rtl/gradient.sv
@@ -2,6 +2,8 @@
 
 module gradient (
   input  logic               clk,
+  input  logic               clock_enable,
+  input  logic               scan_en,
   input  logic               reset,
   input  logic               stream_valid,
   input  logic signed [15:0] stream_x_i,
@@ -24,9 +26,14 @@ module gradient (
   localparam logic signed [32:0] STEP_MAX = 33'sd131071;
   localparam logic signed [32:0] STEP_MIN = -33'sd131072;
 
+  logic               rest_clock;
+  logic               sample_clock;
+
   logic [7:0]         valid;
-  logic [6:0][13:0]   xa;
-  logic [6:0][7:0]    ys;
+  logic [6:1][13:0]   xa;
+  logic [6:1][7:0]    ys;
+  logic [13:0]        held_xa;
+  logic [7:0]         held_ys;
 
   logic signed [15:0] x_i;
   logic signed [15:0] x_q;
@@ -50,20 +57,34 @@ module gradient (
   logic signed [32:0] g;
   logic signed [32:0] shifted;
 
+  // Gate the pipeline
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
+
+  // Gate the sample registers
+  clock_gate u_sample_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && stream_valid),
+    .scan_en   (scan_en),
+    .clk_gated (sample_clock)
+  );
+
   // Hold each stream sample for its I and Q cycles
-  always_ff @(posedge clk) begin
-    if (stream_valid) begin
-      x_i <= stream_x_i;
-      x_q <= stream_x_q;
-      yh_i <= stream_yh_i;
-      yh_q <= stream_yh_q;
-      xa[0] <= stream_xa;
-      ys[0] <= stream_ys;
-    end
+  always_ff @(posedge sample_clock) begin
+    x_i <= stream_x_i;
+    x_q <= stream_x_q;
+    yh_i <= stream_yh_i;
+    yh_q <= stream_yh_q;
+    held_xa <= stream_xa;
+    held_ys <= stream_ys;
   end
 
   // Track valid samples, one bit per stage in its I cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (reset) begin
       valid <= '0;
     end else begin
@@ -72,8 +93,10 @@ module gradient (
   end
 
   // Carry the cell coordinates
-  always_ff @(posedge clk) begin
-    for (int stage = 1; stage <= 6; stage++) begin
+  always_ff @(posedge rest_clock) begin
+    xa[1] <= held_xa;
+    ys[1] <= held_ys;
+    for (int stage = 2; stage <= 6; stage++) begin
       xa[stage] <= xa[stage-1];
       ys[stage] <= ys[stage-1];
     end
@@ -85,7 +108,7 @@ module gradient (
   assign e_i_negated = 17'(yh_i) - 17'(x_i);
 
   // Pick eI*xI + eQ*xQ in the I cycle and eQ*xI + (-eI)*xQ in the Q cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (valid[0]) begin
       e_first <= e_i;
       e_second <= e_q;
@@ -99,41 +122,41 @@ module gradient (
 
   // Multiply by nibbles, the top nibble signed and the others unsigned
   for (genvar k = 0; k < 3; k++) begin : g_low_nibble
-    always_ff @(posedge clk) begin
+    always_ff @(posedge rest_clock) begin
       first_part[k] <= e_first * $signed({1'b0, x_first[4*k+3:4*k]});
       second_part[k] <= e_second * $signed({1'b0, x_second[4*k+3:4*k]});
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     first_part[3] <= e_first * $signed(x_first[15:12]);
     second_part[3] <= e_second * $signed(x_second[15:12]);
   end
 
   // Add the two products nibble by nibble
   for (genvar k = 0; k < 4; k++) begin : g_nibble_sum
-    always_ff @(posedge clk) begin
+    always_ff @(posedge rest_clock) begin
       nibble_sum[k] <= 22'(first_part[k]) + 22'(second_part[k]);
     end
   end
 
   // Join the nibbles into bytes, then the bytes into the gradient
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     byte_sum_low <= 26'(nibble_sum[0]) + (26'(nibble_sum[1]) <<< 4);
     byte_sum_high <= 26'(nibble_sum[2]) + (26'(nibble_sum[3]) <<< 4);
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     g <= 33'(byte_sum_low) + (33'(byte_sum_high) <<< 8);
   end
 
   // Shift by STEP_SHIFT
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     shifted <= g >>> step_shift;
   end
 
   // Clamp to 18 bits
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (shifted > STEP_MAX) begin
       d <= 18'sd131071;
     end else if (shifted < STEP_MIN) begin
@@ -144,7 +167,7 @@ module gradient (
   end
 
   // Split the coordinates into cells and weights
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     d_weight_a1 <= xa[6][7:0];
     d_weight_s <= ys[6][3:0];
     d_weight_11 <= xa[6][7:0] * ys[6][3:0];
diff --git a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
index 6fd5451..83e0c1c 100644
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -3,6 +3,7 @@
 module packet_decoder (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        stage0_valid,
   input  logic        stage0_user,
   input  logic        stage0_last,
@@ -31,6 +32,8 @@ module packet_decoder (
   logic        two_beats;
   logic        extra_beat;
   logic        wants_two;
+  logic        header_clock;
+  logic        packet_clock;
 
   // Classify the beat in stage 0
   assign beat = stage0_valid && stage0_user;
@@ -45,21 +48,48 @@ module packet_decoder (
   always_ff @(posedge clk) begin
     if (reset) begin
       header_held <= 1'b0;
-      header <= '0;
       header_extra <= 1'b0;
     end else if (beat) begin
       header_held <= !stage0_last;
-      if (!header_held) begin
-        header <= beat_header;
-      end
       header_extra <= header_held && !stage0_last;
     end
   end
 
+  clock_gate u_header_gate (
+    .clk       (clk),
+    .enable    (reset || (beat && !header_held)),
+    .scan_en   (scan_en),
+    .clk_gated (header_clock)
+  );
+
+  always_ff @(posedge header_clock) begin
+    if (reset) begin
+      header <= '0;
+    end else begin
+      header <= beat_header;
+    end
+  end
+
   // Register the finished packet
   always_ff @(posedge clk) begin
     if (reset) begin
       packet_valid <= 1'b0;
+    end else begin
+      packet_valid <= beat && stage0_last;
+    end
+  end
+
+  // Load the packet fields only with the last beat, as every reader takes
+  // them with packet_valid
+  clock_gate u_packet_gate (
+    .clk       (clk),
+    .enable    (reset || (beat && stage0_last)),
+    .scan_en   (scan_en),
+    .clk_gated (packet_clock)
+  );
+
+  always_ff @(posedge packet_clock) begin
+    if (reset) begin
       packet_opcode <= '0;
       packet_tag <= '0;
       packet_address <= '0;
@@ -67,7 +97,6 @@ module packet_decoder (
       packet_bad_opcode <= 1'b0;
       packet_bad_length <= 1'b0;
     end else begin
-      packet_valid <= beat && stage0_last;
       packet_opcode <= opcode;
       packet_tag <= packet_header[23:16];
       packet_address <= packet_header[15:0];
diff --git a/rtl/peak_search.sv b/rtl/peak_search.sv
index 0250fa1..5e5d19b 100644
--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -4,6 +4,8 @@ module peak_search #(
   parameter int LAGS = 16
 ) (
   input  logic               clk,
+  input  logic               clock_enable,
+  input  logic               scan_en,
   input  logic               reset,
   input  logic               search_enable,
   input  logic [4:0]         search_index,
@@ -25,9 +27,20 @@ module peak_search #(
   logic               candidate_greater;
   logic               inside_window;
   logic               above_threshold;
+  logic               rest_clock;
+  logic               best_clock;
+  logic               decision_clock;
+
+  // Gate the remaining registers
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
 
   // Register each lag's value as it is selected
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (reset) begin
       candidate_valid <= 1'b0;
     end else begin
@@ -35,7 +48,7 @@ module peak_search #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     candidate_first <= search_index == 5'd0;
     candidate_index <= search_index;
     candidate <= search_value;
@@ -45,24 +58,38 @@ module peak_search #(
   assign candidate_greater = (signed'(candidate[39:20]) > signed'(best[39:20])) || ((candidate[39:20] == best[39:20]) && (candidate[19:0] > best[19:0]));
 
   // Keep the first of equal maxima, so D is the smallest such lag
-  always_ff @(posedge clk) begin
-    if (candidate_valid && (candidate_first || candidate_greater)) begin
-      best <= candidate;
-      best_index <= candidate_index;
-    end
+  clock_gate u_best_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && candidate_valid && (candidate_first || candidate_greater)),
+    .scan_en   (scan_en),
+    .clk_gated (best_clock)
+  );
+
+  always_ff @(posedge best_clock) begin
+    best <= candidate;
+    best_index <= candidate_index;
   end
 
   // Accept the lag inside the window and above the threshold
   assign inside_window = (best_index != 5'd0) && (best_index != 5'(LAGS - 1));
   assign above_threshold = (signed'(best[39:24]) > signed'(peak_threshold[31:16])) || ((best[39:24] == peak_threshold[31:16]) && (best[23:8] >= peak_threshold[15:0]));
 
-  always_ff @(posedge clk) begin
+  // Register the decision
+  // The gate also opens on reset, which is synchronous here.
+  clock_gate u_decision_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && (reset || decide)),
+    .scan_en   (scan_en),
+    .clk_gated (decision_clock)
+  );
+
+  always_ff @(posedge decision_clock) begin
     if (reset) begin
       lag <= '0;
       peak_value <= '0;
       accept <= 1'b0;
       outcome <= '0;
-    end else if (decide) begin
+    end else begin
       lag <= 8'(best_index);
       peak_value <= best[39:8];
       accept <= inside_window && above_threshold;
diff --git a/rtl/response_fifo.sv b/rtl/response_fifo.sv
index c9f6b74..0bd2544 100644
--- a/rtl/response_fifo.sv
+++ b/rtl/response_fifo.sv
@@ -4,6 +4,7 @@ module response_fifo (
   input  logic        clk,
   input  logic        reset,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        push,
   input  logic        push_with_data,
   input  logic [15:0] push_status,
@@ -33,6 +34,7 @@ module response_fifo (
   logic [16:0] word_2;
   logic        load_port;
   logic [1:0]  push_count;
+  logic        port_clock;
 
   // Wrap a pointer at the depth
   function automatic logic [4:0] next_pointer(input logic [4:0] pointer);
@@ -54,19 +56,34 @@ module response_fifo (
   assign load_port = (!rsp_axis_tvalid || rsp_axis_tready) && (count != 5'd0);
   assign empty = (count == 5'd0) && !rsp_axis_tvalid;
 
-  // Write all words of a response at one edge
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      for (int entry = 0; entry < DEPTH; entry++) begin
-        store[entry] <= '0;
-      end
-    end else if (push) begin
-      store[write_pointer] <= word_0;
-      if (push_with_data) begin
-        store[write_pointer_1] <= word_1;
-        store[write_pointer_2] <= word_2;
+  // Gate each word, written only by the responses that land on it
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
+    logic        first;
+    logic        second;
+    logic        third;
+    logic        word_clock;
+    logic [16:0] held;
+
+    assign first = push && (write_pointer == 5'(entry));
+    assign second = push && push_with_data && (write_pointer_1 == 5'(entry));
+    assign third = push && push_with_data && (write_pointer_2 == 5'(entry));
+
+    clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (reset || first || second || third),
+      .scan_en   (scan_en),
+      .clk_gated (word_clock)
+    );
+
+    always_ff @(posedge word_clock) begin
+      if (reset) begin
+        held <= '0;
+      end else begin
+        held <= first ? word_0 : second ? word_1 : word_2;
       end
     end
+
+    assign store[entry] = held;
   end
 
   // Track pointers and fill
@@ -96,11 +113,18 @@ module response_fifo (
   end
 
   // Load the port register
-  always_ff @(posedge clk) begin
+  clock_gate u_port_gate (
+    .clk       (clk),
+    .enable    (reset || load_port),
+    .scan_en   (scan_en),
+    .clk_gated (port_clock)
+  );
+
+  always_ff @(posedge port_clock) begin
     if (reset) begin
       rsp_axis_tdata <= '0;
       rsp_axis_tlast <= 1'b0;
-    end else if (load_port) begin
+    end else begin
       rsp_axis_tdata <= store[read_pointer][15:0];
       rsp_axis_tlast <= store[read_pointer][16];
     end
diff --git a/rtl/scatter.sv b/rtl/scatter.sv
index 3346179..6a9c332 100644
--- a/rtl/scatter.sv
+++ b/rtl/scatter.sv
@@ -2,6 +2,8 @@
 
 module scatter (
   input  logic               clk,
+  input  logic               clock_enable,
+  input  logic               scan_en,
   input  logic               reset,
   input  logic               d_valid,
   input  logic signed [17:0] d,
@@ -17,6 +19,10 @@ module scatter (
   output logic               busy
 );
 
+  logic               rest_clock;
+  logic               low_clock;
+  logic               high_clock;
+
   logic               valid_6;
   logic               valid_7;
   logic               valid_8;
@@ -43,6 +49,8 @@ module scatter (
 
   logic [3:0][18:0]   rounded;
   logic [3:0][15:0]   corner;
+  logic [3:0][15:0]   shadow_delta_low;
+  logic [3:0][15:0]   shadow_delta_high;
 
   // Clamp a rounded corner to 16 bits
   function automatic logic [15:0] clamp16(input logic signed [18:0] value);
@@ -55,8 +63,31 @@ module scatter (
     end
   endfunction
 
+  // Gate the pipeline
+  clock_gate u_rest_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .clk_gated (rest_clock)
+  );
+
+  // Gate the I and Q deltas
+  clock_gate u_low_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && valid_8),
+    .scan_en   (scan_en),
+    .clk_gated (low_clock)
+  );
+
+  clock_gate u_high_clock_gate (
+    .clk       (clk),
+    .enable    (clock_enable && valid_9),
+    .scan_en   (scan_en),
+    .clk_gated (high_clock)
+  );
+
   // Track the I cycle of each sample
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     if (reset) begin
       valid_6 <= 1'b0;
       valid_7 <= 1'b0;
@@ -73,7 +104,7 @@ module scatter (
   end
 
   // Multiply the step by nibbles of wa, ws and wa*ws
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     m_low <= d * $signed({1'b0, d_weight_a1[3:0]});
     m_high <= d * $signed({1'b0, d_weight_a1[7:4]});
     n_6 <= d * $signed({1'b0, d_weight_s});
@@ -86,7 +117,7 @@ module scatter (
   end
 
   // Join the nibble products
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     m <= 26'(m_low) + (26'(m_high) <<< 4);
     c11 <= 30'(c_low) + (30'(c_middle) <<< 4) + (30'(c_high) <<< 8);
     n_7 <= n_6;
@@ -96,7 +127,7 @@ module scatter (
   end
 
   // Weight the corners from d*wa, d*ws and d*wa*ws, because (256 - wa) and (16 - ws) then need no multiplier
-  always_ff @(posedge clk) begin
+  always_ff @(posedge rest_clock) begin
     rounded[0] <= 19'(((31'(d_7) <<< 12) - (31'(m) <<< 4) - (31'(n_7) <<< 8) + 31'(c11) + 31'sd2048) >>> 12);
     rounded[1] <= 19'(((31'(n_7) <<< 8) - 31'(c11) + 31'sd2048) >>> 12);
     rounded[2] <= 19'(((31'(m) <<< 4) - 31'(c11) + 31'sd2048) >>> 12);
@@ -114,7 +145,7 @@ module scatter (
     localparam logic ODD_AMPLITUDE = bank[1];
     localparam logic ODD_SUPPLY = bank[0];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge rest_clock) begin
       shadow_address[bank] <= {cell_a_8[5:1] + 5'(cell_a_8[0] && !ODD_AMPLITUDE), cell_s_8[3:1] + 3'(cell_s_8[0] && !ODD_SUPPLY)};
     end
   end
@@ -125,14 +156,16 @@ module scatter (
 
     assign select = 2'(bank) ^ {cell_a_8[0], cell_s_8[0]};
 
-    always_ff @(posedge clk) begin
-      if (valid_8) begin
-        shadow_delta[bank][15:0] <= corner[select];
-      end
-      if (valid_9) begin
-        shadow_delta[bank][31:16] <= corner[select];
-      end
+    always_ff @(posedge low_clock) begin
+      shadow_delta_low[bank] <= corner[select];
     end
+
+    always_ff @(posedge high_clock) begin
+      shadow_delta_high[bank] <= corner[select];
+    end
+
+    // Join the halves
+    assign shadow_delta[bank] = {shadow_delta_high[bank], shadow_delta_low[bank]};
   end
 
   assign busy = d_valid || valid_6 || valid_7 || valid_8 || valid_9;
diff --git a/rtl/taranaki_dpd.sv b/rtl/taranaki_dpd.sv
index 9e5bdaa..3781b8e 100644
--- a/rtl/taranaki_dpd.sv
+++ b/rtl/taranaki_dpd.sv
@@ -184,6 +184,7 @@ module taranaki_dpd #(
     .clk              (clk),
     .reset            (reset),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .stage9_sample    (stage9_sample),
     .stage9_x_i       (stage9_x_i),
     .stage9_x_q       (stage9_x_q),
diff --git a/rtl/update.sv b/rtl/update.sv
index 79343a9..a6ab5c2 100644
--- a/rtl/update.sv
+++ b/rtl/update.sv
@@ -52,7 +52,6 @@ module update #(
   output logic [31:0]        update_cycles
 );
 
-  logic               update_clock;
   logic               update_clock_enable;
   logic               control_busy;
   logic               gradient_busy;
@@ -69,20 +68,15 @@ module update #(
   logic [3:0]         d_weight_s;
   logic [11:0]        d_weight_11;
 
-  // Gate the update clock while no block runs and the pipeline is empty
+  // Gate the update clocks while no block runs and the pipeline is empty
   assign update_clock_enable = reset || control_busy || gradient_busy || scatter_busy;
 
-  clock_gate u_clock_gate (
-    .clk       (clk),
-    .enable    (update_clock_enable),
-    .scan_en   (scan_en),
-    .clk_gated (update_clock)
-  );
-
   block_control #(
     .CORR_LAGS (CORR_LAGS)
   ) u_block_control (
-    .clk                     (update_clock),
+    .clk                     (clk),
+    .clock_enable            (update_clock_enable),
+    .scan_en                 (scan_en),
     .reset                   (reset),
     .start                   (start),
     .coarse_delay            (coarse_delay),
@@ -124,7 +118,9 @@ module update #(
   );
 
   gradient u_gradient (
-    .clk          (update_clock),
+    .clk          (clk),
+    .clock_enable (update_clock_enable),
+    .scan_en      (scan_en),
     .reset        (reset),
     .stream_valid (stream_valid),
     .stream_x_i   (stream_x_i),
@@ -145,7 +141,9 @@ module update #(
   );
 
   scatter u_scatter (
-    .clk            (update_clock),
+    .clk            (clk),
+    .clock_enable   (update_clock_enable),
+    .scan_en        (scan_en),
     .reset          (reset),
     .d_valid        (d_valid),
     .d              (d),
