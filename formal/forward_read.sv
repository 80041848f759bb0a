// Forward read register after reset

module forward_read (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             rsp_axis_tready,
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
  input  logic             switch_hold,
  input  logic             table_select,
  input  logic             table_busy,
  input  logic             shadow_read,
  input  logic [3:0][7:0]  shadow_address,
  input  logic [3:0][31:0] shadow_delta,
  input  logic             shadow_commit
);

  localparam logic [3:0] TABLE_READ = 4'd4;

  // Forward path and configuration as wired in the top
  logic               s_axis_tready;
  logic               stage0_valid;
  logic               stage0_user;
  logic               stage0_last;
  logic [31:0]        stage0_data;
  logic               stage9_sample;
  logic signed [15:0] stage9_x_i;
  logic signed [15:0] stage9_x_q;
  logic [13:0]        stage9_xa;
  logic [7:0]         stage9_code;
  logic [511:0]       shape_table;
  logic [2:0]         et_offset;
  logic               table_access;
  logic               table_write;
  logic [9:0]         table_cell;
  logic [31:0]        table_write_data;
  logic [3:0]         bank_enable;
  logic               bank_write;
  logic [3:0][7:0]    bank_address;
  logic [31:0]        bank_write_data;
  logic [3:0][31:0]   bank_read_data;

  amplitude u_amplitude (
    .clk           (clk),
    .reset         (reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .shape_table   (shape_table),
    .stage0_valid  (stage0_valid),
    .stage0_user   (stage0_user),
    .stage0_last   (stage0_last),
    .stage0_data   (stage0_data),
    .stage9_sample (stage9_sample),
    .stage9_x_i    (stage9_x_i),
    .stage9_x_q    (stage9_x_q),
    .stage9_xa     (stage9_xa),
    .stage9_code   (stage9_code),
    .pipeline_busy ()
  );

  gain u_gain (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .stage9_sample    (stage9_sample),
    .stage9_x_i       (stage9_x_i),
    .stage9_x_q       (stage9_x_q),
    .stage9_xa        (stage9_xa),
    .stage9_code      (stage9_code),
    .et_offset        (et_offset),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_cell       (table_cell),
    .table_write_data (table_write_data),
    .bank_read_data   (bank_read_data),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .stage10_sample   (),
    .stage10_x_i      (),
    .stage10_x_q      (),
    .stage10_xa       (),
    .stage10_ys       (),
    .m_axis_tdata     (),
    .m_axis_tvalid    (),
    .et_code          (),
    .et_valid         (),
    .pipeline_busy    ()
  );

  configuration u_config (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .stage0_valid     (stage0_valid),
    .stage0_user      (stage0_user),
    .stage0_last      (stage0_last),
    .stage0_data      (stage0_data),
    .rsp_axis_tdata   (),
    .rsp_axis_tvalid  (),
    .rsp_axis_tlast   (),
    .rsp_axis_tready  (rsp_axis_tready),
    .shape_table      (shape_table),
    .et_offset        (et_offset),
    .coarse_delay     (),
    .peak_threshold   (),
    .frac_step        (),
    .fb_scale         (),
    .step_shift       (),
    .start            (),
    .block_running    (block_running),
    .block_phase      (block_phase),
    .block_outcome    (block_outcome),
    .active_table     (active_table),
    .tau              (tau),
    .lag              (lag),
    .peak_value       (peak_value),
    .block_count      (block_count),
    .update_cycles    (update_cycles),
    .clock_mode       (clock_mode),
    .table_busy       (table_busy),
    .table_access     (table_access),
    .table_write      (table_write),
    .table_cell       (table_cell),
    .table_write_data (table_write_data),
    .bank_read_data   (bank_read_data),
    .switch_hold      (switch_hold),
    .config_busy      (),
    .fifo_empty       ()
  );

  // Start in reset
  logic started = 1'b0;
  logic after_reset = 1'b1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    after_reset <= reset;
  end

  always_comb begin
    if (!started)
      assume (reset);
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic stale = 1'b1;
    logic consumed;

    table_pair u_pair (
      .clk                (clk),
      .reset              (reset),
      .table_select       (table_select),
      .table_busy         (table_busy),
      .forward_enable     (bank_enable[k]),
      .forward_write      (bank_write),
      .forward_address    (bank_address[k]),
      .forward_write_data (bank_write_data),
      .forward_read_data  (bank_read_data[k]),
      .shadow_read        (shadow_read),
      .shadow_address     (shadow_address[k]),
      .shadow_delta       (shadow_delta[k]),
      .shadow_commit      (shadow_commit)
    );

    // Mark the read register stale in the cycle after a reset edge, because its load enable then holds
    // only its reset value. A load in any other cycle follows a real forward read.
    always_ff @(posedge clk) begin
      if (after_reset)
        stale <= 1'b1;
      else if (u_pair.forward_valid)
        stale <= 1'b0;
    end

    // Find the edges that use the read register
    assign consumed = u_gain.sample_valid[12]
                      || (u_config.push && u_config.push_with_data && u_config.slot_opcode[12] == TABLE_READ
                          && u_config.slot_bank[12] == 2'(k));

    always_comb begin
      if (started && consumed)
        assert (!stale);
    end

    // Reach a table read response and a sample on this bank
    always_comb begin
      if (started) begin
        cover (consumed && !u_gain.sample_valid[12]);
        cover (consumed && u_gain.sample_valid[12]);
      end
    end
  end

endmodule
