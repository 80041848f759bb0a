// Update error and gradient

module gradient (
  input  logic               clk,
  input  logic               reset,
  input  logic               stream_valid,
  input  logic signed [15:0] stream_x_i,
  input  logic signed [15:0] stream_x_q,
  input  logic [13:0]        stream_xa,
  input  logic [7:0]         stream_ys,
  input  logic signed [15:0] stream_yh_i,
  input  logic signed [15:0] stream_yh_q,
  input  logic [4:0]         step_shift,
  output logic               d_valid,
  output logic signed [17:0] d_i,
  output logic signed [17:0] d_q,
  output logic [13:0]        d_xa,
  output logic [7:0]         d_ys,
  output logic               busy
);

  localparam logic signed [32:0] STEP_MAX = 33'sd131071;
  localparam logic signed [32:0] STEP_MIN = -33'sd131072;

  logic [4:0]         valid;
  logic [3:0][13:0]   xa;
  logic [3:0][7:0]    ys;

  logic signed [15:0] x_i_0;
  logic signed [15:0] x_q_0;
  logic signed [15:0] yh_i_0;
  logic signed [15:0] yh_q_0;

  logic signed [15:0] x_i_1;
  logic signed [15:0] x_q_1;
  logic signed [16:0] e_i_1;
  logic signed [16:0] e_q_1;

  logic signed [7:0]  x_i_high;
  logic signed [8:0]  x_i_low;
  logic signed [7:0]  x_q_high;
  logic signed [8:0]  x_q_low;

  logic signed [24:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qi_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] iq_high;
  logic signed [24:0] iq_low;

  logic signed [32:0] g_i;
  logic signed [32:0] g_q;

  logic signed [32:0] shifted_i;
  logic signed [32:0] shifted_q;

  // Register the stream
  always_ff @(posedge clk) begin
    x_i_0 <= stream_x_i;
    x_q_0 <= stream_x_q;
    yh_i_0 <= stream_yh_i;
    yh_q_0 <= stream_yh_q;
    xa[0] <= stream_xa;
    ys[0] <= stream_ys;
  end

  // Track valid samples
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], stream_valid};
    end
  end

  // Carry the cell coordinates
  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= 3; stage++) begin
      xa[stage] <= xa[stage-1];
      ys[stage] <= ys[stage-1];
    end
  end

  // Form the error
  always_ff @(posedge clk) begin
    e_i_1 <= 17'(x_i_0) - 17'(yh_i_0);
    e_q_1 <= 17'(x_q_0) - 17'(yh_q_0);
    x_i_1 <= x_i_0;
    x_q_1 <= x_q_0;
  end

  // Split each sample into a signed high byte and an unsigned low byte
  assign x_i_high = x_i_1[15:8];
  assign x_i_low = {1'b0, x_i_1[7:0]};
  assign x_q_high = x_q_1[15:8];
  assign x_q_low = {1'b0, x_q_1[7:0]};

  // Multiply by byte halves
  always_ff @(posedge clk) begin
    ii_high <= e_i_1 * x_i_high;
    ii_low <= e_i_1 * x_i_low;
    qq_high <= e_q_1 * x_q_high;
    qq_low <= e_q_1 * x_q_low;
    qi_high <= e_q_1 * x_i_high;
    qi_low <= e_q_1 * x_i_low;
    iq_high <= e_i_1 * x_q_high;
    iq_low <= e_i_1 * x_q_low;
  end

  // Sum the halves into the gradient
  always_ff @(posedge clk) begin
    g_i <= ((33'(ii_high) + 33'(qq_high)) <<< 8) + 33'(ii_low) + 33'(qq_low);
    g_q <= ((33'(qi_high) - 33'(iq_high)) <<< 8) + 33'(qi_low) - 33'(iq_low);
  end

  // Shift by STEP_SHIFT and clamp to 18 bits
  assign shifted_i = g_i >>> step_shift;
  assign shifted_q = g_q >>> step_shift;

  always_ff @(posedge clk) begin
    if (shifted_i > STEP_MAX) begin
      d_i <= 18'sd131071;
    end else if (shifted_i < STEP_MIN) begin
      d_i <= -18'sd131072;
    end else begin
      d_i <= 18'(shifted_i);
    end
    if (shifted_q > STEP_MAX) begin
      d_q <= 18'sd131071;
    end else if (shifted_q < STEP_MIN) begin
      d_q <= -18'sd131072;
    end else begin
      d_q <= 18'(shifted_q);
    end
    d_xa <= xa[3];
    d_ys <= ys[3];
  end

  assign d_valid = valid[4];
  assign busy = |valid;

endmodule
