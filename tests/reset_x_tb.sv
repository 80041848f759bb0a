// Four-state reset bench
`timescale 1ps / 1fs

// A netlist run defines the mux enables by their names in the netlist
`ifndef FUNC_ENABLE_A
`define FUNC_ENABLE_A dut.u_clk_mux_func.enable_a
`endif
`ifndef FUNC_ENABLE_B
`define FUNC_ENABLE_B dut.u_clk_mux_func.enable_b
`endif
`ifndef TEST_ENABLE_A
`define TEST_ENABLE_A dut.u_clk_mux_test.enable_a
`endif
`ifndef TEST_ENABLE_B
`define TEST_ENABLE_B dut.u_clk_mux_test.enable_b
`endif

module reset_x_tb;

  localparam realtime PERIOD_W = 904.2245;
  localparam realtime PERIOD_N = 1356.3368;
  localparam realtime PERIOD_SHIFT = 5000.0;
  localparam int SETTLE_EDGES = 3;
  localparam int RESET_EDGES = 3;
  localparam int FIRST_ACCEPT_EDGE = 4;
  localparam int LATENCY = 17;
  localparam int REPORT_LIMIT = 10;
  localparam int RUN_LIMIT = 400;

  localparam logic [31:0] ID_VALUE = 32'h7A4D_5001;
  localparam logic [7:0] READ_TAG = 8'h5A;
  localparam logic [15:0] SAMPLE_I = 16'sd100;
  localparam logic [15:0] SAMPLE_Q = -16'sd200;
  localparam logic [15:0] UNIT_GAIN = 16'd16384;

  // Ports and instance
  `include "dut_instance.svh"

  // Run state
  bit mode_n;
  string vcd_path;
  int errors;
  string first_error;
  int first_error_edge;
  int unknown_samples;
  int edge_count;
  int release_edge;
  bit previous_ready;

  // Beats waiting for the port
  logic [33:0] beats [$];
  bit offering;
  int accepted_edges [$];

  // Port activity seen
  int output_edges [$];
  logic [31:0] output_data [$];
  logic [15:0] response_words [$];
  logic response_lasts [$];

  function automatic void flag(string reason);
    errors++;
    if (errors == 1) begin
      first_error = reason;
      first_error_edge = edge_count;
    end
    if (errors <= REPORT_LIMIT)
      $display("[%0d] ERROR: %s", edge_count, reason);
  endfunction

  // Check that no output is unknown
  function automatic void check_known(string when);
    string unknown;

    unknown = "";
    if ($isunknown(s_axis_tready))
      unknown = {unknown, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid))
      unknown = {unknown, " m_axis_tvalid"};
    if ($isunknown(et_valid))
      unknown = {unknown, " et_valid"};
    if ($isunknown(rsp_axis_tvalid))
      unknown = {unknown, " rsp_axis_tvalid"};
    if ($isunknown(rsp_axis_tlast))
      unknown = {unknown, " rsp_axis_tlast"};
    if ($isunknown(m_axis_tdata))
      unknown = {unknown, $sformatf(" m_axis_tdata=%b", m_axis_tdata)};
    if ($isunknown(et_code))
      unknown = {unknown, $sformatf(" et_code=%b", et_code)};
    if ($isunknown(rsp_axis_tdata))
      unknown = {unknown, $sformatf(" rsp_axis_tdata=%b", rsp_axis_tdata)};
    if ($isunknown(scan_out))
      unknown = {unknown, " scan_out"};
    if (unknown != "") begin
      unknown_samples++;
      flag($sformatf("unknown %s:%s", when, unknown));
    end
  endfunction

  // Wait for the sample point of the next clk_core edge
  task automatic next_edge();
    if (mode_n)
      @(negedge clk_n);
    else
      @(negedge clk_w);
    edge_count++;
  endtask

  // Queue beats
  function automatic void queue_beat(logic [31:0] data, bit user, bit last);
    beats.push_back({last, user, data});
  endfunction

  function automatic void queue_table_write(int amplitude, int supply, logic [15:0] gain_i, logic [15:0] gain_q);
    queue_beat({4'd3, 8'(amplitude * 16 + supply), 4'h0, 16'(amplitude * 16 + supply)}, 1'b1, 1'b0);
    queue_beat({gain_q, gain_i}, 1'b1, 1'b1);
  endfunction

  function automatic void queue_sample();
    queue_beat({SAMPLE_Q, SAMPLE_I}, 1'b0, 1'b0);
  endfunction

  // Hand beats to s_axis and record what the ports show
  task automatic step_ports();
    if (offering && previous_ready && rst_n) begin
      accepted_edges.push_back(edge_count);
      void'(beats.pop_front());
    end
    if (m_axis_tvalid === 1'b1) begin
      output_edges.push_back(edge_count);
      output_data.push_back(m_axis_tdata);
    end
    if (rsp_axis_tvalid === 1'b1 && rsp_axis_tready) begin
      response_words.push_back(rsp_axis_tdata);
      response_lasts.push_back(rsp_axis_tlast);
    end

    offering = beats.size() != 0;
    s_axis_tvalid = offering;
    {s_axis_tlast, s_axis_tuser, s_axis_tdata} = offering ? beats[0] : 34'h0;
    previous_ready = s_axis_tready === 1'b1;
  endtask

  // Check the release sequence of s_axis_tready
  function automatic void check_release(int since_release);
    if (since_release >= 1 && since_release <= 2 && s_axis_tready !== 1'b0)
      flag($sformatf("s_axis_tready %b at edge %0d after rst_n rose, 0 expected", s_axis_tready, since_release));
    if (since_release == 3 && s_axis_tready !== 1'b1)
      flag($sformatf("s_axis_tready %b at the third edge after rst_n rose, 1 expected", s_axis_tready));
  endfunction

  // Check the first beat after a release
  function automatic void check_first_accept(string which, int released, int index);
    if (accepted_edges.size() <= index)
      flag($sformatf("%s: the beat offered from the release was never accepted", which));
    else if (accepted_edges[index] - released != FIRST_ACCEPT_EDGE)
      flag($sformatf("%s: first beat accepted at edge %0d after rst_n rose, %0d expected", which,
                     accepted_edges[index] - released, FIRST_ACCEPT_EDGE));
    else
      $display("[%0d] %s: beat offered from the release accepted at edge %0d", accepted_edges[index], which,
               FIRST_ACCEPT_EDGE);
  endfunction

  // Start the clocks
  initial begin
    clk_w = 1'b0;
    clk_n = 1'b0;
    clk_shift = 1'b0;
    fork
      forever #(PERIOD_W / 2.0) clk_w = ~clk_w;
      forever #(PERIOD_N / 2.0) clk_n = ~clk_n;
      forever #(PERIOD_SHIFT / 2.0) clk_shift = ~clk_shift;
    join_none
  end

  // Stop a run that hangs
  initial begin
    #((RUN_LIMIT + 100) * PERIOD_N + 20.0 * PERIOD_SHIFT);
    $display("RESET_X FAIL: watchdog expired");
    $finish;
  end

  initial begin
    int first_output;
    int restart_release;
    int restart_index;
    logic [15:0] status_word;

    mode_n = $test$plusargs("mode_n");
    if (!$value$plusargs("vcd=%s", vcd_path))
      vcd_path = "";
    errors = 0;
    unknown_samples = 0;
    edge_count = 0;
    offering = 1'b0;
    previous_ready = 1'b0;

    // Drive the inputs, leaving every flop and memory unknown
    rst_n = 1'b0;
    mode_sel = mode_n;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'h0;
    s_axis_tdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    rsp_axis_tready = 1'b1;
    fb_tdata = 28'h0;
    fb_tvalid = 1'b0;
    $display("[0] mode %s, rst_n low from time 0", mode_n ? "N" : "W");

    // Let the functional mux settle on three falling edges of each source
    repeat (SETTLE_EDGES)
      @(negedge clk_shift);
    @(posedge dut.clk_core);
    if ($isunknown(dut.clk_core) || $isunknown(`FUNC_ENABLE_A) || $isunknown(`FUNC_ENABLE_B))
      flag("u_clk_mux_func has not settled after three falling edges of each source");
    else
      $display("[0] u_clk_mux_func settled at %0.1f ns", $realtime / 1000.0);

    // Let the test mux settle on three falling edges of clk_core and clk_shift
    repeat (SETTLE_EDGES)
      @(negedge clk_shift);
    @(posedge dut.clk);
    if ($isunknown(dut.clk) || $isunknown(`TEST_ENABLE_A) || $isunknown(`TEST_ENABLE_B))
      flag("u_clk_mux_test has not settled after three falling edges of each source");
    else
      $display("[0] u_clk_mux_test settled at %0.1f ns", $realtime / 1000.0);

    // Hold rst_n low for the minimum time on the running clock
    repeat (RESET_EDGES)
      next_edge();
    check_known("with rst_n low");
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || et_valid !== 1'b0 || rsp_axis_tvalid !== 1'b0)
      flag("a handshake output is not low with rst_n low");

    // Offer a register read from the first cycle after the release
    queue_beat({4'd2, READ_TAG, 4'h0, 16'h000}, 1'b1, 1'b1);
    queue_table_write(0, 0, UNIT_GAIN, 16'h0);
    queue_table_write(1, 0, UNIT_GAIN, 16'h0);
    queue_table_write(0, 1, UNIT_GAIN, 16'h0);
    queue_table_write(1, 1, UNIT_GAIN, 16'h0);
    queue_sample();
    rst_n = 1'b1;
    release_edge = edge_count;
    step_ports();
    $display("[%0d] rst_n released at %0.1f ns", edge_count, $realtime / 1000.0);

    // Run to the sample's output, checking every edge
    while (edge_count - release_edge < 60) begin
      next_edge();
      check_known("after the release");
      check_release(edge_count - release_edge);
      step_ports();
      if (edge_count - release_edge == FIRST_ACCEPT_EDGE && vcd_path != "") begin
        $dumpfile(vcd_path);
        $dumpvars(0, dut);
        #1.0;
        $dumpflush;
        $dumpoff;
        $display("[%0d] state written to %s", edge_count, vcd_path);
      end
    end
    check_first_accept("power-up reset", release_edge, 0);

    // Check the sample that read the written cells
    if (output_edges.size() != 1 || accepted_edges.size() != 10)
      flag($sformatf("%0d beats accepted and %0d samples out after the power-up reset, 10 and 1 expected",
                     accepted_edges.size(), output_edges.size()));
    else if (output_edges[0] - accepted_edges[9] != LATENCY || output_data[0] !== {SAMPLE_Q, SAMPLE_I})
      flag($sformatf("sample left after %0d edges with 0x%h, expected %0d edges and 0x%h",
                     output_edges[0] - accepted_edges[9], output_data[0], LATENCY, {SAMPLE_Q, SAMPLE_I}));
    else
      $display("[%0d] sample after the table writes left after %0d edges as 0x%h", output_edges[0], LATENCY,
               output_data[0]);

    // Restart a sample stream through a minimum-length reset
    repeat (6)
      queue_sample();
    repeat (4) begin
      next_edge();
      check_known("in the stream");
      step_ports();
    end
    rst_n = 1'b0;
    beats.delete();
    offering = 1'b0;
    s_axis_tvalid = 1'b0;
    $display("[%0d] rst_n low in mid-traffic", edge_count);
    repeat (RESET_EDGES) begin
      next_edge();
      check_known("with rst_n low in mid-traffic");
    end
    output_edges.delete();
    output_data.delete();
    restart_index = accepted_edges.size();
    queue_sample();
    rst_n = 1'b1;
    restart_release = edge_count;
    step_ports();
    $display("[%0d] rst_n released", edge_count);
    while (edge_count - restart_release < 40) begin
      next_edge();
      check_known("after the second release");
      check_release(edge_count - restart_release);
      step_ports();
    end
    check_first_accept("mid-traffic reset", restart_release, restart_index);

    // Check the sample after the second release
    if (output_edges.size() != 1)
      flag($sformatf("%0d samples left after the second release, 1 expected", output_edges.size()));
    else begin
      first_output = output_edges[0] - restart_release;
      if (first_output != FIRST_ACCEPT_EDGE + LATENCY || output_data[0] !== {SAMPLE_Q, SAMPLE_I})
        flag($sformatf("sample left at edge %0d after the release with 0x%h, expected edge %0d with 0x%h",
                       first_output, output_data[0], FIRST_ACCEPT_EDGE + LATENCY, {SAMPLE_Q, SAMPLE_I}));
      else
        $display("[%0d] sample after the second release left at edge %0d as 0x%h", output_edges[0],
                 first_output, output_data[0]);
    end

    // Check the responses to the packets after the power-up reset
    if (response_words.size() != 7)
      flag($sformatf("%0d response words, 7 expected", response_words.size()));
    else begin
      status_word = {4'd0, 4'd2, READ_TAG};
      if (response_words[0] !== status_word || response_words[1] !== ID_VALUE[15:0]
          || response_words[2] !== ID_VALUE[31:16] || response_lasts[2] !== 1'b1)
        flag($sformatf("ID read answered 0x%h 0x%h 0x%h", response_words[0], response_words[1], response_words[2]));
      for (int index = 3; index < 7; index++) begin
        status_word = response_words[index];
        if (status_word[15:8] !== 8'h03 || response_lasts[index] !== 1'b1)
          flag($sformatf("table write answered 0x%h", status_word));
      end
      $display("[%0d] 7 response words known and as expected", edge_count);
    end

    $display("[%0d] %0d edges, %0d samples with an unknown output, %0d errors", edge_count, edge_count,
             unknown_samples, errors);
    if (errors != 0)
      $display("RESET_X FAIL: %0d errors, the first at edge %0d: %s", errors, first_error_edge, first_error);
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
