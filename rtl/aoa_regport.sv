// Register port: reg_clk capture and the four-phase crossing to the core.
// A host request is captured into port registers, and a request flag crosses to
// core_clk. The core answers with a done level, which crosses back and raises
// reg_ack with the read data. The held address, data and read data have no reset,
// so that a reset of either side can never change them while the other side reads.
// A new access starts only when the core is seen idle, with busy and done both low.
module aoa_regport (
  // host side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        core_busy,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        done_synced;
  logic        busy_synced;
  logic        ready_synced;
  logic        start;
  logic        finish;

  // crossings
  aoa_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (core_req)
  );

  // The done flag resets to 1 so that after a reg_clk reset no request starts
  // until the core has been seen with done low.
  aoa_sync #(
    .RESET_VALUE (1'b1)
  ) u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_done),
    .data_out (done_synced)
  );

  // A port reset can cut a request that the core is still serving, and a slow
  // read keeps done low for up to about 150 core cycles. Busy therefore also
  // resets to 1, and a new access waits until the core is seen idle.
  aoa_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_busy),
    .data_out (busy_synced)
  );

  aoa_sync u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .data_in  (core_ready),
    .data_out (ready_synced)
  );

  // handshake
  assign start  = reg_req & ~request & ~reg_ack & ~done_synced & ~busy_synced & ready_synced;
  assign finish = request & done_synced & ready_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request and answer
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= core_rdata;
    end
  end

  assign core_write = held_write;
  assign core_addr  = held_addr;
  assign core_wdata = held_wdata;

endmodule
