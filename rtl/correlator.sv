// Amplitude-difference correlator

module correlator #(
  parameter int LAGS = 16,
  parameter int STEPS = 508
) (
  input  logic               clk,
  input  logic signed [14:0] feedback_difference,
  input  logic signed [14:0] forward_difference,
  input  logic               clear,
  input  logic               active,
  input  logic               farrow_mode,
  input  logic [7:0][17:0]   farrow_multiplicand,
  input  logic [7:0][15:0]   farrow_multiplier,
  output logic [7:0][31:0]   farrow_sum,
  output logic [7:0][31:0]   farrow_carry,
  input  logic [4:0]         search_index,
  output logic signed [39:0] search_value
);

  logic signed [17:0] multiplicand [0:LAGS-1];
  logic signed [15:0] multiplier [0:LAGS-1];
  logic signed [14:0] multiplier_between [0:LAGS-1];
  logic [LAGS-1:0]    lag_clear;
  logic [LAGS-1:0]    lag_active;
  logic [LAGS-1:0]    lag_product;
  logic [39:0]        lag_sum [0:LAGS-1];
  logic [39:0]        lag_carry [0:LAGS-1];

  // Pass the controls one lag per cycle
  // Lags 8 and up stay idle while lags 0 to 7 multiply for the Farrow stages.
  always_ff @(posedge clk) begin
    lag_clear <= {lag_clear[LAGS-2:0], clear};
    lag_product <= {lag_product[LAGS-2:0], farrow_mode};
    lag_active[0] <= active;
    for (int lag = 1; lag < LAGS; lag++) begin
      lag_active[lag] <= (lag == 8) ? (lag_active[7] && !lag_product[7]) : lag_active[lag-1];
    end
  end

  // Pass dy(m) one lag per cycle and dx two registers per lag
  // Lag k then sees dy(m) and dx(m-2-k) together, k cycles after lag 0, so
  // each register drives one lag only. Lags 0 to 7 load their Farrow
  // operands into the same registers.
  always_ff @(posedge clk) begin
    for (int lag = 0; lag < LAGS; lag++) begin
      logic signed [14:0] chain_multiplicand;
      logic signed [14:0] chain_multiplier;
      if (lag == 0) begin
        chain_multiplicand = feedback_difference;
        chain_multiplier = forward_difference;
      end else begin
        chain_multiplicand = multiplicand[lag-1][14:0];
        chain_multiplier = multiplier_between[lag];
      end
      if ((lag == 8) && lag_product[7]) begin
        chain_multiplicand = '0;
        chain_multiplier = '0;
      end
      if ((lag < 8) && lag_product[lag]) begin
        multiplicand[lag] <= farrow_multiplicand[lag];
        multiplier[lag] <= farrow_multiplier[lag];
      end else begin
        multiplicand[lag] <= 18'(chain_multiplicand);
        multiplier[lag] <= 16'(chain_multiplier);
      end
      if (lag > 0) begin
        multiplier_between[lag] <= multiplier[lag-1][14:0];
      end
    end
  end

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    if (lag < 8) begin : g_shared
      correlator_lag #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (16),
        .STEPS              (STEPS)
      ) u_lag (
        .clk          (clk),
        .multiplicand (multiplicand[lag]),
        .multiplier   (multiplier[lag]),
        .clear        (lag_clear[lag]),
        .active       (lag_active[lag]),
        .product_mode (lag_product[lag]),
        .sum          (lag_sum[lag]),
        .carry        (lag_carry[lag])
      );

      assign farrow_sum[lag] = lag_sum[lag][31:0];
      assign farrow_carry[lag] = lag_carry[lag][31:0];
    end else begin : g_own
      correlator_lag #(
        .MULTIPLICAND_WIDTH (15),
        .MULTIPLIER_WIDTH   (15),
        .STEPS              (STEPS)
      ) u_lag (
        .clk          (clk),
        .multiplicand (multiplicand[lag][14:0]),
        .multiplier   (multiplier[lag][14:0]),
        .clear        (lag_clear[lag]),
        .active       (lag_active[lag]),
        .product_mode (1'b0),
        .sum          (lag_sum[lag]),
        .carry        (lag_carry[lag])
      );
    end
  end

  // Read one resolved accumulator for the peak search
  assign search_value = lag_sum[search_index[$clog2(LAGS)-1:0]];

endmodule
