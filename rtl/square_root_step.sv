// Restoring square root step

module square_root_step #(
  parameter int BITS = 1
) (
  input  logic [BITS:0]   remainder,
  input  logic [BITS-1:0] root,
  input  logic [1:0]      radicand_pair,
  output logic [BITS+1:0] remainder_next,
  output logic [BITS:0]   root_next
);

  logic [BITS+2:0] partial;
  logic [BITS+2:0] trial;
  logic [BITS+2:0] difference;
  logic            fits;

  // Bring down the next radicand pair
  assign partial = {remainder, radicand_pair};
  assign trial = {1'b0, root, 2'b01};

  // Subtract the trial divisor where it fits
  prefix_adder #(.WIDTH(BITS+3)) u_subtract (
    .a         (partial),
    .b         (~trial),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (fits)
  );

  // Keep the difference only where the divisor fits
  assign remainder_next = fits ? difference[BITS+1:0] : partial[BITS+1:0];
  assign root_next = {root, fits};

endmodule
