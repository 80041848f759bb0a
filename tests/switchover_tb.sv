// Clock switchover bench
`timescale 1ps / 1fs

// A netlist run defines CORE_CLOCK as the output pin of u_clk_mux_func.u_output
`ifndef CORE_CLOCK
`define CORE_CLOCK dut.clk_core
`endif

module switchover_tb;

  localparam int MAX_RECORDS = 1 << 16;
  localparam int LATENCY = 17;
  localparam int WINDOW_EDGES = 32;
  localparam int WINDOW_LIMIT = 512;
  localparam int PREROLL_SHIFT_EDGES = 5;
  localparam int REPORT_LIMIT = 10;
  localparam int SWITCH_LIMIT = 8;
  localparam realtime SHORTEST_PHASE = 452.0;
  localparam realtime PERIOD_W = 904.2245;
  localparam realtime PERIOD_N = 1356.3368;
  localparam realtime PERIOD_SHIFT = 5000.0;

  // Case records
  typedef struct packed {
    logic        resume;
    logic        mode_sel;
    logic        rst_n;
    logic        fb_tvalid;
    logic [27:0] fb_tdata;
    logic        rsp_axis_tready;
    logic        s_axis_tlast;
    logic        s_axis_tuser;
    logic        s_axis_tvalid;
    logic [31:0] s_axis_tdata;
  } stimulus_t;

  typedef struct packed {
    logic        s_axis_tready;
    logic        rsp_axis_tvalid;
    logic        rsp_axis_tlast;
    logic [15:0] rsp_axis_tdata;
    logic        et_valid;
    logic [7:0]  et_code;
    logic        m_axis_tvalid;
    logic [31:0] m_axis_tdata;
  } ports_t;

  localparam int STIMULUS_BITS = $bits(stimulus_t);
  localparam int EXPECTED_BITS = $bits(ports_t);

  logic [STIMULUS_BITS:0] stimulus_words [MAX_RECORDS];
  logic [EXPECTED_BITS:0] expected_words [MAX_RECORDS];

  // Ports and instance
  `include "dut_instance.svh"

  // Run state
  string case_path;
  int record_count;
  int record;
  bit active_mode;
  int failures;
  string first_failure;

  stimulus_t stimulus;
  ports_t seen;
  ports_t previous_seen;
  ports_t expected;

  // Sample and supply code tracking
  int accepted_edges [$];
  bit in_packet;
  logic [31:0] packet_header;
  logic [31:0] packet_data;
  int packet_beats;
  int et_offset;
  int et_blind_from;
  int et_blind_to;

  // Results per segment, segment k following switch k
  int switches;
  int segment_records [SWITCH_LIMIT + 1];
  int segment_samples [SWITCH_LIMIT + 1];
  int segment_mismatches [SWITCH_LIMIT + 1];
  int segment_latency_min [SWITCH_LIMIT + 1];
  int segment_latency_max [SWITCH_LIMIT + 1];
  int switch_start [SWITCH_LIMIT + 1];
  int switch_drain [SWITCH_LIMIT + 1];
  int switch_window [SWITCH_LIMIT + 1];
  int switch_window_w [SWITCH_LIMIT + 1];
  int switch_window_n [SWITCH_LIMIT + 1];
  realtime switch_stop [SWITCH_LIMIT + 1];
  bit switch_to_n [SWITCH_LIMIT + 1];

  // Report a failure and carry on
  function automatic void flag(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= REPORT_LIMIT)
      $display("[%0d] ERROR: %s", record, reason);
  endfunction

  // Stop on a fault that ends the replay
  task automatic abort(string reason);
    $display("[%0d] ERROR: %s", record, reason);
    $display("SWITCHOVER FAIL: %s", reason);
    $finish;
    wait (1'b0);
  endtask

  // Watch clk_core
  wire core_clock;
  assign core_clock = `CORE_CLOCK;

  bit core_started;
  bit measuring;
  realtime core_changed;
  realtime rise_w;
  realtime rise_n;
  int core_edges;
  int core_edges_w;
  int core_edges_n;
  int phases;
  int glitches;
  int settling_glitches;
  int unknown_levels;
  realtime shortest_high;
  realtime shortest_low;
  realtime longest_low;

  // Measure every high and low phase once the muxes have settled
  always @(core_clock) begin
    realtime phase;
    string level;

    level = core_clock === 1'b1 ? "low" : "high";
    phase = $realtime - core_changed;
    if (core_started && !measuring && phase < SHORTEST_PHASE)
      settling_glitches++;
    if (core_started && measuring) begin
      phases++;
      if (level == "low") begin
        if (phase < shortest_low)
          shortest_low = phase;
        if (phase > longest_low)
          longest_low = phase;
      end
      else if (phase < shortest_high)
        shortest_high = phase;
      if (phase < SHORTEST_PHASE) begin
        glitches++;
        if (glitches <= REPORT_LIMIT)
          $display("[%0d] ERROR: clk_core %s phase of %0.3f ps ends at %0.3f ns", record, level, phase,
                   $realtime / 1000.0);
      end
    end
    if (measuring && $isunknown(core_clock))
      unknown_levels++;

    // Count rising edges and note their source
    if (core_clock === 1'b1) begin
      core_edges++;
      if (rise_w == $realtime)
        core_edges_w++;
      else if (rise_n == $realtime)
        core_edges_n++;
    end
    core_started = 1'b1;
    core_changed = $realtime;
  end

  // Drive one stimulus record
  task automatic drive(stimulus_t value);
    rst_n = value.rst_n;
    mode_sel = value.mode_sel;
    s_axis_tdata = value.s_axis_tdata;
    s_axis_tvalid = value.s_axis_tvalid;
    s_axis_tuser = value.s_axis_tuser;
    s_axis_tlast = value.s_axis_tlast;
    rsp_axis_tready = value.rsp_axis_tready;
    fb_tdata = value.fb_tdata;
    fb_tvalid = value.fb_tvalid;
  endtask

  function automatic ports_t sample_ports();
    ports_t value;
    value.s_axis_tready = s_axis_tready;
    value.rsp_axis_tvalid = rsp_axis_tvalid;
    value.rsp_axis_tlast = rsp_axis_tlast;
    value.rsp_axis_tdata = rsp_axis_tdata;
    value.et_valid = et_valid;
    value.et_code = et_code;
    value.m_axis_tvalid = m_axis_tvalid;
    value.m_axis_tdata = m_axis_tdata;
    return value;
  endfunction

  task automatic wait_falling(bit mode);
    if (mode)
      @(negedge clk_n);
    else
      @(negedge clk_w);
  endtask

  // Read the case files
  task automatic load_case();
    string stimulus_file;
    string expected_file;
    int expected_count;

    stimulus_file = {case_path, ".stimulus.hex"};
    expected_file = {case_path, ".expected.hex"};
    for (int index = 0; index < MAX_RECORDS; index++) begin
      stimulus_words[index] = {1'b1, STIMULUS_BITS'(0)};
      expected_words[index] = {1'b1, EXPECTED_BITS'(0)};
    end
    $readmemh(stimulus_file, stimulus_words);
    $readmemh(expected_file, expected_words);

    record_count = 0;
    while (record_count < MAX_RECORDS && !stimulus_words[record_count][STIMULUS_BITS])
      record_count++;
    expected_count = 0;
    while (expected_count < MAX_RECORDS && !expected_words[expected_count][EXPECTED_BITS])
      expected_count++;
    if (record_count == 0)
      abort({"no records in ", stimulus_file});
    if (expected_count != record_count)
      abort($sformatf("%s has %0d records, %s has %0d", stimulus_file, record_count, expected_file, expected_count));
    $display("[0] case %s: %0d records", case_path, record_count);
  endtask

  // Follow packets for ET_OFFSET changes
  task automatic take_config_beat();
    if (!in_packet) begin
      in_packet = 1'b1;
      packet_header = stimulus.s_axis_tdata;
      packet_beats = 0;
    end
    else if (packet_beats == 1)
      packet_data = stimulus.s_axis_tdata;
    packet_beats++;
    if (!stimulus.s_axis_tlast)
      return;

    in_packet = 1'b0;
    if (packet_header[31:28] == 4'd1 && packet_header[19:0] == 20'h00001 && packet_beats == 2) begin
      if (int'(packet_data[10:8]) != et_offset) begin
        et_blind_from = record + 9;
        et_blind_to = record + 16;
      end
      et_offset = int'(packet_data[10:8]);
    end
  endtask

  function automatic string differing_ports();
    string names;

    names = "";
    if (seen.s_axis_tready != expected.s_axis_tready)
      names = {names, " s_axis_tready"};
    if (seen.rsp_axis_tvalid != expected.rsp_axis_tvalid)
      names = {names, " rsp_axis_tvalid"};
    if (seen.rsp_axis_tlast != expected.rsp_axis_tlast)
      names = {names, " rsp_axis_tlast"};
    if (seen.rsp_axis_tdata != expected.rsp_axis_tdata)
      names = {names, " rsp_axis_tdata"};
    if (seen.et_valid != expected.et_valid)
      names = {names, " et_valid"};
    if (seen.et_code != expected.et_code)
      names = {names, " et_code"};
    if (seen.m_axis_tvalid != expected.m_axis_tvalid)
      names = {names, " m_axis_tvalid"};
    if (seen.m_axis_tdata != expected.m_axis_tdata)
      names = {names, " m_axis_tdata"};
    return {"ports", names};
  endfunction

  // Compare every output port with the case
  task automatic compare(int segment);
    bit mismatch;
    bit et_checked;

    mismatch = 1'b0;
    et_checked = record < et_blind_from || record > et_blind_to;
    if (seen.s_axis_tready != expected.s_axis_tready || seen.m_axis_tvalid != expected.m_axis_tvalid
        || seen.rsp_axis_tvalid != expected.rsp_axis_tvalid)
      mismatch = 1'b1;
    if (et_checked && seen.et_valid != expected.et_valid)
      mismatch = 1'b1;
    if (stimulus.rst_n) begin
      if (seen.m_axis_tdata != expected.m_axis_tdata || seen.rsp_axis_tdata != expected.rsp_axis_tdata
          || seen.rsp_axis_tlast != expected.rsp_axis_tlast)
        mismatch = 1'b1;
      if (et_checked && seen.et_code != expected.et_code)
        mismatch = 1'b1;
    end
    segment_records[segment]++;
    if (mismatch) begin
      segment_mismatches[segment]++;
      flag($sformatf("%s differ: seen 0x%016h, expected 0x%016h", differing_ports(), seen, expected));
    end
  endtask

  // Check the latency of samples in clk_core edges
  task automatic follow_samples(int segment);
    bit accepted;
    int latency;

    if (!stimulus.rst_n) begin
      accepted_edges.delete();
      in_packet = 1'b0;
      et_offset = 0;
      return;
    end

    if (seen.m_axis_tvalid) begin
      if (accepted_edges.size() == 0)
        flag("m_axis_tvalid high with no sample in flight");
      else begin
        latency = core_edges - accepted_edges.pop_front();
        segment_samples[segment]++;
        if (latency < segment_latency_min[segment])
          segment_latency_min[segment] = latency;
        if (latency > segment_latency_max[segment])
          segment_latency_max[segment] = latency;
        if (latency != LATENCY)
          flag($sformatf("sample left after %0d clk_core edges, expected %0d", latency, LATENCY));
      end
    end
    else if (accepted_edges.size() != 0 && core_edges - accepted_edges[0] >= LATENCY)
      flag($sformatf("no sample after %0d clk_core edges", core_edges - accepted_edges[0]));

    accepted = stimulus.s_axis_tvalid && previous_seen.s_axis_tready;
    if (accepted && !stimulus.s_axis_tuser)
      accepted_edges.push_back(core_edges);
    else if (accepted)
      take_config_beat();
  endtask

  // Wait out a switchover window on the new clock
  task automatic wait_window();
    int waited;
    int edges_before;
    int edges_w_before;
    int edges_n_before;

    edges_before = core_edges;
    edges_w_before = core_edges_w;
    edges_n_before = core_edges_n;
    waited = 0;
    forever begin
      wait_falling(active_mode);
      seen = sample_ports();
      if (seen.s_axis_tready)
        break;
      if (seen.m_axis_tvalid || seen.et_valid || seen.rsp_axis_tvalid)
        flag($sformatf("m_axis_tvalid %0b et_valid %0b rsp_axis_tvalid %0b in the switchover window",
                       seen.m_axis_tvalid, seen.et_valid, seen.rsp_axis_tvalid));
      waited++;
      if (waited > WINDOW_LIMIT)
        abort($sformatf("s_axis_tready low for %0d cycles after the switch", waited));
    end

    switch_window[switches] = core_edges - edges_before;
    switch_window_w[switches] = core_edges_w - edges_w_before;
    switch_window_n[switches] = core_edges_n - edges_n_before;
    switch_stop[switches] = longest_low;
    $display("[%0d] switch %0d to mode %s: %0d clk_core edges in the window (%0d of clk_w, %0d of clk_n), stop %0.1f ps",
             record, switches, active_mode ? "N" : "W", switch_window[switches], switch_window_w[switches],
             switch_window_n[switches], longest_low);
    if (switch_window[switches] != WINDOW_EDGES)
      flag($sformatf("switch window of %0d clk_core edges, expected %0d", switch_window[switches], WINDOW_EDGES));
  endtask

  // Start the clocks
  task automatic start_clocks();
    clk_w = 1'b0;
    clk_n = 1'b0;
    clk_shift = 1'b0;
    // Note each rise in the clock process itself, before clk_core can follow it
    fork
      forever begin
        #(PERIOD_W / 2.0) clk_w = ~clk_w;
        if (clk_w)
          rise_w = $realtime;
      end
      forever begin
        #(PERIOD_N / 2.0) clk_n = ~clk_n;
        if (clk_n)
          rise_n = $realtime;
      end
      forever #(PERIOD_SHIFT / 2.0) clk_shift = ~clk_shift;
    join_none
  endtask

  // Stop a run that hangs
  task automatic start_watchdog();
    realtime limit;

    limit = (record_count + 4 * WINDOW_LIMIT) * PERIOD_N * 1.5 + 1.0e6;
    fork
      begin
        #(limit);
        abort($sformatf("watchdog expired after %0.1f ns", limit / 1000.0));
      end
    join_none
  endtask

  // Print the results
  task automatic report();
    string reason;
    int latency_min;
    int latency_max;

    $display("[%0d] clk_core: %0d phases, shortest high %0.3f ps, shortest low %0.3f ps, %0d under %0.1f ps, %0d unknown",
             record, phases, shortest_high, shortest_low, glitches, SHORTEST_PHASE, unknown_levels);
    for (int index = 1; index <= switches; index++)
      $display("[%0d] switch %0d to mode %s at record %0d: drain %0d records, window %0d clk_core edges, stop %0.1f ps",
               record, index, switch_to_n[index] ? "N" : "W", switch_start[index], switch_drain[index],
               switch_window[index], switch_stop[index]);
    for (int index = 0; index <= switches; index++)
      $display("[%0d] %s: %0d records, %0d mismatches, %0d samples at latency %0d to %0d", record,
               index == 0 ? "before the first switch" : $sformatf("after switch %0d", index),
               segment_records[index], segment_mismatches[index], segment_samples[index],
               segment_samples[index] != 0 ? segment_latency_min[index] : 0,
               segment_latency_max[index]);
    $display("FIGURE shortest_high_ps %0.3f", shortest_high);
    $display("FIGURE shortest_low_ps %0.3f", shortest_low);
    $display("FIGURE glitches %0d", glitches);
    latency_min = 1 << 30;
    latency_max = 0;
    for (int index = 0; index <= switches; index++) begin
      if (segment_samples[index] != 0 && segment_latency_min[index] < latency_min)
        latency_min = segment_latency_min[index];
      if (segment_latency_max[index] > latency_max)
        latency_max = segment_latency_max[index];
    end
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    for (int index = 1; index <= switches; index++)
      $display("FIGURE window_edges_%0d %0d", index, switch_window[index]);

    reason = "";
    if (glitches != 0)
      reason = {reason, $sformatf("; %0d clk_core phases under %0.1f ps", glitches, SHORTEST_PHASE)};
    if (unknown_levels != 0)
      reason = {reason, $sformatf("; clk_core unknown %0d times", unknown_levels)};
    if (switches < 2)
      reason = {reason, $sformatf("; %0d switchovers in the case, 2 or more expected", switches)};
    for (int index = 1; index <= switches; index++)
      if (segment_samples[index] == 0)
        reason = {reason, $sformatf("; no samples after switch %0d", index)};
    if (accepted_edges.size() != 0)
      reason = {reason, $sformatf("; %0d samples still in flight at the end", accepted_edges.size())};
    if (failures != 0)
      reason = {reason, $sformatf("; %0d errors, the first: %s", failures, first_failure)};
    if (reason != "")
      $display("SWITCHOVER FAIL: %s", reason.substr(2, reason.len() - 1));
    else
      $display("SWITCHOVER PASS");
  endtask

  // Replay the case
  initial begin
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/switchover";

    record = 0;
    failures = 0;
    switches = 0;
    in_packet = 1'b0;
    packet_beats = 0;
    et_offset = 0;
    et_blind_from = -1;
    et_blind_to = -1;
    core_started = 1'b0;
    measuring = 1'b0;
    core_edges = 0;
    core_edges_w = 0;
    core_edges_n = 0;
    phases = 0;
    glitches = 0;
    settling_glitches = 0;
    unknown_levels = 0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    longest_low = 0.0;
    rise_w = -1.0;
    rise_n = -1.0;
    for (int index = 0; index <= SWITCH_LIMIT; index++) begin
      segment_records[index] = 0;
      segment_samples[index] = 0;
      segment_mismatches[index] = 0;
      segment_latency_min[index] = 1 << 30;
      segment_latency_max[index] = 0;
    end

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'h0;

    load_case();

    // Start with rst_n high, so that its fall clears the handshake flops
    stimulus = stimulus_t'(stimulus_words[0][STIMULUS_BITS-1:0]);
    drive(stimulus);
    rst_n = 1'b1;
    active_mode = stimulus.mode_sel;
    previous_seen = '0;
    start_clocks();
    start_watchdog();
    #1.0;
    rst_n = 1'b0;

    // Keep rst_n low while the muxes settle from their unknown start
    repeat (PREROLL_SHIFT_EDGES)
      @(negedge clk_shift);
    wait_falling(active_mode);
    drive(stimulus);
    measuring = 1'b1;
    $display("[0] muxes settled, measuring clk_core from %0.3f ns (%0d short phases while settling)",
             $realtime / 1000.0, settling_glitches);

    for (record = 0; record < record_count; record++) begin
      if (record > 0 && stimulus.resume)
        wait_window();
      else begin
        wait_falling(active_mode);
        seen = sample_ports();
      end
      expected = ports_t'(expected_words[record][EXPECTED_BITS-1:0]);

      compare(switches);
      follow_samples(switches);

      previous_seen = seen;
      if (record + 1 < record_count) begin
        stimulus_t next;

        next = stimulus_t'(stimulus_words[record + 1][STIMULUS_BITS-1:0]);

        // Note the start of a switchover
        if (next.rst_n && stimulus.rst_n && next.mode_sel != stimulus.mode_sel) begin
          if (switches == SWITCH_LIMIT)
            abort($sformatf("more than %0d switchovers in the case", SWITCH_LIMIT));
          switch_start[switches + 1] = record + 1;
          switch_to_n[switches + 1] = next.mode_sel;
          $display("[%0d] mode_sel set to %0b", record + 1, next.mode_sel);
        end

        // Open the next segment when the window ends
        if (next.resume) begin
          switch_drain[switches + 1] = record + 1 - switch_start[switches + 1];
          switches++;
          longest_low = 0.0;
        end

        stimulus = next;
        if (stimulus.resume || !stimulus.rst_n)
          active_mode = stimulus.mode_sel;
        drive(stimulus);
      end
      if (record % 1000 == 999)
        $display("[%0d] %0d clk_core edges, %0d errors", record + 1, core_edges, failures);
    end

    report();
    $finish;
  end

endmodule
