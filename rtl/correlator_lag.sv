// Correlator lag accumulator

module correlator_lag #(
  parameter int MULTIPLICAND_WIDTH = 15,
  parameter int MULTIPLIER_WIDTH = 15,
  parameter int STEPS = 508
) (
  input  logic                                 clk,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                                 clear,
  input  logic                                 active,
  input  logic                                 product_mode,
  output logic [39:0]                          sum,
  output logic [39:0]                          carry
);

  localparam int WIDTH = 40;
  localparam int DIGITS = 8;
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Weight added by the inverted sign bits of one set of partial products
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value + (WIDTH'(1) << (PARTIAL_WIDTH - 1 + 2 * digit));
    end
    return value;
  endfunction

  // Start values that pay back the sign offsets of one product or of STEPS products
  // STEPS must equal the number of updates with active high after a clear, or
  // the resolved sum is off by a multiple of the offset.
  localparam logic [WIDTH-1:0] PRODUCT_START = WIDTH'(0) - sign_offset();
  localparam logic [WIDTH-1:0] ACCUMULATE_START = WIDTH'(0) - WIDTH'(STEPS) * sign_offset();

  logic [2*DIGITS-1:0]      multiplier_bits;
  logic [PARTIAL_WIDTH-1:0] single_multiple;
  logic [PARTIAL_WIDTH-1:0] double_multiple;
  logic [WIDTH-1:0]         rows [0:8];
  logic [WIDTH-1:0]         level1 [0:5];
  logic [WIDTH-1:0]         level2 [0:3];
  logic [WIDTH-1:0]         level3 [0:2];
  logic [WIDTH-1:0]         product_sum;
  logic [WIDTH-1:0]         product_carry;
  logic [WIDTH-1:0]         previous_sum;
  logic [WIDTH-1:0]         previous_carry;
  logic [WIDTH-1:0]         merged_sum;
  logic [WIDTH-1:0]         merged_carry;
  logic [WIDTH-1:0]         sum_next;
  logic [WIDTH-1:0]         carry_next;

  assign multiplier_bits = (2*DIGITS)'(multiplier);
  assign single_multiple = PARTIAL_WIDTH'(multiplicand);
  assign double_multiple = {multiplicand, 1'b0};

  // Select radix-4 Booth partial products
  // Each partial product keeps its sign bit inverted, which makes the row
  // non-negative and adds a fixed weight that the start value pays back. With
  // active low and a zero multiplier every row is zero, so the accumulator
  // only resolves its carries.
  always_comb begin
    rows[8] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic low;
      logic middle;
      logic high;
      logic select_single;
      logic select_double;
      logic [PARTIAL_WIDTH-1:0] partial;
      low = (digit == 0) ? 1'b0 : multiplier_bits[2*digit-1];
      middle = multiplier_bits[2*digit];
      high = multiplier_bits[2*digit+1];
      select_single = low ^ middle;
      select_double = (high && !middle && !low) || (!high && middle && low);
      partial = ({PARTIAL_WIDTH{select_single}} & single_multiple) | ({PARTIAL_WIDTH{select_double}} & double_multiple);
      partial = partial ^ {PARTIAL_WIDTH{high}};
      partial[PARTIAL_WIDTH-1] = partial[PARTIAL_WIDTH-1] ^ active;
      rows[digit] = WIDTH'(partial) << (2 * digit);
      rows[8][2*digit] = high;
    end
  end

  // Reduce the nine product rows to two with full adders
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
    end

    for (int group = 0; group < 2; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2]) | (level1[3*group+1] & level1[3*group+2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    product_sum = level3[0] ^ level3[1] ^ level3[2];
    product_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  // Add the product to the carry-save accumulator, or to nothing for a single product
  assign previous_sum = product_mode ? PRODUCT_START : sum;
  assign previous_carry = product_mode ? '0 : carry;

  assign merged_sum = product_sum ^ product_carry ^ previous_sum;
  assign merged_carry = ((product_sum & product_carry) | (product_sum & previous_sum) | (product_carry & previous_sum)) << 1;
  assign sum_next = merged_sum ^ merged_carry ^ previous_carry;
  assign carry_next = ((merged_sum & merged_carry) | (merged_sum & previous_carry) | (merged_carry & previous_carry)) << 1;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= ACCUMULATE_START;
      carry <= '0;
    end else begin
      sum <= sum_next;
      carry <= carry_next;
    end
  end

endmodule
