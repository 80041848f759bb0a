// Complex multiplier with rounding

module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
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
  assign left[0] = x_i;
  assign right[0] = gain_i;
  assign left[1] = x_q;
  assign right[1] = gain_q;
  assign left[2] = x_i;
  assign right[2] = gain_q;
  assign left[3] = x_q;
  assign right[3] = gain_i;

  // Stage 15: byte products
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
