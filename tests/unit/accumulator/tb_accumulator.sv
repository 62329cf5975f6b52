// Testbench for aoa_accumulator: plays three stimulus streams and logs what the unit does
module tb_accumulator;

  localparam int MAX_RECORDS = 8192;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  logic                        snap_valid = 1'b0;
  logic                        snap_ready;
  logic [159:0]                snap_data = '0;
  logic [6:0]                  snap_cell = '0;
  logic                        snap_pilot = 1'b0;
  logic                        clear_busy;
  logic                        snapshot_accepted;
  logic [23:0]                 min_count = 24'd1;
  logic [23:0]                 cal_reference = '0;
  logic [4:0]                  cal_shift = 5'd12;
  logic                        cal_hold = 1'b0;
  logic                        coef_write = 1'b0;
  logic [2:0]                  coef_index = '0;
  logic [31:0]                 coef_wdata = '0;
  logic [2:0]                  coef_read_index = '0;
  logic [31:0]                 coef_rdata;
  logic                        cov_read_req = 1'b0;
  logic [6:0]                  cov_read_cell = '0;
  logic [5:0]                  cov_read_entry = '0;
  logic                        cov_read_done;
  logic [63:0]                 cov_read_data;
  logic                        table_read_req = 1'b0;
  logic [7:0]                  table_read_addr = '0;
  logic                        table_read_done;
  logic [31:0]                 table_read_data;
  logic                        load_req = 1'b0;
  logic [6:0]                  load_cell = '0;
  logic                        load_grant;
  logic                        load_taken;
  logic [23:0]                 load_count;
  logic [4:0]                  load_exp;
  logic                        return_valid;
  logic [5:0]                  return_entry;
  logic [63:0]                 return_data;

  aoa_accumulator dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  // stimulus
  logic [199:0] snaps [MAX_RECORDS];
  logic [39:0]  loads [MAX_RECORDS];
  logic [87:0]  events [MAX_RECORDS];

  int log_file;
  int cycle = 0;
  int first_frame = -1;
  bit done = 1'b0;
  bit started = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // monitor, sampling the values of the cycle that ends at this edge
  always @(posedge clk) begin
    if (rst_n && first_frame < 0 && !clear_busy) begin
      first_frame = cycle;
      $fdisplay(log_file, "F %0d", cycle);
    end
    if (snap_valid && snap_ready) begin
      $fdisplay(log_file, "A %0d %0d %0d %h", cycle, snap_cell, snap_pilot, snap_data);
    end
    if (snapshot_accepted) begin
      $fdisplay(log_file, "S %0d", cycle);
    end
    if (load_grant) begin
      $fdisplay(log_file, "G %0d %0d %0d %0d", cycle, load_taken, load_count, load_exp);
    end
    if (return_valid) begin
      $fdisplay(log_file, "R %0d 0 %0d %h", cycle, return_entry, return_data);
    end
    if (cov_read_done) begin
      $fdisplay(log_file, "V %0d %0d %0d %h", cycle, cov_read_cell, cov_read_entry, cov_read_data);
    end
    if (table_read_done) begin
      $fdisplay(log_file, "T %0d %0d %h", cycle, table_read_addr, table_read_data);
    end
    if (rst_n && clear_busy && first_frame >= 0) begin
      $fdisplay(log_file, "E %0d clear_busy rose", cycle);
    end
    if (snap_ready && clear_busy) begin
      $fdisplay(log_file, "E %0d snap_ready high while clearing", cycle);
    end
  end

  // covariance bank macros
  // Every word starts with a pattern that the clear must overwrite. The pins are logged
  // at the edge that the macro samples them, and the image is dumped on request.
  event image_request;

  for (genvar bank = 0; bank < aoa_pkg::COV_BANKS; bank++) begin : g_bank_monitor
    always @(posedge clk) begin
      if (dut.g_bank[bank].u_bank.sram_enable) begin
        $fdisplay(log_file, "B %0d %0d %0d %0d %0d %h", cycle, bank, dut.g_bank[bank].u_bank.sram_write,
                  dut.g_bank[bank].u_bank.sram_read, dut.g_bank[bank].u_bank.sram_addr,
                  dut.g_bank[bank].u_bank.sram_wdata);
      end
    end

    if (bank < aoa_pkg::COV_BANKS - 1) begin : g_deep
      initial begin
        for (int address = 0; address < 1024; address++) begin
          dut.g_bank[bank].u_bank.g_deep.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
            {8'hA5, 8'(bank), 16'(address), 32'hDEAD_BEEF};
        end
      end

      always @(image_request) begin
        for (int address = 0; address < 1024; address++) begin
          $fdisplay(log_file, "I %0d %0d %h", bank, address,
                    dut.g_bank[bank].u_bank.g_deep.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
        end
      end
    end else begin : g_shallow
      initial begin
        for (int address = 0; address < 512; address++) begin
          dut.g_bank[bank].u_bank.g_shallow.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
            {8'hA5, 8'(bank), 16'(address), 32'hDEAD_BEEF};
        end
      end

      always @(image_request) begin
        for (int address = 0; address < 512; address++) begin
          $fdisplay(log_file, "I %0d %0d %h", bank, address,
                    dut.g_bank[bank].u_bank.g_shallow.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
        end
      end
    end
  end

  task automatic wait_frame_time(input int offset);
    while (first_frame < 0 || cycle < first_frame + offset) begin
      @(negedge clk);
    end
  endtask

  // snapshot stream: {gap, pilot, cell, data}; gap 0 keeps snap_valid high, and a gap
  // with bit 31 set is a start time counted from the first frame
  initial begin
    int index = 0;
    wait (started);
    while (snaps[index][199:168] != 32'hFFFF_FFFF) begin
      @(negedge clk);
      snap_valid = 1'b0;
      if (snaps[index][199]) begin
        wait_frame_time(int'(snaps[index][198:168]));
      end else begin
        for (int gap = 0; gap < int'(snaps[index][199:168]); gap++) begin
          @(negedge clk);
        end
      end
      snap_valid = 1'b1;
      snap_pilot = snaps[index][167];
      snap_cell = snaps[index][166:160];
      snap_data = snaps[index][159:0];
      $fdisplay(log_file, "O %0d", cycle);
      while (!snap_ready) begin
        @(negedge clk);
      end
      index++;
    end
    @(negedge clk);
    snap_valid = 1'b0;
  end

  // load stream: {start, cell}, start counted from the first frame
  initial begin
    int index = 0;
    wait (started);
    while (loads[index][39:8] != 32'hFFFF_FFFF) begin
      wait_frame_time(int'(loads[index][39:8]));
      load_req = 1'b1;
      load_cell = loads[index][6:0];
      $fdisplay(log_file, "L %0d %0d", cycle, load_cell);
      while (!load_grant) begin
        @(negedge clk);
      end
      @(negedge clk);
      load_req = 1'b0;
      index++;
    end
  end

  // register stream: {time, kind, a, b}
  initial begin
    int index = 0;
    logic [7:0]  kind;
    logic [15:0] a;
    logic [31:0] b;
    wait (started);
    forever begin
      kind = events[index][55:48];
      a = events[index][47:32];
      b = events[index][31:0];
      wait_frame_time(int'(events[index][87:56]));
      case (kind)
        8'd1: begin
          coef_write = 1'b1;
          coef_index = a[2:0];
          coef_wdata = b;
          $fdisplay(log_file, "W %0d %0d %h", cycle, a[2:0], b);
          @(negedge clk);
          coef_write = 1'b0;
        end
        8'd2: begin
          cal_reference = b[23:0];
          $fdisplay(log_file, "P %0d reference %h", cycle, b[23:0]);
        end
        8'd3: begin
          cal_shift = b[4:0];
          $fdisplay(log_file, "P %0d shift %0d", cycle, b[4:0]);
        end
        8'd4: begin
          min_count = b[23:0];
          $fdisplay(log_file, "M %0d %0d", cycle, b[23:0]);
        end
        8'd5: begin
          cov_read_req = 1'b1;
          cov_read_cell = a[6:0];
          cov_read_entry = b[5:0];
          $fdisplay(log_file, "Q %0d %0d %0d", cycle, a[6:0], b[5:0]);
          while (!cov_read_done) begin
            @(negedge clk);
          end
          @(negedge clk);
          cov_read_req = 1'b0;
        end
        8'd6: begin
          table_read_req = 1'b1;
          table_read_addr = a[7:0];
          $fdisplay(log_file, "U %0d %0d", cycle, a[7:0]);
          while (!table_read_done) begin
            @(negedge clk);
          end
          @(negedge clk);
          table_read_req = 1'b0;
        end
        8'd7: begin
          dut.u_sched.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a[7:0]] = b;
          $fdisplay(log_file, "Z %0d %0d %h", cycle, a[7:0], b);
        end
        8'd10: begin
          $fdisplay(log_file, "X %0d", cycle);
          -> image_request;
          @(negedge clk);
        end
        8'd9: begin
          cal_hold = b[0];
          $fdisplay(log_file, "H %0d %0d", cycle, b[0]);
        end
        8'd8: begin
          for (int k = 0; k < 8; k++) begin
            coef_read_index = 3'(k);
            #1;
            $fdisplay(log_file, "K %0d %0d %h", cycle, k, coef_rdata);
          end
        end
        default: begin
          repeat (80) @(negedge clk);
          done = 1'b1;
        end
      endcase
      if (done) begin
        break;
      end
      index++;
    end
    $fdisplay(log_file, "D %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  initial begin
    string path;
    if (!$value$plusargs("dir=%s", path)) begin
      path = ".";
    end
    $readmemh({path, "/snaps.hex"}, snaps);
    $readmemh({path, "/loads.hex"}, loads);
    $readmemh({path, "/events.hex"}, events);
    log_file = $fopen({path, "/log.txt"}, "w");
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $fdisplay(log_file, "E %0d timeout", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
