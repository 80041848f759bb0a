// Table update engine

module update #(
  parameter int CORR_LAGS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic [7:0]         coarse_delay,
  input  logic [31:0]        peak_threshold,
  input  logic [7:0]         frac_step,
  input  logic [15:0]        fb_scale,
  input  logic [4:0]         step_shift,
  input  logic               capture_done,
  input  logic               align_done,
  input  logic               align_accept,
  input  logic [7:0]         align_lag,
  input  logic [15:0]        align_tau,
  input  logic [31:0]        align_peak_value,
  input  logic [3:0]         align_outcome,
  input  logic               stream_valid,
  input  logic signed [15:0] stream_x_i,
  input  logic signed [15:0] stream_x_q,
  input  logic [13:0]        stream_xa,
  input  logic [7:0]         stream_ys,
  input  logic signed [15:0] stream_yh_i,
  input  logic signed [15:0] stream_yh_q,
  input  logic               abandon_request,
  output logic               arm,
  output logic               abandon,
  output logic [7:0]         coarse_delay_snapshot,
  output logic [31:0]        peak_threshold_snapshot,
  output logic [7:0]         frac_step_snapshot,
  output logic [15:0]        fb_scale_snapshot,
  output logic               stream_start,
  output logic               table_select,
  output logic               table_busy,
  output logic               shadow_commit,
  output logic               shadow_read,
  output logic [3:0][7:0]    shadow_address,
  output logic [3:0][31:0]   shadow_delta,
  output logic               block_running,
  output logic               pass_running,
  output logic [2:0]         block_phase,
  output logic [3:0]         block_outcome,
  output logic               active_table,
  output logic [15:0]        delay_tau,
  output logic [7:0]         delay_lag,
  output logic [31:0]        peak_value,
  output logic [15:0]        block_count,
  output logic [31:0]        update_cycles
);

  logic               update_clock;
  logic               update_clock_enable;
  logic               control_busy;
  logic               gradient_busy;
  logic               scatter_busy;

  logic [4:0]         step_shift_snapshot;
  logic               reads_enabled;

  logic               d_valid;
  logic signed [17:0] d;
  logic [7:0]         d_weight_a1;
  logic [5:0]         d_cell_a;
  logic [3:0]         d_cell_s;
  logic [3:0]         d_weight_s;
  logic [11:0]        d_weight_11;

  // Gate the update clock while no block runs and the pipeline is empty
  assign update_clock_enable = reset || control_busy || gradient_busy || scatter_busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (update_clock_enable),
    .scan_en   (scan_en),
    .clk_gated (update_clock)
  );

  block_control #(
    .CORR_LAGS (CORR_LAGS)
  ) u_block_control (
    .clk                     (update_clock),
    .reset                   (reset),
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
    .abandon_request         (abandon_request),
    .arm                     (arm),
    .abandon                 (abandon),
    .coarse_delay_snapshot   (coarse_delay_snapshot),
    .peak_threshold_snapshot (peak_threshold_snapshot),
    .frac_step_snapshot      (frac_step_snapshot),
    .fb_scale_snapshot       (fb_scale_snapshot),
    .step_shift_snapshot     (step_shift_snapshot),
    .stream_start            (stream_start),
    .reads_enabled           (reads_enabled),
    .shadow_commit           (shadow_commit),
    .table_select            (table_select),
    .table_busy              (table_busy),
    .block_running           (block_running),
    .pass_running            (pass_running),
    .block_phase             (block_phase),
    .block_outcome           (block_outcome),
    .active_table            (active_table),
    .delay_tau               (delay_tau),
    .delay_lag               (delay_lag),
    .peak_value              (peak_value),
    .block_count             (block_count),
    .update_cycles           (update_cycles),
    .busy                    (control_busy)
  );

  gradient u_gradient (
    .clk          (update_clock),
    .reset        (reset),
    .stream_valid (stream_valid),
    .stream_x_i   (stream_x_i),
    .stream_x_q   (stream_x_q),
    .stream_xa    (stream_xa),
    .stream_ys    (stream_ys),
    .stream_yh_i  (stream_yh_i),
    .stream_yh_q  (stream_yh_q),
    .step_shift   (step_shift_snapshot),
    .d_valid      (d_valid),
    .d            (d),
    .d_weight_a1  (d_weight_a1),
    .d_cell_a     (d_cell_a),
    .d_cell_s     (d_cell_s),
    .d_weight_s   (d_weight_s),
    .d_weight_11  (d_weight_11),
    .busy         (gradient_busy)
  );

  scatter u_scatter (
    .clk            (update_clock),
    .reset          (reset),
    .d_valid        (d_valid),
    .d              (d),
    .d_weight_a1    (d_weight_a1),
    .d_cell_a       (d_cell_a),
    .d_cell_s       (d_cell_s),
    .d_weight_s     (d_weight_s),
    .d_weight_11    (d_weight_11),
    .reads_enabled  (reads_enabled),
    .shadow_read    (shadow_read),
    .shadow_address (shadow_address),
    .shadow_delta   (shadow_delta),
    .busy           (scatter_busy)
  );

endmodule
