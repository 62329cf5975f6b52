// aoa_accumulator as written and with the mutated sequencer, on the same inputs; the
// banks' and the table's reads are tied between the copies
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_valid,
  input  logic [159:0] snap_data,
  input  logic [6:0]   snap_cell,
  input  logic         snap_pilot,
  input  logic [23:0]  min_count,
  input  logic [23:0]  cal_reference,
  input  logic [4:0]   cal_shift,
  input  logic         cal_hold,
  input  logic         coef_write,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_wdata,
  input  logic [2:0]   coef_read_index,
  input  logic         cov_read_req,
  input  logic [6:0]   cov_read_cell,
  input  logic [5:0]   cov_read_entry,
  input  logic         table_read_req,
  input  logic [7:0]   table_read_addr,
  input  logic         load_req,
  input  logic [6:0]   load_cell
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  logic        snap_ready [2];
  logic        clear_busy [2];
  logic        snapshot_accepted [2];
  logic [31:0] coef_rdata [2];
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

  aoa_accumulator u_design (
    .clk, .rst_n, .scan_en, .snap_valid, .snap_ready (snap_ready[0]), .snap_data, .snap_cell,
    .snap_pilot, .clear_busy (clear_busy[0]), .snapshot_accepted (snapshot_accepted[0]),
    .min_count, .cal_reference, .cal_shift, .cal_hold, .coef_write, .coef_index, .coef_wdata,
    .coef_read_index, .coef_rdata (coef_rdata[0]), .cov_read_req, .cov_read_cell,
    .cov_read_entry, .cov_read_done (cov_read_done[0]), .cov_read_data (cov_read_data[0]),
    .table_read_req, .table_read_addr, .table_read_done (table_read_done[0]),
    .table_read_data (table_read_data[0]), .load_req, .load_cell, .load_grant (load_grant[0]),
    .load_taken (load_taken[0]), .load_count (load_count[0]), .load_exp (load_exp[0]),
    .return_valid (return_valid[0]), .return_entry (return_entry[0]),
    .return_data (return_data[0])
  );

  aoa_accumulator_mutant u_mutant (
    .clk, .rst_n, .scan_en, .snap_valid, .snap_ready (snap_ready[1]), .snap_data, .snap_cell,
    .snap_pilot, .clear_busy (clear_busy[1]), .snapshot_accepted (snapshot_accepted[1]),
    .min_count, .cal_reference, .cal_shift, .cal_hold, .coef_write, .coef_index, .coef_wdata,
    .coef_read_index, .coef_rdata (coef_rdata[1]), .cov_read_req, .cov_read_cell,
    .cov_read_entry, .cov_read_done (cov_read_done[1]), .cov_read_data (cov_read_data[1]),
    .table_read_req, .table_read_addr, .table_read_done (table_read_done[1]),
    .table_read_data (table_read_data[1]), .load_req, .load_cell, .load_grant (load_grant[1]),
    .load_taken (load_taken[1]), .load_count (load_count[1]), .load_exp (load_exp[1]),
    .return_valid (return_valid[1]), .return_entry (return_entry[1]),
    .return_data (return_data[1])
  );

  // Both copies of a bank see the same accesses, checked below, so they read the same word.
  for (genvar bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin : g_bank
    always_comb begin
      access_equal: assert (
        u_design.g_bank[bank].u_bank.sram_enable == u_mutant.g_bank[bank].u_bank.sram_enable &&
        u_design.g_bank[bank].u_bank.sram_write == u_mutant.g_bank[bank].u_bank.sram_write &&
        u_design.g_bank[bank].u_bank.sram_read == u_mutant.g_bank[bank].u_bank.sram_read &&
        u_design.g_bank[bank].u_bank.sram_addr == u_mutant.g_bank[bank].u_bank.sram_addr &&
        u_design.g_bank[bank].u_bank.sram_wdata == u_mutant.g_bank[bank].u_bank.sram_wdata);
    end

    if (bank < aoa_pkg::COV_BANKS - 1) begin : g_deep
      always_comb begin
        assume (u_design.g_bank[bank].u_bank.g_deep.u_sram.u_macro.read_value ==
                u_mutant.g_bank[bank].u_bank.g_deep.u_sram.u_macro.read_value);
      end
    end else begin : g_shallow
      always_comb begin
        assume (u_design.g_bank[bank].u_bank.g_shallow.u_sram.u_macro.read_value ==
                u_mutant.g_bank[bank].u_bank.g_shallow.u_sram.u_macro.read_value);
      end
    end
  end

  // The mutant reads the table where the design does not, so the copies read the same
  // word only when both read the same address. Their writes are checked to be the same.
  logic       table_design_read;
  logic       table_mutant_read;
  logic       table_design_write;
  logic       table_mutant_write;

  assign table_design_read = u_design.u_sched.u_table.u_macro.A_MEN &&
                             u_design.u_sched.u_table.u_macro.A_REN;
  assign table_mutant_read = u_mutant.u_sched.u_table.u_macro.A_MEN &&
                             u_mutant.u_sched.u_table.u_macro.A_REN;
  assign table_design_write = u_design.u_sched.u_table.u_macro.A_MEN &&
                              u_design.u_sched.u_table.u_macro.A_WEN;
  assign table_mutant_write = u_mutant.u_sched.u_table.u_macro.A_MEN &&
                              u_mutant.u_sched.u_table.u_macro.A_WEN;

  always_comb begin
    if (table_design_read && table_mutant_read &&
        u_design.u_sched.u_table.u_macro.A_ADDR == u_mutant.u_sched.u_table.u_macro.A_ADDR) begin
      assume (u_design.u_sched.u_table.u_macro.read_value ==
              u_mutant.u_sched.u_table.u_macro.read_value);
    end
    table_write_equal: assert (table_design_write == table_mutant_write &&
      (!table_design_write ||
       (u_design.u_sched.u_table.u_macro.A_ADDR == u_mutant.u_sched.u_table.u_macro.A_ADDR &&
        u_design.u_sched.u_table.u_macro.A_DIN == u_mutant.u_sched.u_table.u_macro.A_DIN)));
  end

  // Frame schedule of the shared sequencer state, as every reset leaves it. The proof
  // starts in any state that keeps it and shows that it is kept.
  logic [5:0] cycle;
  logic       running;
  logic       schedule_kept;
  logic       started = 1'b0;

  assign cycle = u_design.u_sched.frame_cycle;
  assign running = u_design.u_sched.running;

  assign schedule_kept =
    cycle <= 6'd35 &&
    (running || (cycle == 6'd0 && !u_design.u_sched.frame0_valid &&
                 !u_design.u_sched.load_active && !u_design.u_sched.load_clear &&
                 !u_design.u_sched.table_issue && !u_design.u_sched.table_pending)) &&
    (!u_design.u_sched.load_active || cycle inside {6'd1, 6'd2, 6'd3, 6'd4}) &&
    (!(u_design.u_sched.load_clear || u_design.u_sched.table_issue) ||
     (cycle == 6'd5 && !(u_design.u_sched.load_clear && u_design.u_sched.table_issue))) &&
    (!u_design.u_sched.table_pending || cycle inside {6'd6, 6'd7}) &&
    (u_design.u_sched.clear_active ?
       running == (u_design.u_sched.clear_count > 10'd1011) :
       running) &&
    !(u_design.snap_full && u_design.snap_ready) &&
    (running && cycle <= 6'd2 ||
     (u_design.u_sched.frame1_word == 29'd0 && u_mutant.u_sched.frame1_word == 29'd0));

  // Mode delay line of each copy. Its registers load only in the head cycles of a
  // frame, so acc_alone can differ from frame1_alone in frame cycle 0, alone_delayed
  // from acc_alone in cycle 1, and late_alone from alone_delayed in cycles 1 and 2
  // (the halve bits alike). The induction needs this fact, because the line stays
  // closed for 29 cycles. The clear loads it in every cycle and fills one stage a cycle.
  logic [8:0] cleared;
  logic [1:0] mode_frame [2];
  logic [1:0] mode_slot [2];
  logic [1:0] mode_delayed [2];
  logic [1:0] mode_late [2];
  logic [1:0] line_kept;

  assign cleared = u_design.u_sched.clear_count;

  assign mode_frame[0] = {u_design.u_sched.frame1_alone, u_design.u_sched.frame1_halve};
  assign mode_slot[0] = {u_design.u_sched.acc_alone, u_design.u_sched.acc_halve};
  assign mode_delayed[0] = {u_design.u_sched.alone_delayed, u_design.u_sched.halve_delayed};
  assign mode_late[0] = {u_design.u_sched.late_alone, u_design.u_sched.late_halve};
  assign mode_frame[1] = {u_mutant.u_sched.frame1_alone, u_mutant.u_sched.frame1_halve};
  assign mode_slot[1] = {u_mutant.u_sched.acc_alone, u_mutant.u_sched.acc_halve};
  assign mode_delayed[1] = {u_mutant.u_sched.alone_delayed, u_mutant.u_sched.halve_delayed};
  assign mode_late[1] = {u_mutant.u_sched.late_alone, u_mutant.u_sched.late_halve};

  for (genvar copy = 0; copy < 2; copy++) begin : g_line
    assign line_kept[copy] =
      (mode_slot[copy] == mode_frame[copy] || (running ? cycle == 6'd0 : cleared < 9'd1)) &&
      (mode_delayed[copy] == mode_slot[copy] || (running ? cycle == 6'd1 : cleared < 9'd2)) &&
      (mode_late[copy] == mode_delayed[copy] ||
       (running ? cycle inside {6'd1, 6'd2} : cleared < 9'd3));
  end

  // The table's enable register holds the access of the current cycle, decoded in the
  // one before. The copies differ only in the slot 0 read of cycle 0, which the mutant
  // also makes for a pilot. Each copy's read enable loads from the same decode as its
  // enable and write, so it is high for an enabled access without a write and only then.
  logic table_kept;

  assign table_kept =
    (u_design.u_sched.table_enable == u_mutant.u_sched.table_enable || (running && cycle == 6'd0)) &&
    (!(running && cycle == 6'd0) ||
     (u_design.u_sched.table_enable == (u_design.snap_full && !u_design.held_pilot) &&
      u_mutant.u_sched.table_enable == u_mutant.snap_full)) &&
    u_design.u_sched.table_read == (u_design.u_sched.table_enable && !u_design.u_sched.table_write) &&
    u_mutant.u_sched.table_read == (u_mutant.u_sched.table_enable && !u_mutant.u_sched.table_write);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (schedule_kept && &line_kept && table_kept);
    end
    schedule: assert (schedule_kept);
    delay_line: assert (&line_kept);
    table_enables: assert (table_kept);
  end

  // Where the copies may differ: the table's read word, its held copy and the window
  // words, and the shift and mode bits after them. Each is equal wherever a valid
  // flag shows that it is used.
  logic [aoa_pkg::COV_BANKS-1:0] stage1_valid;
  logic [aoa_pkg::COV_BANKS-1:0] stage2_valid;

  for (genvar bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin : g_stage
    assign stage1_valid[bank] = u_design.g_bank[bank].u_bank.stage1_valid;
    assign stage2_valid[bank] = u_design.g_bank[bank].u_bank.stage2_valid;

    always_comb begin
      if (u_design.g_bank[bank].u_bank.stage3_valid) begin
        mode_equal: assert (
          u_design.g_bank[bank].u_bank.stage3_alone == u_mutant.g_bank[bank].u_bank.stage3_alone &&
          u_design.g_bank[bank].u_bank.stage3_halve == u_mutant.g_bank[bank].u_bank.stage3_halve);
      end
      // The high halves of the sum take stage 4's mode and the low halves' carries.
      if (u_design.g_bank[bank].u_bank.stage4_valid) begin
        high_mode_equal: assert (
          u_design.g_bank[bank].u_bank.stage4_alone ==
            u_mutant.g_bank[bank].u_bank.stage4_alone &&
          u_design.g_bank[bank].u_bank.stage4_halve ==
            u_mutant.g_bank[bank].u_bank.stage4_halve &&
          u_design.g_bank[bank].u_bank.carry_held_i ==
            u_mutant.g_bank[bank].u_bank.carry_held_i &&
          u_design.g_bank[bank].u_bank.carry_held_q ==
            u_mutant.g_bank[bank].u_bank.carry_held_q);
      end
    end
  end

  always_comb begin
    if (running && ((cycle inside {6'd1, 6'd2} && u_design.u_sched.frame0_valid) ||
                    (cycle inside {6'd3, 6'd4} && u_design.u_sched.load_active) ||
                    (cycle inside {6'd6, 6'd7} && u_design.u_sched.table_pending))) begin
      table_word_equal: assert (u_design.u_sched.u_table.u_macro.A_DOUT ==
                                u_mutant.u_sched.u_table.u_macro.A_DOUT);
    end
    if (running && ((cycle == 6'd2 && u_design.u_sched.frame0_valid) ||
                    (cycle == 6'd4 && u_design.u_sched.load_active) ||
                    (cycle == 6'd7 && u_design.u_sched.table_pending))) begin
      table_held_equal: assert (u_design.u_sched.table_held == u_mutant.u_sched.table_held);
    end
    if (u_design.u_sched.frame0_valid && !(cycle inside {6'd1, 6'd2})) begin
      frame0_equal: assert (u_design.u_sched.frame0_word == u_mutant.u_sched.frame0_word);
    end
    if (u_design.u_sched.frame1_valid) begin
      frame1_equal: assert (u_design.u_sched.frame1_word == u_mutant.u_sched.frame1_word &&
                            u_design.u_sched.frame1_alone == u_mutant.u_sched.frame1_alone &&
                            u_design.u_sched.frame1_halve == u_mutant.u_sched.frame1_halve);
    end
    if (u_design.u_sched.acc_valid) begin
      slot_mode_equal: assert (u_design.u_sched.acc_shift == u_mutant.u_sched.acc_shift &&
                               u_design.u_sched.acc_alone == u_mutant.u_sched.acc_alone &&
                               u_design.u_sched.acc_halve == u_mutant.u_sched.acc_halve);
    end
    // acc_shift is loaded only in cycle 0, so it keeps the word of frame 1 for the frame.
    if (running && cycle != 6'd0 && u_design.u_sched.frame1_valid) begin
      frame_shift_equal: assert (u_design.u_sched.acc_shift == u_mutant.u_sched.acc_shift);
    end
    // At one lane a bank takes the mode from the second stage of the line, at its stage 2.
    if (|stage2_valid) begin
      delayed_mode_equal: assert (
        u_design.u_sched.alone_delayed == u_mutant.u_sched.alone_delayed &&
        u_design.u_sched.halve_delayed == u_mutant.u_sched.halve_delayed);
    end
    if (|stage2_valid) begin
      late_mode_equal: assert (u_design.u_sched.late_alone == u_mutant.u_sched.late_alone &&
                               u_design.u_sched.late_halve == u_mutant.u_sched.late_halve);
    end
  end

  always_comb begin
    outputs_equal: assert (
      snap_ready[0] == snap_ready[1] && clear_busy[0] == clear_busy[1] &&
      snapshot_accepted[0] == snapshot_accepted[1] && coef_rdata[0] == coef_rdata[1] &&
      cov_read_done[0] == cov_read_done[1] && table_read_done[0] == table_read_done[1] &&
      load_grant[0] == load_grant[1] && load_taken[0] == load_taken[1] &&
      return_valid[0] == return_valid[1] && return_entry[0] == return_entry[1]);
    cov_read_data_equal: assert (cov_read_data[0] == cov_read_data[1]);
    table_read_data_equal: assert (table_read_data[0] == table_read_data[1]);
    load_equal: assert (load_count[0] == load_count[1] && load_exp[0] == load_exp[1]);
    return_data_equal: assert (return_data[0] == return_data[1]);
  end

endmodule
