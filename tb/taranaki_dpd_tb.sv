// Taranaki-DPD top-level testbench
`timescale 1ns / 1ps

module taranaki_dpd_tb;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int LATENCY = 17;
  localparam int RESPONSE_EARLIEST = 14;
  localparam int WINDOW_LIMIT = 512;
  localparam int PREROLL_SHIFT_EDGES = 5;
  localparam int SWITCH_EDGES = 32;
  localparam int ENABLE_STAGES = 2;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BUSY = 4'd1;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd2;
  localparam logic [3:0] ST_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] ST_BAD_LENGTH = 4'd4;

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

  // Preset one bit above each record so that the end of a file shows
  localparam int STIMULUS_BITS = $bits(stimulus_t);
  localparam int EXPECTED_BITS = $bits(ports_t);

  logic [STIMULUS_BITS:0] stimulus_words [MAX_CYCLES];
  logic [EXPECTED_BITS:0] expected_words [MAX_CYCLES];

  // Clocks and ports
  real period_w;
  real period_n;
  real period_shift;

  logic clk_w;
  logic clk_n;
  logic clk_shift;
  logic rst_n;
  logic mode_sel;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  logic [31:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  wire s_axis_tready;

  wire [15:0] rsp_axis_tdata;
  wire rsp_axis_tvalid;
  wire rsp_axis_tlast;
  logic rsp_axis_tready;

  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire [7:0] et_code;
  wire et_valid;

  logic [27:0] fb_tdata;
  logic fb_tvalid;

  taranaki_dpd dut (
    .clk_w(clk_w),
    .clk_n(clk_n),
    .clk_shift(clk_shift),
    .rst_n(rst_n),
    .mode_sel(mode_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .rsp_axis_tdata(rsp_axis_tdata),
    .rsp_axis_tvalid(rsp_axis_tvalid),
    .rsp_axis_tlast(rsp_axis_tlast),
    .rsp_axis_tready(rsp_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .et_code(et_code),
    .et_valid(et_valid),
    .fb_tdata(fb_tdata),
    .fb_tvalid(fb_tvalid)
  );

  // Run state
  string test_name;
  string case_file;
  int case_cycles;
  real watchdog_deadline;
  int cycle;
  bit active_mode;
  int window_count;

  stimulus_t stimulus;
  ports_t seen;
  ports_t previous_seen;
  ports_t expected;

  int edges_since_release;
  bit reset_seen;
  int resets_done;
  int traffic_resets [2];

  // Sample tracking
  int accepted_cycles [$];
  int samples_accepted;
  int samples_out;
  int latency_max;
  bit et_due [64];
  int et_offset;
  int et_blind_from;
  int et_blind_to;
  int stream_length;
  int stream_accepted;
  int stream_best_length;
  int stream_best_accepted;

  // Packet and response tracking
  typedef struct {
    int          cycle;
    logic [3:0]  opcode;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [15:0] status_allowed;
    bit          value_checked;
    logic [31:0] value_mask;
    logic [31:0] value;
  } packet_t;

  packet_t packets_owed [$];
  packet_t response_packet;
  bit in_packet;
  logic [31:0] packet_header;
  logic [31:0] packet_data;
  int packet_beats;
  int response_words;
  int response_length;
  logic [31:0] response_value;
  int packets_accepted;
  int credits;
  bit credits_known;
  int pushes_due [$];
  bit pushes_one_word [$];
  int responses_done;
  bit update_cycles_read;
  logic [31:0] update_cycles;

  // Register shadow
  logic [31:0] reg_control;
  logic [31:0] reg_coarse_delay;
  logic [31:0] reg_peak_threshold;
  logic [31:0] reg_frac_step;
  logic [31:0] reg_fb_scale;
  logic [31:0] reg_step_shift;
  logic [7:0] reg_shape [64];

  // Report a failure and stop
  task automatic fail(string reason);
    $display("BENCH FAIL test %s case %s cycle %0d: %s", test_name, case_file, cycle, reason);
    $finish;

    // Park the caller, since $finish ends the run only after this time step
    wait (1'b0);
  endtask

  function automatic string port_text(string port, logic [31:0] want, logic [31:0] got);
    return $sformatf("port %s expected 0x%0h seen 0x%0h", port, want, got);
  endfunction

  // Drive one stimulus record
  task automatic drive(stimulus_t record);
    rst_n = record.rst_n;
    mode_sel = record.mode_sel;
    s_axis_tdata = record.s_axis_tdata;
    s_axis_tvalid = record.s_axis_tvalid;
    s_axis_tuser = record.s_axis_tuser;
    s_axis_tlast = record.s_axis_tlast;
    rsp_axis_tready = record.rsp_axis_tready;
    fb_tdata = record.fb_tdata;
    fb_tvalid = record.fb_tvalid;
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
    if (test_mode)
      @(negedge clk_shift);
    else if (mode)
      @(negedge clk_n);
    else
      @(negedge clk_w);
  endtask

  // Restore the register shadow
  task automatic reset_shadow();
    reg_control = 32'h0;
    reg_coarse_delay = 32'd16;
    reg_peak_threshold = 32'h0;
    reg_frac_step = 32'd4;
    reg_fb_scale = 32'h4000;
    reg_step_shift = 32'd24;
    for (int index = 0; index < 64; index++)
      reg_shape[index] = 8'(4 * index);
    et_offset = 0;
  endtask

  // Forget everything that a reset drops
  task automatic forget_in_flight();
    accepted_cycles.delete();
    packets_owed.delete();
    for (int index = 0; index < 64; index++)
      et_due[index] = 1'b0;
    in_packet = 1'b0;
    packet_beats = 0;
    response_words = 0;
    credits = 16;
    credits_known = 1'b1;
    pushes_due.delete();
    pushes_one_word.delete();
    reset_shadow();
  endtask

  // Decode a completed packet
  task automatic close_packet();
    packet_t packet;
    logic [3:0] opcode;
    logic [15:0] address;
    bit mapped;
    bit writable;
    int beats_needed;

    opcode = packet_header[31:28];
    address = packet_header[15:0];
    packet.cycle = cycle;
    packet.opcode = opcode;
    packet.tag = packet_header[27:20];
    packet.address = address;
    packet.value_checked = 1'b0;
    packet.value_mask = 32'h0;
    packet.value = 32'h0;

    mapped = (address <= 16'h00C) || (address >= 16'h040 && address <= 16'h07F);
    writable = mapped && !(address inside {16'h000, 16'h008, 16'h009, 16'h00A, 16'h00B, 16'h00C});
    beats_needed = (opcode == OP_REG_WRITE || opcode == OP_TABLE_WRITE) ? 2 : 1;

    if (opcode < OP_REG_WRITE || opcode > OP_TABLE_READ)
      packet.status_allowed = 16'(1) << ST_BAD_OPCODE;
    else if (packet_header[19:16] != 4'h0)
      packet.status_allowed = 16'h001F;
    else if (packet_beats != beats_needed) begin
      packet.status_allowed = 16'(1) << ST_BAD_LENGTH;
      // A wrong length to a bad address fits two codes, and neither takes precedence.
      if ((opcode inside {OP_REG_WRITE} && !writable) || (opcode == OP_REG_READ && !mapped)
          || (opcode inside {OP_TABLE_WRITE, OP_TABLE_READ} && address > 16'd1023))
        packet.status_allowed |= 16'(1) << ST_BAD_ADDRESS;
    end
    else if (opcode == OP_REG_WRITE && !writable)
      packet.status_allowed = 16'(1) << ST_BAD_ADDRESS;
    else if (opcode == OP_REG_READ && !mapped)
      packet.status_allowed = 16'(1) << ST_BAD_ADDRESS;
    else if ((opcode == OP_TABLE_WRITE || opcode == OP_TABLE_READ) && address > 16'd1023)
      packet.status_allowed = 16'(1) << ST_BAD_ADDRESS;
    else if (opcode == OP_TABLE_WRITE || (opcode == OP_REG_WRITE && address == 16'h002 && packet_data[0]))
      packet.status_allowed = (16'(1) << ST_OK) | (16'(1) << ST_BUSY);
    else
      packet.status_allowed = 16'(1) << ST_OK;

    // Apply register writes in packet order
    if (packet.status_allowed == (16'(1) << ST_OK) && opcode == OP_REG_WRITE) begin
      case (address)
        16'h001: begin
          reg_control = packet_data & 32'h0000_0701;
          if (int'(packet_data[10:8]) != et_offset) begin
            et_blind_from = cycle + 9;
            et_blind_to = cycle + 16;
          end
          et_offset = int'(packet_data[10:8]);
        end
        16'h003: reg_coarse_delay = packet_data & 32'hFF;
        16'h004: reg_peak_threshold = packet_data;
        16'h005: reg_frac_step = packet_data & 32'hFF;
        16'h006: reg_fb_scale = packet_data & 32'hFFFF;
        16'h007: reg_step_shift = packet_data & 32'h1F;
        default: if (address >= 16'h040 && address <= 16'h07F) reg_shape[address[5:0]] = packet_data[7:0];
      endcase
    end

    // Predict register reads where the value is known
    if (packet.status_allowed == (16'(1) << ST_OK) && opcode == OP_REG_READ) begin
      packet.value_checked = 1'b1;
      packet.value_mask = 32'hFFFF_FFFF;
      case (address)
        16'h000: packet.value = 32'h7A4D_5001;
        16'h001: packet.value = reg_control;
        16'h002: packet.value = 32'h0;
        16'h003: packet.value = reg_coarse_delay;
        16'h004: packet.value = reg_peak_threshold;
        16'h005: packet.value = reg_frac_step;
        16'h006: packet.value = reg_fb_scale;
        16'h007: packet.value = reg_step_shift;
        16'h008: begin
          packet.value_mask = 32'hFFFF_FE00;
          packet.value = {22'h0, active_mode, 9'h0};
        end
        16'h009: begin
          packet.value_mask = 32'hFF00_0000;
          packet.value = 32'h0;
        end
        16'h00B: begin
          packet.value_mask = 32'hFFFF_0000;
          packet.value = 32'h0;
        end
        16'h00A, 16'h00C: packet.value_mask = 32'h0;
        default: packet.value = {24'h0, reg_shape[address[5:0]]};
      endcase
    end

    // Schedule the FIFO push of the response
    pushes_due.push_back(cycle + 13);
    if (opcode inside {OP_REG_READ, OP_TABLE_READ} && packet.status_allowed[ST_OK]
        && packet.status_allowed != (16'(1) << ST_OK))
      credits_known = 1'b0;
    pushes_one_word.push_back(!(opcode inside {OP_REG_READ, OP_TABLE_READ} && packet.status_allowed[ST_OK]));
    credits -= 3;

    packets_owed.push_back(packet);
    packets_accepted++;
    in_packet = 1'b0;
    packet_beats = 0;
  endtask

  // Take one beat accepted at this edge
  task automatic accept_beat();
    if (!stimulus.s_axis_tuser) begin
      accepted_cycles.push_back(cycle);
      samples_accepted++;
      if (LATENCY - et_offset >= 1)
        et_due[(cycle + LATENCY - et_offset) % 64] = 1'b1;
      return;
    end

    if (!in_packet) begin
      in_packet = 1'b1;
      packet_header = stimulus.s_axis_tdata;
      packet_data = 32'h0;
      packet_beats = 0;
    end
    else if (packet_beats == 1)
      packet_data = stimulus.s_axis_tdata;
    packet_beats++;
    if (stimulus.s_axis_tlast)
      close_packet();
  endtask

  // Check one response word taken by the host
  task automatic take_response_word(logic [15:0] word, logic last);
    logic [3:0] status;

    if (response_words == 0) begin
      response_packet = packets_owed.pop_front();
      status = word[15:12];
      if (word[11:8] != response_packet.opcode || word[7:0] != response_packet.tag)
        fail($sformatf("port rsp_axis_tdata status word 0x%0h, expected opcode %0d tag 0x%0h of the packet at cycle %0d",
                       word, response_packet.opcode, response_packet.tag, response_packet.cycle));
      if (!response_packet.status_allowed[status])
        fail($sformatf("port rsp_axis_tdata status %0d for opcode %0d address 0x%0h, allowed mask 0x%0h",
                       status, response_packet.opcode, response_packet.address, response_packet.status_allowed));
      response_length = (status == ST_OK && response_packet.opcode inside {OP_REG_READ, OP_TABLE_READ}) ? 3 : 1;
      response_value = 32'h0;
    end
    else if (response_words == 1)
      response_value[15:0] = word;
    else
      response_value[31:16] = word;

    response_words++;
    if (last != (response_words == response_length))
      fail(port_text("rsp_axis_tlast", 32'(response_words == response_length), 32'(last)));

    if (response_words == response_length) begin
      if (response_length == 3 && response_packet.value_checked
          && (response_value & response_packet.value_mask) != (response_packet.value & response_packet.value_mask))
        fail($sformatf("register 0x%0h read 0x%0h, expected 0x%0h under mask 0x%0h", response_packet.address,
                       response_value, response_packet.value, response_packet.value_mask));
      if (response_length == 3 && response_packet.opcode == OP_REG_READ && response_packet.address == 16'h00C) begin
        update_cycles_read = 1'b1;
        update_cycles = response_value;
      end
      response_words = 0;
      responses_done++;
    end
  endtask

  // Check the port rules of one edge
  task automatic check_rules();
    bit in_reset;
    bit accepted;

    in_reset = !stimulus.rst_n;

    // Check handshakes held low in reset
    if (in_reset) begin
      if (seen.s_axis_tready)
        fail("port s_axis_tready expected 0 seen 1 while rst_n is low");
      if (seen.m_axis_tvalid)
        fail("port m_axis_tvalid expected 0 seen 1 while rst_n is low");
      if (seen.et_valid)
        fail("port et_valid expected 0 seen 1 while rst_n is low");
      if (seen.rsp_axis_tvalid)
        fail("port rsp_axis_tvalid expected 0 seen 1 while rst_n is low");
      if (!reset_seen) begin
        if (accepted_cycles.size() != 0 || packets_owed.size() != 0) begin
          traffic_resets[active_mode]++;
          $display("[%0d] rst_n low in mode %s with %0d samples and %0d responses in flight", cycle,
                   active_mode ? "N" : "W", accepted_cycles.size(), packets_owed.size());
        end
        forget_in_flight();
      end
      reset_seen = 1'b1;
      edges_since_release = 0;
      return;
    end

    // Check the release sequence
    if (reset_seen) begin
      edges_since_release++;
      if (edges_since_release <= 2 && seen.s_axis_tready)
        fail($sformatf("port s_axis_tready expected 0 seen 1 at edge %0d after rst_n rose", edges_since_release));
      if (edges_since_release == 3 && !seen.s_axis_tready)
        fail("port s_axis_tready expected 1 seen 0 at the third edge after rst_n rose");
      if (edges_since_release == 4) begin
        resets_done++;
        if (stimulus.s_axis_tvalid)
          $display("[%0d] reset %0d released, beat accepted at the fourth edge", cycle, resets_done);
        else if (test_name == "reset")
          fail("no beat offered at the fourth edge after rst_n rose");
        else
          $display("[%0d] reset %0d released", cycle, resets_done);
        reset_seen = 1'b0;
      end
    end

    accepted = stimulus.s_axis_tvalid && previous_seen.s_axis_tready;

    // Check output samples against accepted samples
    if (seen.m_axis_tvalid) begin
      if (accepted_cycles.size() == 0)
        fail("port m_axis_tvalid expected 0 seen 1 with no sample in flight");
      if (cycle - accepted_cycles[0] != LATENCY)
        fail($sformatf("port m_axis_tvalid for the sample accepted at cycle %0d came after %0d cycles, expected %0d",
                       accepted_cycles[0], cycle - accepted_cycles[0], LATENCY));
      if (cycle - accepted_cycles[0] > latency_max)
        latency_max = cycle - accepted_cycles[0];
      void'(accepted_cycles.pop_front());
      samples_out++;
    end
    else if (accepted_cycles.size() != 0 && cycle - accepted_cycles[0] >= LATENCY)
      fail($sformatf("port m_axis_tvalid expected 1 seen 0 for the sample accepted at cycle %0d", accepted_cycles[0]));

    // Check supply code timing
    if (cycle < et_blind_from || cycle > et_blind_to) begin
      if (seen.et_valid != et_due[cycle % 64])
        fail(port_text("et_valid", 32'(et_due[cycle % 64]), 32'(seen.et_valid)));
    end
    et_due[cycle % 64] = 1'b0;

    // Check held data on idle outputs
    if (!reset_seen || edges_since_release >= 3) begin
      if (!seen.m_axis_tvalid && seen.m_axis_tdata != previous_seen.m_axis_tdata)
        fail(port_text("m_axis_tdata (held while m_axis_tvalid is low)", previous_seen.m_axis_tdata, seen.m_axis_tdata));
      if (!seen.et_valid && seen.et_code != previous_seen.et_code && (cycle < et_blind_from || cycle > et_blind_to))
        fail(port_text("et_code (held while et_valid is low)", 32'(previous_seen.et_code), 32'(seen.et_code)));
    end

    // Check rsp_axis stability under back-pressure
    if (previous_seen.rsp_axis_tvalid && !stimulus.rsp_axis_tready) begin
      if (!seen.rsp_axis_tvalid)
        fail("port rsp_axis_tvalid dropped before the host took the word");
      if (seen.rsp_axis_tdata != previous_seen.rsp_axis_tdata)
        fail(port_text("rsp_axis_tdata (changed while not taken)", 32'(previous_seen.rsp_axis_tdata),
                       32'(seen.rsp_axis_tdata)));
      if (seen.rsp_axis_tlast != previous_seen.rsp_axis_tlast)
        fail(port_text("rsp_axis_tlast (changed while not taken)", 32'(previous_seen.rsp_axis_tlast),
                       32'(seen.rsp_axis_tlast)));
    end

    // Check response words against packets owed
    if (previous_seen.rsp_axis_tvalid && stimulus.rsp_axis_tready) begin
      take_response_word(previous_seen.rsp_axis_tdata, previous_seen.rsp_axis_tlast);
      credits++;
    end
    if (seen.rsp_axis_tvalid && response_words == 0) begin
      if (packets_owed.size() == 0)
        fail("port rsp_axis_tvalid expected 0 seen 1 with no response owed");
      if (cycle - packets_owed[0].cycle < RESPONSE_EARLIEST)
        fail($sformatf("port rsp_axis_tvalid rose %0d cycles after the packet at cycle %0d, at least %0d expected",
                       cycle - packets_owed[0].cycle, packets_owed[0].cycle, RESPONSE_EARLIEST));
    end

    // Track the sustained sample stream
    if (stimulus.s_axis_tvalid && !stimulus.s_axis_tuser) begin
      stream_length++;
      if (accepted)
        stream_accepted++;
      if (stream_length > stream_best_length) begin
        stream_best_length = stream_length;
        stream_best_accepted = stream_accepted;
      end
    end
    else begin
      stream_length = 0;
      stream_accepted = 0;
    end

    if (accepted)
      accept_beat();

    // Check s_axis_tready against the response credits
    while (pushes_due.size() != 0 && pushes_due[0] <= cycle) begin
      if (pushes_one_word.pop_front())
        credits += 2;
      void'(pushes_due.pop_front());
    end
    if (credits_known && !reset_seen && stimulus.mode_sel == active_mode && seen.s_axis_tready != (credits >= 3))
      fail($sformatf("port s_axis_tready expected %0b seen %0b with %0d response credits", credits >= 3,
                     seen.s_axis_tready, credits));
  endtask

  // Compare every output port with the case
  task automatic check_expected();
    bit data_compared;

    data_compared = stimulus.rst_n;
    if (seen.s_axis_tready != expected.s_axis_tready)
      fail(port_text("s_axis_tready", 32'(expected.s_axis_tready), 32'(seen.s_axis_tready)));
    if (seen.m_axis_tvalid != expected.m_axis_tvalid)
      fail(port_text("m_axis_tvalid", 32'(expected.m_axis_tvalid), 32'(seen.m_axis_tvalid)));
    if (seen.rsp_axis_tvalid != expected.rsp_axis_tvalid)
      fail(port_text("rsp_axis_tvalid", 32'(expected.rsp_axis_tvalid), 32'(seen.rsp_axis_tvalid)));
    if (cycle < et_blind_from || cycle > et_blind_to) begin
      if (seen.et_valid != expected.et_valid)
        fail(port_text("et_valid", 32'(expected.et_valid), 32'(seen.et_valid)));
      if (data_compared && seen.et_code != expected.et_code)
        fail(port_text("et_code", 32'(expected.et_code), 32'(seen.et_code)));
    end
    if (!data_compared)
      return;
    if (seen.m_axis_tdata != expected.m_axis_tdata)
      fail(port_text("m_axis_tdata", expected.m_axis_tdata, seen.m_axis_tdata));
    if (seen.rsp_axis_tdata != expected.rsp_axis_tdata)
      fail(port_text("rsp_axis_tdata", 32'(expected.rsp_axis_tdata), 32'(seen.rsp_axis_tdata)));
    if (seen.rsp_axis_tlast != expected.rsp_axis_tlast)
      fail(port_text("rsp_axis_tlast", 32'(expected.rsp_axis_tlast), 32'(seen.rsp_axis_tlast)));
  endtask

  // Wait out a switchover window on the new clock
  task automatic wait_window();
    int waited;
    real old_period;
    real new_period;
    int earliest;

    waited = 0;
    forever begin
      wait_falling(active_mode);
      seen = sample_ports();
      if (seen.s_axis_tready)
        break;
      if (seen.m_axis_tvalid || seen.et_valid || seen.rsp_axis_tvalid)
        fail($sformatf("port m_axis_tvalid %0b et_valid %0b rsp_axis_tvalid %0b expected 0 in the switchover window",
                       seen.m_axis_tvalid, seen.et_valid, seen.rsp_axis_tvalid));
      waited++;
      if (waited > WINDOW_LIMIT)
        fail($sformatf("port s_axis_tready stayed low for %0d cycles after the switch", waited));
    end

    // Check the window length on the new clock
    // One of the clk_core edges comes from the old source, whose enable falls one old period after this wait
    // begins, and the new enable rises two new falling edges after that. The wait therefore also counts the new
    // falling edges within that old period, a whole number of new periods or one more depending on phase.
    if (!test_mode) begin
      old_period = active_mode ? period_w : period_n;
      new_period = active_mode ? period_n : period_w;
      earliest = ENABLE_STAGES + SWITCH_EDGES - 1 + int'($floor(old_period / new_period));
      if (waited + 1 < earliest || waited + 1 > earliest + 1)
        fail($sformatf("port s_axis_tready rose after %0d cycles of the new clock, expected %0d or %0d",
                       waited + 1, earliest, earliest + 1));
    end
    window_count++;
    $display("[%0d] switched to mode %s, s_axis_tready rose after %0d cycles of the new clock", cycle,
             active_mode ? "N" : "W", waited + 1);
  endtask

  // Map run names to case files
  function automatic string case_name(string name);
    case (name)
      "config_during_passes": return "config_phases";
      "loop_window": return "loop_delay";
      "rsp_backpressure": return "backpressure";
      default: return name;
    endcase
  endfunction

  // Read the case files
  task automatic load_case(string name);
    string stimulus_file;
    string expected_file;
    int expected_cycles;

    case_file = name;
    stimulus_file = {"tests/cases/", name, ".stimulus.hex"};
    expected_file = {"tests/cases/", name, ".expected.hex"};
    for (int index = 0; index < MAX_CYCLES; index++) begin
      stimulus_words[index] = {1'b1, STIMULUS_BITS'(0)};
      expected_words[index] = {1'b1, EXPECTED_BITS'(0)};
    end
    $readmemh(stimulus_file, stimulus_words);
    $readmemh(expected_file, expected_words);

    case_cycles = 0;
    while (case_cycles < MAX_CYCLES && !stimulus_words[case_cycles][STIMULUS_BITS])
      case_cycles++;
    expected_cycles = 0;
    while (expected_cycles < MAX_CYCLES && !expected_words[expected_cycles][EXPECTED_BITS])
      expected_cycles++;
    if (case_cycles == 0)
      fail({"no records in ", stimulus_file});
    if (expected_cycles != case_cycles)
      fail($sformatf("%s has %0d records, %s has %0d", stimulus_file, case_cycles, expected_file, expected_cycles));
    $display("[0] case %s: %0d cycles", name, case_cycles);
  endtask

  // Start the clocks
  task automatic start_clocks();
    clk_w = 1'b0;
    clk_n = 1'b0;
    clk_shift = 1'b0;
    fork
      forever #(period_w / 2.0) clk_w = ~clk_w;
      forever #(period_n / 2.0) clk_n = ~clk_n;
      forever #(period_shift / 2.0) clk_shift = ~clk_shift;
    join_none
  endtask

  // Give the loaded case its time on the slowest clock that runs it
  task automatic arm_watchdog(real period);
    watchdog_deadline = $realtime + (case_cycles + 4 * WINDOW_LIMIT) * period * 1.5 + 1000.0;
  endtask

  // Stop a run that hangs
  task automatic start_watchdog();
    fork
      forever begin
        #(1000.0);
        if ($realtime > watchdog_deadline)
          fail($sformatf("watchdog expired at %0.1f ns", $realtime));
      end
    join_none
  endtask

  // Print the case summary, and the figures after the run's own case
  task automatic report(bit figures);
    if (accepted_cycles.size() != 0)
      fail($sformatf("%0d samples still owed at the end of the case", accepted_cycles.size()));
    if (packets_owed.size() != 0 || response_words != 0)
      fail($sformatf("%0d responses still owed at the end of the case", packets_owed.size()));
    $display("[%0d] samples in %0d, out %0d, packets %0d, responses %0d, resets %0d, switchovers %0d",
             cycle, samples_accepted, samples_out, packets_accepted, responses_done, resets_done, window_count);
    if (!figures)
      return;
    if (test_name == "workload") begin
      $display("FIGURE stream_samples %0d", stream_best_accepted);
      $display("FIGURE stream_cycles %0d", stream_best_length);
      if (!update_cycles_read)
        fail("no REG_READ of UPDATE_CYCLES in the workload");
      $display("FIGURE update_cycles %0d", update_cycles);
    end
    if (samples_out != 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "reset" && (traffic_resets[0] == 0 || traffic_resets[1] == 0))
      fail($sformatf("resets in mid-traffic: %0d in mode W and %0d in mode N, at least one in each expected",
                     traffic_resets[0], traffic_resets[1]));
  endtask

  // Clear the counters of one case
  task automatic clear_run_state();
    cycle = 0;
    window_count = 0;
    edges_since_release = 0;
    reset_seen = 1'b0;
    resets_done = 0;
    traffic_resets = '{0, 0};
    samples_accepted = 0;
    samples_out = 0;
    latency_max = 0;
    et_blind_from = -1;
    et_blind_to = -1;
    stream_length = 0;
    stream_accepted = 0;
    stream_best_length = 0;
    stream_best_accepted = 0;
    packets_accepted = 0;
    responses_done = 0;
    update_cycles_read = 1'b0;
    update_cycles = 32'h0;
    forget_in_flight();
  endtask

  // Compare the loaded case record by record
  task automatic replay_case();
    wait_falling(active_mode);
    drive(stimulus);

    for (cycle = 0; cycle < case_cycles; cycle++) begin
      if (cycle > 0 && stimulus.resume)
        wait_window();
      else begin
        wait_falling(active_mode);
        seen = sample_ports();
      end
      expected = ports_t'(expected_words[cycle][EXPECTED_BITS-1:0]);

      check_rules();
      check_expected();

      previous_seen = seen;
      if (cycle + 1 < case_cycles) begin
        stimulus = stimulus_t'(stimulus_words[cycle + 1][STIMULUS_BITS-1:0]);
        if (stimulus.resume || !stimulus.rst_n)
          active_mode = stimulus.mode_sel;
        drive(stimulus);
      end
      if (cycle % 2000 == 1999)
        $display("[%0d] %0d samples out, %0d responses", cycle + 1, samples_out, responses_done);
    end
  endtask

  // Play the shift_clock case with clk_shift clocking the core through the test mux
  task automatic play_shift_clock();
    $display("[%0d] test_mode rises, case shift_clock follows on clk_shift", cycle);
    rst_n = 1'b0;
    test_mode = 1'b1;
    clear_run_state();
    load_case("shift_clock");
    arm_watchdog(period_shift);
    stimulus = stimulus_t'(stimulus_words[0][STIMULUS_BITS-1:0]);
    active_mode = stimulus.mode_sel;
    previous_seen = '0;

    // Hold reset while the test mux settles on clk_shift
    repeat (PREROLL_SHIFT_EDGES)
      @(negedge clk_shift);

    replay_case();
    report(1'b0);
  endtask

  // Play the reset_access case on the functional clock after the reset case
  task automatic play_reset_access();
    $display("[%0d] rst_n falls, case reset_access follows", cycle);
    rst_n = 1'b0;
    clear_run_state();
    load_case("reset_access");
    arm_watchdog(period_n);
    stimulus = stimulus_t'(stimulus_words[0][STIMULUS_BITS-1:0]);
    drive(stimulus);
    active_mode = stimulus.mode_sel;
    previous_seen = '0;

    // Hold reset while the functional mux settles on the source that mode_sel names
    repeat (PREROLL_SHIFT_EDGES)
      @(negedge clk_shift);

    replay_case();
    report(1'b0);
  endtask

  // Run one case
  initial begin
    period_w = 0.9042245;
    period_n = 1.3563368;
    period_shift = 5.0;
    if ($value$plusargs("period_ns=%f", period_w))
      $display("[0] clk_w period %0.6f ns", period_w);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    clear_run_state();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 32'h0;

    load_case(case_name(test_name));

    // Raise rst_n for a moment so that its first fall is an event
    stimulus = stimulus_t'(stimulus_words[0][STIMULUS_BITS-1:0]);
    drive(stimulus);
    rst_n = 1'b1;
    active_mode = stimulus.mode_sel;
    previous_seen = '0;
    start_clocks();
    arm_watchdog(period_n);
    start_watchdog();
    #0.001;
    rst_n = 1'b0;

    // Hold reset until both clock muxes have settled
    // The enables of the muxes are not reset and settle only after three falling edges of every source,
    // clk_shift included, so the case's own reset starts after five clk_shift periods.
    repeat (PREROLL_SHIFT_EDGES)
      @(negedge clk_shift);

    replay_case();
    report(1'b1);

    // Run the core on clk_shift after the clock switch case
    if (test_name == "switchover")
      play_shift_clock();

    // Repeat table accesses at each release after the reset case
    if (test_name == "reset")
      play_reset_access();

    $display("BENCH PASS");
    $finish;
  end

endmodule
