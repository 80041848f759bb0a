// Taranaki-DPD top

module taranaki_dpd #(
  parameter int CORR_LAGS = 8
) (
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [15:0] rsp_axis_tdata,
  output logic        rsp_axis_tvalid,
  output logic        rsp_axis_tlast,
  input  logic        rsp_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic [7:0]  et_code,
  output logic        et_valid,
  input  logic [27:0] fb_tdata,
  input  logic        fb_tvalid,
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        clk_shift,
  // rst_n clears the port handshake flops directly and reaches every other flop through u_reset_sync.
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        mode_sel,
  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched in layout, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] scan_out
);

  // Clocks and reset
  logic               clk_core;
  logic               clk;
  logic               reset;
  logic               mux_select;
  logic               function_select;

  // Forward path
  logic               stage0_valid;
  logic               stage0_user;
  logic               stage0_last;
  logic [31:0]        stage0_data;
  logic               stage9_sample;
  logic signed [15:0] stage9_x_i;
  logic signed [15:0] stage9_x_q;
  logic [13:0]        stage9_xa;
  logic [7:0]         stage9_code;
  logic               stage10_sample;
  logic signed [15:0] stage10_x_i;
  logic signed [15:0] stage10_x_q;
  logic [13:0]        stage10_xa;
  logic [7:0]         stage10_ys;
  logic               amplitude_busy;
  logic               gain_busy;

  // Table banks
  logic [3:0]         bank_enable;
  logic               bank_write;
  logic [3:0][7:0]    bank_address;
  logic [31:0]        bank_write_data;
  logic [3:0][31:0]   bank_read_data;
  logic               table_select;
  logic               table_busy;
  logic               shadow_commit;
  logic               shadow_read;
  logic [3:0][7:0]    shadow_address;
  logic [3:0][31:0]   shadow_delta;

  // Configuration
  logic [511:0]       shape_table;
  logic [2:0]         et_offset;
  logic [7:0]         coarse_delay;
  logic [31:0]        peak_threshold;
  logic [7:0]         frac_step;
  logic [15:0]        fb_scale;
  logic [4:0]         step_shift;
  logic               start;
  logic               table_access;
  logic               table_write;
  logic [9:0]         table_cell;
  logic [31:0]        table_write_data;
  logic               config_busy;
  logic               fifo_empty;

  // Capture and alignment
  logic               arm;
  logic               abandon;
  logic [7:0]         coarse_delay_snapshot;
  logic [31:0]        peak_threshold_snapshot;
  logic [7:0]         frac_step_snapshot;
  logic [15:0]        fb_scale_snapshot;
  logic               capture_done;
  logic               forward_read_enable;
  logic [8:0]         forward_read_index;
  logic [63:0]        forward_read_data;
  logic               feedback_read_enable;
  logic [7:0]         feedback_read_word;
  logic [63:0]        feedback_read_data;
  logic               align_done;
  logic               align_accept;
  logic [7:0]         align_lag;
  logic [15:0]        align_tau;
  logic [31:0]        align_peak_value;
  logic [3:0]         align_outcome;
  logic               stream_start;
  logic               stream_valid;
  logic [15:0]        stream_x_i;
  logic [15:0]        stream_x_q;
  logic [13:0]        stream_xa;
  logic [7:0]         stream_ys;
  logic [15:0]        stream_yh_i;
  logic [15:0]        stream_yh_q;

  // Block status
  logic               block_running;
  logic               pass_running;
  logic [2:0]         block_phase;
  logic [3:0]         block_outcome;
  logic               active_table;
  logic [15:0]        delay_tau;
  logic [7:0]         delay_lag;
  logic [31:0]        peak_value;
  logic [15:0]        block_count;
  logic [31:0]        update_cycles;

  // Switchover
  logic               switch_hold;
  logic               abandon_request;
  logic               clock_mode;

  // Let mode_sel steer the functional mux while rst_n is low, so the block leaves reset on the named source.
  assign function_select = rst_n ? mux_select : mode_sel;

  clock_mux u_clk_mux_func (
    .clk_a   (clk_w),
    .clk_b   (clk_n),
    .select  (function_select),
    .clk_out (clk_core)
  );

  clock_mux u_clk_mux_test (
    .clk_a   (clk_core),
    .clk_b   (clk_shift),
    .select  (test_mode),
    .clk_out (clk)
  );

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Forward path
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
    .pipeline_busy (amplitude_busy)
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
    .stage10_sample   (stage10_sample),
    .stage10_x_i      (stage10_x_i),
    .stage10_x_q      (stage10_x_q),
    .stage10_xa       (stage10_xa),
    .stage10_ys       (stage10_ys),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .et_code          (et_code),
    .et_valid         (et_valid),
    .pipeline_busy    (gain_busy)
  );

  // Pair channels
  table_pair u_pair_0 (
    .clk                (clk),
    .reset              (reset),
    .table_select       (table_select),
    .table_busy         (table_busy),
    .forward_enable     (bank_enable[0]),
    .forward_write      (bank_write),
    .forward_address    (bank_address[0]),
    .forward_write_data (bank_write_data),
    .forward_read_data  (bank_read_data[0]),
    .shadow_read        (shadow_read),
    .shadow_address     (shadow_address[0]),
    .shadow_delta       (shadow_delta[0]),
    .shadow_commit      (shadow_commit)
  );

  table_pair u_pair_1 (
    .clk                (clk),
    .reset              (reset),
    .table_select       (table_select),
    .table_busy         (table_busy),
    .forward_enable     (bank_enable[1]),
    .forward_write      (bank_write),
    .forward_address    (bank_address[1]),
    .forward_write_data (bank_write_data),
    .forward_read_data  (bank_read_data[1]),
    .shadow_read        (shadow_read),
    .shadow_address     (shadow_address[1]),
    .shadow_delta       (shadow_delta[1]),
    .shadow_commit      (shadow_commit)
  );

  table_pair u_pair_2 (
    .clk                (clk),
    .reset              (reset),
    .table_select       (table_select),
    .table_busy         (table_busy),
    .forward_enable     (bank_enable[2]),
    .forward_write      (bank_write),
    .forward_address    (bank_address[2]),
    .forward_write_data (bank_write_data),
    .forward_read_data  (bank_read_data[2]),
    .shadow_read        (shadow_read),
    .shadow_address     (shadow_address[2]),
    .shadow_delta       (shadow_delta[2]),
    .shadow_commit      (shadow_commit)
  );

  table_pair u_pair_3 (
    .clk                (clk),
    .reset              (reset),
    .table_select       (table_select),
    .table_busy         (table_busy),
    .forward_enable     (bank_enable[3]),
    .forward_write      (bank_write),
    .forward_address    (bank_address[3]),
    .forward_write_data (bank_write_data),
    .forward_read_data  (bank_read_data[3]),
    .shadow_read        (shadow_read),
    .shadow_address     (shadow_address[3]),
    .shadow_delta       (shadow_delta[3]),
    .shadow_commit      (shadow_commit)
  );

  // Capture and alignment
  capture u_capture (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .stage10_sample        (stage10_sample),
    .stage10_x_i           (stage10_x_i),
    .stage10_x_q           (stage10_x_q),
    .stage10_xa            (stage10_xa),
    .stage10_ys            (stage10_ys),
    .fb_tdata              (fb_tdata),
    .fb_tvalid             (fb_tvalid),
    .arm                   (arm),
    .abandon               (abandon),
    .coarse_delay_snapshot (coarse_delay_snapshot),
    .forward_read_enable   (forward_read_enable),
    .forward_read_index    (forward_read_index),
    .forward_read_data     (forward_read_data),
    .feedback_read_enable  (feedback_read_enable),
    .feedback_read_word    (feedback_read_word),
    .feedback_read_data    (feedback_read_data),
    .capture_running       (),
    .capture_done          (capture_done)
  );

  align #(
    .CORR_LAGS (CORR_LAGS)
  ) u_align (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .capture_done         (capture_done),
    .abandon              (abandon),
    .peak_threshold       (peak_threshold_snapshot),
    .frac_step            (frac_step_snapshot),
    .fb_scale             (fb_scale_snapshot),
    .forward_read_enable  (forward_read_enable),
    .forward_read_index   (forward_read_index),
    .forward_read_data    (forward_read_data),
    .feedback_read_enable (feedback_read_enable),
    .feedback_read_word   (feedback_read_word),
    .feedback_read_data   (feedback_read_data),
    .stream_start         (stream_start),
    .align_done           (align_done),
    .align_accept         (align_accept),
    .lag                  (align_lag),
    .tau                  (align_tau),
    .peak_value           (align_peak_value),
    .outcome              (align_outcome),
    .stream_valid         (stream_valid),
    .stream_x_i           (stream_x_i),
    .stream_x_q           (stream_x_q),
    .stream_xa            (stream_xa),
    .stream_ys            (stream_ys),
    .stream_yh_i          (stream_yh_i),
    .stream_yh_q          (stream_yh_q)
  );

  // Update engine
  update #(
    .CORR_LAGS (CORR_LAGS)
  ) u_update (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .start                   (start),
    .coarse_delay            (coarse_delay),
    .peak_threshold          (peak_threshold),
    .frac_step               (frac_step),
    .fb_scale                (fb_scale),
    .step_shift              (step_shift),
    .capture_done            (capture_done),
    .align_done              (align_done),
    .align_accept            (align_accept),
    .align_lag               (align_lag),
    .align_tau               (align_tau),
    .align_peak_value        (align_peak_value),
    .align_outcome           (align_outcome),
    .stream_valid            (stream_valid),
    .stream_x_i              (stream_x_i),
    .stream_x_q              (stream_x_q),
    .stream_xa               (stream_xa),
    .stream_ys               (stream_ys),
    .stream_yh_i             (stream_yh_i),
    .stream_yh_q             (stream_yh_q),
    .abandon_request         (abandon_request),
    .arm                     (arm),
    .abandon                 (abandon),
    .coarse_delay_snapshot   (coarse_delay_snapshot),
    .peak_threshold_snapshot (peak_threshold_snapshot),
    .frac_step_snapshot      (frac_step_snapshot),
    .fb_scale_snapshot       (fb_scale_snapshot),
    .stream_start            (stream_start),
    .table_select            (table_select),
    .table_busy              (table_busy),
    .shadow_commit           (shadow_commit),
    .shadow_read             (shadow_read),
    .shadow_address          (shadow_address),
    .shadow_delta            (shadow_delta),
    .block_running           (block_running),
    .pass_running            (pass_running),
    .block_phase             (block_phase),
    .block_outcome           (block_outcome),
    .active_table            (active_table),
    .delay_tau               (delay_tau),
    .delay_lag               (delay_lag),
    .peak_value              (peak_value),
    .block_count             (block_count),
    .update_cycles           (update_cycles)
  );

  // Configuration and switchover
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
    .rsp_axis_tdata   (rsp_axis_tdata),
    .rsp_axis_tvalid  (rsp_axis_tvalid),
    .rsp_axis_tlast   (rsp_axis_tlast),
    .rsp_axis_tready  (rsp_axis_tready),
    .shape_table      (shape_table),
    .et_offset        (et_offset),
    .coarse_delay     (coarse_delay),
    .peak_threshold   (peak_threshold),
    .frac_step        (frac_step),
    .fb_scale         (fb_scale),
    .step_shift       (step_shift),
    .start            (start),
    .block_running    (block_running),
    .block_phase      (block_phase),
    .block_outcome    (block_outcome),
    .active_table     (active_table),
    .tau              (delay_tau),
    .lag              (delay_lag),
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
    .config_busy      (config_busy),
    .fifo_empty       (fifo_empty)
  );

  switch_control u_switch (
    .clk             (clk),
    .reset           (reset),
    .mode_sel        (mode_sel),
    .amplitude_busy  (amplitude_busy),
    .gain_busy       (gain_busy),
    .config_busy     (config_busy),
    .fifo_empty      (fifo_empty),
    .pass_running    (pass_running),
    .switch_hold     (switch_hold),
    .abandon_request (abandon_request),
    .mux_select      (mux_select),
    .mode            (clock_mode)
  );

  // Tie the scan outputs until layout stitches the chains
  assign scan_out = '0;

endmodule
