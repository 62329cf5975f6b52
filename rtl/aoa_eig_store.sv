// Eigenvector store: the 64x64 SRAM behind its pin registers, and two read captures
module aoa_eig_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_read,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  logic [47:0] request_wdata,
  input  logic        capture_first,
  input  logic        capture_second,
  output logic [47:0] first,
  output logic [47:0] second
);

  // A request reaches the macro one cycle later, from registers that drive its
  // pins with no logic in between.
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [5:0]  macro_addr;
  logic [47:0] macro_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= request_read | request_write;
      macro_write <= request_write;
      macro_read <= request_read;
    end
  end

  // The macro reads its address only for an access and its data only for a write, so
  // both registers load only then.
  logic address_clk;
  logic data_clk;

  aoa_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (request_read | request_write),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  aoa_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (request_write),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge address_clk) begin
    macro_addr <= request_addr;
  end

  always_ff @(posedge data_clk) begin
    macro_wdata <= request_wdata;
  end

  // The port has no arbitration: a read and a write in one cycle is a schedule error.
  assert property (@(posedge clk) disable iff (!rst_n) !(request_read && request_write))
  else $error("eigenvector store: read and write requested in one cycle, address %0d",
              request_addr);

  // Only bits [47:0] of a word are ever written with data, the rest are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  aoa_sram_64x64 u_sram (
    .clk   (clk),
    .enable(macro_enable),
    .write (macro_write),
    .read  (macro_read),
    .addr  (macro_addr),
    .wdata ({16'd0, macro_wdata}),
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
