// One-deep snapshot input register
module aoa_snap_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_busy,

  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [159:0] snap_data,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,

  input  logic         take,
  output logic         full,
  output logic [159:0] held_data,
  output logic [6:0]   held_cell,
  output logic         held_pilot,
  output logic         accepted,

  // state after this cycle, for the table read at the frame start
  // The cell and pilot flag are those of the next held snapshot whenever full_next is
  // high. They come from the port only while the register is empty, so that snap_valid
  // does not reach the table's address.
  output logic         full_next,
  output logic [6:0]   cell_next,
  output logic         pilot_next
);

  logic accept;
  logic gated_clk;

  assign accept = snap_valid & snap_ready;
  assign full_next = (full & ~take) | accept;
  assign cell_next = full ? held_cell : snap_cell;
  assign pilot_next = full ? held_pilot : snap_pilot;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      snap_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      full <= full_next;
      snap_ready <= ~full_next & ~clear_busy;
      accepted <= accept;
    end
  end

  // snapshot register
  aoa_clock_gate u_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held_data <= snap_data;
    held_cell <= snap_cell;
    held_pilot <= snap_pilot;
  end

endmodule
