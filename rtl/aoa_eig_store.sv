// Eigenvector store: the 64x64 SRAM and its two read capture registers
module aoa_eig_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic        capture_first,
  input  logic        capture_second,
  output logic [47:0] first,
  output logic [47:0] second
);

  // Only bits [47:0] of a word are ever written with data, the rest are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  aoa_sram_64x64 u_sram (
    .clk   (clk),
    .enable(enable),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // The macro's data arrives late in the cycle, so both captures take rdata with
  // nothing in front of them and the enable goes to the clock gate.
  logic first_clk;
  logic second_clk;

  aoa_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (capture_first),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  aoa_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (capture_second),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= rdata[47:0];
  end

  always_ff @(posedge second_clk) begin
    second <= rdata[47:0];
  end

endmodule
