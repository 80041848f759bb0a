// Gain lookup and output

module gain (
  input  logic                clk,
  input  logic                reset,
  input  logic                rst_n,
  input  logic                stage9_sample,
  input  logic signed [15:0]  stage9_x_i,
  input  logic signed [15:0]  stage9_x_q,
  input  logic [13:0]         stage9_xa,
  input  logic [7:0]          stage9_code,
  input  logic [2:0]          et_offset,
  input  logic                table_access,
  input  logic                table_write,
  input  logic [9:0]          table_cell,
  input  logic [31:0]         table_write_data,
  input  logic [3:0][31:0]    bank_read_data,
  output logic [3:0]          bank_enable,
  output logic                bank_write,
  output logic [3:0][7:0]     bank_address,
  output logic [31:0]         bank_write_data,
  output logic                stage10_sample,
  output logic signed [15:0]  stage10_x_i,
  output logic signed [15:0]  stage10_x_q,
  output logic [13:0]         stage10_xa,
  output logic [7:0]          stage10_ys,
  output logic [31:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic [7:0]          et_code,
  output logic                et_valid,
  output logic                pipeline_busy
);

  logic [16:10]       sample_valid;
  logic signed [15:0] x_i [11:13];
  logic signed [15:0] x_q [11:13];
  logic [1:0][15:0]   stage14_x_i;
  logic [1:0][15:0]   stage14_x_q;
  logic [7:0]         code [10:16];

  logic [11:0]        supply_product;
  logic [7:0]         ys;
  logic [5:0]         amplitude_cell;
  logic [3:0]         supply_cell;
  logic [4:0]         amplitude_word [0:1];
  logic [2:0]         supply_word [0:1];
  logic [8:0]         amplitude_near;
  logic [4:0]         supply_near;
  logic [3:0]         cell_bank;
  logic [8:0]         stage10_amplitude_weight [0:1];
  logic [4:0]         stage10_supply_weight [0:1];

  logic [3:0][12:0]   stage11_weight;

  logic [1:0][15:0]   stage14_gain_i;
  logic [1:0][15:0]   stage14_gain_q;
  logic signed [18:0] stage16_product_i;
  logic signed [18:0] stage16_product_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  logic [7:0]         offset_valid;
  logic [7:0]         offset_code [0:7];

  // Track sample slots through stages 10 to 16
  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[15:10], stage9_sample};
    end
  end

  always_ff @(posedge clk) begin
    stage10_x_i <= stage9_x_i;
    stage10_x_q <= stage9_x_q;
    x_i[11] <= stage10_x_i;
    x_q[11] <= stage10_x_q;
    for (int k = 12; k <= 13; k++) begin
      x_i[k] <= x_i[k-1];
      x_q[k] <= x_q[k-1];
    end
  end

  // Register one copy of the sample for each product that uses it
  // The keep attribute stops synthesis from merging the copies.
  for (genvar c = 0; c < 2; c++) begin : g_sample_copy
    (* keep *)
    always_ff @(posedge clk) begin
      stage14_x_i[c] <= x_i[13];
      stage14_x_q[c] <= x_q[13];
    end
  end

  // Stage 10: find the supply coordinate and table cell
  assign supply_product = {stage9_code, 4'd0} - {4'd0, stage9_code};
  assign ys = supply_product[11:4];
  assign amplitude_cell = stage9_xa[13:8];
  assign supply_cell = ys[7:4];

  // Form the word of the corner that falls in each bank parity
  assign amplitude_word[0] = amplitude_cell[5:1] + {4'd0, amplitude_cell[0]};
  assign amplitude_word[1] = amplitude_cell[5:1];
  assign supply_word[0] = supply_cell[3:1] + {2'd0, supply_cell[0]};
  assign supply_word[1] = supply_cell[3:1];

  // Decode the bank of a configuration cell
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cell_bank[k] = table_access & ({table_cell[4], table_cell[0]} == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage10_sample <= 1'b0;
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      stage10_sample <= stage9_sample;
      bank_enable <= stage9_sample ? 4'b1111 : cell_bank;
      bank_write <= table_access & table_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stage9_sample) begin
        bank_address[k] <= {amplitude_word[k/2], supply_word[k%2]};
      end else begin
        bank_address[k] <= {table_cell[9:5], table_cell[3:1]};
      end
    end
    bank_write_data <= table_write_data;
    stage10_xa <= stage9_xa;
    stage10_ys <= ys;
  end

  // Weigh each bank by its distance from the sample
  assign amplitude_near = 9'd256 - {1'b0, stage9_xa[7:0]};
  assign supply_near = 5'd16 - {1'b0, ys[3:0]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (amplitude_cell[0] == 1'(k)) begin
        stage10_amplitude_weight[k] <= amplitude_near;
      end else begin
        stage10_amplitude_weight[k] <= {1'b0, stage9_xa[7:0]};
      end
      if (supply_cell[0] == 1'(k)) begin
        stage10_supply_weight[k] <= supply_near;
      end else begin
        stage10_supply_weight[k] <= {1'b0, ys[3:0]};
      end
    end
  end

  // Stage 11: form the corner weights out of 4096
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      stage11_weight[k] <= 13'(stage10_amplitude_weight[k/2] * stage10_supply_weight[k%2]);
    end
  end

  // Stages 12 to 14: interpolate the gain
  bilinear_interpolator u_bilinear_interpolator (
    .clk       (clk),
    .weight    (stage11_weight),
    .bank_data (bank_read_data),
    .gain_i    (stage14_gain_i),
    .gain_q    (stage14_gain_q)
  );

  // Stages 15 and 16: multiply the sample by the gain
  complex_multiplier u_complex_multiplier (
    .clk       (clk),
    .x_i       (stage14_x_i),
    .x_q       (stage14_x_q),
    .gain_i    (stage14_gain_i),
    .gain_q    (stage14_gain_q),
    .product_i (stage16_product_i),
    .product_q (stage16_product_q)
  );

  // Stage 17: saturate into the output port
  always_comb begin
    if (stage16_product_i > 19'sd32767) begin
      saturated_i = 16'sh7fff;
    end else if (stage16_product_i < -19'sd32768) begin
      saturated_i = 16'sh8000;
    end else begin
      saturated_i = stage16_product_i[15:0];
    end
    if (stage16_product_q > 19'sd32767) begin
      saturated_q = 16'sh7fff;
    end else if (stage16_product_q < -19'sd32768) begin
      saturated_q = 16'sh8000;
    end else begin
      saturated_q = stage16_product_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tdata <= '0;
    end else if (sample_valid[16]) begin
      m_axis_tdata <= {saturated_q, saturated_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= sample_valid[16];
    end
  end

  // Delay the supply code so that it leads its sample by et_offset
  always_ff @(posedge clk) begin
    code[10] <= stage9_code;
    for (int k = 11; k <= 16; k++) begin
      code[k] <= code[k-1];
    end
  end

  // Select the stage that is et_offset cycles ahead of stage 16
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      offset_valid[k] = sample_valid[16-k];
      offset_code[k] = code[16-k];
    end
    offset_valid[7] = stage9_sample;
    offset_code[7] = stage9_code;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      et_code <= '0;
    end else if (offset_valid[et_offset]) begin
      et_code <= offset_code[et_offset];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      et_valid <= 1'b0;
    end else begin
      et_valid <= offset_valid[et_offset];
    end
  end

  assign pipeline_busy = |sample_valid;

endmodule
