// Forward and feedback capture

module capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        stage10_sample,
  input  logic [15:0] stage10_x_i,
  input  logic [15:0] stage10_x_q,
  input  logic [13:0] stage10_xa,
  input  logic [7:0]  stage10_ys,
  input  logic [27:0] fb_tdata,
  input  logic        fb_tvalid,
  input  logic        arm,
  input  logic        abandon,
  input  logic [7:0]  coarse_delay_snapshot,
  input  logic        forward_read_enable,
  input  logic [8:0]  forward_read_index,
  output logic [63:0] forward_read_data,
  input  logic        feedback_read_enable,
  input  logic [7:0]  feedback_read_word,
  output logic [63:0] feedback_read_data,
  output logic        capture_running,
  output logic        capture_done
);

  logic        fb_valid;
  logic [27:0] fb_data;

  logic        capture_clock;
  logic        capture_clock_enable;

  logic        armed;
  logic        running;
  logic [8:0]  forward_index;
  logic        forward_active;
  logic [7:0]  feedback_wait;
  logic        feedback_active;
  logic [8:0]  feedback_index;
  logic [27:0] feedback_even;
  logic        forward_read_odd;

  logic [7:0]  feedback_lead;
  logic        step;
  logic        gap;
  logic        finish;
  logic        forward_write;
  logic        feedback_write;

  logic        even_enable;
  logic        odd_enable;
  logic [7:0]  forward_address;
  logic [63:0] forward_word;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;
  logic        feedback_enable;
  logic [7:0]  feedback_address;
  logic [63:0] feedback_word;

  // Register the feedback port
  always_ff @(posedge clk) begin
    if (reset) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= fb_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    fb_data <= fb_tdata;
  end

  // Gate the capture logic while no capture or read runs
  assign capture_clock_enable = reset || arm || armed || forward_read_enable;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (capture_clock_enable),
    .scan_en   (scan_en),
    .clk_gated (capture_clock)
  );

  // Lead of the feedback block, from the coarse delay raised to at least 2
  assign feedback_lead = (coarse_delay_snapshot < 8'd2) ? 8'd0 : coarse_delay_snapshot - 8'd2;

  // Check this edge's slots against the running block
  assign step = armed && (running || stage10_sample);
  assign gap = step && ((forward_active && !stage10_sample) || (feedback_active && !fb_valid));
  assign finish = step && !gap && feedback_active && (feedback_index == 9'd511);

  assign capture_done = finish;
  assign capture_running = armed;

  // Track the block and restart it on any gap
  always_ff @(posedge capture_clock) begin
    if (reset || abandon) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      running <= 1'b0;
    end else if (finish) begin
      armed <= 1'b0;
      running <= 1'b0;
    end else begin
      running <= step && !gap;
    end
  end

  always_ff @(posedge capture_clock) begin
    if (step && !gap) begin
      forward_index <= forward_index + 9'd1;
      forward_active <= forward_active && (forward_index != 9'd511);
      if (feedback_active) begin
        feedback_index <= feedback_index + 9'd1;
      end else begin
        feedback_wait <= feedback_wait - 8'd1;
        feedback_active <= feedback_wait == 8'd1;
      end
    end else begin
      forward_index <= '0;
      forward_active <= 1'b1;
      feedback_wait <= feedback_lead;
      feedback_active <= feedback_lead == 8'd0;
      feedback_index <= '0;
    end
  end

  // Hold each even feedback sample for its word
  always_ff @(posedge capture_clock) begin
    if (step && feedback_active && !feedback_index[0]) begin
      feedback_even <= fb_data;
    end
  end

  always_ff @(posedge capture_clock) begin
    if (forward_read_enable) begin
      forward_read_odd <= forward_read_index[0];
    end
  end

  // Write forward samples, or read them for the alignment unit
  assign forward_write = step && forward_active && stage10_sample;
  assign even_enable = forward_write ? !forward_index[0] : forward_read_enable && !forward_read_index[0];
  assign odd_enable = forward_write ? forward_index[0] : forward_read_enable && forward_read_index[0];
  assign forward_address = forward_write ? forward_index[8:1] : forward_read_index[8:1];
  assign forward_word = {10'd0, stage10_ys, stage10_xa, stage10_x_q, stage10_x_i};

  sram_256x64 u_forward_even (
    .clock        (clk),
    .chip_enable  (even_enable),
    .write_enable (forward_write),
    .address      (forward_address),
    .write_data   (forward_word),
    .read_data    (even_read_data)
  );

  sram_256x64 u_forward_odd (
    .clock        (clk),
    .chip_enable  (odd_enable),
    .write_enable (forward_write),
    .address      (forward_address),
    .write_data   (forward_word),
    .read_data    (odd_read_data)
  );

  assign forward_read_data = forward_read_odd ? odd_read_data : even_read_data;

  // Write feedback pairs, or read them for the alignment unit
  assign feedback_write = step && feedback_active && fb_valid && feedback_index[0];
  assign feedback_enable = feedback_write || feedback_read_enable;
  assign feedback_address = feedback_write ? feedback_index[8:1] : feedback_read_word;
  assign feedback_word = {8'd0, fb_data, feedback_even};

  sram_256x64 u_feedback (
    .clock        (clk),
    .chip_enable  (feedback_enable),
    .write_enable (feedback_write),
    .address      (feedback_address),
    .write_data   (feedback_word),
    .read_data    (feedback_read_data)
  );

endmodule
