// Update scatter to four banks

module scatter (
  input  logic               clk,
  input  logic               reset,
  input  logic               d_valid,
  input  logic signed [17:0] d,
  input  logic [7:0]         d_weight_a1,
  input  logic [3:0]         d_weight_s,
  input  logic [11:0]        d_weight_11,
  input  logic [5:0]         d_cell_a,
  input  logic [3:0]         d_cell_s,
  input  logic               reads_enabled,
  output logic               shadow_read,
  output logic [3:0][7:0]    shadow_address,
  output logic [3:0][31:0]   shadow_delta,
  output logic               busy
);

  logic               valid_6;
  logic               valid_7;
  logic               valid_8;
  logic               valid_9;
  logic [5:0]         cell_a_6;
  logic [3:0]         cell_s_6;
  logic [5:0]         cell_a_7;
  logic [3:0]         cell_s_7;
  logic [5:0]         cell_a_8;
  logic [3:0]         cell_s_8;

  logic signed [17:0] d_6;
  logic signed [21:0] m_low;
  logic signed [21:0] m_high;
  logic signed [21:0] n_6;
  logic signed [21:0] c_low;
  logic signed [21:0] c_middle;
  logic signed [21:0] c_high;

  logic signed [17:0] d_7;
  logic signed [25:0] m;
  logic signed [21:0] n_7;
  logic signed [29:0] c11;

  logic [3:0][18:0]   rounded;
  logic [3:0][15:0]   corner;

  // Clamp a rounded corner to 16 bits
  function automatic logic [15:0] clamp16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Track the I cycle of each sample
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      shadow_read <= 1'b0;
    end else begin
      valid_6 <= d_valid;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      shadow_read <= valid_8 && reads_enabled;
    end
  end

  // Multiply the step by nibbles of wa, ws and wa*ws
  always_ff @(posedge clk) begin
    m_low <= d * $signed({1'b0, d_weight_a1[3:0]});
    m_high <= d * $signed({1'b0, d_weight_a1[7:4]});
    n_6 <= d * $signed({1'b0, d_weight_s});
    c_low <= d * $signed({1'b0, d_weight_11[3:0]});
    c_middle <= d * $signed({1'b0, d_weight_11[7:4]});
    c_high <= d * $signed({1'b0, d_weight_11[11:8]});
    d_6 <= d;
    cell_a_6 <= d_cell_a;
    cell_s_6 <= d_cell_s;
  end

  // Join the nibble products
  always_ff @(posedge clk) begin
    m <= 26'(m_low) + (26'(m_high) <<< 4);
    c11 <= 30'(c_low) + (30'(c_middle) <<< 4) + (30'(c_high) <<< 8);
    n_7 <= n_6;
    d_7 <= d_6;
    cell_a_7 <= cell_a_6;
    cell_s_7 <= cell_s_6;
  end

  // Weight the corners from d*wa, d*ws and d*wa*ws, because (256 - wa) and (16 - ws) then need no multiplier
  always_ff @(posedge clk) begin
    rounded[0] <= 19'(((31'(d_7) <<< 12) - (31'(m) <<< 4) - (31'(n_7) <<< 8) + 31'(c11) + 31'sd2048) >>> 12);
    rounded[1] <= 19'(((31'(n_7) <<< 8) - 31'(c11) + 31'sd2048) >>> 12);
    rounded[2] <= 19'(((31'(m) <<< 4) - 31'(c11) + 31'sd2048) >>> 12);
    rounded[3] <= 19'((31'(c11) + 31'sd2048) >>> 12);
    cell_a_8 <= cell_a_7;
    cell_s_8 <= cell_s_7;
  end

  for (genvar k = 0; k < 4; k++) begin : g_corner
    assign corner[k] = clamp16(rounded[k]);
  end

  // Address the four banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    localparam logic ODD_AMPLITUDE = bank[1];
    localparam logic ODD_SUPPLY = bank[0];

    always_ff @(posedge clk) begin
      shadow_address[bank] <= {cell_a_8[5:1] + 5'(cell_a_8[0] && !ODD_AMPLITUDE), cell_s_8[3:1] + 3'(cell_s_8[0] && !ODD_SUPPLY)};
    end
  end

  // Send each bank the corner whose parities it holds, I first and Q one cycle later
  for (genvar bank = 0; bank < 4; bank++) begin : g_delta
    logic [1:0] select;

    assign select = 2'(bank) ^ {cell_a_8[0], cell_s_8[0]};

    always_ff @(posedge clk) begin
      if (valid_8) begin
        shadow_delta[bank][15:0] <= corner[select];
      end
      if (valid_9) begin
        shadow_delta[bank][31:16] <= corner[select];
      end
    end
  end

  assign busy = d_valid || valid_6 || valid_7 || valid_8 || valid_9;

endmodule
