// Amplitude-difference correlator

module correlator #(
  parameter int LAGS = 16
) (
  input  logic                clk,
  input  logic signed [14:0]  feedback_difference,
  input  logic signed [14:0]  forward_difference,
  input  logic                first,
  input  logic                active,
  input  logic                farrow_mode,
  input  logic [7:0][17:0]    farrow_multiplicand,
  input  logic [7:0][15:0]    farrow_multiplier,
  output logic [7:0][31:0]    farrow_sum,
  output logic [7:0][31:0]    farrow_carry,
  input  logic [4:0]          search_index,
  output logic signed [39:0]  search_value
);

  logic signed [14:0] broadcast;
  logic signed [14:0] delay_line [0:LAGS-1];
  logic [39:0]        lag_sum [0:LAGS-1];
  logic [39:0]        lag_carry [0:LAGS-1];

  // Broadcast dy(m) and shift dx so that lag k sees dx(m-2-k)
  always_ff @(posedge clk) begin
    broadcast <= feedback_difference;
    delay_line[0] <= forward_difference;
    for (int lag = 1; lag < LAGS; lag++) begin
      delay_line[lag] <= delay_line[lag-1];
    end
  end

  // Lags 0 to 7 double as the Farrow multipliers once the lag is known
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    if (lag < 8) begin : g_shared
      logic signed [17:0] multiplicand;
      logic signed [15:0] multiplier;

      assign multiplicand = farrow_mode ? farrow_multiplicand[lag] : 18'(broadcast);
      assign multiplier = farrow_mode ? farrow_multiplier[lag] : 16'(delay_line[lag]);

      correlator_lag #(
        .MULTIPLICAND_WIDTH (18),
        .MULTIPLIER_WIDTH   (16)
      ) u_lag (
        .clk          (clk),
        .multiplicand (multiplicand),
        .multiplier   (multiplier),
        .first        (first || farrow_mode),
        .active       (active || farrow_mode),
        .sum          (lag_sum[lag]),
        .carry        (lag_carry[lag])
      );

      assign farrow_sum[lag] = lag_sum[lag][31:0];
      assign farrow_carry[lag] = lag_carry[lag][31:0];
    end else begin : g_own
      correlator_lag #(
        .MULTIPLICAND_WIDTH (15),
        .MULTIPLIER_WIDTH   (15)
      ) u_lag (
        .clk          (clk),
        .multiplicand (broadcast),
        .multiplier   (delay_line[lag]),
        .first        (first),
        .active       (active),
        .sum          (lag_sum[lag]),
        .carry        (lag_carry[lag])
      );
    end
  end

  // Read one resolved accumulator for the peak search
  assign search_value = lag_sum[search_index[$clog2(LAGS)-1:0]];

endmodule
