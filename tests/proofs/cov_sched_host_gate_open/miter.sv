// aoa_cov_sched as written and with its host gate always open, on the same inputs;
// the table's reads are tied between the copies
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_full,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,
  input  logic         snap_full_next,
  input  logic [6:0]   snap_cell_next,
  input  logic         snap_pilot_next,
  input  logic [319:0] bank_data,
  input  logic [23:0]  min_count,
  input  logic         cov_read_req,
  input  logic [6:0]   cov_read_cell,
  input  logic [5:0]   cov_read_entry,
  input  logic         table_read_req,
  input  logic [7:0]   table_read_addr,
  input  logic         load_req,
  input  logic [6:0]   load_cell
);

  logic        clear_busy [2];
  logic        take [2];
  logic        publish [2];
  logic        clear_valid [2];
  logic [9:0]  clear_addr [2];
  logic        select_valid [2];
  logic [7:0]  select_row [2];
  logic [7:0]  select_col [2];
  logic        acc_valid [2];
  logic [6:0]  acc_cell [2];
  logic [6:0]  write_cell [2];
  logic        late_alone [2];
  logic        late_halve [2];
  logic [4:0]  acc_shift [2];
  logic [2:0]  acc_bank [2];
  logic [2:0]  acc_word [2];
  logic        read_valid [2];
  logic [6:0]  read_cell [2];
  logic [2:0]  read_bank [2];
  logic [2:0]  read_word [2];
  logic        read_capture [2];
  logic        cov_read_done [2];
  logic [63:0] cov_read_data [2];
  logic        table_read_done [2];
  logic [31:0] table_read_data [2];
  logic        load_grant [2];
  logic        load_taken [2];
  logic [23:0] load_count [2];
  logic [4:0]  load_exp [2];
  logic        return_valid [2];
  logic [5:0]  return_entry [2];
  logic [63:0] return_data [2];

  // Scan is held off, as in the mutant check.
  aoa_cov_sched u_design (
    .clk, .rst_n, .clear_busy (clear_busy[0]), .snap_full, .snap_cell, .snap_pilot,
    .snap_full_next, .snap_cell_next, .snap_pilot_next,
    .take (take[0]), .publish (publish[0]), .clear_valid (clear_valid[0]), .clear_addr (clear_addr[0]),
    .select_valid (select_valid[0]), .select_row (select_row[0]), .select_col (select_col[0]),
    .acc_valid (acc_valid[0]), .acc_cell (acc_cell[0]), .write_cell (write_cell[0]),
    .late_alone (late_alone[0]), .late_halve (late_halve[0]), .acc_shift (acc_shift[0]),
    .acc_bank (acc_bank[0]), .acc_word (acc_word[0]), .read_valid (read_valid[0]),
    .read_cell (read_cell[0]), .read_bank (read_bank[0]), .read_word (read_word[0]),
    .read_capture (read_capture[0]), .bank_data, .min_count, .cov_read_req, .cov_read_cell,
    .cov_read_entry, .cov_read_done (cov_read_done[0]), .cov_read_data (cov_read_data[0]),
    .table_read_req, .table_read_addr, .table_read_done (table_read_done[0]),
    .table_read_data (table_read_data[0]), .load_req, .load_cell, .load_grant (load_grant[0]),
    .load_taken (load_taken[0]), .load_count (load_count[0]), .load_exp (load_exp[0]),
    .return_valid (return_valid[0]), .return_entry (return_entry[0]),
    .return_data (return_data[0]), .scan_en (1'b0)
  );

  aoa_cov_sched_mutant u_mutant (
    .clk, .rst_n, .clear_busy (clear_busy[1]), .snap_full, .snap_cell, .snap_pilot,
    .snap_full_next, .snap_cell_next, .snap_pilot_next,
    .take (take[1]), .publish (publish[1]), .clear_valid (clear_valid[1]), .clear_addr (clear_addr[1]),
    .select_valid (select_valid[1]), .select_row (select_row[1]), .select_col (select_col[1]),
    .acc_valid (acc_valid[1]), .acc_cell (acc_cell[1]), .write_cell (write_cell[1]),
    .late_alone (late_alone[1]), .late_halve (late_halve[1]), .acc_shift (acc_shift[1]),
    .acc_bank (acc_bank[1]), .acc_word (acc_word[1]), .read_valid (read_valid[1]),
    .read_cell (read_cell[1]), .read_bank (read_bank[1]), .read_word (read_word[1]),
    .read_capture (read_capture[1]), .bank_data, .min_count, .cov_read_req, .cov_read_cell,
    .cov_read_entry, .cov_read_done (cov_read_done[1]), .cov_read_data (cov_read_data[1]),
    .table_read_req, .table_read_addr, .table_read_done (table_read_done[1]),
    .table_read_data (table_read_data[1]), .load_req, .load_cell, .load_grant (load_grant[1]),
    .load_taken (load_taken[1]), .load_count (load_count[1]), .load_exp (load_exp[1]),
    .return_valid (return_valid[1]), .return_entry (return_entry[1]),
    .return_data (return_data[1]), .scan_en (1'b0)
  );

  // Both tables see the same accesses, checked below, so they read the same word.
  always_comb begin
    assume (u_design.u_table.u_macro.read_value == u_mutant.u_table.u_macro.read_value);
    table_access_equal: assert (
      u_design.u_table.u_macro.A_MEN == u_mutant.u_table.u_macro.A_MEN &&
      u_design.u_table.u_macro.A_WEN == u_mutant.u_table.u_macro.A_WEN &&
      u_design.u_table.u_macro.A_REN == u_mutant.u_table.u_macro.A_REN &&
      u_design.u_table.u_macro.A_ADDR == u_mutant.u_table.u_macro.A_ADDR &&
      u_design.u_table.u_macro.A_DIN == u_mutant.u_table.u_macro.A_DIN);
  end

  // A power-up state can hold a covariance read in the return stages with cov_busy
  // low, where the closed gate keeps cov_read_done and the mutant would load it. No
  // reset leaves that state, so the block starts in reset. Later resets are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    frame_equal: assert (clear_busy[0] == clear_busy[1] && take[0] == take[1] && publish[0] == publish[1] &&
                         clear_valid[0] == clear_valid[1] && clear_addr[0] == clear_addr[1]);
    slot_bus_equal: assert (select_valid[0] == select_valid[1] && select_row[0] == select_row[1] &&
                            select_col[0] == select_col[1] && acc_valid[0] == acc_valid[1] &&
                            acc_cell[0] == acc_cell[1] && write_cell[0] == write_cell[1] &&
                            late_alone[0] == late_alone[1] && late_halve[0] == late_halve[1] &&
                            acc_shift[0] == acc_shift[1] && acc_bank[0] == acc_bank[1] &&
                            acc_word[0] == acc_word[1]);
    read_bus_equal: assert (read_valid[0] == read_valid[1] && read_cell[0] == read_cell[1] &&
                            read_bank[0] == read_bank[1] && read_word[0] == read_word[1] &&
                            read_capture[0] == read_capture[1]);
    reads_equal: assert (cov_read_done[0] == cov_read_done[1] && cov_read_data[0] == cov_read_data[1] &&
                         table_read_done[0] == table_read_done[1] && table_read_data[0] == table_read_data[1]);
    loader_equal: assert (load_grant[0] == load_grant[1] && load_taken[0] == load_taken[1] &&
                          load_count[0] == load_count[1] && load_exp[0] == load_exp[1] &&
                          return_valid[0] == return_valid[1] && return_entry[0] == return_entry[1] &&
                          return_data[0] == return_data[1]);
  end

endmodule
