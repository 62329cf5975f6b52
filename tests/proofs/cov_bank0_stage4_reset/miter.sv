// The sequencer with bank 0, a 1024x64 bank, as written and mutated, on the same
// inputs; the other banks' words are one free input
module slice #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_full,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,
  input  logic         snap_full_next,
  input  logic [6:0]   snap_cell_next,
  input  logic         snap_pilot_next,
  input  logic [255:0] other_data,
  input  logic [47:0]  product,
  input  logic [23:0]  min_count,
  input  logic         cov_read_req,
  input  logic [6:0]   cov_read_cell,
  input  logic [5:0]   cov_read_entry,
  input  logic         table_read_req,
  input  logic [7:0]   table_read_addr,
  input  logic         load_req,
  input  logic [6:0]   load_cell,
  output logic         clear_busy,
  output logic         take,
  output logic         publish,
  output logic         select_valid,
  output logic [7:0]   select_row,
  output logic [7:0]   select_col,
  output logic [4:0]   acc_shift,
  output logic         cov_read_done,
  output logic [63:0]  cov_read_data,
  output logic         table_read_done,
  output logic [31:0]  table_read_data,
  output logic         load_grant,
  output logic         load_taken,
  output logic [23:0]  load_count,
  output logic [4:0]   load_exp,
  output logic         return_valid,
  output logic [5:0]   return_entry,
  output logic [63:0]  return_data
);

  logic         clear_valid;
  logic [9:0]   clear_addr;
  logic         acc_valid;
  logic [6:0]   acc_cell;
  logic [6:0]   write_cell;
  logic         late_alone;
  logic         late_halve;
  logic [2:0]   acc_bank;
  logic [2:0]   acc_word;
  logic         read_valid;
  logic [6:0]   read_cell;
  logic [2:0]   read_bank;
  logic [2:0]   read_word;
  logic         read_capture;
  logic [63:0]  bank_word;
  logic [319:0] bank_data;

  assign bank_data = {other_data, bank_word};

  aoa_cov_sched u_sched (
    .clk, .rst_n, .clear_busy, .snap_full, .snap_cell, .snap_pilot, .snap_full_next,
    .snap_cell_next, .snap_pilot_next, .take, .publish,
    .clear_valid, .clear_addr, .select_valid, .select_row, .select_col, .acc_valid, .acc_cell,
    .write_cell, .late_alone, .late_halve, .acc_shift, .acc_bank, .acc_word, .read_valid,
    .read_cell, .read_bank, .read_word, .read_capture, .bank_data, .min_count,
    .cov_read_req, .cov_read_cell, .cov_read_entry, .cov_read_done, .cov_read_data,
    .table_read_req, .table_read_addr, .table_read_done, .table_read_data, .load_req,
    .load_cell, .load_grant, .load_taken, .load_count, .load_exp, .return_valid,
    .return_entry, .return_data, .scan_en (1'b0)
  );

  if (MUTANT) begin : g_bank
    aoa_cov_bank_mutant #(
      .BANK      (0),
      .WORD_BITS (3)
    ) u_bank (
      .clk, .rst_n, .scan_en (1'b0), .clear_valid, .clear_addr, .acc_valid (select_valid), .acc_cell, .acc_bank,
      .acc_word, .product, .write_cell, .late_alone, .late_halve, .read_valid, .read_cell,
      .read_bank, .read_word, .read_capture, .read_data (bank_word)
    );
  end else begin : g_bank
    aoa_cov_bank #(
      .BANK      (0),
      .WORD_BITS (3)
    ) u_bank (
      .clk, .rst_n, .scan_en (1'b0), .clear_valid, .clear_addr, .acc_valid (select_valid), .acc_cell, .acc_bank,
      .acc_word, .product, .write_cell, .late_alone, .late_halve, .read_valid, .read_cell,
      .read_bank, .read_word, .read_capture, .read_data (bank_word)
    );
  end

endmodule

module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_full,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,
  input  logic         snap_full_next,
  input  logic [6:0]   snap_cell_next,
  input  logic         snap_pilot_next,
  input  logic [255:0] other_data,
  input  logic [47:0]  product,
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
  logic        select_valid [2];
  logic [7:0]  select_row [2];
  logic [7:0]  select_col [2];
  logic [4:0]  acc_shift [2];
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

  slice #(
    .MUTANT (1'b0)
  ) u_design (
    .clk, .rst_n, .snap_full, .snap_cell, .snap_pilot, .snap_full_next, .snap_cell_next,
    .snap_pilot_next, .other_data, .product, .min_count,
    .cov_read_req, .cov_read_cell, .cov_read_entry, .table_read_req, .table_read_addr,
    .load_req, .load_cell, .clear_busy (clear_busy[0]), .take (take[0]), .publish (publish[0]),
    .select_valid (select_valid[0]), .select_row (select_row[0]), .select_col (select_col[0]),
    .acc_shift (acc_shift[0]), .cov_read_done (cov_read_done[0]), .cov_read_data (cov_read_data[0]),
    .table_read_done (table_read_done[0]), .table_read_data (table_read_data[0]),
    .load_grant (load_grant[0]), .load_taken (load_taken[0]), .load_count (load_count[0]),
    .load_exp (load_exp[0]), .return_valid (return_valid[0]), .return_entry (return_entry[0]),
    .return_data (return_data[0])
  );

  slice #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk, .rst_n, .snap_full, .snap_cell, .snap_pilot, .snap_full_next, .snap_cell_next,
    .snap_pilot_next, .other_data, .product, .min_count,
    .cov_read_req, .cov_read_cell, .cov_read_entry, .table_read_req, .table_read_addr,
    .load_req, .load_cell, .clear_busy (clear_busy[1]), .take (take[1]), .publish (publish[1]),
    .select_valid (select_valid[1]), .select_row (select_row[1]), .select_col (select_col[1]),
    .acc_shift (acc_shift[1]), .cov_read_done (cov_read_done[1]), .cov_read_data (cov_read_data[1]),
    .table_read_done (table_read_done[1]), .table_read_data (table_read_data[1]),
    .load_grant (load_grant[1]), .load_taken (load_taken[1]), .load_count (load_count[1]),
    .load_exp (load_exp[1]), .return_valid (return_valid[1]), .return_entry (return_entry[1]),
    .return_data (return_data[1])
  );

  // Both copies of each macro see the same accesses, checked below, so they read the same
  // word. The bank's address counts only while the macro is enabled.
  always_comb begin
    assume (u_design.u_sched.u_table.u_macro.read_value == u_mutant.u_sched.u_table.u_macro.read_value);
    assume (u_design.g_bank.u_bank.g_deep.u_sram.u_macro.read_value ==
            u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.read_value);
    table_access_equal: assert (
      u_design.u_sched.u_table.u_macro.A_MEN == u_mutant.u_sched.u_table.u_macro.A_MEN &&
      u_design.u_sched.u_table.u_macro.A_WEN == u_mutant.u_sched.u_table.u_macro.A_WEN &&
      u_design.u_sched.u_table.u_macro.A_REN == u_mutant.u_sched.u_table.u_macro.A_REN &&
      u_design.u_sched.u_table.u_macro.A_ADDR == u_mutant.u_sched.u_table.u_macro.A_ADDR &&
      u_design.u_sched.u_table.u_macro.A_DIN == u_mutant.u_sched.u_table.u_macro.A_DIN);
    bank_access_equal: assert (
      u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_MEN == u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.A_MEN &&
      u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_WEN == u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.A_WEN &&
      u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_REN == u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.A_REN &&
      u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_DIN == u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.A_DIN);
    if (u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_MEN) begin
      bank_address_equal: assert (
        u_design.g_bank.u_bank.g_deep.u_sram.u_macro.A_ADDR ==
        u_mutant.g_bank.u_bank.g_deep.u_sram.u_macro.A_ADDR);
    end
  end

  // The reset holds for at least one edge in this model, as the core's reset
  // synchronizer holds it for two. The block starts in reset, and later resets are free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // In the first reset edge the mutant's stale stage4_valid opens the address gate and
  // loads a write address, which the next access replaces in both copies before the
  // macro is enabled again.
  always_comb begin
    if (rst_n) begin
      stage4_valid_equal: assert (
        u_design.g_bank.u_bank.stage4_valid == u_mutant.g_bank.u_bank.stage4_valid);
    end
  end

  always_comb begin
    outputs_equal: assert (
      clear_busy[0] == clear_busy[1] && take[0] == take[1] && publish[0] == publish[1] &&
      select_valid[0] == select_valid[1] && select_row[0] == select_row[1] &&
      select_col[0] == select_col[1] && acc_shift[0] == acc_shift[1] &&
      cov_read_done[0] == cov_read_done[1] && table_read_done[0] == table_read_done[1] &&
      load_grant[0] == load_grant[1] && load_taken[0] == load_taken[1] &&
      return_valid[0] == return_valid[1] && return_entry[0] == return_entry[1]);
    cov_read_data_equal: assert (cov_read_data[0] == cov_read_data[1]);
    table_read_data_equal: assert (table_read_data[0] == table_read_data[1]);
    load_equal: assert (load_count[0] == load_count[1] && load_exp[0] == load_exp[1]);
    return_data_equal: assert (return_data[0] == return_data[1]);
  end

endmodule
