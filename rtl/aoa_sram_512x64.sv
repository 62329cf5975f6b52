// 512x64 single-port SRAM wrapper
// The pins take their registers' outputs as they are. Read and write each have a
// register of their own, so that the macro draws read current only on a read.
module aoa_sram_512x64 #(
  parameter bit CHECK_GAP = 1'b0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // At the slow corner the macro needs about 6.5 ns from one access to the next, and its
  // Liberty has no arc that shows it. The schedules of the banks and the search leave a
  // free cycle after every access, and their instances set CHECK_GAP. Reset holds enable
  // low, so the check needs no reset of its own, and an unknown enable before the reset
  // does not count as an access.
  if (CHECK_GAP) begin : g_gap_check
    access_gap : assert property (@(posedge clk) !(enable === 1'b1 && $past(enable) === 1'b1))
    else $error("512x64 macro accessed in two consecutive cycles");
  end

endmodule
