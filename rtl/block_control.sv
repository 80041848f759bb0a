// Adaptation block controller

module block_control #(
  parameter int CORR_LAGS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [7:0]  coarse_delay,
  input  logic [31:0] peak_threshold,
  input  logic [7:0]  frac_step,
  input  logic [15:0] fb_scale,
  input  logic [4:0]  step_shift,
  input  logic        capture_done,
  input  logic        align_done,
  input  logic        align_accept,
  input  logic [7:0]  align_lag,
  input  logic [15:0] align_tau,
  input  logic [31:0] align_peak_value,
  input  logic [3:0]  align_outcome,
  input  logic        abandon_request,
  output logic        arm,
  output logic        abandon,
  output logic [7:0]  coarse_delay_snapshot,
  output logic [31:0] peak_threshold_snapshot,
  output logic [7:0]  frac_step_snapshot,
  output logic [15:0] fb_scale_snapshot,
  output logic [4:0]  step_shift_snapshot,
  output logic        stream_start,
  output logic        reads_enabled,
  output logic        shadow_commit,
  output logic        table_select,
  output logic        table_busy,
  output logic        block_running,
  output logic        pass_running,
  output logic [2:0]  block_phase,
  output logic [3:0]  block_outcome,
  output logic        active_table,
  output logic [15:0] delay_tau,
  output logic [7:0]  delay_lag,
  output logic [31:0] peak_value,
  output logic [15:0] block_count,
  output logic [31:0] update_cycles,
  output logic        busy
);

  localparam int SAMPLES = 509 - CORR_LAGS;

  // Edges counted from the capture end E. An event at edge E + k is decided while block_cycle holds k - 1.
  localparam int UPDATE_START = 1537;

  // Request each stream 53 edges ahead of its first read, 40 in alignment and 13 from the stream register to the
  // pair's delta. The update stream therefore starts before align_done, and its first read is issued undecided.
  localparam int STREAM_LEAD = 53;
  localparam int UPDATE_STREAM = UPDATE_START - STREAM_LEAD;
  localparam int SWAP = UPDATE_START + 2 * SAMPLES + 1;
  localparam int REPLAY_STREAM = UPDATE_START + 2 * SAMPLES + 4 - STREAM_LEAD;
  localparam int BUSY_END = UPDATE_START + 4 * SAMPLES + 5;
  localparam int BLOCK_END = UPDATE_START + 4 * SAMPLES + 6;
  localparam logic [31:0] UPDATE_CYCLES = 32'(4 * SAMPLES + 6);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] ALIGNMENT = 3'd2;
  localparam logic [2:0] UPDATE = 3'd3;
  localparam logic [2:0] REPLAY = 3'd4;

  localparam logic [3:0] UPDATED = 4'd1;
  localparam logic [3:0] ABANDONED = 4'd4;

  logic        running;
  logic [2:0]  phase;
  logic        start_seen;
  logic [11:0] block_cycle;
  logic        busy_window;
  logic        pass_active;
  logic [3:0]  outcome;
  logic [15:0] tau;
  logic [7:0]  lag;
  logic [31:0] peak;
  logic [15:0] held_tau;
  logic [7:0]  held_lag;
  logic [31:0] held_peak;

  logic        capturing;
  logic        aligning;
  logic        updating;
  logic        replaying;
  logic        pass_begin;
  logic        rejecting;
  logic        abandoning;

  // Decode the phase
  assign capturing = phase == CAPTURE;
  assign aligning = phase == ALIGNMENT;
  assign updating = phase == UPDATE;
  assign replaying = phase == REPLAY;

  // Decide at the end of alignment, which closes at the align_done edge
  assign pass_begin = aligning && align_done && align_accept;
  assign rejecting = aligning && align_done && !align_accept;
  assign abandoning = abandon_request && (capturing || (aligning && !align_done));

  // Copy the adaptation settings at the start
  always_ff @(posedge clk) begin
    if (start) begin
      coarse_delay_snapshot <= coarse_delay;
      peak_threshold_snapshot <= peak_threshold;
      frac_step_snapshot <= frac_step;
      fb_scale_snapshot <= fb_scale;
      step_shift_snapshot <= step_shift;
    end
  end

  // Hold the accepted lag until the block ends
  always_ff @(posedge clk) begin
    if (pass_begin) begin
      held_tau <= align_tau;
      held_lag <= align_lag;
      held_peak <= align_peak_value;
    end
  end

  // Sequence the block
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      phase <= IDLE;
      start_seen <= 1'b0;
      arm <= 1'b0;
      abandon <= 1'b0;
      stream_start <= 1'b0;
      reads_enabled <= 1'b0;
      shadow_commit <= 1'b0;
      table_select <= 1'b0;
      busy_window <= 1'b0;
      pass_active <= 1'b0;
      block_cycle <= '0;
    end else begin
      start_seen <= start;
      arm <= start_seen && !abandoning;
      block_cycle <= block_cycle + 12'd1;

      // Stop the stream after a rejected lag as well, because it was requested before the decision.
      abandon <= abandoning || rejecting;

      // Request the update and replay streams
      stream_start <= (aligning && !abandoning && (block_cycle == 12'(UPDATE_STREAM - 1))) || (updating && (block_cycle == 12'(REPLAY_STREAM - 1)));

      if (start) begin
        running <= 1'b1;
        phase <= CAPTURE;
      end

      if (capturing && capture_done && !abandoning) begin
        phase <= ALIGNMENT;
        block_cycle <= 12'd1;
      end

      if (aligning && !abandoning && (block_cycle == 12'(UPDATE_STREAM - 1))) begin
        reads_enabled <= 1'b1;
      end

      if (abandoning || rejecting) begin
        running <= 1'b0;
        phase <= IDLE;
        reads_enabled <= 1'b0;
      end

      // Allow pair writes from the first sum on, which follows the undecided first read
      if (pass_begin) begin
        phase <= UPDATE;
        shadow_commit <= 1'b1;
        busy_window <= 1'b1;
        pass_active <= 1'b1;
      end

      // Swap so that the SRAM edge after the last update write reads the new table
      if (updating && (block_cycle == 12'(SWAP - 1))) begin
        table_select <= !table_select;
        phase <= REPLAY;
      end

      if (replaying && (block_cycle == 12'(BUSY_END - 1))) begin
        busy_window <= 1'b0;
      end

      if (replaying && (block_cycle == 12'(BLOCK_END - 1))) begin
        running <= 1'b0;
        phase <= IDLE;
        reads_enabled <= 1'b0;
        shadow_commit <= 1'b0;
        pass_active <= 1'b0;
      end
    end
  end

  // Report the block result
  always_ff @(posedge clk) begin
    if (reset) begin
      outcome <= 4'd0;
      tau <= '0;
      lag <= '0;
      peak <= '0;
      block_count <= '0;
      update_cycles <= '0;
    end else if (abandoning) begin
      outcome <= ABANDONED;
    end else if (rejecting) begin
      outcome <= align_outcome;
      tau <= align_tau;
      lag <= align_lag;
      peak <= align_peak_value;
    end else if (replaying && (block_cycle == 12'(BLOCK_END - 1))) begin
      outcome <= UPDATED;
      tau <= held_tau;
      lag <= held_lag;
      peak <= held_peak;
      block_count <= block_count + 16'd1;
      update_cycles <= UPDATE_CYCLES;
    end
  end

  // Cover the edge before the first update read, which align_done reaches only one cycle ahead.
  assign table_busy = busy_window || pass_begin;
  assign pass_running = pass_active || pass_begin;

  // Show a rejected lag from the align_done edge
  assign block_running = running && !rejecting;
  assign block_phase = rejecting ? IDLE : phase;
  assign block_outcome = rejecting ? align_outcome : outcome;
  assign delay_tau = rejecting ? align_tau : tau;
  assign delay_lag = rejecting ? align_lag : lag;
  assign peak_value = rejecting ? align_peak_value : peak;
  assign active_table = table_select;

  assign busy = start || running || start_seen || arm || abandon || stream_start;

endmodule
