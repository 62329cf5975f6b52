// Unit testbench of the register port crossing and the register core
`timescale 1ns/1ps

// NUM_LANES sets the frame, and so the latency of the slow reads. The run script
// passes the top's default.
module regport_tb #(
  parameter int NUM_LANES = 1
);

  localparam real CORE_HALF = 4.069;
  localparam real REG_HALF = 12.5;
  localparam int CLEAR_CYCLES = 40;
  localparam int FRAME_CYCLES = 36 / NUM_LANES;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // host port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // resets as at the top
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  aoa_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  aoa_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        core_busy;

  aoa_regport u_regport (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .core_ready (core_ready),
    .core_busy  (core_busy),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  logic        clear_busy;
  logic        engine_enable;
  logic        manifold_valid;
  logic [23:0] min_count;
  logic [3:0]  max_sweeps;
  logic [31:0] off_threshold;
  logic [11:0] source_threshold;
  logic [23:0] cal_reference;
  logic [4:0]  cal_shift;
  logic        cal_hold;
  logic        coef_write;
  logic [2:0]  coef_index;
  logic [31:0] coef_wdata;
  logic [2:0]  coef_read_index;
  logic [31:0] coef_rdata;
  logic        cov_read_req;
  logic [6:0]  cov_read_cell;
  logic [5:0]  cov_read_entry;
  logic        cov_read_done = 1'b0;
  logic [63:0] cov_read_data = '0;
  logic        table_read_req;
  logic [7:0]  table_read_addr;
  logic        table_read_done = 1'b0;
  logic [31:0] table_read_data = '0;
  logic        manifold_write_req;
  logic [9:0]  manifold_write_addr;
  logic [63:0] manifold_write_data;
  logic        manifold_write_done = 1'b0;
  logic        snapshot_accepted = 1'b0;
  logic        report_sent = 1'b0;
  logic        cell_loaded = 1'b0;
  logic        cell_finished = 1'b0;

  aoa_reg_core #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (1'b0),
    .req                 (core_req),
    .write               (core_write),
    .addr                (core_addr),
    .wdata               (core_wdata),
    .done                (core_done),
    .rdata               (core_rdata),
    .ready               (core_ready),
    .busy                (core_busy),
    .clear_busy          (clear_busy),
    .engine_enable       (engine_enable),
    .manifold_valid      (manifold_valid),
    .min_count           (min_count),
    .max_sweeps          (max_sweeps),
    .off_threshold       (off_threshold),
    .source_threshold    (source_threshold),
    .cal_reference       (cal_reference),
    .cal_shift           (cal_shift),
    .cal_hold            (cal_hold),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_read_index     (coef_read_index),
    .coef_rdata          (coef_rdata),
    .cov_read_req        (cov_read_req),
    .cov_read_cell       (cov_read_cell),
    .cov_read_entry      (cov_read_entry),
    .cov_read_done       (cov_read_done),
    .cov_read_data       (cov_read_data),
    .table_read_req      (table_read_req),
    .table_read_addr     (table_read_addr),
    .table_read_done     (table_read_done),
    .table_read_data     (table_read_data),
    .manifold_write_req  (manifold_write_req),
    .manifold_write_addr (manifold_write_addr),
    .manifold_write_data (manifold_write_data),
    .manifold_write_done (manifold_write_done),
    .snapshot_accepted   (snapshot_accepted),
    .report_sent         (report_sent),
    .cell_loaded         (cell_loaded),
    .cell_finished       (cell_finished),
    .last_cell_cycles    (32'h1234_5678),
    .last_sweeps         (4'd7),
    .last_sources        (2'd2),
    .last_cell           (7'd99),
    .engine_busy         (1'b1),
    .search_busy         (1'b0)
  );

  integer errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // post-reset clear of the core
  integer clear_count;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      clear_count <= CLEAR_CYCLES;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
  end

  assign clear_busy = (clear_count != 0);

  // coefficient store
  logic [31:0] coefficients [8];

  always_ff @(posedge core_clk) begin
    if (coef_write) begin
      coefficients[coef_index] <= coef_wdata;
    end
  end

  assign coef_rdata = coefficients[coef_read_index];

  // Slow reads keep the frame slots of the accumulation. A covariance read is
  // sampled in the last cycle of a frame and done in cycle entry / NUM_LANES + 6 of
  // the next one. A table read is sampled in cycle 4 and done in cycle 8. A loader
  // readout or table write takes the frame instead, and blocked_frames says how
  // many frames that happens to the next slow read.
  integer frame_cycle;
  integer blocked_frames = 0;
  logic   cov_serving;
  integer cov_countdown;
  logic   table_pending;

  function automatic logic [63:0] cov_word(input logic [6:0] cell_index, input logic [5:0] entry);
    return {25'd0, cell_index, 26'd0, entry} ^ 64'hA5A5_0000_5A5A_0000;
  endfunction

  always @(posedge core_clk) begin
    cov_read_done   <= 1'b0;
    table_read_done <= 1'b0;
    if (!core_rst_sync_n) begin
      frame_cycle   <= 0;
      cov_serving   <= 1'b0;
      cov_countdown <= 0;
      table_pending <= 1'b0;
    end else begin
      frame_cycle <= (frame_cycle == FRAME_CYCLES - 1) ? 0 : frame_cycle + 1;

      if (frame_cycle == FRAME_CYCLES - 1 && cov_read_req && !cov_serving && !cov_read_done) begin
        if (blocked_frames != 0) begin
          blocked_frames <= blocked_frames - 1;
        end else if (cov_read_entry > 6'd35) begin
          cov_read_done <= 1'b1;
          cov_read_data <= 64'd0;
        end else begin
          cov_serving   <= 1'b1;
          cov_countdown <= int'(cov_read_entry) / NUM_LANES + 6;
        end
      end
      if (cov_serving) begin
        cov_countdown <= cov_countdown - 1;
        if (cov_countdown == 1) begin
          cov_serving   <= 1'b0;
          cov_read_done <= 1'b1;
          cov_read_data <= cov_word(cov_read_cell, cov_read_entry);
        end
      end

      if (frame_cycle == 4 && table_read_req && !table_pending && !table_read_done) begin
        if (blocked_frames != 0) begin
          blocked_frames <= blocked_frames - 1;
        end else begin
          table_pending <= 1'b1;
        end
      end
      if (frame_cycle == 7 && table_pending) begin
        table_pending   <= 1'b0;
        table_read_done <= 1'b1;
        table_read_data <= {24'hFFFFFF, table_read_addr};
      end
    end
  end

  // manifold unit, answering after 2 to 13 cycles
  integer      manifold_writes = 0;
  logic [9:0]  manifold_last_addr;
  logic [63:0] manifold_last_data;
  integer      manifold_wait = 0;

  always @(posedge core_clk) begin
    manifold_write_done <= 1'b0;
    if (!core_rst_sync_n) begin
      manifold_wait <= 0;
    end else if (manifold_write_req && !manifold_write_done) begin
      if (manifold_wait == 0) begin
        manifold_wait <= 1 + $urandom_range(12);
      end else if (manifold_wait == 1) begin
        manifold_wait       <= 0;
        manifold_write_done <= 1'b1;
        manifold_writes     <= manifold_writes + 1;
        manifold_last_addr  <= manifold_write_addr;
        manifold_last_data  <= manifold_write_data;
      end else begin
        manifold_wait <= manifold_wait - 1;
      end
    end
  end

  // Every unit needs its request dropped in the cycle after its done pulse.
  logic requested;
  logic done_before = 1'b0;

  assign requested = cov_read_req | table_read_req | manifold_write_req;

  always @(posedge core_clk) begin
    if (core_rst_sync_n && done_before && requested) begin
      fail("request held after its done pulse");
    end
    done_before <= cov_read_done | table_read_done | manifold_write_done;
  end

  // Every access that the core starts must be one that the host issued, the
  // current one or the one before it, with its own address and data.
  logic [44:0] issued [2];

  always @(posedge core_clk) begin
    if (u_reg_core.start) begin
      if ({core_write, core_addr, core_wdata} !== issued[0] && {core_write, core_addr, core_wdata} !== issued[1]) begin
        fail($sformatf("core access %0d %03h %08h was never issued", core_write, core_addr, core_wdata));
      end
    end
  end

  // the host
  task automatic reg_tick();
    @(posedge reg_clk);
    #1;
  endtask

  // Returns 1 when the transfer ended with reg_ack, 0 when the watchdog ran out.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic ok, input integer limit = 400);
    integer waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom();
    issued[1] = issued[0];
    issued[0] = {reg_write, reg_addr, reg_wdata};
    waited    = 0;
    ok        = 1'b0;
    // The host shares the port reset, so it drops its request when that reset comes.
    while (!reg_ack && waited < limit && reg_rst_n) begin
      reg_tick();
      waited++;
    end
    if (reg_ack && reg_rst_n) begin
      ok        = 1'b1;
      read_data = reg_rdata;
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = $urandom();
    reg_wdata = $urandom();
    waited    = 0;
    while (reg_ack && waited < limit) begin
      reg_tick();
      waited++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic ok;
    access(1'b1, address, data, unused, ok);
    if (!ok) begin
      fail($sformatf("write of %03h was never acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic ok;
    access(1'b0, address, 32'd0, value, ok);
    if (!ok) begin
      fail($sformatf("read of %03h was never acknowledged", address));
    end else if (value !== expected) begin
      fail($sformatf("read of %03h gave %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic ok;
    access(1'b0, address, 32'd0, value, ok);
    if (!ok) begin
      fail($sformatf("read of %03h was never acknowledged", address));
    end
  endtask

  task automatic wait_ready();
    integer waited;
    waited = 0;
    while ((clear_busy || !core_rst_sync_n || !reg_rst_sync_n) && waited < 1000) begin
      reg_tick();
      waited++;
    end
    repeat (3) reg_tick();
  endtask

  // Resets are held for exactly the specified four cycles of their own clock.
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
  endtask

  // end of the last clear, for the check that a waiting request is not answered early
  realtime clear_end = 0;

  always @(negedge clear_busy) begin
    clear_end = $realtime;
  end

  // register map
  task automatic check_map();
    logic [31:0] value;
    integer writes_before;
    writes_before = manifold_writes;
    expect_register(12'h000, 32'h414F_4101);
    expect_register(12'h001, 32'h0000_000A);
    expect_register(12'h002, {16'd0, 8'(FRAME_CYCLES), 6'd0, 2'(NUM_LANES)});
    expect_register(12'h003, 32'd0);
    expect_register(12'h004, 32'd1);
    expect_register(12'h005, 32'd8);
    expect_register(12'h006, 32'd0);
    expect_register(12'h007, 32'd64);
    expect_register(12'h008, 32'd0);
    expect_register(12'h009, 32'd12);
    expect_register(12'h020, 32'd0);
    expect_register(12'h040, 32'd0);

    write_register(12'h003, 32'hFFFF_FFFF);
    expect_register(12'h003, 32'd7);
    if (cal_hold !== 1'b1) fail("cal_hold not set by a CTRL write of all ones");
    expect_register(12'h001, 32'h0000_000E);
    write_register(12'h003, 32'hFFFF_FFFB);
    expect_register(12'h003, 32'd3);
    if (cal_hold !== 1'b0) fail("cal_hold still set after a CTRL write of bit 2 as 0");
    write_register(12'h004, 32'd0);
    expect_register(12'h004, 32'd1);
    write_register(12'h004, 32'hFF12_3456);
    expect_register(12'h004, 32'h0012_3456);
    write_register(12'h004, 32'h0080_0000);
    expect_register(12'h004, 32'h0080_0000);
    write_register(12'h004, 32'h0080_0001);
    expect_register(12'h004, 32'h0080_0000);
    write_register(12'h004, 32'hFFFF_FFFF);
    expect_register(12'h004, 32'h0080_0000);
    write_register(12'h004, 32'h007F_FFFF);
    expect_register(12'h004, 32'h007F_FFFF);
    write_register(12'h004, 32'h0100_0000);
    expect_register(12'h004, 32'd1);
    write_register(12'h005, 32'd0);
    expect_register(12'h005, 32'd1);
    write_register(12'h005, 32'd11);
    expect_register(12'h005, 32'd10);
    write_register(12'h005, 32'd15);
    expect_register(12'h005, 32'd10);
    write_register(12'h005, 32'd10);
    expect_register(12'h005, 32'd10);
    write_register(12'h005, 32'h0000_0013);
    expect_register(12'h005, 32'd3);
    write_register(12'h006, 32'hDEAD_BEEF);
    expect_register(12'h006, 32'hDEAD_BEEF);
    write_register(12'h007, 32'hFFFF_F123);
    expect_register(12'h007, 32'h0000_0123);
    write_register(12'h008, 32'hFFFF_FFFF);
    expect_register(12'h008, 32'h0FFF_0FFF);
    if (cal_reference !== 24'hFFFFFF) begin
      fail("cal_reference port");
    end
    write_register(12'h009, 32'hFFFF_FFF3);
    expect_register(12'h009, 32'h0000_0013);
    write_register(12'h0FF, 32'hFFFF_FFFF);
    expect_register(12'h0FF, 32'd0);
    expect_register(12'h00A, 32'd0);

    // coefficients
    for (int k = 0; k < 8; k++) begin
      write_register(12'h010 + 12'(k), 32'h1000_0001 * (k + 1));
    end
    for (int k = 0; k < 8; k++) begin
      expect_register(12'h010 + 12'(k), 32'h1000_0001 * (k + 1));
    end

    // covariance and table fetches
    write_register(12'h030, 32'hFFFF_2305);
    expect_register(12'h030, 32'h0000_2305);
    expect_register(12'h031, 32'h5A5A_0023);
    expect_register(12'h032, 32'hA5A5_0005);
    blocked_frames = 2;
    expect_register(12'h031, 32'h5A5A_0023);
    write_register(12'h030, 32'h0000_2A05);
    expect_register(12'h031, 32'd0);
    expect_register(12'h032, 32'd0);
    write_register(12'h033, 32'h0000_01C7);
    expect_register(12'h033, 32'h0000_00C7);
    expect_register(12'h034, 32'h1FFF_FFC7);
    blocked_frames = 1;
    expect_register(12'h034, 32'h1FFF_FFC7);

    // manifold words
    write_register(12'h020, 32'h0000_03FE);
    for (int i = 0; i < 3; i++) begin
      write_register(12'h021, 32'h0101_0101 * (i + 1));
      write_register(12'h022, 32'hA0A0_0000 + i);
      if (manifold_last_addr !== 10'(32'h3FE + i) ||
          manifold_last_data !== {32'hA0A0_0000 + 32'(i), 32'h0101_0101 * (i + 1)}) begin
        fail($sformatf("manifold word %0d written as %03h %016h", i, manifold_last_addr, manifold_last_data));
      end
    end
    expect_register(12'h020, 32'd1);
    if (manifold_writes - writes_before != 3) begin
      fail($sformatf("%0d manifold writes for 3", manifold_writes - writes_before));
    end

    // counters and last cell
    for (int i = 0; i < 5; i++) begin
      @(posedge core_clk);
      #1;
      snapshot_accepted = 1'b1;
      report_sent       = (i < 3);
      cell_loaded       = (i < 2);
      @(posedge core_clk);
      #1;
      snapshot_accepted = 1'b0;
      report_sent       = 1'b0;
      cell_loaded       = 1'b0;
    end
    expect_register(12'h040, 32'd5);
    expect_register(12'h041, 32'd3);
    expect_register(12'h042, 32'd2);
    expect_register(12'h043, 32'h1234_5678);
    expect_register(12'h044, 32'h0000_7263);
    read_register(12'h001, value);
  endtask

  // A write of SRC_THRESHOLD with a core reset asserted delay ns after the request.
  task automatic core_reset_during_write(input integer delay);
    logic [31:0] value;
    logic [31:0] unused;
    logic ok;
    fork
      access(1'b1, 12'h007, 32'h0000_0ABC, unused, ok, 2000);
      begin
        #(delay);
        pulse_core_reset();
      end
    join
    if (!ok) begin
      fail($sformatf("write with a core reset at %0d ns was never acknowledged", delay));
    end
    wait_ready();
    read_register(12'h007, value);
    if (value !== 32'h0000_0ABC && value !== 32'd64) begin
      fail($sformatf("core reset at %0d ns left SRC_THRESHOLD at %08h", delay, value));
    end
    write_register(12'h006, 32'h1357_9BDF);
  endtask

  // A read of OFF_THRESHOLD with a core reset: the old value or the reset value.
  task automatic core_reset_during_read(input integer delay);
    logic [31:0] value;
    logic ok;
    write_register(12'h006, 32'h1357_9BDF);
    fork
      access(1'b0, 12'h006, 32'd0, value, ok, 2000);
      begin
        #(delay);
        pulse_core_reset();
      end
    join
    if (!ok) begin
      fail($sformatf("read with a core reset at %0d ns was never acknowledged", delay));
    end else if (value !== 32'h1357_9BDF && value !== 32'd0) begin
      fail($sformatf("read with a core reset at %0d ns gave %08h", delay, value));
    end
    wait_ready();
  endtask

  // A MAN_DATA_HI write with a register port reset: done once or not at all.
  task automatic reg_reset_during_write(input integer delay, input logic both);
    logic [31:0] unused;
    logic [31:0] address_before;
    logic [31:0] address_after;
    logic [31:0] high;
    logic ok;
    integer writes_before;
    write_register(12'h020, 32'h0000_0100);
    write_register(12'h021, 32'h0BAD_F00D);
    address_before = 32'h100;
    writes_before  = manifold_writes;
    high           = 32'h7000_0000 + 32'(delay);
    fork
      access(1'b1, 12'h022, high, unused, ok, 100);
      begin
        #(delay);
        fork
          pulse_reg_reset();
          if (both) begin
            pulse_core_reset();
          end
        join
      end
    join
    wait_ready();
    read_register(12'h020, address_after);
    if (manifold_writes - writes_before > 1) begin
      fail($sformatf("reset at %0d ns: the write was done %0d times", delay, manifold_writes - writes_before));
    end
    if (manifold_writes != writes_before &&
        (manifold_last_addr !== 10'h100 || manifold_last_data !== {high, 32'h0BAD_F00D})) begin
      fail($sformatf("reset at %0d ns: manifold word written as %03h %016h", delay, manifold_last_addr, manifold_last_data));
    end
    if (!both && address_after !== address_before + 32'(manifold_writes - writes_before)) begin
      fail($sformatf("reset at %0d ns: MAN_ADDR %0h after %0d writes", delay, address_after, manifold_writes - writes_before));
    end
  endtask

  // A slow read of COV_I (entry 35) or TABLE_DATA cut by a port reset delay ns after
  // the request, with blocks frames taken by the loader, and then a write in the
  // first reg cycle after the reset. The write must land, and neither transfer may
  // be acknowledged with the other's data.
  integer slow_trial = 0;

  task automatic port_reset_during_slow_read(input logic from_table, input integer blocks, input integer delay);
    logic [31:0] value;
    logic [31:0] ack_data;
    logic [31:0] expected;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] target;
    logic [6:0]  cell_index;
    logic [63:0] word;
    logic        read_ok;
    logic        write_ok;
    slow_trial++;
    cell_index = 7'($urandom());
    if (from_table) begin
      write_register(12'h033, {24'd0, 1'b0, cell_index});
      expected = {3'd0, 5'h1F, 16'hFFFF, 1'b0, cell_index};
    end else begin
      write_register(12'h030, {18'd0, 6'd35, 1'b0, cell_index});
      word     = cov_word(cell_index, 6'd35);
      expected = word[31:0];
    end

    // CTRL as in the review case on odd trials, else a value of OFF_THRESHOLD of its own
    if (slow_trial % 2 == 1) begin
      target    = 12'h003;
      old_value = 32'd0;
      new_value = 32'd3;
    end else begin
      target    = 12'h006;
      old_value = 32'h0F0F_0000 + 32'(slow_trial);
      new_value = 32'h7000_0000 + 32'(slow_trial);
    end
    write_register(target, old_value);

    // The request goes up just after a frame starts, so the read takes nearly its longest.
    @(posedge core_clk iff frame_cycle == 1);
    blocked_frames = blocks;
    fork
      access(1'b0, from_table ? 12'h034 : 12'h031, 32'd0, value, read_ok, 2000);
      begin
        #(delay);
        pulse_reg_reset();
      end
    join
    while (!reg_rst_sync_n) begin
      @(posedge reg_clk);
    end
    #1;
    access(1'b1, target, new_value, ack_data, write_ok, 2000);
    blocked_frames = 0;

    if (read_ok && value !== expected) begin
      fail($sformatf("slow read (from_table %0d, %0d blocked) cut at %0d ns gave %08h, expected %08h",
                     from_table, blocks, delay, value, expected));
    end
    if (!write_ok) begin
      fail($sformatf("write after a port reset at %0d ns was never acknowledged", delay));
    end else if (ack_data !== old_value) begin
      fail($sformatf("write of %03h after a port reset at %0d ns (from_table %0d, %0d blocked) acknowledged with %08h",
                     target, delay, from_table, blocks, ack_data));
    end
    read_register(target, value);
    if (value !== new_value) begin
      fail($sformatf("write of %03h after a port reset at %0d ns (from_table %0d, %0d blocked) left %08h, expected %08h",
                     target, delay, from_table, blocks, value, new_value));
    end
  endtask

  // A request raised in the first register cycle after a reset ends.
  task automatic first_cycle_after(input logic core, input logic port);
    logic [31:0] value;
    logic ok;
    fork
      if (core) pulse_core_reset();
      if (port) pulse_reg_reset();
    join
    while (!reg_rst_sync_n) begin
      @(posedge reg_clk);
    end
    #1;
    access(1'b0, 12'h000, 32'd0, value, ok, 2000);
    if (!ok || value !== 32'h414F_4101) begin
      fail($sformatf("request after reset (core %0d, port %0d) gave %0d %08h", core, port, ok, value));
    end
  endtask

  initial begin
    integer seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(seed % 17);
    #30;
    core_rst_n = 1'b1;
    #7;
    reg_rst_n = 1'b1;

    // a request waiting through the clear
    reg_tick();
    expect_register(12'h001, 32'h0000_000A);
    if (clear_end == 0 || clear_end > $realtime) begin
      fail("the first request was answered before the clear ended");
    end

    check_map();

    for (int delay = 0; delay < 400; delay += 3) begin
      core_reset_during_write(delay);
    end
    for (int delay = 0; delay < 400; delay += 3) begin
      core_reset_during_read(delay);
    end
    for (int delay = 0; delay < 250; delay += 2) begin
      reg_reset_during_write(delay, 1'b0);
    end
    for (int delay = 0; delay < 250; delay += 5) begin
      reg_reset_during_write(delay, 1'b1);
    end
    // slow reads: about 75 core cycles, and about 150 with two loader frames between
    for (int delay = 0; delay < 900; delay += 4) begin
      port_reset_during_slow_read(1'b0, 0, delay);
    end
    for (int delay = 0; delay < 1500; delay += 4) begin
      port_reset_during_slow_read(1'b0, 2, delay);
    end
    for (int delay = 0; delay < 900; delay += 4) begin
      port_reset_during_slow_read(1'b1, 1, delay);
    end
    first_cycle_after(1'b1, 1'b0);
    first_cycle_after(1'b0, 1'b1);
    first_cycle_after(1'b1, 1'b1);

    check_map();

    if (errors == 0) begin
      $display("REGPORT UNIT TEST PASS");
    end else begin
      $display("REGPORT UNIT TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("REGPORT UNIT TEST FAIL: watchdog");
    $finish;
  end

endmodule
