// Scan shift bench
`timescale 1ps / 1fs

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_OVERLAP = 64;
  localparam int SETTLE_CYCLES = 4;
  localparam realtime PERIOD_W = 904.2245;
  localparam realtime PERIOD_N = 1356.3368;
  localparam realtime PERIOD_SHIFT = 5000.0;
  localparam realtime RESET_TIME = 25000.0;
  localparam logic [31:0] SEED = 32'h2545_F491;

  // Ports and instance
  `include "dut_instance.svh"

  // Run state
  int expected_delay [CHAINS];
  bit expected_inverted [CHAINS];
  logic [31:0] stimulus [MAX_CYCLES];
  logic [31:0] response [MAX_CYCLES];
  int cycles;

  // Clocks
  initial begin
    clk_w = 1'b0;
    forever #(PERIOD_W / 2.0) clk_w = ~clk_w;
  end

  initial begin
    clk_n = 1'b0;
    forever #(PERIOD_N / 2.0) clk_n = ~clk_n;
  end

  initial begin
    clk_shift = 1'b0;
    forever #(PERIOD_SHIFT / 2.0) clk_shift = ~clk_shift;
  end

  // Step the xorshift pattern generator
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Read one line per chain: index, length, inverted
  function automatic int read_expected(string path);
    int handle;
    int k;
    int length;
    int inverted;
    bit listed [CHAINS];
    int count;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      return 0;
    end
    while ($fscanf(handle, "%d %d %d", k, length, inverted) == 3) begin
      if (k < 0 || k >= CHAINS || length < 1) begin
        $display("bad line %0d %0d %0d in %s", k, length, inverted, path);
        $fclose(handle);
        return 0;
      end
      expected_delay[k] = length;
      expected_inverted[k] = inverted != 0;
      listed[k] = 1'b1;
    end
    $fclose(handle);
    count = 0;
    foreach (listed[k])
      count += listed[k];
    return count;
  endfunction

  // Count the bits of chain k that differ from a source input shifted by delay
  function automatic int mismatches(int k, int source, int delay, bit inverted, bit stop_early);
    int count;

    count = 0;
    for (int n = delay; n < cycles; n++)
      if (response[n][k] != (stimulus[n - delay][source] ^ inverted)) begin
        count++;
        if (stop_early)
          return count;
      end
    return count;
  endfunction

  // Find the shortest delay and the polarity under which a source explains chain k
  function automatic bit find_delay(int k, int source, output int delay, output bit inverted);
    for (delay = 0; delay <= cycles - MIN_OVERLAP; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (mismatches(k, source, delay, polarity[0], 1'b1) == 0) begin
          inverted = polarity[0];
          return 1'b1;
        end
    delay = -1;
    inverted = 1'b0;
    return 1'b0;
  endfunction

  initial begin
    string path;
    int longest;
    int failures;
    logic [31:0] pattern;

    // Hold the block in test mode and reset
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    mode_sel = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    rsp_axis_tready = 1'b0;
    fb_tdata = '0;
    fb_tvalid = 1'b0;

    // Read the chain lengths
    if (!$value$plusargs("expected=%s", path)) begin
      $display("BENCH FAIL: no +expected=FILE given");
      $finish;
    end
    if (read_expected(path) != CHAINS) begin
      $display("BENCH FAIL: %s does not list %0d chains", path, CHAINS);
      $finish;
    end
    longest = 0;
    foreach (expected_delay[k])
      longest = expected_delay[k] > longest ? expected_delay[k] : longest;
    cycles = 2 * longest + 2 * MIN_OVERLAP;
    if (cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: a chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Release the reset once the clock muxes have settled
    #(RESET_TIME);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk_shift);
    $display("shifting %0d cycles into %0d chains, longest %0d flops", cycles, CHAINS, longest);

    // Shift, sampling each output before the next input goes in
    pattern = SEED;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_shift);
      response[n] = scan_out;
      pattern = next_pattern(pattern);
      stimulus[n] = pattern;
      scan_in = pattern;
    end
    $display("shift done at %0.1f ns", $realtime / 1000.0);

    // Check each chain and search for what it shows
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int delay;
      bit inverted;
      int source;
      int source_delay;
      bit source_inverted;

      wrong = mismatches(k, k, expected_delay[k], expected_inverted[k], 1'b0);
      void'(find_delay(k, k, delay, inverted));
      source = -1;
      source_delay = -1;
      if (delay < 0)
        for (int other = 0; other < CHAINS && source < 0; other++)
          if (other != k && find_delay(k, other, source_delay, source_inverted))
            source = other;
      if (wrong != 0)
        failures++;
      $write("CHAIN %0d expected_delay %0d expected_inverted %0d mismatches %0d", k, expected_delay[k],
             expected_inverted[k], wrong);
      $display(" found_delay %0d found_inverted %0d source %0d source_delay %0d", delay, inverted, source,
               source_delay);
    end

    // Give the verdict
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d chains differ from their expected delay and polarity", failures, CHAINS);
    $finish;
  end

endmodule
