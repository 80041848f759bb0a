// Amplitude and supply code

module amplitude (
  input  logic               clk,
  input  logic               reset,
  input  logic [31:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tready,
  input  logic [511:0]       shape_table,
  output logic               stage0_valid,
  output logic               stage0_user,
  output logic               stage0_last,
  output logic [31:0]        stage0_data,
  output logic               stage9_sample,
  output logic signed [15:0] stage9_x_i,
  output logic signed [15:0] stage9_x_q,
  output logic [13:0]        stage9_xa,
  output logic [7:0]         stage9_code,
  output logic               pipeline_busy
);

  logic [9:1]         sample_valid;
  logic signed [15:0] x_i [1:9];
  logic signed [15:0] x_q [1:9];

  logic [31:0]        stage0_square_data;
  logic signed [7:0]  i_high;
  logic [7:0]         i_low;
  logic signed [7:0]  q_high;
  logic [7:0]         q_low;
  logic [14:0]        stage1_i_high_square;
  logic signed [15:0] stage1_i_cross;
  logic [15:0]        stage1_i_low_square;
  logic [14:0]        stage1_q_high_square;
  logic signed [15:0] stage1_q_cross;
  logic [15:0]        stage1_q_low_square;

  logic [31:0]        row_i;
  logic [31:0]        row_q;
  logic [31:0]        row_i_cross;
  logic [31:0]        row_q_cross;
  logic [31:0]        first_sum;
  logic [31:0]        first_carry;
  logic [31:0]        second_sum;
  logic [31:0]        second_carry;
  logic [31:0]        power;
  logic [31:3]        stage2_power;

  logic [27:0]        scaled_power;
  logic [27:0]        stage3_radicand;

  logic [13:0]        stage7_xa;

  logic [5:0]         amplitude_cell;
  logic [4:0]         even_index;
  logic [4:0]         odd_index;
  logic [31:0]        stage7_even_select;
  logic [31:0]        stage7_odd_select;
  logic               stage7_cell_odd;
  logic [7:0]         even_entry;
  logic [7:0]         odd_entry;
  logic [7:0]         entry_low;
  logic [7:0]         entry_high;
  logic [7:0]         stage8_entry_low;
  logic signed [8:0]  stage8_entry_step;
  logic [13:0]        stage8_xa;

  logic signed [15:0] step_product;
  logic [15:0]        code_sum;

  // Register the input port
  always_ff @(posedge clk) begin
    if (reset) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    stage0_user <= s_axis_tuser;
    stage0_last <= s_axis_tlast;
    stage0_data <= s_axis_tdata;
  end

  // Copy the data for the squares
  // The copy keeps the multiplier load off the decoder path. The keep
  // attribute stops synthesis from merging it back into stage0_data.
  (* keep *)
  always_ff @(posedge clk) begin
    stage0_square_data <= s_axis_tdata;
  end

  // Track sample slots through stages 1 to 9
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[8:1], stage0_valid & ~stage0_user};
    end
  end

  always_ff @(posedge clk) begin
    x_i[1] <= stage0_data[15:0];
    x_q[1] <= stage0_data[31:16];
    for (int k = 2; k <= 9; k++) begin
      x_i[k] <= x_i[k-1];
      x_q[k] <= x_q[k-1];
    end
  end

  // Stage 1: square the byte halves of I and Q
  assign i_high = stage0_square_data[15:8];
  assign i_low = stage0_square_data[7:0];
  assign q_high = stage0_square_data[31:24];
  assign q_low = stage0_square_data[23:16];

  always_ff @(posedge clk) begin
    stage1_i_high_square <= 15'(i_high * i_high);
    stage1_i_cross <= 16'(i_high * $signed({1'b0, i_low}));
    stage1_i_low_square <= i_low * i_low;
    stage1_q_high_square <= 15'(q_high * q_high);
    stage1_q_cross <= 16'(q_high * $signed({1'b0, q_low}));
    stage1_q_low_square <= q_low * q_low;
  end

  // Stage 2: reduce the four square rows to two
  assign row_i = {1'b0, stage1_i_high_square, stage1_i_low_square};
  assign row_q = {1'b0, stage1_q_high_square, stage1_q_low_square};
  assign row_i_cross = 32'(stage1_i_cross) << 9;
  assign row_q_cross = 32'(stage1_q_cross) << 9;
  assign first_sum = row_i ^ row_q ^ row_i_cross;
  assign first_carry = ((row_i & row_q) | (row_i & row_i_cross) | (row_q & row_i_cross)) << 1;
  assign second_sum = first_sum ^ first_carry ^ row_q_cross;
  assign second_carry = ((first_sum & first_carry) | (first_sum & row_q_cross) | (first_carry & row_q_cross)) << 1;

  // Add the two rows
  prefix_adder #(.WIDTH(32)) u_power_adder (
    .a         (second_sum),
    .b         (second_carry),
    .carry_in  (1'b0),
    .sum       (power),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    stage2_power <= power[31:3];
  end

  // Stage 3: scale the power to the amplitude grid
  // Both shifted powers are taken modulo 2^28, which holds the difference.
  prefix_adder #(.WIDTH(28)) u_scale_adder (
    .a         (stage2_power[30:3]),
    .b         (~{4'd0, stage2_power[31:8]}),
    .carry_in  (1'b1),
    .sum       (scaled_power),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    stage3_radicand <= scaled_power;
  end

  // Stages 4 to 7: take the square root
  square_root u_square_root (
    .clk          (clk),
    .radicand     (stage3_radicand),
    .upper_root   (amplitude_cell),
    .root         (stage7_xa)
  );

  // Stage 7: decode the shaping entries of the amplitude cell
  // The cell is xa[13:8], which the square root settles in stage 6. The
  // one-hot selects keep the entry fetch off the wide select fanout, while
  // the entries themselves are still read at the stage 8 edge.
  assign odd_index = amplitude_cell[5:1];
  assign even_index = amplitude_cell[5:1] + {4'd0, amplitude_cell[0]};

  always_ff @(posedge clk) begin
    stage7_even_select <= 32'd1 << even_index;
    stage7_odd_select <= 32'd1 << odd_index;
    stage7_cell_odd <= amplitude_cell[0];
  end

  // Stage 8: fetch the two shaping entries around the amplitude
  for (genvar b = 0; b < 8; b++) begin : g_entry_bit
    logic [31:0] even_column;
    logic [31:0] odd_column;

    for (genvar j = 0; j < 32; j++) begin : g_entry
      assign even_column[j] = shape_table[16*j + b];
      assign odd_column[j] = shape_table[16*j + 8 + b];
    end

    assign even_entry[b] = |(even_column & stage7_even_select);
    assign odd_entry[b] = |(odd_column & stage7_odd_select);
  end

  assign entry_low = stage7_cell_odd ? odd_entry : even_entry;
  assign entry_high = stage7_cell_odd ? even_entry : odd_entry;

  always_ff @(posedge clk) begin
    stage8_entry_low <= entry_low;
    stage8_entry_step <= $signed({1'b0, entry_high}) - $signed({1'b0, entry_low});
    stage8_xa <= stage7_xa;
  end

  // Stage 9: interpolate the supply code
  // The sum lies in 0 to 65535 because the code stays between its two
  // entries, so 16-bit arithmetic is exact.
  assign step_product = 16'(stage8_entry_step * $signed({1'b0, stage8_xa[7:0]}));
  assign code_sum = {stage8_entry_low, 8'h80} + step_product;

  always_ff @(posedge clk) begin
    stage9_code <= code_sum[15:8];
    stage9_xa <= stage8_xa;
  end

  // Drive the stage 9 outputs
  assign stage9_sample = sample_valid[9];
  assign stage9_x_i = x_i[9];
  assign stage9_x_q = x_q[9];

  assign pipeline_busy = (stage0_valid & ~stage0_user) | (|sample_valid);

endmodule
