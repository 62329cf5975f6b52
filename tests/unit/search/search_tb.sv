// Unit testbench of the search and the report output, driven from a case file
`timescale 1ns/1ps

module search_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          subspace_valid = 1'b0;
  logic          subspace_ready;
  logic [6:0]    subspace_cell = '0;
  logic [1:0]    subspace_sources = '0;
  logic [3:0]    subspace_sweeps = '0;
  logic [767:0]  subspace_vectors = '0;
  logic [71:0]   subspace_values = '0;
  logic [23:0]   subspace_count = '0;
  logic signed [6:0] subspace_scale = '0;
  logic [15:0]   subspace_cycles = '0;

  logic          manifold_write_req = 1'b0;
  logic [9:0]    manifold_write_addr = '0;
  logic [63:0]   manifold_write_data = '0;
  logic          manifold_write_done;

  logic          report_valid;
  logic          report_ready;
  logic [63:0]   report_word;
  logic          rpt_valid;
  logic          rpt_ready = 1'b0;
  logic [63:0]   rpt_data;
  logic          sent;

  logic          busy;
  logic          cell_finished;
  logic [6:0]    finished_cell;
  logic [1:0]    finished_sources;
  logic [3:0]    finished_sweeps;
  logic [31:0]   finished_cycles;

  aoa_music dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .busy                (busy),
    .cell_finished       (cell_finished),
    .finished_cell       (finished_cell),
    .finished_sources    (finished_sources),
    .finished_sweeps     (finished_sweeps),
    .finished_cycles     (finished_cycles)
  );

  aoa_rpt_out u_rpt_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (report_valid),
    .in_ready  (report_ready),
    .in_word   (report_word),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .sent      (sent)
  );

  always #5 clk = ~clk;

  // case file
  integer      file;
  integer      items;
  integer      stall_percent;
  integer      rewrite;
  integer      seed;
  logic [63:0] manifold [1024];
  string       kind;

  // checks on the stream
  integer      words_seen = 0;
  integer      sent_seen = 0;
  integer      cycle = 0;
  integer      take_cycle = 0;
  logic [63:0] held_word;
  logic        held = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rpt_valid && rpt_ready) begin
        $display("REPORT %016h", rpt_data);
        words_seen <= words_seen + 1;
      end
      if (sent) begin
        sent_seen <= sent_seen + 1;
      end
      // a word on offer stays until taken
      if (held && !(rpt_valid && rpt_data == held_word)) begin
        $display("ERROR word %016h withdrawn", held_word);
        $fatal(1);
      end
      held      <= rpt_valid & ~rpt_ready;
      held_word <= rpt_data;
      if (cell_finished) begin
        $display("FINISH %0d %0d %0d %0d %0d", finished_cell, finished_sources, finished_sweeps,
                 finished_cycles, cycle - take_cycle);
      end
      if (subspace_valid && subspace_ready) begin
        take_cycle <= cycle;
      end
    end
    // A stall figure of 100 or more holds rpt_ready low for that many cycles at a
    // time, with three ready cycles between, so that words queue up behind the port.
    if (stall_percent >= 100) begin
      rpt_ready <= #1 ((cycle % stall_percent) >= stall_percent - 3);
    end else begin
      rpt_ready <= #1 ($urandom_range(99) >= stall_percent);
    end
  end

  // Stimulus changes 1 ns after the edge. Driven on the edge, it would race the
  // gated clocks in Verilator, which raises a gated clock after the edge's updates.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // per-position trace for debugging
  logic trace = 1'b0;

  always @(posedge clk) begin
    if (trace && dut.position_done) begin
      $display("POSITION %0d %0d %0d", dut.u_peaks.position, dut.projection_total, dut.norm_held);
    end
    if (trace && dut.u_peaks.insert) begin
      $display("INSERT %0d better %b", dut.u_peaks.candidate_bearing, dut.u_peaks.better);
    end
  end

  // Every bearing must be judged exactly once in a scan, bearing 0 included.
  integer judged [512];

  always @(posedge clk) begin
    if (rst_n) begin
      if (subspace_valid && subspace_ready) begin
        for (int b = 0; b < 512; b++) begin
          judged[b] = 0;
        end
      end
      if (dut.u_peaks.decide) begin
        judged[dut.u_peaks.candidate_bearing] = judged[dut.u_peaks.candidate_bearing] + 1;
      end
      if (dut.u_peaks.scan_done) begin
        for (int b = 0; b < 512; b++) begin
          if (judged[b] != 1) begin
            $display("ERROR cell %0d: bearing %0d judged %0d times", dut.cell_index, b, judged[b]);
          end
        end
      end
    end
  end

  task automatic write_word(input logic [9:0] address, input logic [63:0] data);
    manifold_write_req  = 1'b1;
    manifold_write_addr = address;
    manifold_write_data = data;
    do begin
      tick();
    end while (!manifold_write_done);
    manifold_write_req = 1'b0;
    tick();
  endtask

  // Rewrites of words with their own values go on during a search, so the
  // arbitration is exercised and the results stay exact.
  task automatic rewrite_during_search();
    integer address;
    while (busy) begin
      address = $urandom_range(1023);
      write_word(10'(address), manifold[address]);
      repeat ($urandom_range(40)) tick();
    end
  endtask

  task automatic run_cell();
    integer value;
    integer cycles_left;
    integer vectors_in [48];
    integer values_in [3];
    integer cell_in;
    integer sources_in;
    integer sweeps_in;
    integer count_in;
    integer scale_in;
    integer decomposition_in;
    items = $fscanf(file, "%d %d %d %d %d %d", cell_in, sources_in, sweeps_in, count_in, scale_in, decomposition_in);
    for (int v = 0; v < 3; v++) begin
      items = $fscanf(file, "%d", values_in[v]);
    end
    for (int e = 0; e < 48; e++) begin
      items = $fscanf(file, "%d", vectors_in[e]);
    end
    tick();
    subspace_valid   = 1'b1;
    subspace_cell    = 7'(cell_in);
    subspace_sources = 2'(sources_in);
    subspace_sweeps  = 4'(sweeps_in);
    subspace_count   = 24'(count_in);
    subspace_scale   = 7'(scale_in);
    subspace_cycles  = 16'(decomposition_in);
    for (int v = 0; v < 3; v++) begin
      subspace_values[v * 24 +: 24] = 24'(values_in[v]);
    end
    for (int e = 0; e < 48; e++) begin
      subspace_vectors[e * 16 +: 16] = 16'(vectors_in[e]);
    end
    while (!subspace_ready) begin
      tick();
    end
    tick();
    subspace_valid   = 1'b0;
    subspace_vectors = {768{1'b1}};
    subspace_values  = {72{1'b1}};
    subspace_sources = 2'd3;
    tick();
    if (rewrite != 0) begin
      rewrite_during_search();
    end
    cycles_left = 20000;
    while (busy && cycles_left > 0) begin
      tick();
      cycles_left = cycles_left - 1;
    end
    if (cycles_left == 0) begin
      $display("ERROR search did not finish");
      $fatal(1);
    end
    repeat (4) tick();
  endtask

  initial begin
    string path;
    integer cells;
    integer address;
    logic [63:0] data;
    integer quiet;
    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR no case file");
      $fatal(1);
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1);
    end
    items = $fscanf(file, "%d %d %d", stall_percent, rewrite, cells);
    for (int i = 0; i < 1024; i++) begin
      items = $fscanf(file, "%h", manifold[i]);
    end

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();
    for (int i = 0; i < 1024; i++) begin
      write_word(10'(i), manifold[i]);
    end

    for (int c = 0; c < cells; c++) begin
      run_cell();
    end
    // words still queued behind a long stall
    quiet = 0;
    while (quiet < 50) begin
      @(posedge clk);
      quiet = rpt_valid ? 0 : quiet + 1;
    end
    if (sent_seen != words_seen) begin
      $display("ERROR sent pulses %0d for %0d words", sent_seen, words_seen);
      $fatal(1);
    end
    $display("DONE");
    $finish;
  end

endmodule
