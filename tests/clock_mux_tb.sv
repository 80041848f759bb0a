// Clock mux bench

`timescale 1ps / 1fs

module clock_mux_tb;

  localparam realtime HALF_A = 452.11225;
  localparam realtime HALF_B = 678.1684;
  localparam realtime SHORTEST = HALF_A;
  localparam realtime SETTLE = 8000.0;
  localparam int SWITCHES = 60;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic select = 1'b0;
  logic [1:0] clk_out;
  bit running = 1'b1;
  bit checking = 1'b0;
  int errors = 0;
  int phases = 0;
  realtime offset = 0.0;

  // Run clk_b, late by +offset_ps
  initial begin
    if ($value$plusargs("offset_ps=%f", offset)) begin
      $display("clock_mux_tb: clk_b starts %0.1f ps late", offset);
    end
    #(offset);
    while (running) begin
      #(HALF_B);
      clk_b = !clk_b;
    end
  end

  // Run clk_a
  initial begin
    while (running) begin
      #(HALF_A);
      clk_a = !clk_a;
    end
  end

  // Start one mux on each source, with no reset
  for (genvar i = 0; i < 2; i++) begin : g_mux
    logic wanted;
    realtime last_edge = 0.0;

    assign wanted = (i == 0) ? select : !select;

    clock_mux dut (
      .clk_a   (clk_a),
      .clk_b   (clk_b),
      .select  (wanted),
      .clk_out (clk_out[i])
    );

    // Measure every high and low phase of the output
    always @(clk_out[i]) begin
      if (checking) begin
        phases++;
        if ($isunknown(clk_out[i])) begin
          $display("ERROR: mux %0d output unknown at %0.1f ps", i, $realtime);
          errors++;
        end else if ($realtime - last_edge < SHORTEST - 0.01) begin
          $display("ERROR: mux %0d phase of %0.1f ps ends at %0.1f ps", i, $realtime - last_edge, $realtime);
          errors++;
        end
      end
      last_edge = $realtime;
    end

    // Check that each enable moves only while its source is low
    always @(dut.enable_a) begin
      if (checking && clk_a !== 1'b0) begin
        $display("ERROR: mux %0d enable_a changes with clk_a high at %0.1f ps", i, $realtime);
        errors++;
      end
    end

    always @(dut.enable_b) begin
      if (checking && clk_b !== 1'b0) begin
        $display("ERROR: mux %0d enable_b changes with clk_b high at %0.1f ps", i, $realtime);
        errors++;
      end
    end

    // Check break-before-make
    always @(dut.enable_a or dut.enable_b) begin
      if (checking && dut.enable_a === 1'b1 && dut.enable_b === 1'b1) begin
        $display("ERROR: mux %0d enables both sources at %0.1f ps", i, $realtime);
        errors++;
      end
    end
  end

  // Compare each output with its selected source a few times
  task automatic check_follows(input int number);
    logic expected;
    for (int k = 0; k < 8; k++) begin
      #($urandom_range(97, 331));
      for (int i = 0; i < 2; i++) begin
        expected = ((i == 0) ? select : !select) ? clk_b : clk_a;
        if (clk_out[i] !== expected) begin
          $display("ERROR: mux %0d output %b, selected source %b at %0.1f ps after switch %0d", i, clk_out[i], expected, $realtime, number);
          errors++;
        end
      end
    end
  endtask

  initial begin
    // Let the muxes resolve from their unknown start
    #1;
    $display("clock_mux_tb: enables start at %b%b and %b%b, select %b", g_mux[0].dut.enable_a, g_mux[0].dut.enable_b, g_mux[1].dut.enable_a, g_mux[1].dut.enable_b, select);
    #(SETTLE - 1);
    checking = 1'b1;
    if (g_mux[0].dut.enable_a !== 1'b1 || g_mux[0].dut.enable_b !== 1'b0 || g_mux[1].dut.enable_a !== 1'b0 || g_mux[1].dut.enable_b !== 1'b1) begin
      $display("ERROR: enables not resolved after %0.1f ps", SETTLE);
      errors++;
    end else begin
      $display("clock_mux_tb: both muxes resolved within %0.1f ps", SETTLE);
    end
    check_follows(0);

    // Switch at random times, holding each select until its switch is done
    for (int number = 1; number <= SWITCHES; number++) begin
      #($urandom_range(3000, 9000) + $urandom_range(0, 999) / 10.0);
      select = !select;
      #($urandom_range(7000, 15000));
      check_follows(number);
      if (number % 10 == 0) begin
        $display("clock_mux_tb: %0d switches, %0d phases checked, %0d errors", number, phases, errors);
      end
    end

    if (errors == 0 && phases > 0) begin
      $display("PASS: clock_mux_tb, %0d switches, %0d phases of at least %0.1f ps", SWITCHES, phases, SHORTEST);
    end else begin
      $display("FAIL: clock_mux_tb, %0d errors", errors);
    end
    checking = 1'b0;
    running = 1'b0;
  end

endmodule

// Kit AO22 cell, as its Liberty function
module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
