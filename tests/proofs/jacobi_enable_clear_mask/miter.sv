// The Jacobi engine's enable as aoa.sv forms it and as the mutant forms it, over the
// register core and the accumulator's post-reset clear, with free register traffic
`include "enable.svh"

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  input  logic [31:0] coef_rdata,
  input  logic        cov_read_done,
  input  logic [63:0] cov_read_data,
  input  logic        table_read_done,
  input  logic [31:0] table_read_data,
  input  logic        manifold_write_done,
  input  logic        snapshot_accepted,
  input  logic        report_sent,
  input  logic        cell_loaded,
  input  logic        cell_finished,
  input  logic [31:0] last_cell_cycles,
  input  logic [3:0]  last_sweeps,
  input  logic [1:0]  last_sources,
  input  logic [6:0]  last_cell,
  input  logic        engine_busy,
  input  logic        search_busy,
  input  logic        snap_full,
  input  logic [6:0]  snap_cell,
  input  logic        snap_pilot,
  input  logic        cov_read_req,
  input  logic [6:0]  cov_read_cell,
  input  logic [5:0]  cov_read_entry,
  input  logic        table_read_req,
  input  logic [7:0]  table_read_addr,
  input  logic        load_req,
  input  logic [6:0]  load_cell,
  input  logic [319:0] bank_data,
  input  logic [23:0] min_count
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  logic clear_busy;
  logic engine_enable;
  logic manifold_valid;

  aoa_reg_core #(
    .NUM_LANES (1)
  ) u_reg_core (
    .clk, .rst_n, .scan_en, .req, .write, .addr, .wdata, .done (), .rdata (), .ready (), .busy (),
    .clear_busy, .engine_enable, .manifold_valid, .min_count (), .max_sweeps (),
    .off_threshold (), .source_threshold (), .cal_reference (), .cal_shift (), .cal_hold (),
    .coef_write (), .coef_index (), .coef_wdata (), .coef_read_index (), .coef_rdata,
    .cov_read_req (), .cov_read_cell (), .cov_read_entry (), .cov_read_done, .cov_read_data,
    .table_read_req (), .table_read_addr (), .table_read_done, .table_read_data,
    .manifold_write_req (), .manifold_write_addr (), .manifold_write_data (),
    .manifold_write_done, .snapshot_accepted, .report_sent, .cell_loaded, .cell_finished,
    .last_cell_cycles, .last_sweeps, .last_sources, .last_cell, .engine_busy, .search_busy
  );

  aoa_cov_sched u_sched (
    .clk, .rst_n, .clear_busy, .snap_full, .snap_cell, .snap_pilot, .take (), .publish (),
    .clear_valid (), .clear_addr (), .select_valid (), .select_row (), .select_col (),
    .acc_valid (), .acc_cell (), .write_cell (), .late_alone (), .late_halve (), .acc_shift (),
    .acc_bank (), .acc_word (), .read_valid (), .read_cell (), .read_bank (),
    .read_word (), .read_capture (), .bank_data, .min_count, .cov_read_req, .cov_read_cell, .cov_read_entry,
    .cov_read_done (), .cov_read_data (), .table_read_req, .table_read_addr,
    .table_read_done (), .table_read_data (), .load_req, .load_cell, .load_grant (),
    .load_taken (), .load_count (), .load_exp (), .return_valid (), .return_entry (),
    .return_data (), .scan_en
  );

  // The claim rests on the reset, which sets clear_busy and clears CTRL together,
  // so the block starts in reset. Later resets are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    enable_equal: assert (`DESIGN_ENABLE == `MUTANT_ENABLE);
  end

endmodule
