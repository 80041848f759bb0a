// Complex multiplier with rounding

module complex_multiplier (
  input  logic               clk,
  input  logic [1:0][15:0]   x_i,
  input  logic [1:0][15:0]   x_q,
  input  logic [1:0][15:0]   gain_i,
  input  logic [1:0][15:0]   gain_q,
  output logic signed [18:0] product_i,
  output logic signed [18:0] product_q
);

  logic signed [15:0] left [0:3];
  logic signed [15:0] right [0:3];
  logic signed [15:0] stage15_high_high [0:3];
  logic signed [15:0] stage15_high_low [0:3];
  logic signed [15:0] stage15_low_high [0:3];
  logic [15:0]        stage15_low_low [0:3];
  logic signed [32:0] partial [0:3];
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  // Pair the operands as xI*GI, xQ*GQ, xI*GQ and xQ*GI
  // Each operand arrives as two register copies, one per product.
  assign left[0] = x_i[0];
  assign right[0] = gain_i[0];
  assign left[1] = x_q[0];
  assign right[1] = gain_q[0];
  assign left[2] = x_i[1];
  assign right[2] = gain_q[1];
  assign left[3] = x_q[1];
  assign right[3] = gain_i[1];

  // Stage 15: multiply the byte halves
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      stage15_high_high[p] <= 16'($signed(left[p][15:8]) * $signed(right[p][15:8]));
      stage15_high_low[p] <= 16'($signed(left[p][15:8]) * $signed({1'b0, right[p][7:0]}));
      stage15_low_high[p] <= 16'($signed({1'b0, left[p][7:0]}) * $signed(right[p][15:8]));
      stage15_low_low[p] <= left[p][7:0] * right[p][7:0];
    end
  end

  // Stage 16: assemble the products and round to 14 fraction bits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partial[p] = (33'(stage15_high_high[p]) <<< 16)
                 + (33'(stage15_high_low[p]) <<< 8)
                 + (33'(stage15_low_high[p]) <<< 8)
                 + 33'($signed({1'b0, stage15_low_low[p]}));
    end
    sum_i = partial[0] - partial[1] + 33'sd8192;
    sum_q = partial[2] + partial[3] + 33'sd8192;
  end

  always_ff @(posedge clk) begin
    product_i <= sum_i[32:14];
    product_q <= sum_q[32:14];
  end

endmodule
