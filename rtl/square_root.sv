// Pipelined square root

module square_root (
  input  logic        clk,
  input  logic [27:0] radicand,
  output logic [5:0]  upper_root,
  output logic [13:0] root
);

  logic [1:0]  root2;
  logic [2:0]  remainder2;
  logic [3:0]  root4;
  logic [4:0]  remainder4;
  logic [4:0]  root5;
  logic [5:0]  remainder5;
  logic [4:0]  stage4_root;
  logic [5:0]  stage4_remainder;
  logic [17:0] stage4_radicand;

  logic [6:0]  root7;
  logic [7:0]  remainder7;
  logic [7:0]  root8;
  logic [8:0]  remainder8;
  logic [7:0]  stage5_root;
  logic [8:0]  stage5_remainder;
  logic [11:0] stage5_radicand;

  logic [9:0]  root10;
  logic [10:0] remainder10;
  logic [10:0] root11;
  logic [11:0] remainder11;
  logic [10:0] stage6_root;
  logic [11:0] stage6_remainder;
  logic [5:0]  stage6_radicand;

  logic [11:0] root12;
  logic [12:0] remainder12;
  logic [13:0] root14;

  // Stage 4: look up root bits 13 and 12
  // Each later stage resolves three bits with one radix-4 digit and one
  // radix-2 step, which fits the cycle where three radix-2 steps do not.
  always_comb begin
    if (radicand[27:24] >= 4'd9) begin
      root2 = 2'd3;
    end else if (radicand[27:24] >= 4'd4) begin
      root2 = 2'd2;
    end else if (radicand[27:24] >= 4'd1) begin
      root2 = 2'd1;
    end else begin
      root2 = 2'd0;
    end
  end

  assign remainder2 = 3'(radicand[27:24] - 4'(root2 * root2));

  // Stage 4: resolve root bits 11 to 9
  square_root_digit #(.BITS(2)) u_digit4 (
    .remainder      (remainder2),
    .root           (root2),
    .radicand_bits  (radicand[23:20]),
    .remainder_next (remainder4),
    .root_next      (root4)
  );

  square_root_step #(.BITS(4)) u_step5 (
    .remainder      (remainder4),
    .root           (root4),
    .radicand_pair  (radicand[19:18]),
    .remainder_next (remainder5),
    .root_next      (root5)
  );

  always_ff @(posedge clk) begin
    stage4_root <= root5;
    stage4_remainder <= remainder5;
    stage4_radicand <= radicand[17:0];
  end

  // Stage 5: resolve root bits 8 to 6
  square_root_digit #(.BITS(5)) u_digit7 (
    .remainder      (stage4_remainder),
    .root           (stage4_root),
    .radicand_bits  (stage4_radicand[17:14]),
    .remainder_next (remainder7),
    .root_next      (root7)
  );

  square_root_step #(.BITS(7)) u_step8 (
    .remainder      (remainder7),
    .root           (root7),
    .radicand_pair  (stage4_radicand[13:12]),
    .remainder_next (remainder8),
    .root_next      (root8)
  );

  always_ff @(posedge clk) begin
    stage5_root <= root8;
    stage5_remainder <= remainder8;
    stage5_radicand <= stage4_radicand[11:0];
  end

  // Stage 6: resolve root bits 5 to 3
  square_root_digit #(.BITS(8)) u_digit10 (
    .remainder      (stage5_remainder),
    .root           (stage5_root),
    .radicand_bits  (stage5_radicand[11:8]),
    .remainder_next (remainder10),
    .root_next      (root10)
  );

  square_root_step #(.BITS(10)) u_step11 (
    .remainder      (remainder10),
    .root           (root10),
    .radicand_pair  (stage5_radicand[7:6]),
    .remainder_next (remainder11),
    .root_next      (root11)
  );

  always_ff @(posedge clk) begin
    stage6_root <= root11;
    stage6_remainder <= remainder11;
    stage6_radicand <= stage5_radicand[5:0];
  end

  // Stage 7: resolve root bits 2 to 0
  square_root_step #(.BITS(11)) u_step12 (
    .remainder      (stage6_remainder),
    .root           (stage6_root),
    .radicand_pair  (stage6_radicand[5:4]),
    .remainder_next (remainder12),
    .root_next      (root12)
  );

  square_root_digit #(.BITS(12)) u_digit14 (
    .remainder      (remainder12),
    .root           (root12),
    .radicand_bits  (stage6_radicand[3:0]),
    .remainder_next (),
    .root_next      (root14)
  );

  always_ff @(posedge clk) begin
    root <= root14;
  end

  // Expose root bits 13 to 8 a stage ahead of the full root
  assign upper_root = stage6_root[10:5];

endmodule
