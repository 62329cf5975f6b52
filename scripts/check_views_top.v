// Wrapper of the view check: one aoa, every port brought out

module aoa_top (
  core_clk,
  core_rst_n,
  reg_ack,
  reg_clk,
  reg_req,
  reg_rst_n,
  reg_write,
  rpt_ready,
  rpt_valid,
  scan_en,
  snap_pilot,
  snap_ready,
  snap_valid,
  test_mode,
  reg_addr,
  reg_rdata,
  reg_wdata,
  rpt_data,
  scan_in,
  scan_out,
  snap_cell,
  snap_data);

  input core_clk;
  input core_rst_n;
  output reg_ack;
  input reg_clk;
  input reg_req;
  input reg_rst_n;
  input reg_write;
  input rpt_ready;
  output rpt_valid;
  input scan_en;
  input snap_pilot;
  output snap_ready;
  input snap_valid;
  input test_mode;
  input [11:0] reg_addr;
  output [31:0] reg_rdata;
  input [31:0] reg_wdata;
  output [63:0] rpt_data;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [6:0] snap_cell;
  input [159:0] snap_data;

  aoa u_aoa (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_ack(reg_ack),
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_rst_n(reg_rst_n),
    .reg_write(reg_write),
    .rpt_ready(rpt_ready),
    .rpt_valid(rpt_valid),
    .scan_en(scan_en),
    .snap_pilot(snap_pilot),
    .snap_ready(snap_ready),
    .snap_valid(snap_valid),
    .test_mode(test_mode),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .reg_wdata(reg_wdata),
    .rpt_data(rpt_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .snap_cell(snap_cell),
    .snap_data(snap_data));

endmodule
