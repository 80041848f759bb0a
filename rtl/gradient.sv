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
  output logic signed [17:0] d,
  output logic [7:0]         d_weight_a1,
  output logic [3:0]         d_weight_s,
  output logic [11:0]        d_weight_11,
  output logic [5:0]         d_cell_a,
  output logic [3:0]         d_cell_s,
  output logic               busy
);

  localparam logic signed [32:0] STEP_MAX = 33'sd131071;
  localparam logic signed [32:0] STEP_MIN = -33'sd131072;

  logic [7:0]         valid;
  logic [6:0][13:0]   xa;
  logic [6:0][7:0]    ys;

  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [15:0] yh_i;
  logic signed [15:0] yh_q;
  logic signed [16:0] e_i;
  logic signed [16:0] e_q;
  logic signed [16:0] e_i_negated;

  logic signed [16:0] e_first;
  logic signed [15:0] x_first;
  logic signed [16:0] e_second;
  logic signed [15:0] x_second;

  logic signed [20:0] first_part [4];
  logic signed [20:0] second_part [4];
  logic signed [21:0] nibble_sum [4];
  logic signed [25:0] byte_sum_low;
  logic signed [25:0] byte_sum_high;

  logic signed [32:0] g;
  logic signed [32:0] shifted;

  // Hold each stream sample for its I and Q cycles
  always_ff @(posedge clk) begin
    if (stream_valid) begin
      x_i <= stream_x_i;
      x_q <= stream_x_q;
      yh_i <= stream_yh_i;
      yh_q <= stream_yh_q;
      xa[0] <= stream_xa;
      ys[0] <= stream_ys;
    end
  end

  // Track valid samples, one bit per stage in its I cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:0], stream_valid};
    end
  end

  // Carry the cell coordinates
  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= 6; stage++) begin
      xa[stage] <= xa[stage-1];
      ys[stage] <= ys[stage-1];
    end
  end

  // Form the error
  assign e_i = 17'(x_i) - 17'(yh_i);
  assign e_q = 17'(x_q) - 17'(yh_q);
  assign e_i_negated = 17'(yh_i) - 17'(x_i);

  // Pick eI*xI + eQ*xQ in the I cycle and eQ*xI + (-eI)*xQ in the Q cycle
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      e_first <= e_i;
      e_second <= e_q;
    end else begin
      e_first <= e_q;
      e_second <= e_i_negated;
    end
    x_first <= x_i;
    x_second <= x_q;
  end

  // Multiply by nibbles, the top nibble signed and the others unsigned
  for (genvar k = 0; k < 3; k++) begin : g_low_nibble
    always_ff @(posedge clk) begin
      first_part[k] <= e_first * $signed({1'b0, x_first[4*k+3:4*k]});
      second_part[k] <= e_second * $signed({1'b0, x_second[4*k+3:4*k]});
    end
  end

  always_ff @(posedge clk) begin
    first_part[3] <= e_first * $signed(x_first[15:12]);
    second_part[3] <= e_second * $signed(x_second[15:12]);
  end

  // Add the two products nibble by nibble
  for (genvar k = 0; k < 4; k++) begin : g_nibble_sum
    always_ff @(posedge clk) begin
      nibble_sum[k] <= 22'(first_part[k]) + 22'(second_part[k]);
    end
  end

  // Join the nibbles into bytes, then the bytes into the gradient
  always_ff @(posedge clk) begin
    byte_sum_low <= 26'(nibble_sum[0]) + (26'(nibble_sum[1]) <<< 4);
    byte_sum_high <= 26'(nibble_sum[2]) + (26'(nibble_sum[3]) <<< 4);
  end

  always_ff @(posedge clk) begin
    g <= 33'(byte_sum_low) + (33'(byte_sum_high) <<< 8);
  end

  // Shift by STEP_SHIFT
  always_ff @(posedge clk) begin
    shifted <= g >>> step_shift;
  end

  // Clamp to 18 bits
  always_ff @(posedge clk) begin
    if (shifted > STEP_MAX) begin
      d <= 18'sd131071;
    end else if (shifted < STEP_MIN) begin
      d <= -18'sd131072;
    end else begin
      d <= 18'(shifted);
    end
  end

  // Split the coordinates into cells and weights
  always_ff @(posedge clk) begin
    d_weight_a1 <= xa[6][7:0];
    d_weight_s <= ys[6][3:0];
    d_weight_11 <= xa[6][7:0] * ys[6][3:0];
    d_cell_a <= xa[6][13:8];
    d_cell_s <= ys[6][7:4];
  end

  assign d_valid = valid[7];
  assign busy = |valid;

endmodule
