// Reset synchronizer: asserts at once, releases two clk edges after rst_in_n rises
module aoa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;
  logic reset_n;

  // In test mode the reset input is ignored and the output held high, so that
  // scan shift through the block's flops is never cleared.
  assign reset_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  assign rst_out_n = released | test_mode;

endmodule
