// Accumulation path: input register, calibration, lane, sequencer and covariance banks
module aoa_accumulator #(
  parameter int NUM_LANES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     snap_valid,
  output logic                     snap_ready,
  input  logic [159:0]             snap_data,
  input  logic [6:0]               snap_cell,
  input  logic                     snap_pilot,

  output logic                     clear_busy,
  output logic                     snapshot_accepted,
  input  logic [23:0]              min_count,
  input  logic [23:0]              cal_reference,
  input  logic [4:0]               cal_shift,
  input  logic                     cal_hold,
  input  logic                     coef_write,
  input  logic [2:0]               coef_index,
  input  logic [31:0]              coef_wdata,
  input  logic [2:0]               coef_read_index,
  output logic [31:0]              coef_rdata,

  input  logic                     cov_read_req,
  input  logic [6:0]               cov_read_cell,
  input  logic [5:0]               cov_read_entry,
  output logic                     cov_read_done,
  output logic [63:0]              cov_read_data,
  input  logic                     table_read_req,
  input  logic [7:0]               table_read_addr,
  output logic                     table_read_done,
  output logic [31:0]              table_read_data,

  input  logic                     load_req,
  input  logic [6:0]               load_cell,
  output logic                     load_grant,
  output logic                     load_taken,
  output logic [23:0]              load_count,
  output logic [4:0]               load_exp,
  output logic [NUM_LANES-1:0]     return_valid,
  output logic [NUM_LANES*6-1:0]   return_entry,
  output logic [NUM_LANES*64-1:0]  return_data
);

  // The 1024x64 banks are busy in 24 of the 36 cycles of a frame, which leaves no room
  // for the 18- or 12-cycle frames of two or three lanes.
  if (NUM_LANES != 1) begin : g_lanes_unsupported
    $fatal(1, "aoa_accumulator: the 1024x64 covariance banks support NUM_LANES = 1 only");
  end

  // input register
  logic         snap_full;
  logic [159:0] held_data;
  logic [6:0]   held_cell;
  logic         held_pilot;
  logic         full_next;
  logic [6:0]   cell_next;
  logic         pilot_next;
  logic         take;

  aoa_snap_in u_snap_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear_busy (clear_busy),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_data  (snap_data),
    .snap_cell  (snap_cell),
    .snap_pilot (snap_pilot),
    .take       (take),
    .full       (snap_full),
    .held_data  (held_data),
    .held_cell  (held_cell),
    .held_pilot (held_pilot),
    .accepted   (snapshot_accepted),
    .full_next  (full_next),
    .cell_next  (cell_next),
    .pilot_next (pilot_next)
  );

  // calibration
  logic         publish;
  logic [191:0] samples;

  aoa_calib #(
    .NUM_LANES (NUM_LANES)
  ) u_calib (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (take),
    .start_pilot     (held_pilot),
    .raw             (held_data),
    .publish         (publish),
    .samples         (samples),
    .cal_reference   (cal_reference),
    .cal_shift       (cal_shift),
    .cal_hold        (cal_hold),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_read_index (coef_read_index),
    .coef_rdata      (coef_rdata)
  );

  // sequencer
  logic                            clear_valid;
  logic [9:0]                      clear_addr;
  logic                            select_valid;
  logic [7:0]                      select_row;
  logic [7:0]                      select_col;
  logic                            acc_valid;
  logic [6:0]                      acc_cell;
  logic [6:0]                      write_cell;
  logic                            late_alone;
  logic                            late_halve;
  logic [4:0]                      acc_shift;
  logic [2:0]                      acc_bank;
  logic [2:0]                      acc_word;
  logic                            read_valid;
  logic [6:0]                      read_cell;
  logic [2:0]                      read_bank;
  logic [2:0]                      read_word;
  logic                            read_capture;
  logic [aoa_pkg::COV_BANKS*64-1:0] bank_data;

  aoa_cov_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear_busy      (clear_busy),
    .snap_full       (snap_full),
    .snap_cell       (held_cell),
    .snap_pilot      (held_pilot),
    .snap_full_next  (full_next),
    .snap_cell_next  (cell_next),
    .snap_pilot_next (pilot_next),
    .take            (take),
    .publish         (publish),
    .clear_valid     (clear_valid),
    .clear_addr      (clear_addr),
    .select_valid    (select_valid),
    .select_row      (select_row),
    .select_col      (select_col),
    .acc_valid       (acc_valid),
    .acc_cell        (acc_cell),
    .write_cell      (write_cell),
    .late_alone      (late_alone),
    .late_halve      (late_halve),
    .acc_shift       (acc_shift),
    .acc_bank        (acc_bank),
    .acc_word        (acc_word),
    .read_valid      (read_valid),
    .read_cell       (read_cell),
    .read_bank       (read_bank),
    .read_word       (read_word),
    .read_capture    (read_capture),
    .bank_data       (bank_data),
    .min_count       (min_count),
    .cov_read_req    (cov_read_req),
    .cov_read_cell   (cov_read_cell),
    .cov_read_entry  (cov_read_entry),
    .cov_read_done   (cov_read_done),
    .cov_read_data   (cov_read_data),
    .table_read_req  (table_read_req),
    .table_read_addr (table_read_addr),
    .table_read_done (table_read_done),
    .table_read_data (table_read_data),
    .load_req        (load_req),
    .load_cell       (load_cell),
    .load_grant      (load_grant),
    .load_taken      (load_taken),
    .load_count      (load_count),
    .load_exp        (load_exp),
    .return_valid    (return_valid),
    .return_entry    (return_entry),
    .return_data     (return_data),
    .scan_en         (scan_en)
  );

  // lane
  logic [47:0] product;

  aoa_mac_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .select_valid (select_valid),
    .row          (select_row),
    .col          (select_col),
    .valid        (acc_valid),
    .shift        (acc_shift),
    .samples      (samples),
    .product      (product)
  );

  // banks
  // The banks take each slot a cycle ahead of the lane. Banks 0 to 3 hold 8 words a cell
  // on 1024x64 macros, bank 4 holds 4 on a 512x64 macro.
  for (genvar bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin : g_bank
    aoa_cov_bank #(
      .BANK      (bank),
      .WORD_BITS ((bank == aoa_pkg::COV_BANKS - 1) ? 2 : 3)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear_valid  (clear_valid),
      .clear_addr   (clear_addr),
      .acc_valid    (select_valid),
      .acc_cell     (acc_cell),
      .acc_bank     (acc_bank),
      .acc_word     (acc_word),
      .product      (product),
      .write_cell   (write_cell),
      .late_alone   (late_alone),
      .late_halve   (late_halve),
      .read_valid   (read_valid),
      .read_cell    (read_cell),
      .read_bank    (read_bank),
      .read_word    (read_word),
      .read_capture (read_capture),
      .read_data    (bank_data[64*bank +: 64])
    );
  end

endmodule
