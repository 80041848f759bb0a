// Taranaki-DPD ports and instance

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
