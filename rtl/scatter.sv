// Update scatter to four banks

module scatter (
  input  logic               clk,
  input  logic               reset,
  input  logic               d_valid,
  input  logic signed [17:0] d_i,
  input  logic signed [17:0] d_q,
  input  logic [13:0]        d_xa,
  input  logic [7:0]         d_ys,
  input  logic               reads_enabled,
  output logic               shadow_read,
  output logic [3:0][7:0]    shadow_address,
  output logic [3:0][31:0]   shadow_delta,
  output logic               busy
);

  logic               valid_5;
  logic [5:0]         cell_a_5;
  logic [3:0]         cell_s_5;
  logic [3:0]         weight_s_5;

  logic signed [25:0] da0_i;
  logic signed [25:0] da1_i;
  logic signed [25:0] da0_q;
  logic signed [25:0] da1_q;

  logic signed [25:0] da0_i_6;
  logic signed [25:0] da1_i_6;
  logic signed [25:0] da0_q_6;
  logic signed [25:0] da1_q_6;
  logic signed [29:0] c01_i;
  logic signed [29:0] c11_i;
  logic signed [29:0] c01_q;
  logic signed [29:0] c11_q;
  logic               parity_a_6;
  logic               parity_s_6;

  logic signed [9:0]  weight_a0;
  logic signed [8:0]  weight_a1;
  logic signed [4:0]  weight_s1;

  logic [3:0][15:0]   corner_i;
  logic [3:0][15:0]   corner_q;

  // Round a weighted step to a cell delta
  function automatic logic [15:0] round_delta(input logic signed [30:0] product);
    logic signed [30:0] rounded;
    rounded = (product + 31'sd2048) >>> 12;
    if (rounded > 31'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -31'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Split the amplitude weight
  assign weight_a1 = {1'b0, d_xa[7:0]};
  assign weight_a0 = 10'sd256 - 10'(weight_a1);

  // Multiply by the amplitude weights
  always_ff @(posedge clk) begin
    da0_i <= d_i * weight_a0;
    da1_i <= d_i * weight_a1;
    da0_q <= d_q * weight_a0;
    da1_q <= d_q * weight_a1;
    cell_a_5 <= d_xa[13:8];
    cell_s_5 <= d_ys[7:4];
    weight_s_5 <= d_ys[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
      shadow_read <= 1'b0;
    end else begin
      valid_5 <= d_valid;
      shadow_read <= valid_5 && reads_enabled;
    end
  end

  // Multiply by the supply weight
  assign weight_s1 = {1'b0, weight_s_5};

  always_ff @(posedge clk) begin
    c01_i <= da0_i * weight_s1;
    c11_i <= da1_i * weight_s1;
    c01_q <= da0_q * weight_s1;
    c11_q <= da1_q * weight_s1;
    da0_i_6 <= da0_i;
    da1_i_6 <= da1_i;
    da0_q_6 <= da0_q;
    da1_q_6 <= da1_q;
    parity_a_6 <= cell_a_5[0];
    parity_s_6 <= cell_s_5[0];
  end

  // Address the four banks
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic odd_amplitude;
      logic odd_supply;
      odd_amplitude = bank[1];
      odd_supply = bank[0];
      shadow_address[bank][7:3] <= cell_a_5[5:1] + 5'(cell_a_5[0] && !odd_amplitude);
      shadow_address[bank][2:0] <= cell_s_5[3:1] + 3'(cell_s_5[0] && !odd_supply);
    end
  end

  // Round the four corners, with the (16 - ws) terms taken as 16 times the step less the ws term
  assign corner_i[0] = round_delta((31'(da0_i_6) <<< 4) - 31'(c01_i));
  assign corner_i[1] = round_delta(31'(c01_i));
  assign corner_i[2] = round_delta((31'(da1_i_6) <<< 4) - 31'(c11_i));
  assign corner_i[3] = round_delta(31'(c11_i));
  assign corner_q[0] = round_delta((31'(da0_q_6) <<< 4) - 31'(c01_q));
  assign corner_q[1] = round_delta(31'(c01_q));
  assign corner_q[2] = round_delta((31'(da1_q_6) <<< 4) - 31'(c11_q));
  assign corner_q[3] = round_delta(31'(c11_q));

  // Send each bank the corner whose parities it holds
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] corner;
      corner = 2'(bank) ^ {parity_a_6, parity_s_6};
      shadow_delta[bank] <= {corner_q[corner], corner_i[corner]};
    end
  end

  assign busy = valid_5 || shadow_read;

endmodule
