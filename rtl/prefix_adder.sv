// Kogge-Stone adder

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // The keep attributes hold the prefix tree through logic optimization,
  // which otherwise folds it back into a ripple chain of majority gates.
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // Merge the carry in at bit 0
  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // Combine groups at doubling spans
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end else begin : g_pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // Form the sum from the carries
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
