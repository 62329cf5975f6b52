// Accumulation sequencer with the count and exponent table.
// After the post-reset clear a frame of 36 cycles runs freely. A snapshot is calibrated
// and reads its table word in its frame 0, and in frame 1 its entries go out on the slot
// bus to the lane and the banks, entry e in cycle e. Loads are decided in the table's slot
// 2, and the loader reads its 36 words in the banks' free slots of the next frame.
module aoa_cov_sched (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        clear_busy,

  // snapshot register and calibration
  input  logic                        snap_full,
  input  logic [6:0]                  snap_cell,
  input  logic                        snap_pilot,
  input  logic                        snap_full_next,
  input  logic [6:0]                  snap_cell_next,
  input  logic                        snap_pilot_next,
  output logic                        take,
  output logic                        publish,

  // slot bus to the lanes and banks
  output logic                        clear_valid,
  output logic [9:0]                  clear_addr,
  output logic                        select_valid,
  output logic [7:0]                  select_row,
  output logic [7:0]                  select_col,
  output logic                        acc_valid,
  output logic [6:0]                  acc_cell,
  output logic [6:0]                  write_cell,
  output logic                        late_alone,
  output logic                        late_halve,
  output logic [4:0]                  acc_shift,
  output logic [2:0]                  acc_bank,
  output logic [2:0]                  acc_word,
  output logic                        read_valid,
  output logic [6:0]                  read_cell,
  output logic [2:0]                  read_bank,
  output logic [2:0]                  read_word,
  output logic                        read_capture,
  input  logic [aoa_pkg::COV_BANKS*64-1:0] bank_data,

  // register port
  input  logic [23:0]                 min_count,
  input  logic                        cov_read_req,
  input  logic [6:0]                  cov_read_cell,
  input  logic [5:0]                  cov_read_entry,
  output logic                        cov_read_done,
  output logic [63:0]                 cov_read_data,
  input  logic                        table_read_req,
  input  logic [7:0]                  table_read_addr,
  output logic                        table_read_done,
  output logic [31:0]                 table_read_data,

  // loader
  input  logic                        load_req,
  input  logic [6:0]                  load_cell,
  output logic                        load_grant,
  output logic                        load_taken,
  output logic [23:0]                 load_count,
  output logic [4:0]                  load_exp,
  output logic                        return_valid,
  output logic [5:0]                  return_entry,
  output logic [63:0]                 return_data,
  input  logic                        scan_en
);

  localparam int FRAME = 36;
  localparam logic [23:0] COUNT_MAX = 24'hFF_FFFF;
  localparam logic [23:0] COUNT_HALVED = 24'h80_0000;

  // post-reset clear
  // A 1024x64 bank takes a clear write in every cycle and the 512x64 bank in every second
  // one, so both take 1,024 cycles. The frame starts at CLEAR_END + 1, while the last
  // writes are still going. The earliest bank access of any kind after that comes 39
  // cycles into the frame, which is 27 cycles after the last clear write.
  localparam logic [9:0] CLEAR_END = 10'd1011;

  logic [9:0] clear_count;
  logic       clear_active;
  logic       clear_last;
  logic       post_clear_load;
  logic       post_clear_clk;

  assign clear_last = clear_busy && clear_count == CLEAR_END;

  // Gates in front of flops with a reset also open while rst_n is low. A simulator whose
  // reset is already low at time zero sees no reset edge, and would never load the reset value.
  assign post_clear_load = clear_active | clear_valid | ~rst_n;

  aoa_clock_gate u_post_clear_gate (
    .clk       (clk),
    .enable    (post_clear_load),
    .scan_en   (scan_en),
    .gated_clk (post_clear_clk)
  );

  always_ff @(posedge post_clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_active <= 1'b1;
      clear_count <= 10'd0;
      clear_valid <= 1'b0;
      clear_addr <= 10'd0;
    end else begin
      clear_valid <= clear_active;
      clear_addr <= clear_count;
      if (clear_active) begin
        clear_count <= clear_count + 10'd1;
      end
      if (clear_last) begin
        clear_busy <= 1'b0;
      end
      if (clear_count == 10'd1023) begin
        clear_active <= 1'b0;
      end
    end
  end

  // frame counter
  logic [5:0] frame_cycle;
  logic       running;
  logic       frame_start;
  logic       frame_last;

  assign running = ~clear_busy;
  assign frame_start = running && frame_cycle == 6'd0;
  assign frame_last = running && frame_cycle == 6'(FRAME - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 6'd0;
    end else if (frame_last) begin
      frame_cycle <= 6'd0;
    end else if (running) begin
      frame_cycle <= frame_cycle + 6'd1;
    end
  end

  // frame head and frame end gates
  // The head group loads in frame cycles 0 to 4 or copies values that change only at the
  // frame end or after a table read. The read of slot 5 lands in cycle 6, which the gate
  // therefore takes as well.
  logic frame_head_load;
  logic frame_head_clk;
  logic frame_end_load;
  logic frame_end_clk;

  assign frame_head_load = (frame_cycle < 6'd5) | (frame_cycle == 6'd6) | ~rst_n;
  assign frame_end_load = frame_last | ~rst_n;

  aoa_clock_gate u_frame_head_gate (
    .clk       (clk),
    .enable    (frame_head_load),
    .scan_en   (scan_en),
    .gated_clk (frame_head_clk)
  );

  aoa_clock_gate u_frame_end_gate (
    .clk       (clk),
    .enable    (frame_end_load),
    .scan_en   (scan_en),
    .gated_clk (frame_end_clk)
  );

  // table macro, read data captured at the pin edge
  logic        table_enable;
  logic        table_write;
  logic        table_read;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic [31:0] table_held;

  always_ff @(posedge frame_head_clk) begin
    table_held <= table_rdata;
  end

  // frame 0 and frame 1 snapshot state
  logic        frame0_valid;
  logic [6:0]  frame0_cell;
  logic [28:0] frame0_word;
  logic        frame1_valid;
  logic [6:0]  frame1_cell;
  logic [28:0] frame1_word;
  logic        frame1_alone;
  logic        frame1_halve;

  assign take = frame_start & snap_full;
  assign publish = frame_last & frame0_valid;

  // loader state
  logic        load_active;
  logic [6:0]  load_cell_held;
  logic        load_clear;
  logic        load_accept;
  logic        readout_next;
  logic        readout_now;
  logic [6:0]  readout_cell;

  // The engine withdraws its request when CTRL.enable or manifold_valid falls, so a
  // request that no longer stands in the decision cycle is dropped without a grant.
  assign load_accept = load_req & (table_held[23:0] >= min_count);

  // register port reads
  logic table_issue;
  logic table_pending;
  logic cov_busy;
  logic cov_skip;

  // Table accesses, decoded in the cycle before: the clear, the slot 0 read in cycle 0,
  // the slot 1 write in cycle 1, the slot 2 read in cycle 2, and in cycle 5 the loader's
  // clear or a register read. The slot 0 read takes the input register's next state,
  // because the snapshot is taken at the frame start. The data pins take frame1_word.
  logic        frame_next;
  logic        load_decided;
  logic        host_table_read;
  logic        table_enable_next;
  logic        table_write_next;
  logic [7:0]  table_addr_next;

  assign frame_next = frame_last | clear_last;
  assign load_decided = load_active & load_accept;
  assign host_table_read = table_read_req & ~table_pending & ~table_read_done;

  always_comb begin
    table_enable_next = 1'b0;
    table_write_next = 1'b0;
    table_addr_next = 8'd0;
    if (clear_active && clear_count[9:8] == 2'd0) begin
      table_enable_next = 1'b1;
      table_write_next = 1'b1;
      table_addr_next = clear_count[7:0];
    end else if (frame_next) begin
      table_enable_next = snap_full_next & ~snap_pilot_next;
      table_addr_next = {1'b0, snap_cell_next};
    end else if (running && frame_cycle == 6'd0) begin
      table_enable_next = frame1_valid;
      table_write_next = 1'b1;
      table_addr_next = {1'b0, frame1_cell};
    end else if (running && frame_cycle == 6'd1) begin
      table_enable_next = load_active;
      table_addr_next = {1'b0, load_cell_held};
    end else if (running && frame_cycle == 6'd4) begin
      table_enable_next = load_decided | host_table_read;
      table_write_next = load_decided;
      table_addr_next = load_decided ? {1'b0, load_cell_held} : table_read_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_read <= 1'b0;
    end else begin
      table_enable <= table_enable_next;
      table_write <= table_write_next;
      table_read <= table_enable_next & ~table_write_next;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= table_addr_next;
  end

  aoa_sram_256x32 u_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .read   (table_read),
    .addr   (table_addr),
    .wdata  ({3'd0, frame1_word}),
    .rdata  (table_rdata)
  );

  // window update of the snapshot in frame 0
  logic [23:0] old_count;
  logic [4:0]  old_exp;
  logic [15:0] count_high;
  logic        alone;
  logic        saturated;
  logic        grow;
  logic        halve;
  logic [4:0]  new_exp;
  logic [23:0] new_count;

  assign old_count = frame0_word[23:0];
  assign old_exp = frame0_word[28:24];
  assign count_high = old_count[23:8] >> old_exp;
  assign alone = old_count == 24'd0;
  // A saturated window halves its sums and its count and keeps s, so its mean stays.
  // Only the count threshold raises s, which therefore never passes 16.
  assign saturated = old_count == COUNT_MAX;
  assign grow = !alone && !saturated && old_exp < 5'd16 && count_high != 16'd0;
  assign halve = grow || saturated;
  assign new_exp = alone ? 5'd0 : old_exp + 5'(grow);
  assign new_count = saturated ? COUNT_HALVED : old_count + 24'd1;

  always_ff @(posedge frame_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame0_valid <= 1'b0;
    end else if (frame_start) begin
      frame0_valid <= take & ~snap_pilot;
    end
  end

  always_ff @(posedge frame_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1_valid <= 1'b0;
    end else begin
      frame1_valid <= frame0_valid;
    end
  end

  // The snapshot's table read can miss the write of the snapshot in frame 1, so that
  // word is forwarded. A load of the same cell in this frame empties the window.
  always_ff @(posedge frame_head_clk) begin
    if (frame_start) begin
      frame0_cell <= snap_cell;
    end
    if (running && frame_cycle == 6'd2) begin
      if (frame1_valid && frame1_cell == frame0_cell) begin
        frame0_word <= frame1_word;
      end else begin
        frame0_word <= table_held[28:0];
      end
    end else if (running && frame_cycle == 6'd4 && load_decided && load_cell_held == frame0_cell) begin
      frame0_word <= 29'd0;
    end
  end

  // The end gate also opens in reset, so flops without a reset keep their load condition.
  always_ff @(posedge frame_end_clk) begin
    if (frame_last) begin
      frame1_cell <= frame0_cell;
      frame1_alone <= alone;
      frame1_halve <= halve;
    end
  end

  // frame1_word drives the table's data pins. It goes to zero after the forward in cycle 2,
  // so that the clear and the loader's slot 3 write find zero there.
  logic word_load;
  logic word_clk;

  assign word_load = frame_last | (frame_cycle == 6'd2) | ~rst_n;

  aoa_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame1_word <= 29'd0;
    end else if (frame_last) begin
      frame1_word <= {new_exp, new_count};
    end else begin
      frame1_word <= 29'd0;
    end
  end

  // load request, grant and readout frame
  logic loader_load;
  logic loader_clk;

  assign loader_load = load_active | load_grant | load_clear | readout_next |
                       (frame_start & load_req) | ~rst_n;

  aoa_clock_gate u_loader_gate (
    .clk       (clk),
    .enable    (loader_load),
    .scan_en   (scan_en),
    .gated_clk (loader_clk)
  );

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_cell_held <= 7'd0;
      load_grant <= 1'b0;
      load_taken <= 1'b0;
      load_count <= 24'd0;
      load_exp <= 5'd0;
      load_clear <= 1'b0;
      readout_next <= 1'b0;
    end else begin
      load_grant <= 1'b0;
      if (frame_start && load_req) begin
        load_active <= 1'b1;
        load_cell_held <= load_cell;
      end
      if (running && frame_cycle == 6'd4 && load_active) begin
        load_active <= 1'b0;
        load_grant <= load_req;
        load_taken <= load_accept;
        load_count <= table_held[23:0];
        load_exp <= table_held[28:24];
        load_clear <= load_accept;
        readout_next <= load_accept;
      end
      if (running && frame_cycle == 6'd5) begin
        load_clear <= 1'b0;
      end
      if (frame_last) begin
        readout_next <= 1'b0;
      end
    end
  end

  always_ff @(posedge frame_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_now <= 1'b0;
      readout_cell <= 7'd0;
    end else begin
      readout_now <= readout_next;
      readout_cell <= load_cell_held;
    end
  end

  // register port table read in slot 5
  logic host_load;
  logic host_clk;

  assign host_load = table_read_req | cov_read_req | table_issue | table_pending | table_read_done |
                     cov_busy | cov_skip | cov_read_done | ~rst_n;

  aoa_clock_gate u_host_gate (
    .clk       (clk),
    .enable    (host_load),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issue <= 1'b0;
      table_pending <= 1'b0;
      table_read_done <= 1'b0;
      table_read_data <= 32'd0;
    end else begin
      table_read_done <= 1'b0;
      if (running && frame_cycle == 6'd4) begin
        table_issue <= host_table_read & ~load_decided;
      end
      if (running && frame_cycle == 6'd5) begin
        table_issue <= 1'b0;
        table_pending <= table_issue;
      end
      if (running && frame_cycle == 6'd7 && table_pending) begin
        table_pending <= 1'b0;
        table_read_done <= 1'b1;
        table_read_data <= table_read_addr[7] ? 32'd0 : table_held;
      end
    end
  end

  // register port covariance read, in a frame without a readout
  logic       cov_now;
  logic [6:0] cov_cell_held;
  logic [5:0] cov_entry_held;

  logic cov_start;

  assign cov_start = frame_last & ~readout_next & cov_read_req & ~cov_busy & ~cov_read_done;

  // An entry above 35 matches no slot, so it completes at once and reads 0.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_skip <= 1'b0;
    end else begin
      cov_skip <= cov_start & (cov_read_entry > 6'd35);
    end
  end

  always_ff @(posedge frame_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_now <= 1'b0;
    end else begin
      cov_now <= cov_start;
    end
  end

  always_ff @(posedge frame_end_clk) begin
    if (frame_last) begin
      cov_cell_held <= cov_read_cell;
      cov_entry_held <= cov_read_entry;
    end
  end

  // Lane operands are selected in the cycle before their slot is on the bus, so the
  // row and column of slot c are registered at the end of cycle c - 1.
  logic [5:0] next_cycle;

  assign next_cycle = frame_last ? 6'd0 : frame_cycle + 6'd1;
  assign select_valid = running & frame1_valid;

  always_ff @(posedge clk) begin
    select_row <= 8'd1 << aoa_pkg::entry_row(next_cycle);
    select_col <= 8'd1 << aoa_pkg::entry_col(next_cycle);
  end

  // slot bus, entry c in frame cycle c
  // The lane takes slot c in cycle c + 1, and the banks take it a cycle earlier, in cycle
  // c, so that the loader's reads, which keep their cycle, fall two cycles after a bank's
  // read. The cell of the write and the window mode are delayed here once for all banks,
  // each of which registers the mode once more itself.
  logic       acc_alone;
  logic       acc_halve;
  logic [6:0] slot_cell;
  logic [6:0] acc_cell_late [3];
  logic       alone_delayed;
  logic       halve_delayed;

  assign write_cell = acc_cell_late[2];
  assign acc_cell = frame1_cell;

  logic [5:0] slot_cycle;
  logic       slot_read;
  logic       slot_read_reg;
  logic [6:0] slot_read_cell;

  always_ff @(posedge clk) begin
    acc_bank <= aoa_pkg::entry_bank(next_cycle);
    acc_word <= aoa_pkg::entry_word(next_cycle);
  end

  always_ff @(posedge frame_head_clk) begin
    slot_cell <= frame1_cell;
    acc_alone <= frame1_alone;
    acc_halve <= frame1_halve;
    acc_cell_late[0] <= slot_cell;
    acc_cell_late[1] <= acc_cell_late[0];
    acc_cell_late[2] <= acc_cell_late[1];
    alone_delayed <= acc_alone;
    halve_delayed <= acc_halve;
    if (frame_cycle == 6'd0) begin
      acc_shift <= frame1_word[28:24];
    end
    slot_read_reg <= cov_now;
    slot_read_cell <= readout_now ? readout_cell : cov_cell_held;
  end

  // A bank registers the mode at the end of its read-data cycle, T + 2.
  assign late_alone = alone_delayed;
  assign late_halve = halve_delayed;

  always_ff @(posedge frame_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= running & frame1_valid;
    end
  end

  // read-back gate
  // The cycle, bank and entry of the read-back are read only with their stage's valid flag,
  // so they keep older values while no read is in flight. A skipped covariance read still
  // takes the stale entry into return_entry, which the loader reads only with return_valid.
  logic return_stage_valid [3];
  logic read_back_load;
  logic read_back_clk;

  assign read_back_load = readout_now | cov_now | slot_read | read_valid |
                          return_stage_valid[0] | return_stage_valid[1] |
                          return_stage_valid[2] | return_valid | ~rst_n;

  aoa_clock_gate u_read_back_gate (
    .clk       (clk),
    .enable    (read_back_load),
    .scan_en   (scan_en),
    .gated_clk (read_back_clk)
  );

  always_ff @(posedge read_back_clk) begin
    slot_cycle <= frame_cycle;
  end

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_read <= 1'b0;
    end else begin
      slot_read <= running & (readout_now | (cov_now & frame_cycle == cov_entry_held));
    end
  end

  // read bus, one cycle behind the slot bus
  logic [5:0] read_cycle;
  logic       read_reg;

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_read;
    end
  end

  always_ff @(posedge frame_head_clk) begin
    read_cell <= slot_read_cell;
    read_reg <= slot_read_reg;
  end

  always_ff @(posedge read_back_clk) begin
    read_bank <= aoa_pkg::entry_bank(slot_cycle);
    read_word <= aoa_pkg::entry_word(slot_cycle);
    read_cycle <= slot_cycle;
  end

  // Read data is in the bank's capture register three cycles after the read bus. The
  // frame cycle follows the read for two cycles, and the entry and a one-hot bank select
  // are registered for the third, so the return multiplexer is a plain AND-OR.
  logic [5:0]                  return_stage_cycle [2];
  logic                        return_stage_reg [3];
  logic [5:0]                  return_stage_entry;
  logic [aoa_pkg::COV_BANKS-1:0] return_stage_select;

  assign read_capture = return_stage_valid[1];

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        return_stage_valid[stage] <= 1'b0;
      end
    end else begin
      return_stage_valid[0] <= read_valid;
      return_stage_valid[1] <= return_stage_valid[0];
      return_stage_valid[2] <= return_stage_valid[1];
    end
  end

  always_ff @(posedge frame_head_clk) begin
    return_stage_reg[0] <= read_reg;
    return_stage_reg[1] <= return_stage_reg[0];
    return_stage_reg[2] <= return_stage_reg[1];
  end

  always_ff @(posedge read_back_clk) begin
    return_stage_cycle[0] <= read_cycle;
    return_stage_cycle[1] <= return_stage_cycle[0];
    return_stage_entry <= return_stage_cycle[1];
    for (int bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin
      return_stage_select[bank] <= return_stage_valid[1] &&
                                   aoa_pkg::entry_bank(return_stage_cycle[1]) == 3'(bank);
    end
  end

  // Return bus and register port reads share the lane's data register.
  logic [63:0] picked;
  logic        capture;
  logic        capture_clk;
  logic        cov_capture;

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin
      picked = picked | ({64{return_stage_select[bank]}} & bank_data[64*bank +: 64]);
    end
  end

  assign cov_capture = (return_stage_valid[2] & return_stage_reg[2]) | cov_skip;
  assign capture = return_stage_valid[2] | cov_skip;

  aoa_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    return_entry <= return_stage_entry;
    return_data <= picked;
  end

  // A read of an entry above 35 completes in the first cycle of the next frame, when the
  // return bus can still carry the last words of a readout, which the register keeps
  // taking for the loader. Its read data is therefore forced to 0 rather than taken
  // from the bus.
  logic cov_zero;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_zero <= 1'b0;
    end else if (cov_capture) begin
      cov_zero <= cov_skip;
    end
  end

  assign cov_read_data = cov_zero ? 64'd0 : return_data;

  always_ff @(posedge read_back_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_stage_reg[2] ? 1'b0 : return_stage_valid[2];
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_read_done <= 1'b0;
      cov_busy <= 1'b0;
    end else begin
      cov_read_done <= cov_capture;
      if (cov_start) begin
        cov_busy <= 1'b1;
      end else if (cov_capture) begin
        cov_busy <= 1'b0;
      end
    end
  end

endmodule
