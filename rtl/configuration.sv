// Configuration unit

module configuration (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  input  logic             stage0_valid,
  input  logic             stage0_user,
  input  logic             stage0_last,
  input  logic [31:0]      stage0_data,
  output logic [15:0]      rsp_axis_tdata,
  output logic             rsp_axis_tvalid,
  output logic             rsp_axis_tlast,
  input  logic             rsp_axis_tready,
  output logic [511:0]     shape_table,
  output logic [2:0]       et_offset,
  output logic [7:0]       coarse_delay,
  output logic [31:0]      peak_threshold,
  output logic [7:0]       frac_step,
  output logic [15:0]      fb_scale,
  output logic [4:0]       step_shift,
  output logic             start,
  input  logic             block_running,
  input  logic [2:0]       block_phase,
  input  logic [3:0]       block_outcome,
  input  logic             active_table,
  input  logic [15:0]      tau,
  input  logic [7:0]       lag,
  input  logic [31:0]      peak_value,
  input  logic [15:0]      block_count,
  input  logic [31:0]      update_cycles,
  input  logic             clock_mode,
  input  logic             table_busy,
  output logic             table_access,
  output logic             table_write,
  output logic [9:0]       table_cell,
  output logic [31:0]      table_write_data,
  input  logic [3:0][31:0] bank_read_data,
  input  logic             switch_hold,
  output logic             config_busy,
  output logic             fifo_empty
);

  // Opcodes
  localparam logic [3:0] REG_WRITE = 4'd1;
  localparam logic [3:0] REG_READ = 4'd2;
  localparam logic [3:0] TABLE_WRITE = 4'd3;
  localparam logic [3:0] TABLE_READ = 4'd4;

  // Status codes
  localparam logic [2:0] OK = 3'd0;
  localparam logic [2:0] BUSY = 3'd1;
  localparam logic [2:0] BAD_OPCODE = 3'd2;
  localparam logic [2:0] BAD_ADDRESS = 3'd3;
  localparam logic [2:0] BAD_LENGTH = 3'd4;

  localparam logic [9:0] COMMAND = 10'h002;
  localparam logic [4:0] CREDIT_RESET = 5'd16;

  logic              packet_valid;
  logic [3:0]        packet_opcode;
  logic [7:0]        packet_tag;
  logic [15:0]       packet_address;
  logic [31:0]       packet_value;
  logic              packet_bad_opcode;
  logic              packet_bad_length;

  logic              register_mapped;
  logic              register_writable;
  logic              cell_mapped;
  logic [2:0]        checked_status;

  logic [12:2]       slot_valid;
  logic [12:2][2:0]  slot_status;
  logic [12:2][3:0]  slot_opcode;
  logic [12:2][7:0]  slot_tag;
  logic [8:2][9:0]   slot_address;
  logic [12:9][1:0]  slot_bank;
  logic [12:2][31:0] slot_data;

  logic              adapt_enable;
  logic              register_clock;
  logic              register_clock_enable;
  logic              register_write;
  logic [31:0]       register_read_data;
  logic              command_start;
  logic              start_refused;
  logic              table_slot;
  logic              write_refused;

  logic              push;
  logic              push_with_data;
  logic [15:0]       push_status;
  logic [31:0]       push_data;
  logic              word_taken;

  logic [4:0]        credit;
  logic [4:0]        credit_base;
  logic              last_accepted;
  logic [4:0]        credit_next;
  logic              credit_enough;

  // Decode packets from the stage 0 register
  packet_decoder u_packet_decoder (
    .clk               (clk),
    .reset             (reset),
    .stage0_valid      (stage0_valid),
    .stage0_user       (stage0_user),
    .stage0_last       (stage0_last),
    .stage0_data       (stage0_data),
    .packet_valid      (packet_valid),
    .packet_opcode     (packet_opcode),
    .packet_tag        (packet_tag),
    .packet_address    (packet_address),
    .packet_value      (packet_value),
    .packet_bad_opcode (packet_bad_opcode),
    .packet_bad_length (packet_bad_length)
  );

  // Check the address against the opcode
  assign register_mapped = (packet_address[15:7] == '0) && (packet_address[6] || (packet_address[5:0] <= 6'd12));
  assign register_writable = (packet_address[15:7] == '0) && (packet_address[6] || ((packet_address[5:0] >= 6'd1) && (packet_address[5:0] <= 6'd7)));
  assign cell_mapped = packet_address[15:10] == '0;

  always_comb begin
    checked_status = OK;
    if (packet_bad_opcode) begin
      checked_status = BAD_OPCODE;
    end else if (packet_bad_length) begin
      checked_status = BAD_LENGTH;
    end else if ((packet_opcode == REG_WRITE) && !register_writable) begin
      checked_status = BAD_ADDRESS;
    end else if ((packet_opcode == REG_READ) && !register_mapped) begin
      checked_status = BAD_ADDRESS;
    end else if (((packet_opcode == TABLE_WRITE) || (packet_opcode == TABLE_READ)) && !cell_mapped) begin
      checked_status = BAD_ADDRESS;
    end
  end

  // Register the checked packet in stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[2] <= 1'b0;
      slot_status[2] <= OK;
      slot_opcode[2] <= '0;
      slot_tag[2] <= '0;
      slot_address[2] <= '0;
      slot_data[2] <= '0;
    end else begin
      slot_valid[2] <= packet_valid;
      slot_status[2] <= checked_status;
      slot_opcode[2] <= packet_opcode;
      slot_tag[2] <= packet_tag;
      slot_address[2] <= packet_address[9:0];
      slot_data[2] <= packet_value;
    end
  end

  // Carry the slot through stages 3 to 7
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 3; stage <= 7; stage++) begin
        slot_valid[stage] <= 1'b0;
        slot_status[stage] <= OK;
        slot_opcode[stage] <= '0;
        slot_tag[stage] <= '0;
        slot_address[stage] <= '0;
        slot_data[stage] <= '0;
      end
    end else begin
      for (int stage = 3; stage <= 7; stage++) begin
        slot_valid[stage] <= slot_valid[stage-1];
        slot_status[stage] <= slot_status[stage-1];
        slot_opcode[stage] <= slot_opcode[stage-1];
        slot_tag[stage] <= slot_tag[stage-1];
        slot_address[stage] <= slot_address[stage-1];
        slot_data[stage] <= slot_data[stage-1];
      end
    end
  end

  // Write and read registers at the stage 8 edge
  assign register_write = slot_valid[7] && (slot_status[7] == OK) && (slot_opcode[7] == REG_WRITE) && (slot_address[7] != COMMAND);
  assign command_start = slot_valid[7] && (slot_status[7] == OK) && (slot_opcode[7] == REG_WRITE) && (slot_address[7] == COMMAND) && slot_data[7][0];

  // Refuse a start while a block runs or adaptation is off
  assign start_refused = block_running || !adapt_enable;

  // Gate the register file clock except on writes and reset
  assign register_clock_enable = reset || register_write;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (register_clock_enable),
    .scan_en   (scan_en),
    .clk_gated (register_clock)
  );

  register_file u_register_file (
    .clk            (register_clock),
    .reset          (reset),
    .write_enable   (register_write),
    .write_index    (slot_address[7][6:0]),
    .write_data     (slot_data[7]),
    .read_index     (slot_address[7][6:0]),
    .read_data      (register_read_data),
    .status_word    ({22'd0, clock_mode, active_table, block_outcome, block_phase, block_running}),
    .delay_estimate ({8'd0, lag, tau}),
    .peak_value     (peak_value),
    .block_count    ({16'd0, block_count}),
    .update_cycles  (update_cycles),
    .adapt_enable   (adapt_enable),
    .et_offset      (et_offset),
    .coarse_delay   (coarse_delay),
    .peak_threshold (peak_threshold),
    .frac_step      (frac_step),
    .fb_scale       (fb_scale),
    .step_shift     (step_shift),
    .shape_table    (shape_table)
  );

  // Record the stage 8 results
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      slot_valid[8] <= 1'b0;
      slot_status[8] <= OK;
      slot_opcode[8] <= '0;
      slot_tag[8] <= '0;
      slot_address[8] <= '0;
      slot_data[8] <= '0;
    end else begin
      start <= command_start && !start_refused;
      slot_valid[8] <= slot_valid[7];
      slot_status[8] <= (command_start && start_refused) ? BUSY : slot_status[7];
      slot_opcode[8] <= slot_opcode[7];
      slot_tag[8] <= slot_tag[7];
      slot_address[8] <= slot_address[7];
      slot_data[8] <= (slot_opcode[7] == REG_READ) ? register_read_data : slot_data[7];
    end
  end

  // Send table accesses to the gain unit as stage 9 values
  assign table_slot = slot_valid[8] && (slot_status[8] == OK) && ((slot_opcode[8] == TABLE_WRITE) || (slot_opcode[8] == TABLE_READ));

  always_ff @(posedge clk) begin
    if (reset) begin
      table_access <= 1'b0;
      table_write <= 1'b0;
      table_cell <= '0;
      table_write_data <= '0;
    end else begin
      table_access <= table_slot;
      table_write <= table_slot && (slot_opcode[8] == TABLE_WRITE);
      table_cell <= slot_address[8];
      table_write_data <= slot_data[8];
    end
  end

  // Carry the response through stages 9 to 12
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 9; stage <= 12; stage++) begin
        slot_valid[stage] <= 1'b0;
        slot_status[stage] <= OK;
        slot_opcode[stage] <= '0;
        slot_tag[stage] <= '0;
        slot_bank[stage] <= '0;
        slot_data[stage] <= '0;
      end
    end else begin
      slot_valid[9] <= slot_valid[8];
      slot_status[9] <= slot_status[8];
      slot_opcode[9] <= slot_opcode[8];
      slot_tag[9] <= slot_tag[8];
      slot_bank[9] <= {slot_address[8][4], slot_address[8][0]};
      slot_data[9] <= slot_data[8];
      for (int stage = 10; stage <= 12; stage++) begin
        slot_valid[stage] <= slot_valid[stage-1];
        slot_status[stage] <= slot_status[stage-1];
        slot_opcode[stage] <= slot_opcode[stage-1];
        slot_tag[stage] <= slot_tag[stage-1];
        slot_bank[stage] <= slot_bank[stage-1];
        slot_data[stage] <= slot_data[stage-1];
      end
      if (write_refused) begin
        slot_status[11] <= BUSY;
      end
    end
  end

  // Refuse a table write whose stage 11 edge falls in an update or replay pass
  assign write_refused = slot_valid[10] && (slot_status[10] == OK) && (slot_opcode[10] == TABLE_WRITE) && table_busy;

  // Push the response at the stage 13 edge
  assign push = slot_valid[12];
  assign push_with_data = (slot_status[12] == OK) && ((slot_opcode[12] == REG_READ) || (slot_opcode[12] == TABLE_READ));
  assign push_status = {1'b0, slot_status[12], slot_opcode[12], slot_tag[12]};
  assign push_data = (slot_opcode[12] == TABLE_READ) ? bank_read_data[slot_bank[12]] : slot_data[12];

  response_fifo u_response_fifo (
    .clk             (clk),
    .reset           (reset),
    .rst_n           (rst_n),
    .push            (push),
    .push_with_data  (push_with_data),
    .push_status     (push_status),
    .push_data       (push_data),
    .rsp_axis_tready (rsp_axis_tready),
    .rsp_axis_tdata  (rsp_axis_tdata),
    .rsp_axis_tvalid (rsp_axis_tvalid),
    .rsp_axis_tlast  (rsp_axis_tlast),
    .word_taken      (word_taken),
    .empty           (fifo_empty)
  );

  // Report config slots still in flight
  assign config_busy = (stage0_valid && stage0_user) || packet_valid || (slot_valid != '0);

  // Count credits for response words
  assign credit_base = credit + ((push && !push_with_data) ? 5'd2 : 5'd0);
  assign last_accepted = s_axis_tvalid && s_axis_tready && s_axis_tuser && s_axis_tlast;

  // Select among precomputed counts, because both port handshakes arrive late in the cycle.
  always_comb begin
    case ({last_accepted, word_taken})
      2'b00: begin
        credit_next = credit_base;
        credit_enough = credit_base >= 5'd3;
      end
      2'b01: begin
        credit_next = credit_base + 5'd1;
        credit_enough = credit_base >= 5'd2;
      end
      2'b10: begin
        credit_next = credit_base - 5'd3;
        credit_enough = credit_base >= 5'd6;
      end
      default: begin
        credit_next = credit_base - 5'd2;
        credit_enough = credit_base >= 5'd5;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDIT_RESET;
    end else begin
      credit <= credit_next;
    end
  end

  // Accept beats while credits last and no switchover runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !reset && !switch_hold && credit_enough;
    end
  end

endmodule
