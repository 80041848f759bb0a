// Port register check: every input registered, with the two handshake uses
module taranaki_dpd (
  input  [31:0] s_axis_tdata,
  input         s_axis_tvalid,
  input         s_axis_tuser,
  input         s_axis_tlast,
  output        s_axis_tready,
  output        rsp_axis_tvalid,
  input         rsp_axis_tready,
  input  [27:0] fb_tdata,
  input         fb_tvalid,
  input         clk_w,
  input         clk_n,
  input         clk_shift,
  input         rst_n,
  input         mode_sel,
  input         test_mode,
  input         scan_en,
  input  [31:0] scan_in,
  output [31:0] scan_out
);

  wire tie_high;
  wire reset_n;
  wire tready_n;
  wire tready;
  wire stage0_valid_next;
  wire user_n;
  wire user;
  wire last;
  wire last_held;
  wire rsp_tready_n;
  wire rsp_tvalid_n;
  wire rsp_tvalid;
  wire rsp_tvalid_next;
  wire scan_enable_low;
  wire scan_mux_output;
  wire count_n;
  wire count;
  wire read_pointer_n;
  wire read_pointer_next;
  wire gated_clock;

  // Sample and feedback data straight into the SRAM write ports
  fakeram7_256x32 \u_amplitude.u_table.u_macro (.clk(clk_w), .wd_in(s_axis_tdata));
  fakeram_256x64 \u_capture.u_buffer.u_macro (.clk(clk_w), .wd_in({fb_tdata, fb_tdata, fb_tdata[7:0]}));

  // Feedback valid into a clock gate enable
  ICGx2_ASAP7_75t_SL \u_capture.u_clock_gate.u_icg (.CLK(clk_w), .ENA(fb_tvalid), .SE(scan_en), .GCLK(gated_clock));

  TIEHIx1_ASAP7_75t_L set_tie (.H(tie_high));

  // Input valid with the ready register and the reset
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.reset_reg (.CLK(clk_w), .D(rst_n), .QN(reset_n));
  DFFASRHQNx1_ASAP7_75t_L \u_config.s_axis_tready_reg (.CLK(clk_w), .D(reset_n), .RESETN(rst_n), .SETN(tie_high), .QN(tready_n));
  INVx1_ASAP7_75t_L ready_inverter (.A(tready_n), .Y(tready));
  BUFx2_ASAP7_75t_L ready_buffer (.A(tready), .Y(s_axis_tready));
  AND3x1_ASAP7_75t_L valid_gate (.A(s_axis_tvalid), .B(tready), .C(reset_n), .Y(stage0_valid_next));
  DFFHQNx1_ASAP7_75t_L \u_amplitude.stage0_valid_reg (.CLK(clk_w), .D(stage0_valid_next), .QN());

  // User through an inverter pair, last through buffers
  INVx1_ASAP7_75t_L user_inverter_0 (.A(s_axis_tuser), .Y(user_n));
  INVx2_ASAP7_75t_L user_inverter_1 (.A(user_n), .Y(user));
  SDFHx1_ASAP7_75t_L \u_amplitude.stage0_user_reg (.CLK(clk_w), .D(user), .SI(scan_in[1]), .SE(scan_en), .QN());
  BUFx2_ASAP7_75t_L last_buffer (.A(s_axis_tlast), .Y(last));
  HB1xp67_ASAP7_75t_L last_hold (.A(last), .Y(last_held));
  DFFHQNx1_ASAP7_75t_L \u_amplitude.stage0_last_reg (.CLK(clk_w), .D(last_held), .QN());

  // Response ready into the port valid, behind a scan mux, and the read pointer
  INVx1_ASAP7_75t_L rsp_ready_inverter (.A(rsp_axis_tready), .Y(rsp_tready_n));
  INVx1_ASAP7_75t_L rsp_valid_inverter (.A(rsp_tvalid_n), .Y(rsp_tvalid));
  INVx1_ASAP7_75t_L count_inverter (.A(count_n), .Y(count));
  AO21x1_ASAP7_75t_L rsp_valid_gate (.A1(rsp_tvalid), .A2(rsp_tready_n), .B(count), .Y(rsp_tvalid_next));
  INVx1_ASAP7_75t_L scan_enable_inverter_0 (.A(scan_en), .Y(scan_enable_low));
  AO22x1_ASAP7_75t_L scan_mux_0 (.A1(rsp_tvalid_next), .A2(scan_enable_low), .B1(scan_in[0]), .B2(scan_en), .Y(scan_mux_output));
  DFFASRHQNx1_ASAP7_75t_L \u_config.u_response_fifo.rsp_axis_tvalid_reg (.CLK(clk_w), .D(scan_mux_output), .RESETN(rst_n), .SETN(tie_high), .QN(rsp_tvalid_n));
  BUFx2_ASAP7_75t_L rsp_valid_buffer (.A(rsp_tvalid), .Y(rsp_axis_tvalid));
  DFFHQNx1_ASAP7_75t_L \u_config.u_response_fifo.count[0]_reg (.CLK(clk_w), .D(count), .QN(count_n));
  XNOR2xp5_ASAP7_75t_L read_pointer_gate (.A(read_pointer_n), .B(rsp_axis_tready), .Y(read_pointer_next));
  DFFHQNx1_ASAP7_75t_L \u_config.u_response_fifo.read_pointer[0]_reg (.CLK(clk_w), .D(read_pointer_next), .QN(read_pointer_n));

endmodule
