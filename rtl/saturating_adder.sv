// Saturating 16-bit adder

module saturating_adder (
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  output logic [15:0] sum
);

  logic [15:0] group_generate [5];
  logic [15:0] group_propagate [5];
  logic [16:0] carry;
  logic [15:0] raw_sum;
  logic        overflow;

  // Form bit generate and propagate
  assign group_generate[0] = augend & addend;
  assign group_propagate[0] = augend ^ addend;

  // Merge groups in a Sklansky tree
  for (genvar level = 1; level <= 4; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar position = 0; position < 16; position++) begin : g_position
      if (((position / SPAN) % 2) == 1) begin : g_merge
        localparam int LOWER = ((position / SPAN) * SPAN) - 1;
        assign group_generate[level][position] = group_generate[level-1][position] | (group_propagate[level-1][position] & group_generate[level-1][LOWER]);
        assign group_propagate[level][position] = group_propagate[level-1][position] & group_propagate[level-1][LOWER];
      end else begin : g_pass
        assign group_generate[level][position] = group_generate[level-1][position];
        assign group_propagate[level][position] = group_propagate[level-1][position];
      end
    end
  end

  // Add and clamp
  assign carry = {group_generate[4], 1'b0};
  assign raw_sum = group_propagate[0] ^ carry[15:0];
  assign overflow = carry[15] ^ carry[16];

  // Take the clamp direction from the addend, because an overflow needs both signs equal.
  assign sum = overflow ? {addend[15], {15{!addend[15]}}} : raw_sum;

endmodule
