// Loop delay alignment

module align #(
  parameter int CORR_LAGS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        capture_done,
  input  logic        abandon,
  input  logic [31:0] peak_threshold,
  input  logic [7:0]  frac_step,
  input  logic [15:0] fb_scale,
  output logic        forward_read_enable,
  output logic [8:0]  forward_read_index,
  input  logic [63:0] forward_read_data,
  output logic        feedback_read_enable,
  output logic [7:0]  feedback_read_word,
  input  logic [63:0] feedback_read_data,
  input  logic        stream_start,
  output logic        align_done,
  output logic        align_accept,
  output logic [7:0]  lag,
  output logic [15:0] tau,
  output logic [31:0] peak_value,
  output logic [3:0]  outcome,
  output logic        stream_valid,
  output logic [15:0] stream_x_i,
  output logic [15:0] stream_x_q,
  output logic [13:0] stream_xa,
  output logic [7:0]  stream_ys,
  output logic [15:0] stream_yh_i,
  output logic [15:0] stream_yh_q
);

  localparam int LAGS = CORR_LAGS;
  localparam int SAMPLES = 509 - CORR_LAGS;
  localparam int CORRELATION_TOKENS = 508;
  localparam int TOKEN_START = LAGS;
  localparam int CLEAR_CYCLE = LAGS + 5;
  localparam int LAST_ACTIVE = LAGS + 513;
  localparam int SEARCH_START = 2 * LAGS + 554;
  localparam int LAST_PASS_CYCLE = 1534;
  localparam int SUB_BLOCK = 32;
  localparam int LAST_SUB_BLOCK = SAMPLES - SUB_BLOCK * ((SAMPLES - 1) / SUB_BLOCK);
  localparam int DRAIN_CYCLES = 15;
  localparam int STREAM_WAIT = 24;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] CORRELATE = 4'd1;
  localparam logic [3:0] SEARCH = 4'd2;
  localparam logic [3:0] DECIDE = 4'd3;
  localparam logic [3:0] PREPARE = 4'd4;
  localparam logic [3:0] BLOCK_SETUP = 4'd5;
  localparam logic [3:0] BLOCK_ISSUE = 4'd6;
  localparam logic [3:0] BLOCK_DRAIN = 4'd7;
  localparam logic [3:0] TAU_STEP = 4'd8;
  localparam logic [3:0] TAU_CLAMP = 4'd9;
  localparam logic [3:0] HOLD = 4'd10;

  logic               align_clock;
  logic               align_clock_enable;
  logic               stop;

  logic [3:0]         phase;
  logic [10:0]        pass_cycle;
  logic [8:0]         token_count;
  logic [5:0]         token_last;
  logic [3:0]         drain_count;
  logic               final_block;
  logic [8:0]         block_start;
  logic [8:0]         next_feedback;
  logic [8:0]         next_forward;

  logic               stream_pending;
  logic [4:0]         stream_wait;
  logic               stream_setup;
  logic               streaming;
  logic               stream_pace;
  logic               stream_mode;

  logic               issue;
  logic               issue_sample;
  logic               issue_first;
  logic               issue_difference;
  logic [14:0]        token_sample;
  logic [7:0]         token_first;
  logic [4:0]         token_difference;
  logic [1:0]         token_half;
  logic               feedback_arriving;
  logic               forward_arriving;
  logic               forward_tap;
  logic               forward_tap_first;
  logic [8:0]         forward_index;

  logic [1:0][13:0]   feedback_sample;
  logic [53:0]        forward_word;
  logic [13:0]        forward_previous;
  logic [13:0]        magnitude;
  logic [13:0]        magnitude_previous;
  logic signed [14:0] feedback_difference;
  logic signed [14:0] forward_difference;

  logic               correlator_clear;
  logic               correlator_active;
  logic               farrow_mode;
  logic [7:0][17:0]   farrow_multiplicand;
  logic [7:0][15:0]   farrow_multiplier;
  logic [7:0][31:0]   farrow_sum;
  logic [7:0][31:0]   farrow_carry;
  logic signed [39:0] search_value;
  logic               search_enable;
  logic               decide;

  logic [1:0][15:0]   interpolated;
  logic               gradient_positive;
  logic               gradient_negative;

  logic signed [6:0]  sign_sum;
  logic signed [15:0] tau_moved;
  logic signed [15:0] tau_low;
  logic signed [15:0] tau_high;
  logic signed [9:0]  block_feedback_start;
  logic signed [9:0]  stream_feedback_start;
  logic [8:0]         block_remaining;

  // Gate the alignment logic between passes and streams
  assign align_clock_enable = reset || capture_done || stream_start || (phase != IDLE) || align_done || stream_pending || streaming || (token_sample != '0) || stream_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (align_clock_enable),
    .scan_en   (scan_en),
    .clk_gated (align_clock)
  );

  assign stop = reset || abandon;

  // Sequence the pass
  always_ff @(posedge align_clock) begin
    if (stop) begin
      phase <= IDLE;
    end else if ((phase != IDLE) && (pass_cycle == 11'(LAST_PASS_CYCLE))) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (capture_done) begin
            phase <= CORRELATE;
          end
        end
        CORRELATE: begin
          if (pass_cycle == 11'(SEARCH_START - 1)) begin
            phase <= SEARCH;
          end
        end
        SEARCH: begin
          if (token_count == 9'(LAGS)) begin
            phase <= DECIDE;
          end
        end
        DECIDE: begin
          phase <= PREPARE;
        end
        PREPARE: begin
          // Track the fraction only for an accepted lag; a rejected one reports 256*D
          phase <= align_accept ? BLOCK_SETUP : HOLD;
        end
        BLOCK_SETUP: begin
          phase <= BLOCK_ISSUE;
        end
        BLOCK_ISSUE: begin
          if (token_count == 9'(token_last)) begin
            phase <= BLOCK_DRAIN;
          end
        end
        BLOCK_DRAIN: begin
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            phase <= TAU_STEP;
          end
        end
        TAU_STEP: begin
          phase <= TAU_CLAMP;
        end
        TAU_CLAMP: begin
          phase <= final_block ? HOLD : BLOCK_SETUP;
        end
        HOLD: begin
          // Wait for the end of the pass at edge E + 1536
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Count the pass in cycles, so that the result leaves at edge E + 1536
  always_ff @(posedge align_clock) begin
    if (phase == IDLE) begin
      pass_cycle <= '0;
    end else begin
      pass_cycle <= pass_cycle + 11'd1;
    end
  end

  always_ff @(posedge align_clock) begin
    if (stop) begin
      align_done <= 1'b0;
    end else begin
      align_done <= (phase != IDLE) && (pass_cycle == 11'(LAST_PASS_CYCLE));
    end
  end

  // Set up a stream 25 cycles after its request
  // The priming tokens of a stream go out on consecutive cycles, so a replay
  // stream requested 2N + 4 cycles after the update stream never meets its
  // last tokens.
  assign stream_setup = stream_pending && (stream_wait == 5'd0);

  always_ff @(posedge align_clock) begin
    if (stop) begin
      stream_pending <= 1'b0;
      streaming <= 1'b0;
      stream_pace <= 1'b0;
      stream_mode <= 1'b0;
    end else begin
      if (stream_start) begin
        stream_pending <= 1'b1;
      end else if (stream_setup) begin
        stream_pending <= 1'b0;
      end
      if (stream_setup) begin
        streaming <= 1'b1;
      end else if (streaming && issue && (token_count == 9'(SAMPLES + 2))) begin
        streaming <= 1'b0;
      end
      stream_pace <= streaming && issue && (token_count >= 9'd3);
      if (stream_setup) begin
        stream_mode <= 1'b1;
      end else if (capture_done) begin
        stream_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge align_clock) begin
    if (stream_start) begin
      stream_wait <= 5'(STREAM_WAIT);
    end else if (stream_wait != 5'd0) begin
      stream_wait <= stream_wait - 5'd1;
    end
  end

  // Issue one feedback read per token
  // A correlation token reads y(m) and, two cycles later, x(m-2). A Farrow
  // token reads the newest tap y(m+2); its forward read follows at the stage
  // where the sample meets yh.
  always_comb begin
    issue = 1'b0;
    issue_sample = 1'b0;
    issue_first = 1'b0;
    issue_difference = 1'b0;
    if (phase == CORRELATE) begin
      issue = (pass_cycle >= 11'(TOKEN_START)) && (token_count < 9'(CORRELATION_TOKENS));
      issue_sample = token_count < 9'(SAMPLES);
      issue_first = token_count == 9'd0;
      issue_difference = token_count != 9'd0;
    end else if (phase == BLOCK_ISSUE) begin
      issue = 1'b1;
      issue_sample = token_count >= 9'd3;
      issue_first = token_count == 9'd3;
    end else if (streaming) begin
      issue = !stream_pace;
      issue_sample = token_count >= 9'd3;
      issue_first = token_count == 9'd3;
    end
  end

  always_ff @(posedge align_clock) begin
    if (stop) begin
      feedback_read_enable <= 1'b0;
      token_sample <= '0;
      token_first <= '0;
      token_difference <= '0;
      feedback_arriving <= 1'b0;
    end else begin
      feedback_read_enable <= issue;
      token_sample <= {token_sample[13:0], issue && issue_sample};
      token_first <= {token_first[6:0], issue && issue_first};
      token_difference <= {token_difference[3:0], issue && issue_difference};
      feedback_arriving <= feedback_read_enable;
    end
  end

  always_ff @(posedge align_clock) begin
    feedback_read_word <= next_feedback[8:1];
    token_half <= {token_half[0], next_feedback[0]};
  end

  // Advance the token counters
  assign block_remaining = 9'(SAMPLES) - block_start;
  assign block_feedback_start = 10'(block_start) + 10'(signed'(tau[15:8])) + 10'sd1;
  assign stream_feedback_start = 10'(signed'(tau[15:8])) + 10'sd1;

  always_ff @(posedge align_clock) begin
    if (stream_setup) begin
      token_count <= '0;
      next_feedback <= 9'(stream_feedback_start);
    end else if ((phase == IDLE) && capture_done) begin
      token_count <= '0;
      next_feedback <= 9'd2;
    end else if ((phase == CORRELATE) && (pass_cycle == 11'(SEARCH_START - 1))) begin
      token_count <= '0;
    end else if (phase == SEARCH) begin
      token_count <= token_count + 9'd1;
    end else if (phase == BLOCK_SETUP) begin
      token_count <= '0;
      next_feedback <= 9'(block_feedback_start);
    end else if (issue) begin
      token_count <= token_count + 9'd1;
      next_feedback <= next_feedback + 9'd1;
    end
  end

  always_ff @(posedge align_clock) begin
    if (phase == IDLE) begin
      block_start <= '0;
    end else if (phase == TAU_CLAMP) begin
      block_start <= block_start + 9'(SUB_BLOCK);
    end
  end

  // Size each sub-block of 32 samples, the last one shorter
  always_ff @(posedge align_clock) begin
    if (phase == BLOCK_SETUP) begin
      final_block <= block_remaining <= 9'(SUB_BLOCK);
    end
  end

  assign token_last = final_block ? 6'(LAST_SUB_BLOCK + 2) : 6'(SUB_BLOCK + 2);

  always_ff @(posedge align_clock) begin
    if (phase == BLOCK_DRAIN) begin
      drain_count <= drain_count + 4'd1;
    end else begin
      drain_count <= '0;
    end
  end

  // Issue forward reads so that x(m-2) meets y(m), or x(n) meets yh(n)
  always_comb begin
    if (phase == CORRELATE) begin
      forward_tap = token_sample[1];
      forward_tap_first = token_first[1];
    end else begin
      forward_tap = token_sample[7];
      forward_tap_first = token_first[7];
    end
  end

  assign forward_index = forward_tap_first ? (stream_mode ? 9'd0 : block_start) : next_forward;

  always_ff @(posedge align_clock) begin
    if (stop) begin
      forward_read_enable <= 1'b0;
      forward_arriving <= 1'b0;
    end else begin
      forward_read_enable <= forward_tap;
      forward_arriving <= forward_read_enable;
    end
  end

  always_ff @(posedge align_clock) begin
    if (forward_tap) begin
      forward_read_index <= forward_index;
      next_forward <= forward_index + 9'd1;
    end
  end

  // Register the read data
  always_ff @(posedge align_clock) begin
    if (feedback_arriving) begin
      feedback_sample <= token_half[1] ? feedback_read_data[55:28] : feedback_read_data[27:0];
    end
  end

  always_ff @(posedge align_clock) begin
    if (forward_arriving) begin
      forward_word <= forward_read_data[53:0];
      forward_previous <= forward_word[45:32];
    end
  end

  // Form dy(m) and dx(m-2) for the correlator, zero outside the sums
  feedback_magnitude u_feedback_magnitude (
    .clk       (align_clock),
    .sample_i  (feedback_sample[0]),
    .sample_q  (feedback_sample[1]),
    .magnitude (magnitude)
  );

  always_ff @(posedge align_clock) begin
    magnitude_previous <= magnitude;
  end

  assign feedback_difference = token_difference[4] ? 15'(magnitude) - 15'(magnitude_previous) : 15'd0;
  assign forward_difference = (token_difference[4] && token_sample[4]) ? 15'(forward_word[45:32]) - 15'(forward_previous) : 15'd0;

  // Clear the lags before dy(3) reaches them and resolve the carries after dy(509)
  // Lag k acts k cycles after lag 0, so the last lag is resolved 40 cycles
  // after LAST_ACTIVE + LAGS. Outside the flush and the search active stays
  // high, as the Farrow products need it.
  always_ff @(posedge align_clock) begin
    if (stop) begin
      correlator_clear <= 1'b0;
      correlator_active <= 1'b0;
      farrow_mode <= 1'b1;
    end else begin
      correlator_clear <= (phase == CORRELATE) && (pass_cycle == 11'(CLEAR_CYCLE - 1));
      if (phase == CORRELATE) begin
        correlator_active <= pass_cycle < 11'(LAST_ACTIVE);
      end else begin
        correlator_active <= (phase != SEARCH) && (phase != DECIDE);
      end
      if ((phase == IDLE) && capture_done) begin
        farrow_mode <= 1'b0;
      end else if (phase == DECIDE) begin
        farrow_mode <= 1'b1;
      end
    end
  end

  assign search_enable = (phase == SEARCH) && (token_count < 9'(LAGS));
  assign decide = phase == DECIDE;

  correlator #(
    .LAGS  (LAGS),
    .STEPS (LAST_ACTIVE - CLEAR_CYCLE)
  ) u_correlator (
    .clk                 (align_clock),
    .feedback_difference (feedback_difference),
    .forward_difference  (forward_difference),
    .clear               (correlator_clear),
    .active              (correlator_active),
    .farrow_mode         (farrow_mode),
    .farrow_multiplicand (farrow_multiplicand),
    .farrow_multiplier   (farrow_multiplier),
    .farrow_sum          (farrow_sum),
    .farrow_carry        (farrow_carry),
    .search_index        (token_count[4:0]),
    .search_value        (search_value)
  );

  peak_search #(
    .LAGS (LAGS)
  ) u_peak_search (
    .clk            (align_clock),
    .reset          (reset),
    .search_enable  (search_enable),
    .search_index   (token_count[4:0]),
    .search_value   (search_value),
    .decide         (decide),
    .peak_threshold (peak_threshold),
    .lag            (lag),
    .peak_value     (peak_value),
    .accept         (align_accept),
    .outcome        (outcome)
  );

  // Interpolate the feedback at tau
  farrow_interpolator u_farrow_interpolator (
    .clk               (align_clock),
    .feedback_load     (feedback_arriving),
    .feedback_sample   (feedback_sample),
    .fraction          (tau[7:0]),
    .fb_scale          (fb_scale),
    .forward_sample    (forward_word[31:0]),
    .multiplicand      (farrow_multiplicand),
    .multiplier        (farrow_multiplier),
    .product_sum       (farrow_sum),
    .product_carry     (farrow_carry),
    .interpolated      (interpolated),
    .gradient_positive (gradient_positive),
    .gradient_negative (gradient_negative)
  );

  // Count gradient signs over the sub-block
  always_ff @(posedge align_clock) begin
    if ((phase == PREPARE) || (phase == TAU_CLAMP)) begin
      sign_sum <= '0;
    end else if (token_sample[14] && !stream_mode) begin
      sign_sum <= sign_sum + 7'(gradient_positive) - 7'(gradient_negative);
    end
  end

  // Bound tau to 256*D - 255 .. 256*D + 255, whose low bytes are constant
  assign tau_low = signed'({lag - 8'd1, 8'h01});
  assign tau_high = {lag, 8'hFF};

  // Step tau against the sign sum

  always_ff @(posedge align_clock) begin
    if (phase == TAU_STEP) begin
      if (sign_sum > 7'sd0) begin
        tau_moved <= signed'(tau) - signed'({8'd0, frac_step});
      end else if (sign_sum < 7'sd0) begin
        tau_moved <= signed'(tau) + signed'({8'd0, frac_step});
      end else begin
        tau_moved <= tau;
      end
    end
  end

  // Start tau at 256*D and clamp it to 256*D - 255 .. 256*D + 255
  always_ff @(posedge align_clock) begin
    if (reset) begin
      tau <= '0;
    end else if (phase == PREPARE) begin
      tau <= {lag, 8'd0};
    end else if (phase == TAU_CLAMP) begin
      if (tau_moved < tau_low) begin
        tau <= tau_low;
      end else if (tau_moved > tau_high) begin
        tau <= tau_high;
      end else begin
        tau <= tau_moved;
      end
    end
  end

  // Present the stream at yh's stage
  always_ff @(posedge align_clock) begin
    if (stop) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= token_sample[9] && stream_mode;
    end
  end

  assign stream_x_i = forward_word[15:0];
  assign stream_x_q = forward_word[31:16];
  assign stream_xa = forward_word[45:32];
  assign stream_ys = forward_word[53:46];
  assign stream_yh_i = interpolated[0];
  assign stream_yh_q = interpolated[1];

endmodule
