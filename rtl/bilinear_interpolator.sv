// Bilinear gain interpolation

module bilinear_interpolator (
  input  logic               clk,
  input  logic [3:0][12:0]   weight,
  input  logic [3:0][31:0]   bank_data,
  output logic [1:0][15:0]   gain_i,
  output logic [1:0][15:0]   gain_q
);

  logic [3:0][12:0]   stage12_weight_high;
  logic [3:0][12:0]   stage12_weight_middle;
  logic [3:0][12:0]   stage12_weight_low;
  logic signed [17:0] stage13_i_high [0:3];
  logic [17:0]        stage13_i_middle [0:3];
  logic [16:0]        stage13_i_low [0:3];
  logic signed [17:0] stage13_q_high [0:3];
  logic [17:0]        stage13_q_middle [0:3];
  logic [16:0]        stage13_q_low [0:3];
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  // Stage 12: copy the weights once per cell slice
  // One copy would drive nearly a hundred partial product gates at the start
  // of stage 13. The keep attributes stop synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    stage12_weight_high <= weight;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage12_weight_middle <= weight;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage12_weight_low <= weight;
  end

  // Stage 13: weigh bits 15:11, 10:5 and 4:0 of each bank's cell
  for (genvar k = 0; k < 4; k++) begin : g_bank
    always_ff @(posedge clk) begin
      stage13_i_high[k] <= $signed({1'b0, stage12_weight_high[k]}) * $signed(bank_data[k][15:11]);
      stage13_i_middle[k] <= stage12_weight_middle[k] * bank_data[k][10:5];
      stage13_i_low[k] <= stage12_weight_low[k] * bank_data[k][4:0];
      stage13_q_high[k] <= $signed({1'b0, stage12_weight_high[k]}) * $signed(bank_data[k][31:27]);
      stage13_q_middle[k] <= stage12_weight_middle[k] * bank_data[k][26:21];
      stage13_q_low[k] <= stage12_weight_low[k] * bank_data[k][20:16];
    end
  end

  // Stage 14: sum the four corners and round
  always_comb begin
    sum_i = 29'sd2048;
    sum_q = 29'sd2048;
    for (int k = 0; k < 4; k++) begin
      sum_i = sum_i + (29'(stage13_i_high[k]) <<< 11) + (29'($signed({1'b0, stage13_i_middle[k]})) <<< 5) + 29'($signed({1'b0, stage13_i_low[k]}));
      sum_q = sum_q + (29'(stage13_q_high[k]) <<< 11) + (29'($signed({1'b0, stage13_q_middle[k]})) <<< 5) + 29'($signed({1'b0, stage13_q_low[k]}));
    end
  end

  // Register one copy of the gain for each product that uses it
  // The keep attribute stops synthesis from merging the copies.
  for (genvar c = 0; c < 2; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      gain_i[c] <= sum_i[27:12];
      gain_q[c] <= sum_q[27:12];
    end
  end

endmodule
