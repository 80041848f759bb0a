// Correlator lag accumulator

module correlator_lag #(
  parameter int MULTIPLICAND_WIDTH = 15,
  parameter int MULTIPLIER_WIDTH = 15
) (
  input  logic                                 clk,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                                 first,
  input  logic                                 active,
  output logic [39:0]                          sum,
  output logic [39:0]                          carry
);

  localparam int WIDTH = 40;
  localparam int DIGITS = 8;
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Sum of the sign corrections of the eight partial products
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (PARTIAL_WIDTH - 1 + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic [2*DIGITS-1:0]      multiplier_bits;
  logic [PARTIAL_WIDTH-1:0] single_multiple;
  logic [PARTIAL_WIDTH-1:0] double_multiple;
  logic [WIDTH-1:0]         rows [0:11];
  logic [WIDTH-1:0]         level1 [0:7];
  logic [WIDTH-1:0]         level2 [0:5];
  logic [WIDTH-1:0]         level3 [0:3];
  logic [WIDTH-1:0]         level4 [0:2];
  logic [WIDTH-1:0]         sum_next;
  logic [WIDTH-1:0]         carry_next;

  assign multiplier_bits = (2*DIGITS)'(multiplier);
  assign single_multiple = PARTIAL_WIDTH'(multiplicand);
  assign double_multiple = {multiplicand, 1'b0};

  // Select radix-4 Booth partial products
  // The partial product's sign bit is inverted and the inversions are paid
  // back by one constant row. With active low and a zero multiplier every row
  // is zero, so the accumulator only resolves its carries.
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
    rows[9] = active ? SIGN_CORRECTION : '0;
    rows[10] = first ? '0 : sum;
    rows[11] = first ? '0 : carry;
  end

  // Reduce twelve rows to two with full adders
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
    end

    for (int group = 0; group < 2; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2]) | (level1[3*group+1] & level1[3*group+2])) << 1;
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int group = 0; group < 2; group++) begin
      level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = ((level2[3*group] & level2[3*group+1]) | (level2[3*group] & level2[3*group+2]) | (level2[3*group+1] & level2[3*group+2])) << 1;
    end

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];

    sum_next = level4[0] ^ level4[1] ^ level4[2];
    carry_next = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

  // Keep the accumulator in carry-save form
  always_ff @(posedge clk) begin
    sum <= sum_next;
    carry <= carry_next;
  end

endmodule
