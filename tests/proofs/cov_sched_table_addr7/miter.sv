// aoa_cov_sched with its table as written and with the table's address bit 7 held
// at 1, each behind a register core, on the same inputs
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
  input  logic         load_req,
  input  logic [6:0]   load_cell,
  input  logic         req,
  input  logic         write,
  input  logic [11:0]  addr,
  input  logic [31:0]  wdata,
  input  logic [31:0]  coef_rdata,
  input  logic         manifold_write_done,
  input  logic         snapshot_accepted,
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

  // sequencers and register cores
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
  logic [23:0] min_count [2];
  logic        cov_read_req [2];
  logic [6:0]  cov_read_cell [2];
  logic [5:0]  cov_read_entry [2];
  logic        cov_read_done [2];
  logic [63:0] cov_read_data [2];
  logic        table_read_req [2];
  logic [7:0]  table_read_addr [2];
  logic        table_read_done [2];
  logic [31:0] table_read_data [2];
  logic        load_grant [2];
  logic        load_taken [2];
  logic [23:0] load_count [2];
  logic [4:0]  load_exp [2];
  logic        return_valid [2];
  logic [5:0]  return_entry [2];
  logic [63:0] return_data [2];
  logic        done [2];
  logic [31:0] rdata [2];
  logic        ready [2];
  logic        busy [2];
  logic        engine_enable [2];
  logic        manifold_valid [2];
  logic        cal_hold [2];
  logic        coef_write [2];
  logic        manifold_write_req [2];

  aoa_cov_sched u_design (
    .clk, .rst_n, .clear_busy (clear_busy[0]), .snap_full, .snap_cell, .snap_pilot,
    .snap_full_next, .snap_cell_next, .snap_pilot_next,
    .take (take[0]), .publish (publish[0]), .clear_valid (clear_valid[0]), .clear_addr (clear_addr[0]),
    .select_valid (select_valid[0]), .select_row (select_row[0]), .select_col (select_col[0]),
    .acc_valid (acc_valid[0]), .acc_cell (acc_cell[0]), .write_cell (write_cell[0]),
    .late_alone (late_alone[0]), .late_halve (late_halve[0]), .acc_shift (acc_shift[0]),
    .acc_bank (acc_bank[0]), .acc_word (acc_word[0]), .read_valid (read_valid[0]),
    .read_cell (read_cell[0]), .read_bank (read_bank[0]), .read_word (read_word[0]),
    .read_capture (read_capture[0]), .bank_data,
    .min_count (min_count[0]), .cov_read_req (cov_read_req[0]), .cov_read_cell (cov_read_cell[0]),
    .cov_read_entry (cov_read_entry[0]), .cov_read_done (cov_read_done[0]), .cov_read_data (cov_read_data[0]),
    .table_read_req (table_read_req[0]), .table_read_addr (table_read_addr[0]),
    .table_read_done (table_read_done[0]), .table_read_data (table_read_data[0]), .load_req, .load_cell,
    .load_grant (load_grant[0]), .load_taken (load_taken[0]), .load_count (load_count[0]),
    .load_exp (load_exp[0]), .return_valid (return_valid[0]), .return_entry (return_entry[0]),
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
    .read_capture (read_capture[1]), .bank_data,
    .min_count (min_count[1]), .cov_read_req (cov_read_req[1]), .cov_read_cell (cov_read_cell[1]),
    .cov_read_entry (cov_read_entry[1]), .cov_read_done (cov_read_done[1]), .cov_read_data (cov_read_data[1]),
    .table_read_req (table_read_req[1]), .table_read_addr (table_read_addr[1]),
    .table_read_done (table_read_done[1]), .table_read_data (table_read_data[1]), .load_req, .load_cell,
    .load_grant (load_grant[1]), .load_taken (load_taken[1]), .load_count (load_count[1]),
    .load_exp (load_exp[1]), .return_valid (return_valid[1]), .return_entry (return_entry[1]),
    .return_data (return_data[1]), .scan_en (1'b0)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_core
    aoa_reg_core #(
      .NUM_LANES (1)
    ) u_reg_core (
      .clk, .rst_n, .scan_en (1'b0), .req, .write, .addr, .wdata,
      .done (done[copy]), .rdata (rdata[copy]), .ready (ready[copy]), .busy (busy[copy]),
      .clear_busy (clear_busy[copy]), .engine_enable (engine_enable[copy]),
      .manifold_valid (manifold_valid[copy]), .min_count (min_count[copy]), .max_sweeps (),
      .off_threshold (), .source_threshold (), .cal_reference (), .cal_shift (),
      .cal_hold (cal_hold[copy]), .coef_write (coef_write[copy]), .coef_index (), .coef_wdata (),
      .coef_read_index (), .coef_rdata,
      .cov_read_req (cov_read_req[copy]), .cov_read_cell (cov_read_cell[copy]),
      .cov_read_entry (cov_read_entry[copy]), .cov_read_done (cov_read_done[copy]),
      .cov_read_data (cov_read_data[copy]), .table_read_req (table_read_req[copy]),
      .table_read_addr (table_read_addr[copy]), .table_read_done (table_read_done[copy]),
      .table_read_data (table_read_data[copy]), .manifold_write_req (manifold_write_req[copy]),
      .manifold_write_addr (), .manifold_write_data (), .manifold_write_done, .snapshot_accepted,
      .report_sent, .cell_loaded, .cell_finished, .last_cell_cycles, .last_sweeps, .last_sources,
      .last_cell, .engine_busy, .search_busy
    );
  end

  // Table words: every read returns a free word, and the two macros are tied by the
  // relation that the mutant's word 128 + a holds the design's word a. The relation
  // is assumed at every address but one, a free and fixed one, where both words are
  // kept here from the writes and the relation is proved. That address can be any,
  // so the first step in which the relation failed anywhere would fail here.
  logic [6:0]  watched;
  logic [31:0] design_word;
  logic [31:0] mutant_word;

  always_ff @(posedge clk) begin
    watched <= watched;
  end

  wire        design_enable = u_design.u_table.u_macro.A_MEN;
  wire        design_write  = u_design.u_table.u_macro.A_WEN;
  wire        design_read   = u_design.u_table.u_macro.A_REN;
  wire [7:0]  design_addr   = u_design.u_table.u_macro.A_ADDR;
  wire [31:0] design_din    = u_design.u_table.u_macro.A_DIN;
  wire [31:0] design_value  = u_design.u_table.u_macro.read_value;
  wire        mutant_enable = u_mutant.u_table.u_macro.A_MEN;
  wire        mutant_write  = u_mutant.u_table.u_macro.A_WEN;
  wire        mutant_read   = u_mutant.u_table.u_macro.A_REN;
  wire [7:0]  mutant_addr   = u_mutant.u_table.u_macro.A_ADDR;
  wire [31:0] mutant_din    = u_mutant.u_table.u_macro.A_DIN;
  wire [31:0] mutant_value  = u_mutant.u_table.u_macro.read_value;

  always_ff @(posedge clk) begin
    if (design_enable && design_write && design_addr == {1'b0, watched}) begin
      design_word <= design_din;
    end
    if (mutant_enable && mutant_write && mutant_addr == {1'b1, watched}) begin
      mutant_word <= mutant_din;
    end
  end

  always_comb begin
    if (design_enable && design_read && !design_addr[7] && design_addr[6:0] != watched) begin
      same_word: assume (design_value == mutant_value);
    end
    if (design_enable && design_read && design_addr == {1'b0, watched}) begin
      design_watched: assume (design_value == design_word);
    end
    if (mutant_enable && mutant_read && mutant_addr == {1'b1, watched}) begin
      mutant_watched: assume (mutant_value == mutant_word);
    end
  end

  // Facts of the sequencer and the register core that every core reset sets up.
  // They hold in the first step by assumption and are proved in every later one.
  wire [5:0] cycle = u_design.frame_cycle;
  wire [7:0] facts;

  assign facts[0] = cycle <= 6'd35;
  assign facts[1] = !clear_busy[0] || (cycle == 6'd0 && !u_design.frame0_valid && !u_design.frame1_valid &&
                    !u_design.load_active && !u_design.table_issue && !u_design.table_pending);
  // A host read holds its request, and so TABLE_SELECT, until it is done.
  assign facts[2] = 32'(cov_read_req[0]) + 32'(table_read_req[0]) + 32'(manifold_write_req[0]) <= 32'd1 &&
                    (cov_read_req[0] || table_read_req[0] || manifold_write_req[0]) ==
                    (g_core[0].u_reg_core.state == 3'd2);
  assign facts[3] = (!u_design.load_active || (cycle >= 6'd1 && cycle <= 6'd4)) &&
                    (!u_design.load_clear || (cycle == 6'd5 && !u_design.table_issue));
  assign facts[4] = (!u_design.table_issue || (cycle == 6'd5 && table_read_req[0])) &&
                    (!u_design.table_pending || ((cycle == 6'd6 || cycle == 6'd7) && table_read_req[0])) &&
                    (!table_read_done[0] || (cycle == 6'd8 && !u_design.table_issue && !u_design.table_pending));
  // The clear decodes the write of both words at count a and makes it a cycle later,
  // and the mutant's once more at 128 + a, so the relation holds whenever the
  // sequencer runs.
  assign facts[5] = (!clear_busy[0] || u_design.clear_count <= 10'(watched) + 10'd1 ||
                     (design_word == 32'd0 && mutant_word == 32'd0)) &&
                    (clear_busy[0] || design_word == mutant_word);

  // The clear runs on after clear_busy falls. While clear_busy is high, the table's
  // registers hold the clear write decoded at the last count, and nothing else. Apart
  // from the clear, only a host read in cycle 5 reaches the upper half, and the accesses of cycle 5 are those
  // that the loader and the host read decided in cycle 4.
  assign facts[6] = (u_design.clear_active ?
                       clear_busy[0] == (u_design.clear_count <= 10'd1011) :
                       !clear_busy[0]) &&
                    (!clear_busy[0] ||
                     (u_design.table_enable == (u_design.clear_count >= 10'd1 && u_design.clear_count <= 10'd256) &&
                      (!u_design.table_enable ||
                       (u_design.table_write && u_design.table_addr == 8'(u_design.clear_count - 10'd1))))) &&
                    (!u_design.table_enable || !u_design.table_addr[7] || clear_busy[0] ||
                     (cycle == 6'd5 && !u_design.table_write)) &&
                    (clear_busy[0] || cycle != 6'd5 ||
                     (u_design.table_enable == (u_design.load_clear || u_design.table_issue) &&
                      (!u_design.load_clear || (u_design.table_write && u_design.table_addr == {1'b0, u_design.load_cell_held})) &&
                      (!u_design.table_issue || (!u_design.table_write && u_design.table_addr == table_read_addr[0]))));
  // frame1_word, at the table's data pins, is zero from cycle 3 to the frame end.
  assign facts[7] = (!clear_busy[0] && cycle <= 6'd2) ||
                    (u_design.frame1_word == 29'd0 && u_mutant.frame1_word == 29'd0);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The input register's next state, which the slot 0 read takes, is the state
  // that the register then holds, as in aoa_snap_in, unless a reset comes between.
  logic       full_before;
  logic [6:0] cell_before;
  logic       pilot_before;
  logic       reset_before;

  always_ff @(posedge clk) begin
    full_before <= snap_full_next;
    cell_before <= snap_cell_next;
    pilot_before <= snap_pilot_next;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (started && rst_n && !reset_before) begin
      snapshot_register: assume (snap_full == full_before &&
                                 (!snap_full || (snap_cell == cell_before && snap_pilot == pilot_before)));
    end
  end

  always_comb begin
    if (!started) begin
      facts_at_start: assume (&facts);
    end
    clear_slots: assert (facts[6]);
    zero_data: assert (facts[7]);
    frame_range: assert (facts[0]);
    idle_in_clear: assert (facts[1]);
    one_request: assert (facts[2]);
    load_slots: assert (facts[3]);
    host_read_slots: assert (facts[4]);
    relation: assert (facts[5]);
  end

  // The table words of a snapshot, a load and a host read, from the read to their
  // use. They differ only after a host read of an address from 128 up, which no
  // output uses.
  always_comb begin
    if (!clear_busy[0] && cycle == 6'd1 && u_design.frame0_valid) begin
      snapshot_read: assert (u_design.u_table.u_macro.A_DOUT == u_mutant.u_table.u_macro.A_DOUT);
    end
    if (!clear_busy[0] && cycle == 6'd2 && u_design.frame0_valid) begin
      snapshot_held: assert (u_design.table_held == u_mutant.table_held);
    end
    if (!clear_busy[0] && cycle >= 6'd3 && u_design.frame0_valid) begin
      snapshot_word: assert (u_design.frame0_word == u_mutant.frame0_word);
    end
    if (u_design.frame1_valid) begin
      update_word: assert (u_design.frame1_word == u_mutant.frame1_word &&
                           u_design.frame1_alone == u_mutant.frame1_alone &&
                           u_design.frame1_halve == u_mutant.frame1_halve);
    end
    if (!clear_busy[0] && cycle == 6'd3 && u_design.load_active) begin
      load_read: assert (u_design.u_table.u_macro.A_DOUT == u_mutant.u_table.u_macro.A_DOUT);
    end
    if (!clear_busy[0] && cycle == 6'd4 && u_design.load_active) begin
      load_held: assert (u_design.table_held == u_mutant.table_held);
    end
    if (!clear_busy[0] && cycle == 6'd6 && u_design.table_pending && !table_read_addr[0][7]) begin
      host_read: assert (u_design.u_table.u_macro.A_DOUT == u_mutant.u_table.u_macro.A_DOUT);
    end
    if (!clear_busy[0] && cycle == 6'd7 && u_design.table_pending && !table_read_addr[0][7]) begin
      host_held: assert (u_design.table_held == u_mutant.table_held);
    end
  end

  // acc_shift reaches the lanes' registers only with acc_valid. At one lane
  // late_alone and late_halve are the second stage of the mode line, which the
  // banks register one cycle after the lanes' acc_valid.
  logic acc_valid_before;

  always_ff @(posedge clk) begin
    acc_valid_before <= acc_valid[0];
  end

  always_comb begin
    register_port_equal: assert (done[0] == done[1] && rdata[0] == rdata[1] && ready[0] == ready[1] &&
                                 busy[0] == busy[1]);
    controls_equal: assert (engine_enable[0] == engine_enable[1] && manifold_valid[0] == manifold_valid[1] &&
                            cal_hold[0] == cal_hold[1] &&
                            coef_write[0] == coef_write[1] && manifold_write_req[0] == manifold_write_req[1]);
    frame_equal: assert (clear_busy[0] == clear_busy[1] && take[0] == take[1] && publish[0] == publish[1] &&
                         clear_valid[0] == clear_valid[1] && clear_addr[0] == clear_addr[1]);
    slot_bus_equal: assert (select_valid[0] == select_valid[1] && select_row[0] == select_row[1] &&
                            select_col[0] == select_col[1] && acc_valid[0] == acc_valid[1] &&
                            acc_cell[0] == acc_cell[1] && write_cell[0] == write_cell[1] &&
                            acc_bank[0] == acc_bank[1] && acc_word[0] == acc_word[1]);
    if (acc_valid[0]) begin
      shift_equal: assert (acc_shift[0] == acc_shift[1] && u_design.acc_alone == u_mutant.acc_alone &&
                           u_design.acc_halve == u_mutant.acc_halve);
    end
    if (acc_valid_before) begin
      mode_equal: assert (late_alone[0] == late_alone[1] && late_halve[0] == late_halve[1]);
    end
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
