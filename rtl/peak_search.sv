// Correlation peak search

module peak_search #(
  parameter int LAGS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               search_enable,
  input  logic [4:0]         search_index,
  input  logic signed [39:0] search_value,
  input  logic               decide,
  input  logic [31:0]        peak_threshold,
  output logic [7:0]         lag,
  output logic [31:0]        peak_value,
  output logic               accept,
  output logic [3:0]         outcome
);

  logic               candidate_valid;
  logic               candidate_first;
  logic [4:0]         candidate_index;
  logic signed [39:0] candidate;
  logic signed [39:0] best;
  logic [4:0]         best_index;
  logic               candidate_greater;
  logic               inside_window;
  logic               above_threshold;

  // Register each lag's value as it is selected
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= search_enable;
    end
  end

  always_ff @(posedge clk) begin
    candidate_first <= search_index == 5'd0;
    candidate_index <= search_index;
    candidate <= search_value;
  end

  // Compare the halves apart to keep the carry chains short
  assign candidate_greater = (signed'(candidate[39:20]) > signed'(best[39:20])) || ((candidate[39:20] == best[39:20]) && (candidate[19:0] > best[19:0]));

  // Keep the first of equal maxima, so D is the smallest such lag
  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || candidate_greater)) begin
      best <= candidate;
      best_index <= candidate_index;
    end
  end

  // Accept the lag inside the window and above the threshold
  assign inside_window = (best_index != 5'd0) && (best_index != 5'(LAGS - 1));
  assign above_threshold = (signed'(best[39:24]) > signed'(peak_threshold[31:16])) || ((best[39:24] == peak_threshold[31:16]) && (best[23:8] >= peak_threshold[15:0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      lag <= '0;
      peak_value <= '0;
      accept <= 1'b0;
      outcome <= '0;
    end else if (decide) begin
      lag <= 8'(best_index);
      peak_value <= best[39:8];
      accept <= inside_window && above_threshold;
      if (!inside_window) begin
        outcome <= 4'd2;
      end else if (!above_threshold) begin
        outcome <= 4'd3;
      end else begin
        outcome <= 4'd1;
      end
    end
  end

endmodule
