// Pipelined square root

module square_root (
  input  logic        clk,
  input  logic [27:0] radicand,
  output logic [5:0]  upper_root,
  output logic [13:0] root
);

  logic [1:0]   first_root;
  logic [2:0]   first_remainder;
  logic [3:0]   step3_remainder;
  logic [2:0]   step3_root;
  logic [4:0]   step4_remainder;
  logic [3:0]   step4_root;
  logic [5:0]   step5_remainder;
  logic [4:0]   step5_root;
  logic [5:0]   stage4_remainder;
  logic [4:0]   stage4_root;
  logic [17:0]  stage4_radicand;
  logic [6:0]   step6_remainder;
  logic [5:0]   step6_root;
  logic [7:0]   step7_remainder;
  logic [6:0]   step7_root;
  logic [8:0]   step8_remainder;
  logic [7:0]   step8_root;
  logic [8:0]   stage5_remainder;
  logic [7:0]   stage5_root;
  logic [11:0]  stage5_radicand;
  logic [9:0]   step9_remainder;
  logic [8:0]   step9_root;
  logic [10:0]  step10_remainder;
  logic [9:0]   step10_root;
  logic [11:0]  step11_remainder;
  logic [10:0]  step11_root;
  logic [11:0]  stage6_remainder;
  logic [10:0]  stage6_root;
  logic [5:0]   stage6_radicand;
  logic [12:0]  step12_remainder;
  logic [11:0]  step12_root;
  logic [13:0]  step13_remainder;
  logic [12:0]  step13_root;
  logic [13:0]  step14_root;

  // Stage 4: root bits 13 to 9, the first two from the top four radicand bits
  always_comb begin
    if (radicand[27:24] >= 4'd9) begin
      first_root = 2'd3;
    end else if (radicand[27:24] >= 4'd4) begin
      first_root = 2'd2;
    end else if (radicand[27:24] >= 4'd1) begin
      first_root = 2'd1;
    end else begin
      first_root = 2'd0;
    end
  end

  assign first_remainder = 3'(radicand[27:24] - 4'(first_root * first_root));

  square_root_step #(.BITS(2)) u_step3 (
    .remainder      (first_remainder),
    .root           (first_root),
    .radicand_pair  (radicand[23:22]),
    .remainder_next (step3_remainder),
    .root_next      (step3_root)
  );

  square_root_step #(.BITS(3)) u_step4 (
    .remainder      (step3_remainder),
    .root           (step3_root),
    .radicand_pair  (radicand[21:20]),
    .remainder_next (step4_remainder),
    .root_next      (step4_root)
  );

  square_root_step #(.BITS(4)) u_step5 (
    .remainder      (step4_remainder),
    .root           (step4_root),
    .radicand_pair  (radicand[19:18]),
    .remainder_next (step5_remainder),
    .root_next      (step5_root)
  );

  always_ff @(posedge clk) begin
    stage4_remainder <= step5_remainder;
    stage4_root <= step5_root;
    stage4_radicand <= radicand[17:0];
  end

  // Stage 5: root bits 8 to 6
  square_root_step #(.BITS(5)) u_step6 (
    .remainder      (stage4_remainder),
    .root           (stage4_root),
    .radicand_pair  (stage4_radicand[17:16]),
    .remainder_next (step6_remainder),
    .root_next      (step6_root)
  );

  square_root_step #(.BITS(6)) u_step7 (
    .remainder      (step6_remainder),
    .root           (step6_root),
    .radicand_pair  (stage4_radicand[15:14]),
    .remainder_next (step7_remainder),
    .root_next      (step7_root)
  );

  square_root_step #(.BITS(7)) u_step8 (
    .remainder      (step7_remainder),
    .root           (step7_root),
    .radicand_pair  (stage4_radicand[13:12]),
    .remainder_next (step8_remainder),
    .root_next      (step8_root)
  );

  always_ff @(posedge clk) begin
    stage5_remainder <= step8_remainder;
    stage5_root <= step8_root;
    stage5_radicand <= stage4_radicand[11:0];
  end

  // Stage 6: root bits 5 to 3
  square_root_step #(.BITS(8)) u_step9 (
    .remainder      (stage5_remainder),
    .root           (stage5_root),
    .radicand_pair  (stage5_radicand[11:10]),
    .remainder_next (step9_remainder),
    .root_next      (step9_root)
  );

  square_root_step #(.BITS(9)) u_step10 (
    .remainder      (step9_remainder),
    .root           (step9_root),
    .radicand_pair  (stage5_radicand[9:8]),
    .remainder_next (step10_remainder),
    .root_next      (step10_root)
  );

  square_root_step #(.BITS(10)) u_step11 (
    .remainder      (step10_remainder),
    .root           (step10_root),
    .radicand_pair  (stage5_radicand[7:6]),
    .remainder_next (step11_remainder),
    .root_next      (step11_root)
  );

  always_ff @(posedge clk) begin
    stage6_remainder <= step11_remainder;
    stage6_root <= step11_root;
    stage6_radicand <= stage5_radicand[5:0];
  end

  // Stage 7: root bits 2 to 0
  square_root_step #(.BITS(11)) u_step12 (
    .remainder      (stage6_remainder),
    .root           (stage6_root),
    .radicand_pair  (stage6_radicand[5:4]),
    .remainder_next (step12_remainder),
    .root_next      (step12_root)
  );

  square_root_step #(.BITS(12)) u_step13 (
    .remainder      (step12_remainder),
    .root           (step12_root),
    .radicand_pair  (stage6_radicand[3:2]),
    .remainder_next (step13_remainder),
    .root_next      (step13_root)
  );

  square_root_step #(.BITS(13)) u_step14 (
    .remainder      (step13_remainder),
    .root           (step13_root),
    .radicand_pair  (stage6_radicand[1:0]),
    .remainder_next (),
    .root_next      (step14_root)
  );

  always_ff @(posedge clk) begin
    root <= step14_root;
  end

  // Expose root bits 13 to 8 a stage ahead of the full root
  assign upper_root = stage6_root[10:5];

endmodule
