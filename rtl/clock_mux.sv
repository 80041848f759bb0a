// Glitch-free clock mux

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic request_a_next;
  logic request_b_next;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;

  // Request a source only while it is selected and the other one is off.
  // Hold select until the new source is enabled, because a reversal earlier
  // can leave both sources enabled for a cycle.
  assign request_a_next = !select && !enable_b;
  assign request_b_next = select && !enable_a;

  // Synchronize each request on the falling edge of its own source
  always_ff @(negedge clk_a) begin
    request_a <= request_a_next;
    enable_a <= request_a;
  end

  always_ff @(negedge clk_b) begin
    request_b <= request_b_next;
    enable_b <= request_b;
  end

  // Combine the enabled sources
  AO22x2_ASAP7_75t_SL u_output (
    .A1 (clk_a),
    .A2 (enable_a),
    .B1 (clk_b),
    .B2 (enable_b),
    .Y  (clk_out)
  );

endmodule
