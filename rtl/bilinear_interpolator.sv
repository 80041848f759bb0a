// Bilinear gain interpolation

module bilinear_interpolator (
  input  logic               clk,
  input  logic [3:0][12:0]   weight,
  input  logic [3:0][31:0]   bank_data,
  output logic signed [15:0] gain_i,
  output logic signed [15:0] gain_q
);

  (* keep *) logic [3:0][12:0] stage12_weight_i_high;
  (* keep *) logic [3:0][12:0] stage12_weight_i_low;
  (* keep *) logic [3:0][12:0] stage12_weight_q_high;
  (* keep *) logic [3:0][12:0] stage12_weight_q_low;
  logic signed [19:0] stage13_i_high [0:3];
  logic [19:0]        stage13_i_low [0:3];
  logic signed [19:0] stage13_q_high [0:3];
  logic [19:0]        stage13_q_low [0:3];
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  // Stage 12: copy the weights once per product
  // One copy would drive over a hundred partial product gates at the start
  // of stage 13. The keep attributes stop synthesis from merging the copies.
  always_ff @(posedge clk) begin
    stage12_weight_i_high <= weight;
    stage12_weight_i_low <= weight;
    stage12_weight_q_high <= weight;
    stage12_weight_q_low <= weight;
  end

  // Stage 13: weigh the byte halves of each bank
  for (genvar k = 0; k < 4; k++) begin : g_bank
    always_ff @(posedge clk) begin
      stage13_i_high[k] <= $signed({1'b0, stage12_weight_i_high[k]}) * $signed(bank_data[k][15:8]);
      stage13_i_low[k] <= stage12_weight_i_low[k] * bank_data[k][7:0];
      stage13_q_high[k] <= $signed({1'b0, stage12_weight_q_high[k]}) * $signed(bank_data[k][31:24]);
      stage13_q_low[k] <= stage12_weight_q_low[k] * bank_data[k][23:16];
    end
  end

  // Stage 14: sum the four corners and round
  always_comb begin
    sum_i = 29'sd2048;
    sum_q = 29'sd2048;
    for (int k = 0; k < 4; k++) begin
      sum_i = sum_i + (29'(stage13_i_high[k]) <<< 8) + 29'($signed({1'b0, stage13_i_low[k]}));
      sum_q = sum_q + (29'(stage13_q_high[k]) <<< 8) + 29'($signed({1'b0, stage13_q_low[k]}));
    end
  end

  always_ff @(posedge clk) begin
    gain_i <= sum_i[27:12];
    gain_q <= sum_q[27:12];
  end

endmodule
