// Dinantian-AOA: eight-antenna angle-of-arrival cell mapper.
// Snapshots are calibrated and accumulated into per-cell covariances, one cell at a
// time is decomposed by the Jacobi engine, and the MUSIC search sends up to three
// bearings per cell on the report stream. The host reaches the block through the
// register port, which runs on its own clock.
module aoa #(
  parameter int NUM_LANES = 1
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // snapshot link
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [159:0] snap_data,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,

  // report stream
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import aoa_pkg::*;

  localparam int LANE_BITS = NUM_LANES * 64;

  // Scan chains are stitched after placement, so the outputs only exist as ties here.
  assign scan_out = 8'd0;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  aoa_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  aoa_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // register port crossing
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        core_busy;

  aoa_regport u_regport (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata)
  );

  // control and status registers
  logic                  clear_busy;
  logic                  engine_enable;
  logic                  manifold_valid;
  logic [COUNT_BITS-1:0] min_count;
  logic [3:0]            max_sweeps;
  logic [31:0]           off_threshold;
  logic [11:0]           source_threshold;
  logic [23:0]           cal_reference;
  logic [4:0]            cal_shift;
  logic                  cal_hold;

  logic                  coef_write;
  logic [2:0]            coef_index;
  logic [31:0]           coef_wdata;
  logic [2:0]            coef_read_index;
  logic [31:0]           coef_rdata;

  logic                  cov_read_req;
  logic [CELL_BITS-1:0]  cov_read_cell;
  logic [5:0]            cov_read_entry;
  logic                  cov_read_done;
  logic [63:0]           cov_read_data;

  logic                  table_read_req;
  logic [7:0]            table_read_addr;
  logic                  table_read_done;
  logic [31:0]           table_read_data;

  logic                  manifold_write_req;
  logic [9:0]            manifold_write_addr;
  logic [63:0]           manifold_write_data;
  logic                  manifold_write_done;

  logic                  snapshot_accepted;
  logic                  report_sent;
  logic                  cell_loaded;
  logic                  cell_finished;
  logic [31:0]           last_cell_cycles;
  logic [3:0]            last_sweeps;
  logic [1:0]            last_sources;
  logic [CELL_BITS-1:0]  last_cell;
  logic                  engine_busy;
  logic                  search_busy;

  aoa_reg_core #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .req                  (core_req),
    .write                (core_write),
    .addr                 (core_addr),
    .wdata                (core_wdata),
    .done                 (core_done),
    .rdata                (core_rdata),
    .ready                (core_ready),
    .busy                 (core_busy),
    .clear_busy           (clear_busy),
    .engine_enable        (engine_enable),
    .manifold_valid       (manifold_valid),
    .min_count            (min_count),
    .max_sweeps           (max_sweeps),
    .off_threshold        (off_threshold),
    .source_threshold     (source_threshold),
    .cal_reference        (cal_reference),
    .cal_shift            (cal_shift),
    .cal_hold             (cal_hold),
    .coef_write           (coef_write),
    .coef_index           (coef_index),
    .coef_wdata           (coef_wdata),
    .coef_read_index      (coef_read_index),
    .coef_rdata           (coef_rdata),
    .cov_read_req         (cov_read_req),
    .cov_read_cell        (cov_read_cell),
    .cov_read_entry       (cov_read_entry),
    .cov_read_done        (cov_read_done),
    .cov_read_data        (cov_read_data),
    .table_read_req       (table_read_req),
    .table_read_addr      (table_read_addr),
    .table_read_done      (table_read_done),
    .table_read_data      (table_read_data),
    .manifold_write_req   (manifold_write_req),
    .manifold_write_addr  (manifold_write_addr),
    .manifold_write_data  (manifold_write_data),
    .manifold_write_done  (manifold_write_done),
    .snapshot_accepted    (snapshot_accepted),
    .report_sent          (report_sent),
    .cell_loaded          (cell_loaded),
    .cell_finished        (cell_finished),
    .last_cell_cycles     (last_cell_cycles),
    .last_sweeps          (last_sweeps),
    .last_sources         (last_sources),
    .last_cell            (last_cell),
    .engine_busy          (engine_busy),
    .search_busy          (search_busy)
  );

  // accumulation: input register, calibration, lanes, sequencer and banks
  logic                     load_req;
  logic [CELL_BITS-1:0]     load_cell;
  logic                     load_grant;
  logic                     load_taken;
  logic [COUNT_BITS-1:0]    load_count;
  logic [EXP_BITS-1:0]      load_exp;
  logic [NUM_LANES-1:0]     return_valid;
  logic [NUM_LANES*6-1:0]   return_entry;
  logic [LANE_BITS-1:0]     return_data;

  aoa_accumulator #(
    .NUM_LANES (NUM_LANES)
  ) u_accumulator (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .snap_valid        (snap_valid),
    .snap_ready        (snap_ready),
    .snap_data         (snap_data),
    .snap_cell         (snap_cell),
    .snap_pilot        (snap_pilot),
    .clear_busy        (clear_busy),
    .snapshot_accepted (snapshot_accepted),
    .min_count         (min_count),
    .cal_reference     (cal_reference),
    .cal_shift         (cal_shift),
    .cal_hold          (cal_hold),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_read_index   (coef_read_index),
    .coef_rdata        (coef_rdata),
    .cov_read_req      (cov_read_req),
    .cov_read_cell     (cov_read_cell),
    .cov_read_entry    (cov_read_entry),
    .cov_read_done     (cov_read_done),
    .cov_read_data     (cov_read_data),
    .table_read_req    (table_read_req),
    .table_read_addr   (table_read_addr),
    .table_read_done   (table_read_done),
    .table_read_data   (table_read_data),
    .load_req          (load_req),
    .load_cell         (load_cell),
    .load_grant        (load_grant),
    .load_taken        (load_taken),
    .load_count        (load_count),
    .load_exp          (load_exp),
    .return_valid      (return_valid),
    .return_entry      (return_entry),
    .return_data       (return_data)
  );

  // Jacobi engine, eigenvector store and subspace selection
  logic                                 subspace_valid;
  logic                                 subspace_ready;
  logic [CELL_BITS-1:0]                 subspace_cell;
  logic [1:0]                           subspace_sources;
  logic [3:0]                           subspace_sweeps;
  logic [SOURCES*ANTENNAS*2*VEC_BITS-1:0] subspace_vectors;
  logic [SOURCES*MAT_BITS-1:0]          subspace_values;
  logic [COUNT_BITS-1:0]                subspace_count;
  logic signed [SCALE_BITS-1:0]         subspace_scale;
  logic [15:0]                          subspace_cycles;

  aoa_jacobi #(
    .NUM_LANES (NUM_LANES)
  ) u_jacobi (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .enable           (engine_enable & manifold_valid & ~clear_busy),
    .max_sweeps       (max_sweeps),
    .off_threshold    (off_threshold),
    .source_threshold (source_threshold),
    .load_req         (load_req),
    .load_cell        (load_cell),
    .load_grant       (load_grant),
    .load_taken       (load_taken),
    .load_count       (load_count),
    .load_exp         (load_exp),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .return_data      (return_data),
    .cell_loaded      (cell_loaded),
    .busy             (engine_busy),
    .subspace_valid   (subspace_valid),
    .subspace_ready   (subspace_ready),
    .subspace_cell    (subspace_cell),
    .subspace_sources (subspace_sources),
    .subspace_sweeps  (subspace_sweeps),
    .subspace_vectors (subspace_vectors),
    .subspace_values  (subspace_values),
    .subspace_count   (subspace_count),
    .subspace_scale   (subspace_scale),
    .subspace_cycles  (subspace_cycles)
  );

  // MUSIC search and report output
  logic        report_valid;
  logic        report_ready;
  logic [63:0] report_word;

  aoa_music u_music (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .subspace_valid      (subspace_valid),
    .subspace_ready      (subspace_ready),
    .subspace_cell       (subspace_cell),
    .subspace_sources    (subspace_sources),
    .subspace_sweeps     (subspace_sweeps),
    .subspace_vectors    (subspace_vectors),
    .subspace_values     (subspace_values),
    .subspace_count      (subspace_count),
    .subspace_scale      (subspace_scale),
    .subspace_cycles     (subspace_cycles),
    .manifold_write_req  (manifold_write_req),
    .manifold_write_addr (manifold_write_addr),
    .manifold_write_data (manifold_write_data),
    .manifold_write_done (manifold_write_done),
    .report_valid        (report_valid),
    .report_ready        (report_ready),
    .report_word         (report_word),
    .busy                (search_busy),
    .cell_finished       (cell_finished),
    .finished_cell       (last_cell),
    .finished_sources    (last_sources),
    .finished_sweeps     (last_sweeps),
    .finished_cycles     (last_cell_cycles)
  );

  aoa_rpt_out u_rpt_out (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (report_valid),
    .in_ready     (report_ready),
    .in_word      (report_word),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .sent         (report_sent)
  );

endmodule
