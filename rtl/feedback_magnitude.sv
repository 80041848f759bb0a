// Feedback magnitude estimate

module feedback_magnitude (
  input  logic              clk,
  input  logic signed [13:0] sample_i,
  input  logic signed [13:0] sample_q,
  output logic [13:0]        magnitude
);

  logic [13:0] absolute_i;
  logic [13:0] absolute_q;
  logic [13:0] i_larger_sum;
  logic [13:0] q_larger_sum;

  // Take absolute values
  always_ff @(posedge clk) begin
    absolute_i <= sample_i[13] ? 14'(-sample_i) : 14'(sample_i);
    absolute_q <= sample_q[13] ? 14'(-sample_q) : 14'(sample_q);
  end

  // Add half the smaller to the larger
  assign i_larger_sum = absolute_i + (absolute_q >> 1);
  assign q_larger_sum = absolute_q + (absolute_i >> 1);

  always_ff @(posedge clk) begin
    magnitude <= (absolute_i >= absolute_q) ? i_larger_sum : q_larger_sum;
  end

endmodule
