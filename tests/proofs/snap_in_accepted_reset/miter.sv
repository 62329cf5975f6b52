// aoa_snap_in as written and as mutated, each with its own register core for
// SNAP_COUNT, behind one core reset synchronizer
module miter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         clear_busy,
  input  logic         snap_valid,
  input  logic [159:0] snap_data,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,
  input  logic         take,
  input  logic         req,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  input  logic [31:0]  coef_rdata,
  input  logic         cov_read_done,
  input  logic [63:0]  cov_read_data,
  input  logic         table_read_done,
  input  logic [31:0]  table_read_data,
  input  logic         manifold_write_done,
  input  logic         report_sent,
  input  logic         cell_loaded,
  input  logic         cell_finished,
  input  logic [31:0]  last_cell_cycles,
  input  logic [3:0]   last_sweeps,
  input  logic [1:0]   last_sources,
  input  logic [6:0]   last_cell,
  input  logic         engine_busy,
  input  logic         search_busy
);

  // Scan and test mode are held off, as in the mutant check. A test_mode pulse
  // between two edges could clear the core without an edge in reset.
  logic scan_en;
  logic rst_n;

  assign scan_en = 1'b0;

  aoa_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  logic         snap_ready [2];
  logic         full [2];
  logic [159:0] held_data [2];
  logic [6:0]   held_cell [2];
  logic         held_pilot [2];
  logic         accepted [2];

  aoa_snap_in u_design (
    .clk, .rst_n, .scan_en, .clear_busy, .snap_valid, .snap_ready (snap_ready[0]),
    .snap_data, .snap_cell, .snap_pilot, .take, .full (full[0]), .held_data (held_data[0]),
    .held_cell (held_cell[0]), .held_pilot (held_pilot[0]), .accepted (accepted[0])
  );

  aoa_snap_in_mutant u_mutant (
    .clk, .rst_n, .scan_en, .clear_busy, .snap_valid, .snap_ready (snap_ready[1]),
    .snap_data, .snap_cell, .snap_pilot, .take, .full (full[1]), .held_data (held_data[1]),
    .held_cell (held_cell[1]), .held_pilot (held_pilot[1]), .accepted (accepted[1])
  );

  // register cores, one for each copy
  logic        done [2];
  logic [31:0] rdata [2];
  logic        ready [2];
  logic        busy [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_core
    aoa_reg_core #(
      .NUM_LANES (1)
    ) u_reg_core (
      .clk, .rst_n, .scan_en, .req, .write, .addr, .wdata,
      .done (done[copy]), .rdata (rdata[copy]), .ready (ready[copy]), .busy (busy[copy]),
      .clear_busy, .engine_enable (), .manifold_valid (), .min_count (), .max_sweeps (),
      .off_threshold (), .source_threshold (), .cal_reference (), .cal_shift (), .cal_hold (),
      .coef_write (), .coef_index (), .coef_wdata (), .coef_read_index (), .coef_rdata,
      .cov_read_req (), .cov_read_cell (), .cov_read_entry (), .cov_read_done, .cov_read_data,
      .table_read_req (), .table_read_addr (), .table_read_done, .table_read_data,
      .manifold_write_req (), .manifold_write_addr (), .manifold_write_data (),
      .manifold_write_done, .snapshot_accepted (accepted[copy]), .report_sent, .cell_loaded,
      .cell_finished, .last_cell_cycles, .last_sweeps, .last_sources, .last_cell,
      .engine_busy, .search_busy
    );
  end

  // ports and SNAP_COUNT
  always_comb begin
    snap_ready_equal: assert (snap_ready[0] == snap_ready[1]);
    full_equal: assert (full[0] == full[1]);
    held_equal: assert (held_data[0] == held_data[1] && held_cell[0] == held_cell[1] &&
                        held_pilot[0] == held_pilot[1]);
    register_port_equal: assert (done[0] == done[1] && rdata[0] == rdata[1] &&
                                 ready[0] == ready[1] && busy[0] == busy[1]);
    snap_count_equal: assert (g_core[0].u_reg_core.snap_count == g_core[1].u_reg_core.snap_count);
  end

endmodule
