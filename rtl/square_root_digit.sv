// Radix-4 square root digit

module square_root_digit #(
  parameter int BITS = 2
) (
  input  logic [BITS:0]   remainder,
  input  logic [BITS-1:0] root,
  input  logic [3:0]      radicand_bits,
  output logic [BITS+2:0] remainder_next,
  output logic [BITS+1:0] root_next
);

  localparam int WIDTH = BITS + 5;

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] trial_one;
  logic [WIDTH-1:0] trial_two;
  logic [WIDTH:0]   trial_three_high;
  logic [WIDTH:0]   trial_three_low;
  logic [WIDTH-1:0] difference_one;
  logic [WIDTH-1:0] difference_two;
  logic [WIDTH:0]   difference_three;
  logic [WIDTH:0]   three_sum;
  logic [WIDTH:0]   three_carry;
  logic             fits_one;
  logic             fits_two;
  logic             fits_three;

  // Bring down the next two radicand pairs
  assign partial = {remainder, radicand_bits};

  // Compare against 8q+1, 16q+4 and 24q+9 at once
  assign trial_one = WIDTH'({root, 3'b001});
  assign trial_two = WIDTH'({root, 4'b0100});
  assign trial_three_high = (WIDTH+1)'({root, 4'b1001});
  assign trial_three_low = (WIDTH+1)'({root, 3'b000});

  prefix_adder #(.WIDTH(WIDTH)) u_subtract_one (
    .a         (partial),
    .b         (~trial_one),
    .carry_in  (1'b1),
    .sum       (difference_one),
    .carry_out (fits_one)
  );

  prefix_adder #(.WIDTH(WIDTH)) u_subtract_two (
    .a         (partial),
    .b         (~trial_two),
    .carry_in  (1'b1),
    .sum       (difference_two),
    .carry_out (fits_two)
  );

  // Reduce the three-term difference to two rows before the carry tree
  assign three_sum = {1'b0, partial} ^ ~trial_three_high ^ ~trial_three_low;
  assign three_carry = ({1'b0, partial} & ~trial_three_high) | ({1'b0, partial} & ~trial_three_low) | (~trial_three_high & ~trial_three_low);

  prefix_adder #(.WIDTH(WIDTH+1)) u_subtract_three (
    .a         (three_sum),
    .b         ({three_carry[WIDTH-1:0], 1'b1}),
    .carry_in  (1'b1),
    .sum       (difference_three),
    .carry_out ()
  );

  assign fits_three = ~difference_three[WIDTH];

  // Take the largest digit that fits
  always_comb begin
    if (fits_three) begin
      remainder_next = difference_three[BITS+2:0];
      root_next = {root, 2'd3};
    end else if (fits_two) begin
      remainder_next = difference_two[BITS+2:0];
      root_next = {root, 2'd2};
    end else if (fits_one) begin
      remainder_next = difference_one[BITS+2:0];
      root_next = {root, 2'd1};
    end else begin
      remainder_next = partial[BITS+2:0];
      root_next = {root, 2'd0};
    end
  end

endmodule
