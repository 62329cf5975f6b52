// aoa_calib as written and as mutated, at the block's lane count, on the same inputs
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         start_pilot,
  input  logic [159:0] raw,
  input  logic         publish,
  input  logic [23:0]  cal_reference,
  input  logic [4:0]   cal_shift,
  input  logic         cal_hold,
  input  logic         coef_write,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_wdata,
  input  logic [2:0]   coef_read_index
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  logic [191:0] samples [2];
  logic [31:0]  coef_rdata [2];

  aoa_calib #(
    .NUM_LANES (1)
  ) u_design (
    .clk, .rst_n, .scan_en, .start, .start_pilot, .raw, .publish, .samples (samples[0]),
    .cal_reference, .cal_shift, .cal_hold, .coef_write, .coef_index, .coef_wdata, .coef_read_index,
    .coef_rdata (coef_rdata[0])
  );

  aoa_calib_mutant #(
    .NUM_LANES (1)
  ) u_mutant (
    .clk, .rst_n, .scan_en, .start, .start_pilot, .raw, .publish, .samples (samples[1]),
    .cal_reference, .cal_shift, .cal_hold, .coef_write, .coef_index, .coef_wdata, .coef_read_index,
    .coef_rdata (coef_rdata[1])
  );

  always_comb begin
    samples_equal: assert (samples[0] == samples[1]);
    coef_rdata_equal: assert (coef_rdata[0] == coef_rdata[1]);
  end

endmodule
