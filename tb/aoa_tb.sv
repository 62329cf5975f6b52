// Self-checking top-level testbench of the angle-of-arrival block
`timescale 1ns/1ps

module aoa_tb;

  import aoa_tb_pkg::*;

  // clocks
  real core_period = 8.138;
  real reg_period = 25.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        // keep the two clocks' edges apart at the start
        #(reg_period * 0.29);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [159:0] snap_data = '0;
  logic [6:0]   snap_cell = '0;
  logic         snap_pilot = 1'b0;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  aoa dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .snap_valid (snap_valid),
    .snap_ready (snap_ready),
    .snap_data  (snap_data),
    .snap_cell  (snap_cell),
    .snap_pilot (snap_pilot),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // failures
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test_name, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  // bench state of the core
  longint core_cycle = 0;
  int lanes = 2;
  int frame_cycles = 18;
  bit core_ready = 1'b0;
  longint core_release_cycle = 0;
  int clear_cycles = 0;
  real core_ready_time = 0.0;
  real core_reset_assert_time = -1.0;
  int reg_edges_since_core_reset = 0;

  // reference of calibration and accumulation
  coefficients_t model_coefs;
  logic [31:0] model_reference = 32'h0;
  int model_shift = 12;
  Window windows[CELLS];
  calibrated_t history[CELLS][$];
  int unsigned model_snap_count = 0;
  longint accept_cycles[$];
  int unsigned cell_snap_total[CELLS];

  // snapshot driver queue: {gap[15:0], pilot, cell[6:0], data[159:0]}
  typedef struct packed {
    logic [15:0]  gap;
    logic         pilot;
    logic [6:0]   cell_number;
    logic [159:0] data;
  } snapshot_t;

  snapshot_t snap_queue[$];
  bit snap_offered = 1'b0;

  // queue sources: random traffic on a few cells, or a step's snapshots in a loop
  bit traffic_on = 1'b0;
  int traffic_cells[4] = '{3, 50, 77, 120};
  int traffic_pilot_odds = 32;
  bit refill_on = 1'b0;
  int refill_offset = 0;
  int refill_count = 1;
  int refill_next = 0;
  int refill_cell = -1;
  int snap_waited = 0;

  // report receiver
  logic [63:0] reports[$];
  longint report_cycles[$];
  int rpt_ready_mode = 0;
  int rpt_ready_percent = 100;
  bit rpt_stalled = 1'b0;
  logic [63:0] rpt_stalled_data;
  bit core_reset_since_edge = 1'b0;

  // scenario files from the generator
  localparam int CASE_WORDS = 1 << 18;
  logic [63:0] case_words[CASE_WORDS];
  int case_position = 0;
  localparam logic [31:0] STEP_MAGIC = 32'h5354_4550;

  // manifolds from the generator: bank A words 0 to 511, bank B words 512 to 1023
  logic [63:0] manifold_words[MANIFOLD_WORDS];

  // Bank B first leaves bank A's words last, so a bank A write that also lands in
  // bank B shows in the reports. MAN_ADDR then wraps from 1023 to 0 on the way.
  task automatic load_manifold(string name, bit bank_b_first = 1'b0);
    int first;
    int word;
    $readmemh($sformatf("tests/cases/manifold_%s.hex", name), manifold_words);
    if ($isunknown(manifold_words[0]) || $isunknown(manifold_words[MANIFOLD_WORDS - 1]))
      fail($sformatf("manifold file %s could not be read", name));
    first = bank_b_first ? BEARINGS : 0;
    reg_write_word(REG_MAN_ADDR, 32'(first));
    for (int index = 0; index < MANIFOLD_WORDS; index++) begin
      word = (first + index) % MANIFOLD_WORDS;
      reg_write_word(REG_MAN_DATA_LO, manifold_words[word][31:0]);
      reg_write_word(REG_MAN_DATA_HI, manifold_words[word][63:32]);
    end
    reg_expect(REG_MAN_ADDR, 32'(first), "MAN_ADDR after 1024 words");
  endtask

  // exact window check against the reference: the window must be the last n
  // snapshots of the cell, and all of them when no load can have happened
  task automatic check_window(int cell_number, bit whole, output int count);
    logic [31:0] table_word;
    logic [31:0] value_i;
    logic [31:0] value_q;
    Window expected;
    int size;
    int mismatches;
    expected = new();
    reg_write_word(REG_TABLE_SELECT, 32'(cell_number));
    reg_read_word(REG_TABLE_DATA, table_word);
    count = int'(table_word[23:0]);
    size = history[cell_number].size();
    if (table_word[31:29] != 3'b000) fail($sformatf("cell %0d: TABLE_DATA reserved bits set (0x%08h)", cell_number, table_word));
    if (count > size) begin
      fail($sformatf("cell %0d: count %0d but only %0d snapshots since its last clear", cell_number, count, size));
      return;
    end
    if (whole && count != size) fail($sformatf("cell %0d: count %0d, expected %0d", cell_number, count, size));
    for (int index = size - count; index < size; index++) expected.add(history[cell_number][index]);
    if (table_word !== expected.table_word())
      fail($sformatf("cell %0d: TABLE_DATA 0x%08h, expected 0x%08h", cell_number, table_word, expected.table_word()));
    // an emptied window keeps its old words until its next snapshot overwrites them
    if (count == 0) return;
    mismatches = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      reg_write_word(REG_COV_SELECT, 32'(cell_number) | (32'(entry) << 8));
      reg_read_word(REG_COV_I, value_i);
      reg_read_word(REG_COV_Q, value_q);
      if (value_i !== 32'(expected.acc_i[entry]) || value_q !== 32'(expected.acc_q[entry])) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("cell %0d entry %0d: read (%0d, %0d), expected (%0d, %0d) (n %0d, s %0d)", cell_number, entry,
                         $signed(value_i), $signed(value_q), expected.acc_i[entry], expected.acc_q[entry],
                         expected.count, expected.exponent));
      end
    end
    if (mismatches > 4) fail($sformatf("cell %0d: %0d entries differ in all", cell_number, mismatches));
  endtask

  // compares the window with a record from the generator (36 words of Q and I, then s and n)
  task automatic check_window_record(int cell_number, int offset);
    logic [31:0] value_i;
    logic [31:0] value_q;
    logic [31:0] table_word;
    int mismatches;
    reg_write_word(REG_TABLE_SELECT, 32'(cell_number));
    reg_read_word(REG_TABLE_DATA, table_word);
    if (table_word !== case_words[offset + ENTRIES][31:0])
      fail($sformatf("cell %0d: TABLE_DATA 0x%08h, the model gives 0x%08h", cell_number, table_word, case_words[offset + ENTRIES][31:0]));
    if (windows[cell_number].table_word() !== case_words[offset + ENTRIES][31:0])
      fail($sformatf("cell %0d: bench and model disagree on the table word (0x%08h, 0x%08h)", cell_number,
                     windows[cell_number].table_word(), case_words[offset + ENTRIES][31:0]));
    mismatches = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (case_words[offset + entry] !== {32'(windows[cell_number].acc_q[entry]), 32'(windows[cell_number].acc_i[entry])})
        fail($sformatf("cell %0d entry %0d: bench and model disagree", cell_number, entry));
      reg_write_word(REG_COV_SELECT, 32'(cell_number) | (32'(entry) << 8));
      reg_read_word(REG_COV_I, value_i);
      reg_read_word(REG_COV_Q, value_q);
      if ({value_q, value_i} !== case_words[offset + entry]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("cell %0d entry %0d: read %016h, the model gives %016h", cell_number, entry,
                         {value_q, value_i}, case_words[offset + entry]));
      end
    end
    if (mismatches > 4) fail($sformatf("cell %0d: %0d entries differ in all", cell_number, mismatches));
  endtask

  task automatic check_coefficients(string when);
    logic [31:0] data;
    for (int k = 0; k < ANTENNAS; k++) begin
      reg_read_word(REG_CAL_COEF + 12'(k), data);
      if (data !== model_coefs[32*k +: 32])
        fail($sformatf("%s: CAL_COEF %0d read 0x%08h, expected 0x%08h", when, k, data, model_coefs[32*k +: 32]));
    end
  endtask

  // writes and reads of every coefficient in turn, each index with its own value
  task automatic check_coefficient_access();
    logic [31:0] data;
    logic [31:0] value;
    int index;
    int other;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < ANTENNAS; k++) begin
        index = (3 * k + 5 * round) % ANTENNAS;
        other = (index + 3 + round) % ANTENNAS;
        value = {16'(-3001 * index + 1234 * round + 7), 16'(4099 * index - 14000 - 977 * round)};
        reg_write_word(REG_CAL_COEF + 12'(index), value);
        reg_read_word(REG_CAL_COEF + 12'(other), data);
        if (data !== model_coefs[32*other +: 32])
          fail($sformatf("CAL_COEF %0d read 0x%08h after a write of CAL_COEF %0d, expected 0x%08h",
                         other, data, index, model_coefs[32*other +: 32]));
        reg_expect(REG_CAL_COEF + 12'(index), value, $sformatf("CAL_COEF %0d read back", index));
      end
      check_coefficients($sformatf("coefficient round %0d", round));
    end
  endtask

  function automatic void model_core_reset();
    model_coefs = unit_coefficients();
    model_reference = 32'h0;
    model_shift = 12;
    foreach (windows[c]) begin
      windows[c].clear();
      history[c].delete();
      cell_snap_total[c] = 0;
    end
    model_snap_count = 0;
  endfunction

  function automatic void take_snapshot(logic pilot, logic [6:0] cell_number, logic [159:0] data);
    calibrated_t y;
    model_snap_count++;
    accept_cycles.push_back(core_cycle);
    if (pilot) begin
      model_coefs = pilot_update(model_coefs, data, model_reference, model_shift);
    end else begin
      y = calibrate(model_coefs, data);
      windows[cell_number].add(y);
      history[cell_number].push_back(y);
      cell_snap_total[cell_number]++;
    end
  endfunction

  initial begin
    foreach (windows[c]) windows[c] = new();
    model_core_reset();
  end

  always @(negedge core_rst_n) begin
    core_reset_since_edge = 1'b1;
    reg_edges_since_core_reset = 0;
    core_reset_assert_time = $realtime;
  end

  // core clock: transfers, protocol checks and drivers
  always @(posedge core_clk) begin
    core_cycle++;

    // end of the post-reset clear
    if (!core_rst_n) begin
      core_ready = 1'b0;
      core_release_cycle = core_cycle;
    end else if (!core_ready && snap_ready === 1'b1) begin
      core_ready = 1'b1;
      core_ready_time = $realtime;
      clear_cycles = int'(core_cycle - core_release_cycle);
    end

    // transfers at this edge
    if (snap_valid && snap_ready) begin
      if (!core_rst_n || !core_ready) fail("snapshot taken while the core was in reset or clearing");
      take_snapshot(snap_pilot, snap_cell, snap_data);
      snap_offered = 1'b0;
    end
    if (rpt_valid && rpt_ready) begin
      reports.push_back(rpt_data);
      report_cycles.push_back(core_cycle);
    end

    // report stream rules
    if (!core_rst_n && rpt_valid) fail("report offered while the core is in reset");
    if (rpt_stalled && !core_reset_since_edge) begin
      if (rpt_valid !== 1'b1) fail("report word withdrawn before it was taken");
      else if (rpt_data !== rpt_stalled_data)
        fail($sformatf("report word changed while stalled: %016h then %016h", rpt_stalled_data, rpt_data));
    end
    rpt_stalled = rpt_valid && !rpt_ready;
    rpt_stalled_data = rpt_data;
    core_reset_since_edge = 1'b0;
    if (core_rst_n && core_ready && ($isunknown(snap_ready) || $isunknown(rpt_valid)))
      fail("snap_ready or rpt_valid unknown after reset");

    // snapshot sources
    if (traffic_on && snap_queue.size() < 2)
      push_snapshot($urandom_range(traffic_pilot_odds - 1) == 0, 7'(traffic_cells[$urandom_range(3)]),
                    random_raw(400), $urandom_range(30));
    if (refill_on && snap_queue.size() < 2) begin
      logic [191:0] record;
      record = {case_words[refill_offset + 3 * refill_next + 2], case_words[refill_offset + 3 * refill_next + 1],
                case_words[refill_offset + 3 * refill_next]};
      push_snapshot(record[167], refill_cell < 0 ? record[166:160] : 7'(refill_cell), record[159:0], int'(record[183:168]));
      refill_next = (refill_next + 1) % refill_count;
    end

    // snapshot driver
    if (!snap_offered) begin
      if (snap_queue.size() > 0 && snap_waited >= int'(snap_queue[0].gap)) begin
        snap_valid <= 1'b1;
        snap_pilot <= snap_queue[0].pilot;
        snap_cell <= snap_queue[0].cell_number;
        snap_data <= snap_queue[0].data;
        void'(snap_queue.pop_front());
        snap_offered = 1'b1;
        snap_waited = 0;
      end else begin
        snap_valid <= 1'b0;
        snap_waited++;
      end
    end

    // report receiver
    case (rpt_ready_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= ($urandom_range(99) < rpt_ready_percent);
      default: rpt_ready <= 1'b0;
    endcase
  end

  // register port: nothing is acknowledged while its own reset is applied
  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack === 1'b1) fail("reg_ack high while the register port is in reset");
  end

  // reg_ack stays low while the core is in reset or clearing, apart from an access
  // finished just before the reset, which may still be acknowledged in the two
  // reg_clk cycles after it asserts. A rise at the second edge is seen here at the third.
  bit reg_ack_previous = 1'b0;
  always @(posedge reg_clk) begin
    reg_edges_since_core_reset++;
    if (reg_ack === 1'b1 && !reg_ack_previous && (!core_rst_n || !core_ready) &&
        reg_edges_since_core_reset > 3)
      fail($sformatf("reg_ack rose while the core was %s, %0d reg_clk cycles after the core reset asserted",
                     core_rst_n ? "clearing" : "in reset", reg_edges_since_core_reset));
    reg_ack_previous = reg_ack === 1'b1;
  end

  // snapshot helpers
  function automatic void push_snapshot(logic pilot, logic [6:0] cell_number, logic [159:0] data, int gap);
    snapshot_t item;
    item.gap = 16'(gap);
    item.pilot = pilot;
    item.cell_number = cell_number;
    item.data = data;
    snap_queue.push_back(item);
  endfunction

  function automatic logic [159:0] random_raw(int amplitude);
    logic [159:0] raw;
    for (int k = 0; k < 2 * ANTENNAS; k++) begin
      raw[10*k +: 10] = 10'($signed($urandom_range(2 * amplitude)) - amplitude);
    end
    return raw;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // waits until every queued snapshot is taken and has left the pipeline
  task automatic drain_snapshots();
    int waited;
    waited = 0;
    while ((snap_queue.size() > 0 || snap_offered) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (snap_queue.size() > 0 || snap_offered)
      fail($sformatf("snapshots were not taken: snap_ready low since cycle %0d (now %0d, waited %0d), cell %0d offered",
                     accept_cycles.size() > 0 ? accept_cycles[$] : 0, core_cycle, waited, snap_cell));
    wait_core(4 * frame_cycles);
  endtask

  // register port host
  bit reg_busy = 1'b0;
  bit reg_last_ok = 1'b1;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int timeout_cycles = 1000);
    int waited;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    reg_last_ok = 1'b1;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
      reg_last_ok = 1'b0;
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < timeout_cycles);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stuck high after the access of 0x%03h", address));
      reg_last_ok = 1'b0;
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address >= REG_CAL_COEF && address < REG_CAL_COEF + 8)
      model_coefs[32*(address - REG_CAL_COEF) +: 32] = data;
    if (address == REG_CAL_REFERENCE) model_reference = data;
    if (address == REG_CAL_SHIFT) model_shift = int'(data[4:0]);
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) fail($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, address, expected, data));
  endtask

  // block bring-up
  task automatic check_identity();
    logic [31:0] data;
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_read_word(REG_CONFIG, data);
    lanes = int'(data[1:0]);
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("CONFIG lane count %0d out of range", lanes));
      lanes = 2;
    end
    frame_cycles = 36 / lanes;
    expect_equal("CONFIG frame length", longint'(data[15:8]), longint'(frame_cycles));
  endtask

  // both resets low from time zero
  task automatic start_block();
    model_core_reset();
    wait_core(8);
    #(core_period * 0.31);
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #(reg_period * 0.4);
    reg_rst_n = 1'b1;
    check_identity();
    if (clear_cycles < 400 || clear_cycles > 1024)
      fail($sformatf("post-reset clear took %0d core cycles", clear_cycles));
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_rst_n = 1'b0;
    model_core_reset();
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real low_ns);
    reg_rst_n = 1'b0;
    #(low_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready(int timeout_cycles = 4000);
    int waited;
    waited = 0;
    while (!core_ready && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_ready) fail("core did not finish its clear");
  endtask

  task automatic open_case(string name);
    foreach (case_words[index]) case_words[index] = 'x;
    $readmemh($sformatf("tests/cases/%s.hex", name), case_words);
    case_position = 0;
    if (case_words[0][63:32] !== STEP_MAGIC) fail($sformatf("case file %s could not be read", name));
  endtask

  // a step of a scenario: header, coefficient writes, snapshots, expected report
  // words, cell records and model windows
  typedef struct {
    int flags;
    int parameter_word;
    int coefficient_offset;
    int coefficient_count;
    int snapshot_offset;
    int snapshot_count;
    int report_offset;
    int report_count;
    int cell_offset;
    int cell_count;
    int window_offset;
    int window_count;
    int table_first;
    int table_count;
  } step_t;

  localparam int STEP_HEADER = 16;

  function automatic void start_refill(step_t step, int cell_number);
    refill_offset = step.snapshot_offset;
    refill_count = step.snapshot_count;
    refill_next = 0;
    refill_cell = cell_number;
    refill_on = 1'b1;
  endfunction

  task automatic read_step(output step_t step);
    int position;
    position = case_position;
    if (case_words[position][63:32] !== STEP_MAGIC) begin
      fail($sformatf("no step at word %0d of the case file", position));
      step = '{default: 0};
      return;
    end
    step.flags = int'(case_words[position + 1][31:0]);
    step.parameter_word = position + 2;
    step.coefficient_count = int'(case_words[position + 9][15:0]);
    step.snapshot_count = int'(case_words[position + 10][31:0]);
    step.report_count = int'(case_words[position + 11][31:0]);
    step.cell_count = int'(case_words[position + 12][31:0]);
    step.window_count = int'(case_words[position + 13][31:0]);
    step.table_first = int'(case_words[position + 14][31:0]);
    step.table_count = int'(case_words[position + 15][31:0]);
    step.coefficient_offset = position + STEP_HEADER;
    step.snapshot_offset = step.coefficient_offset + step.coefficient_count;
    step.report_offset = step.snapshot_offset + 3 * step.snapshot_count;
    step.cell_offset = step.report_offset + step.report_count;
    step.window_offset = step.cell_offset + step.cell_count;
    case_position = step.window_offset + (ENTRIES + 2) * step.window_count;
  endtask

  // parameter words: MIN_COUNT, SWEEPS, OFF_THRESHOLD, SRC_THRESHOLD, CAL_REFERENCE, CAL_SHIFT, all ones to leave
  task automatic apply_step_registers(step_t step);
    logic [11:0] addresses[6];
    addresses = '{REG_MIN_COUNT, REG_SWEEPS, REG_OFF_THRESHOLD, REG_SRC_THRESHOLD, REG_CAL_REFERENCE, REG_CAL_SHIFT};
    for (int index = 0; index < 6; index++) begin
      if (case_words[step.parameter_word + index] != 64'hFFFF_FFFF_FFFF_FFFF)
        reg_write_word(addresses[index], case_words[step.parameter_word + index][31:0]);
    end
    for (int index = 0; index < step.coefficient_count; index++)
      reg_write_word(REG_CAL_COEF + 12'(case_words[step.coefficient_offset + index][34:32]),
                     case_words[step.coefficient_offset + index][31:0]);
  endtask

  task automatic queue_step_snapshots(step_t step, int first = 0, int last = -1);
    logic [191:0] record;
    if (last < 0) last = step.snapshot_count;
    for (int index = first; index < last; index++) begin
      record = {case_words[step.snapshot_offset + 3 * index + 2], case_words[step.snapshot_offset + 3 * index + 1],
                case_words[step.snapshot_offset + 3 * index]};
      push_snapshot(record[167], record[166:160], record[159:0], int'(record[183:168]));
    end
  endtask

  task automatic check_step_windows(step_t step);
    int offset;
    int cell_number;
    for (int index = 0; index < step.window_count; index++) begin
      offset = step.window_offset + (ENTRIES + 2) * index;
      cell_number = int'(case_words[offset][6:0]);
      check_window_record(cell_number, offset + 1);
    end
  endtask

  // cells in a step: [6:0] cell, [16:8] true bearing, [17] bearing known, [21:18] expected
  // words, [63:32] source power per antenna and snapshot in squared calibrated LSB
  function automatic int step_cell(step_t step, int index);
    return int'(case_words[step.cell_offset + index][6:0]);
  endfunction

  // words grouped by cell, each group in the engine's order
  function automatic void words_of_cell(int cell_number, int first, ref logic [63:0] found[$]);
    found.delete();
    for (int index = first; index < reports.size(); index++)
      if (report_cell(reports[index]) == cell_number) found.push_back(reports[index]);
  endfunction

  // report stream rules for one cell's group
  function automatic void check_group_form(int cell_number, logic [63:0] group[$]);
    for (int index = 0; index < group.size(); index++) begin
      if (report_rank(group[index]) != index)
        fail($sformatf("cell %0d word %0d has rank %0d", cell_number, index, report_rank(group[index])));
      if (report_sources(group[index]) < 1 || report_sources(group[index]) > 3)
        fail($sformatf("cell %0d word %0d has source count %0d", cell_number, index, report_sources(group[index])));
      if (report_sources(group[index]) < group.size())
        fail($sformatf("cell %0d sent %0d words for %0d sources", cell_number, group.size(), report_sources(group[index])));
      if (report_sweeps(group[index]) < 1 || report_sweeps(group[index]) > 10)
        fail($sformatf("cell %0d word %0d has sweep count %0d", cell_number, index, report_sweeps(group[index])));
      if (report_power_mantissa(group[index]) != 0 && report_power_mantissa(group[index]) < 32768)
        fail($sformatf("cell %0d word %0d has an unnormalized power mantissa", cell_number, index));
      if (index > 0 && report_fit(group[index]) > report_fit(group[index - 1]))
        fail($sformatf("cell %0d: peak %0d has a larger ratio than peak %0d", cell_number, index, index - 1));
    end
  endfunction

  // enables the engine until count cells have been loaded, then waits for it to go idle
  task automatic run_engine(int cells_expected, int timeout_cycles = 400000);
    logic [31:0] data;
    logic [31:0] start_count;
    int waited;
    reg_read_word(REG_CELL_COUNT, start_count);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    waited = 0;
    do begin
      wait_core(200);
      waited += 200;
      reg_read_word(REG_CELL_COUNT, data);
    end while (data - start_count < 32'(cells_expected) && waited < timeout_cycles);
    if (data - start_count < 32'(cells_expected))
      fail($sformatf("%0d cells loaded, %0d expected", data - start_count, cells_expected));
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle(timeout_cycles);
    reg_read_word(REG_CELL_COUNT, data);
    if (data - start_count != 32'(cells_expected))
      fail($sformatf("%0d cells loaded, %0d expected", data - start_count, cells_expected));
  endtask

  task automatic wait_engine_idle(int timeout_cycles = 100000);
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      wait_core(100);
      waited += 100;
      reg_read_word(REG_STATUS, data);
    end while ((data[STATUS_ENGINE_BUSY] || data[STATUS_SEARCH_BUSY]) && waited < timeout_cycles);
    if (data[STATUS_ENGINE_BUSY] || data[STATUS_SEARCH_BUSY]) fail("engine or search still busy");
    // the last word may still sit in the output register
    wait_core(64);
  endtask

  // report words of a step against the model, cell by cell
  task automatic check_step_reports(step_t step, int first_report);
    logic [63:0] group[$];
    logic [63:0] expected[$];
    logic [63:0] info;
    int cell_number;
    int total;
    int expected_words;
    int bearing;
    real power;
    real source_power;
    total = 0;
    for (int index = 0; index < step.cell_count; index++) begin
      info = case_words[step.cell_offset + index];
      cell_number = int'(info[6:0]);
      expected_words = int'(info[21:18]);
      words_of_cell(cell_number, first_report, group);
      total += group.size();
      expected.delete();
      for (int word = 0; word < step.report_count; word++)
        if (report_cell(case_words[step.report_offset + word]) == cell_number) expected.push_back(case_words[step.report_offset + word]);
      if (expected.size() != expected_words) fail($sformatf("case file: cell %0d record and words disagree", cell_number));
      check_group_form(cell_number, group);
      if (group.size() != expected.size())
        fail($sformatf("cell %0d sent %0d words, the model gives %0d", cell_number, group.size(), expected.size()));
      for (int word = 0; word < group.size() && word < expected.size(); word++)
        if (group[word] !== expected[word])
          fail($sformatf("cell %0d word %0d: %s, the model gives %s", cell_number, word, report_text(group[word]), report_text(expected[word])));
      // a clean single source: the bearing within one index and the power near the source's
      if (info[17] && group.size() > 0) begin
        bearing = int'(info[16:8]);
        if (bearing_distance(report_bearing(group[0]), bearing) > 1)
          fail($sformatf("cell %0d: bearing %0d, the source is at %0d", cell_number, report_bearing(group[0]), bearing));
        power = report_power(group[0]);
        source_power = real'(info[63:32]);
        if (power < 0.5 * source_power || power > 2.0 * source_power)
          fail($sformatf("cell %0d: power %0.1f, the source has %0.1f", cell_number, power, source_power));
      end
    end
    if (reports.size() - first_report != total)
      fail($sformatf("%0d words of cells outside the step", reports.size() - first_report - total));
    for (int index = first_report; index < reports.size(); index++) begin
      bit known;
      known = 1'b0;
      for (int cell_index = 0; cell_index < step.cell_count; cell_index++)
        if (report_cell(reports[index]) == step_cell(step, cell_index)) known = 1'b1;
      if (!known) fail($sformatf("unexpected word %s", report_text(reports[index])));
    end
  endtask

  // whole step: registers, snapshots with the engine off, windows, then the engine
  task automatic run_step(output step_t step);
    int first_report;
    read_step(step);
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    if (step.flags[0]) begin
      first_report = reports.size();
      run_engine(step.cell_count);
      check_step_reports(step, first_report);
      forget_loaded_cells(step);
    end
  endtask

  // a loaded cell starts an empty window
  function automatic void forget_loaded_cells(step_t step);
    for (int index = 0; index < step.cell_count; index++) begin
      windows[step_cell(step, index)].clear();
      history[step_cell(step, index)].delete();
    end
  endfunction

  // tests

  // background snapshot traffic on a few cells

  task automatic start_traffic();
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    drain_snapshots();
  endtask

  // event counters while nothing happens
  // The reads fall in different core cycles, so a counter bit that moves without
  // its event shows in one of them. A negative cell count is left unchecked.
  task automatic check_counters_still(string when, int unsigned report_count, longint cell_count = -1);
    for (int index = 0; index < 8; index++) begin
      reg_expect(REG_SNAP_COUNT, model_snap_count, $sformatf("%s: SNAP_COUNT, read %0d", when, index));
      reg_expect(REG_REPORT_COUNT, report_count, $sformatf("%s: REPORT_COUNT, read %0d", when, index));
      if (cell_count >= 0)
        reg_expect(REG_CELL_COUNT, 32'(cell_count), $sformatf("%s: CELL_COUNT, read %0d", when, index));
      wait_core(index + 1);
    end
  endtask

  // values after a core reset, with the link quiet
  task automatic check_reset_values(string when);
    reg_expect(REG_ID, ID_VALUE, {when, ": ID"});
    reg_expect(REG_STATUS, 32'h0000_0002, {when, ": STATUS"});
    reg_expect(REG_CTRL, 32'h0, {when, ": CTRL"});
    reg_expect(REG_MIN_COUNT, 32'd1, {when, ": MIN_COUNT"});
    reg_expect(REG_SWEEPS, 32'd8, {when, ": SWEEPS"});
    reg_expect(REG_OFF_THRESHOLD, 32'd0, {when, ": OFF_THRESHOLD"});
    reg_expect(REG_SRC_THRESHOLD, 32'd64, {when, ": SRC_THRESHOLD"});
    reg_expect(REG_CAL_REFERENCE, 32'd0, {when, ": CAL_REFERENCE"});
    reg_expect(REG_CAL_SHIFT, 32'd12, {when, ": CAL_SHIFT"});
    reg_expect(REG_MAN_ADDR, 32'd0, {when, ": MAN_ADDR"});
    reg_expect(REG_COV_SELECT, 32'd0, {when, ": COV_SELECT"});
    reg_expect(REG_TABLE_SELECT, 32'd0, {when, ": TABLE_SELECT"});
    check_counters_still(when, 0, 0);
    reg_expect(REG_CELL_CYCLES, 32'd0, {when, ": CELL_CYCLES"});
    reg_expect(REG_CELL_RESULT, 32'd0, {when, ": CELL_RESULT"});
    check_coefficients(when);
  endtask

  // every accumulator and the table word of a cell read zero
  task automatic check_cleared(int cell_number, string when);
    logic [31:0] data;
    reg_write_word(REG_TABLE_SELECT, 32'(cell_number));
    reg_expect(REG_TABLE_DATA, 32'h0, $sformatf("%s: TABLE_DATA of cell %0d", when, cell_number));
    for (int entry = 0; entry < ENTRIES; entry++) begin
      reg_write_word(REG_COV_SELECT, 32'(cell_number) | (32'(entry) << 8));
      reg_read_word(REG_COV_I, data);
      if (data !== 32'h0) fail($sformatf("%s: cell %0d entry %0d I not cleared (0x%08h)", when, cell_number, entry, data));
      reg_read_word(REG_COV_Q, data);
      if (data !== 32'h0) fail($sformatf("%s: cell %0d entry %0d Q not cleared (0x%08h)", when, cell_number, entry, data));
    end
  endtask

  // one register transfer met by a reset offset_ns after reg_req rises; kind 0 core,
  // 1 register port, 2 both (the register port's reset skew_ns after the core's)
  bit transfer_acked;
  real transfer_ack_time;
  logic [31:0] transfer_rdata;

  task automatic reset_during_transfer(int kind, bit write, logic [11:0] address, logic [31:0] data,
                                       real offset_ns, real skew_ns);
    int waited;
    bit done;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    transfer_acked = 1'b0;
    transfer_ack_time = 0.0;
    transfer_rdata = 'x;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    fork
      begin
        #(offset_ns);
        if (kind == 0) begin
          core_reset_pulse(4.0 * core_period);
        end else if (kind == 1) begin
          reg_reset_pulse(4.0 * reg_period);
        end else begin
          fork
            core_reset_pulse(4.0 * core_period);
            begin
              #(skew_ns);
              reg_reset_pulse(4.0 * reg_period);
            end
          join
        end
      end
      begin
        // host side: a register port reset also resets the host's request
        done = 1'b0;
        waited = 0;
        while (!done && waited < 4000) begin
          @(posedge reg_clk);
          waited++;
          if (!reg_rst_n) begin
            reg_req <= 1'b0;
            done = 1'b1;
          end else if (reg_req && reg_ack === 1'b1) begin
            transfer_acked = 1'b1;
            transfer_ack_time = $realtime;
            transfer_rdata = reg_rdata;
            reg_req <= 1'b0;
          end else if (!reg_req && reg_ack !== 1'b1 && transfer_acked) begin
            done = 1'b1;
          end
        end
        if (!done) fail($sformatf("transfer of 0x%03h met by a reset did not end", address));
      end
    join
    if (!reg_rst_n) @(posedge reg_rst_n);
    reg_busy = 1'b0;
  endtask

  task automatic random_register_traffic(int accesses);
    logic [31:0] data;
    for (int index = 0; index < accesses; index++) begin
      case ($urandom_range(4))
        0: reg_write_word(REG_SRC_THRESHOLD, $urandom_range(4095));
        1: reg_read_word(REG_STATUS, data);
        2: reg_write_word(REG_MIN_COUNT, $urandom_range(1, 1000));
        3: reg_read_word(REG_SNAP_COUNT, data);
        default: reg_write_word(REG_TABLE_SELECT, $urandom_range(255));
      endcase
    end
  endtask

  // a snapshot and a register request raised in the first cycle after a core reset ends
  task automatic check_first_cycle_after_core_reset();
    int count;
    stop_traffic();
    #(core_period * 0.43);
    core_reset_pulse(4.0 * core_period);
    push_snapshot(1'b0, 7'd99, random_raw(500), 0);
    reg_write_word(REG_SRC_THRESHOLD, 32'h777);
    reg_expect(REG_SRC_THRESHOLD, 32'h777, "write raised in the first cycle after a core reset");
    drain_snapshots();
    expect_equal("snapshots accepted after the core reset", model_snap_count, 1);
    check_window(99, 1'b1, count);
  endtask

  task automatic test_resets();
    string domain;
    domain = "core";
    void'($value$plusargs("domain=%s", domain));
    test_name = {test_name, " ", domain};
    case (domain)
      "core": test_reset_core();
      "port": test_reset_port();
      "both": test_reset_both();
      default: fail($sformatf("no reset domain named %s", domain));
    endcase
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    bit write;
    real offset;
    int count;
    start_block();
    check_reset_values("after power-up");

    // core reset alone in mid-traffic, at its minimum length
    reg_write_word(REG_MIN_COUNT, 32'd77);
    start_traffic();
    random_register_traffic(30);
    wait_core($urandom_range(100, 300));
    #(core_period * real'($urandom_range(5, 95)) / 100.0);
    core_reset_pulse(4.0 * core_period);
    traffic_on = 1'b0;
    wait_core_ready();
    note($sformatf("clear took %0d core cycles", clear_cycles));
    drain_snapshots();
    check_reset_values("after a core reset in mid-traffic");
    for (int index = 0; index < 4; index++) begin
      if (history[traffic_cells[index]].size() == 0) check_cleared(traffic_cells[index], "after a core reset");
      else check_window(traffic_cells[index], 1'b1, count);
    end

    // transfers met by a core reset in each core cycle of the transfer
    start_traffic();
    for (int step = 0; step < 48; step++) begin
      write = step % 2 == 0;
      value = 32'h100 + 32'(step);
      if (!write) reg_write_word(REG_SRC_THRESHOLD, 32'hA5C);
      offset = core_period * (real'(step) + 0.13);
      reset_during_transfer(0, write, REG_SRC_THRESHOLD, value, offset, 0.0);
      wait_core_ready();
      reg_read_word(REG_SRC_THRESHOLD, data);
      if (!transfer_acked) begin
        fail($sformatf("offset %0d: the %s met by a core reset was never acknowledged", step, write ? "write" : "read"));
      end else if (transfer_ack_time < core_reset_assert_time) begin
        if (data !== 32'd64) fail($sformatf("offset %0d: SRC_THRESHOLD 0x%0h after a core reset", step, data));
        if (!write && transfer_rdata !== 32'hA5C)
          fail($sformatf("offset %0d: read before the core reset returned 0x%0h", step, transfer_rdata));
      end else if (transfer_ack_time > core_ready_time) begin
        if (write && data !== value)
          fail($sformatf("offset %0d: write met by a core reset not carried out (0x%0h)", step, data));
        if (!write && transfer_rdata !== 32'd64)
          fail($sformatf("offset %0d: read met by a core reset returned 0x%0h, not the value after the clear", step, transfer_rdata));
      end else begin
        // acknowledged in the two cycles after the reset: done before it, then cleared
        if (write && data !== 32'd64)
          fail($sformatf("offset %0d: SRC_THRESHOLD 0x%0h after a write met by a core reset", step, data));
        if (!write && transfer_rdata !== 32'hA5C)
          fail($sformatf("offset %0d: read met by a core reset returned 0x%0h", step, transfer_rdata));
      end
      if (step % 8 == 7) reg_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
    end

    // reset again, then a snapshot and a register request in the first cycle after it
    check_first_cycle_after_core_reset();
    check_coefficients("end of run");
    open_case("resets");
    load_manifold("uca");
    check_manifold_valid_after_reset();
  endtask

  task automatic test_reset_port();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] address_before;
    int kind;
    real offset;
    int count;
    start_block();
    reg_write_word(REG_MIN_COUNT, 32'd1234);
    reg_write_word(REG_SWEEPS, 32'd5);
    reg_write_word(REG_CAL_SHIFT, 32'd9);
    reg_write_word(REG_CAL_REFERENCE, 32'h0123_0456);
    start_traffic();
    random_register_traffic(10);

    // register port reset alone in mid-traffic, then in each core cycle of a transfer
    reg_write_word(REG_MIN_COUNT, 32'd1234);
    reg_write_word(REG_SRC_THRESHOLD, 32'h300);
    reg_write_word(REG_MAN_ADDR, 32'h10);
    reg_write_word(REG_COV_SELECT, 32'(traffic_cells[0]) | (32'd7 << 8));
    for (int step = 0; step < 80; step++) begin
      kind = step % 4;
      offset = core_period * (real'(step / 4) * 1.5 + 0.21);
      reg_read_word(REG_SRC_THRESHOLD, old_value);
      reg_read_word(REG_MAN_ADDR, address_before);
      value = 32'h400 + 32'(step);
      if (kind == 0) reset_during_transfer(1, 1'b1, REG_SRC_THRESHOLD, value, offset, 0.0);
      else if (kind == 1) reset_during_transfer(1, 1'b1, REG_MAN_DATA_HI, 32'hDEAD_0000 + 32'(step), offset, 0.0);
      else if (kind == 2) reset_during_transfer(1, 1'b0, REG_SRC_THRESHOLD, 32'h0, offset, 0.0);
      else reset_during_transfer(1, 1'b0, REG_COV_I, 32'h0, offset, 0.0);

      // the request raised in the first cycle after the reset ends is served
      if (kind == 1) begin
        reg_read_word(REG_MAN_ADDR, data);
        if (data !== address_before && data !== address_before + 1)
          fail($sformatf("offset %0d: MAN_ADDR went from 0x%0h to 0x%0h over one interrupted write", step, address_before, data));
        if (transfer_acked && data !== address_before + 1)
          fail($sformatf("offset %0d: acknowledged MAN_DATA_HI write not carried out", step));
      end else begin
        reg_read_word(REG_SRC_THRESHOLD, data);
        if (kind == 0 && data !== old_value && data !== value)
          fail($sformatf("offset %0d: SRC_THRESHOLD 0x%0h after a write of 0x%0h met by a port reset (was 0x%0h)", step, data, value, old_value));
        if (kind == 0 && transfer_acked && data !== value)
          fail($sformatf("offset %0d: acknowledged write not carried out", step));
        if (kind >= 2 && data !== old_value)
          fail($sformatf("offset %0d: read of SRC_THRESHOLD after an interrupted read returned 0x%0h, not 0x%0h", step, data, old_value));
        if (kind == 2 && transfer_acked && transfer_rdata !== old_value)
          fail($sformatf("offset %0d: read met by a port reset returned 0x%0h, not 0x%0h", step, transfer_rdata, old_value));
      end
    end

    // core registers and windows are untouched by the port's reset
    stop_traffic();
    reg_expect(REG_MIN_COUNT, 32'd1234, "MIN_COUNT after port resets");
    reg_expect(REG_SWEEPS, 32'd5, "SWEEPS after port resets");
    reg_expect(REG_CAL_SHIFT, 32'd9, "CAL_SHIFT after port resets");
    reg_expect(REG_CAL_REFERENCE, 32'h0123_0456, "CAL_REFERENCE after port resets");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT after port resets");
    check_coefficients("after port resets");
    for (int index = 0; index < 2; index++) check_window(traffic_cells[index], 1'b1, count);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] value;
    step_t step;
    int count;
    real offset;
    real skew;
    start_block();
    open_case("resets");
    // the first step belongs to the core reset's run
    read_step(step);
    load_manifold("uca");

    // random start state: traffic, the engine and the report stream busy
    reg_write_word(REG_SWEEPS, 32'd2);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    rpt_ready_mode = 1;
    rpt_ready_percent = 30;
    start_traffic();
    wait_core(6000);

    // both resets at their minimum length, in each core cycle of a transfer
    for (int index = 0; index < 40; index++) begin
      value = 32'h200 + 32'(index);
      offset = core_period * (real'(index) + 0.37);
      skew = core_period * (real'($urandom_range(0, 80)) / 10.0 - 4.0);
      if (skew < 0.0) begin
        skew = -skew;
        // the register port's reset first: the core's follows after skew_ns
        fork
          begin
            #(offset);
            reg_reset_pulse(4.0 * reg_period);
          end
          reset_during_transfer(0, 1'b1, REG_SRC_THRESHOLD, value, offset + skew, 0.0);
        join
      end else begin
        reset_during_transfer(2, 1'b1, REG_SRC_THRESHOLD, value, offset, skew);
      end
      wait_core_ready();
      reg_read_word(REG_SRC_THRESHOLD, data);
      if (data !== 32'd64 && data !== value)
        fail($sformatf("offset %0d: SRC_THRESHOLD 0x%0h after both resets met a write of 0x%0h", index, data, value));
      reg_read_word(REG_STATUS, data);
      if (data[STATUS_MANIFOLD_VALID]) fail("STATUS.manifold_valid set after a core reset");
      reg_expect(REG_CTRL, 32'h0, "CTRL after both resets");
      reg_write_word(REG_SWEEPS, 32'd2);
      reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
      wait_core($urandom_range(0, 1500));
    end

    // the block works normally afterwards
    stop_traffic();
    rpt_ready_mode = 0;
    reg_write_word(REG_CTRL, 32'h0);
    wait_engine_idle();
    #(core_period * 0.61);
    fork
      core_reset_pulse(4.0 * core_period);
      begin
        #(core_period * 1.7);
        reg_reset_pulse(4.0 * reg_period);
      end
    join
    wait_core_ready();
    check_reset_values("after both resets");
    run_step(step);
  endtask

  // sustained workload: snapshots back to back on eight cells while cells are decomposed
  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] cell_cycles;
    logic [31:0] result;
    step_t step;
    int first;
    int last;
    int measured;
    logic [63:0] group[$];
    start_block();
    open_case("workload");
    read_step(step);
    load_manifold("uca");
    reg_write_word(REG_SWEEPS, 32'd10);
    reg_write_word(REG_OFF_THRESHOLD, 32'd0);
    reg_write_word(REG_MIN_COUNT, 32'd1);

    start_refill(step, -1);
    wait_core(40 * frame_cycles);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);

    // sustained phase: from the engine's start to the end of the first cell
    first = accept_cycles.size();
    measured = 0;
    cell_cycles = 0;
    do begin
      wait_core(500);
      measured += 500;
      reg_read_word(REG_CELL_CYCLES, cell_cycles);
    end while (cell_cycles == 0 && measured < 60000);
    last = accept_cycles.size() - 1;
    if (cell_cycles == 0) fail("no cell finished within 60,000 cycles of the engine's start");
    reg_read_word(REG_CELL_RESULT, result);
    refill_on = 1'b0;
    drain_snapshots();

    if (last - first < 100) begin
      fail("too few snapshots in the sustained phase");
    end else begin
      real mean;
      mean = real'(accept_cycles[last] - accept_cycles[first]) / real'(last - first);
      $display("FIGURE snapshot_cycles %0.3f", mean);
      if (mean > real'(frame_cycles) + 0.001)
        fail($sformatf("%0.3f cycles per snapshot, the frame is %0d", mean, frame_cycles));
      for (int index = first + 1; index <= last; index++)
        if (accept_cycles[index] - accept_cycles[index - 1] != longint'(frame_cycles)) begin
          fail($sformatf("snapshot %0d taken %0d cycles after the one before", index,
                         accept_cycles[index] - accept_cycles[index - 1]));
          break;
        end
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cell_cycles %0d", cell_cycles);
    if (cell_cycles > 32000) fail($sformatf("a cell took %0d cycles, over 32,000", cell_cycles));
    if (result[15:12] != 4'd10) fail($sformatf("CELL_RESULT sweeps %0d with OFF_THRESHOLD 0 and SWEEPS 10", result[15:12]));

    // counters and the report words of the finished cells
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle(80000);
    check_counters_still("after the workload", reports.size());
    if (reports.size() == 0) fail("no report word in the workload");
    for (int cell_number = 0; cell_number < CELLS; cell_number++) begin
      words_of_cell(cell_number, 0, group);
      if (group.size() == 0) continue;
      if (cell_snap_total[cell_number] == 0) fail($sformatf("report of cell %0d, which had no snapshot", cell_number));
      foreach (group[index])
        if (report_sweeps(group[index]) != 10)
          fail($sformatf("cell %0d used %0d sweeps with OFF_THRESHOLD 0 and SWEEPS 10", cell_number, report_sweeps(group[index])));
    end
  endtask

  // exact windows against the reference and the model: back to back, random gaps,
  // pilots and coefficient writes
  task automatic test_gaps();
    step_t step;
    int count;
    start_block();
    open_case("gaps");
    for (int index = 0; index < 3; index++) begin
      run_step(step);
      check_coefficients($sformatf("step %0d", index));
      for (int cell_number = 0; cell_number < CELLS; cell_number++)
        if (history[cell_number].size() > 0) check_window(cell_number, 1'b1, count);
    end
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT");
    check_coefficient_access();
    check_reads_during_loads();
  endtask

  // Quiet cells stay under MIN_COUNT and are read exactly while busy cells are
  // loaded, so covariance and table reads meet the loader's readout frames. Pilots
  // fall between the snapshots of one cell and in every other frame.
  task automatic check_reads_during_loads();
    int quiet_cells[3] = '{40, 41, 42};
    int busy_cells[4] = '{100, 101, 102, 103};
    int loads_wanted = 12;
    logic [31:0] start_count;
    logic [31:0] data;
    int count;
    int passes;
    load_manifold("uca", 1'b1);
    reg_write_word(REG_MIN_COUNT, 32'd16);
    reg_write_word(REG_SWEEPS, 32'd1);

    // quiet windows, each under MIN_COUNT
    for (int index = 0; index < 6; index++) begin
      push_snapshot(1'b0, 7'd40, random_raw(400), 0);
      push_snapshot(1'b1, 7'd40, random_raw(400), 0);
    end
    for (int index = 0; index < 9; index++) begin
      push_snapshot(1'b0, 7'd41, random_raw(400), 0);
      push_snapshot(1'b1, 7'(busy_cells[index % 4]), random_raw(400), 0);
      push_snapshot(1'b0, 7'd42, random_raw(400), 0);
    end
    for (int index = 0; index < 5; index++) begin
      push_snapshot(1'b0, 7'd42, random_raw(400), 50);
      push_snapshot(1'b1, 7'd42, random_raw(400), 0);
    end
    drain_snapshots();
    foreach (quiet_cells[index]) check_window(quiet_cells[index], 1'b1, count);

    // busy cells loaded over and over while the quiet windows are read
    traffic_cells = busy_cells;
    traffic_pilot_odds = 3;
    start_traffic();
    reg_read_word(REG_CELL_COUNT, start_count);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    passes = 0;
    do begin
      foreach (quiet_cells[index]) check_window(quiet_cells[index], 1'b1, count);
      reg_read_word(REG_CELL_COUNT, data);
      passes++;
    end while (data - start_count < 32'(loads_wanted) && passes < 8);
    note($sformatf("%0d loads during %0d passes over the quiet windows", data - start_count, passes));
    if (data - start_count < 32'(loads_wanted))
      fail($sformatf("only %0d loads while the quiet windows were read, %0d wanted", data - start_count, loads_wanted));

    // every busy window is the last n snapshots of its cell
    stop_traffic();
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
    foreach (busy_cells[index]) check_window(busy_cells[index], 1'b0, count);
    foreach (quiet_cells[index]) check_window(quiet_cells[index], 1'b1, count);
    check_coefficients("after the loads");
    check_counters_still("after the loads", reports.size());
  endtask

  // the largest calibrated samples on one cell, past four halvings
  task automatic test_halving();
    step_t step;
    start_block();
    open_case("halving");
    run_step(step);
    check_coefficients("after the halvings");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT");
  endtask

  // loads of a cell while its snapshots arrive back to back or with gaps: the new
  // window is exactly the last n snapshots and the loaded one gives the model's words
  task automatic test_handover();
    step_t step;
    logic [31:0] data;
    logic [63:0] group[$];
    logic [63:0] expected;
    int cell_number;
    int gap;
    int sent;
    int previous;
    int count;
    int split;
    int entry;
    int words;
    int waited;
    bit stop;
    bit loaded;
    int first_report;
    int splits_inside = 0;
    start_block();
    open_case("handover");
    read_step(step);
    load_manifold("uca");
    apply_step_registers(step);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);

    for (int round = 0; round < 12; round++) begin
      cell_number = 20 + 9 * round;
      // idle cycles up to one and a half frames, so snapshots arrive in every part of a frame
      gap = (5 * round) % (frame_cycles + frame_cycles / 2);
      first_report = reports.size();
      reg_write_word(REG_TABLE_SELECT, 32'(cell_number));
      sent = 0;
      stop = 1'b0;
      loaded = 1'b0;
      fork
        begin
          while (!stop && sent < step.snapshot_count) begin
            if (snap_queue.size() < 1) begin
              logic [191:0] record;
              record = {case_words[step.snapshot_offset + 3 * sent + 2], case_words[step.snapshot_offset + 3 * sent + 1],
                        case_words[step.snapshot_offset + 3 * sent]};
              push_snapshot(1'b0, 7'(cell_number), record[159:0], gap);
              sent++;
            end
            @(posedge core_clk);
          end
        end
        begin
          previous = 0;
          while (!loaded && sent < step.snapshot_count) begin
            reg_read_word(REG_TABLE_DATA, data);
            if (int'(data[23:0]) < previous) loaded = 1'b1;
            previous = int'(data[23:0]);
          end
          wait_core($urandom_range(0, 3) * frame_cycles);
          stop = 1'b1;
        end
      join
      drain_snapshots();
      if (!loaded) begin
        fail($sformatf("cell %0d was not loaded while %0d snapshots arrived", cell_number, sent));
        continue;
      end

      // the new window
      check_window(cell_number, 1'b0, count);
      split = history[cell_number].size() - count;
      if (count > 0 && split > 0) splits_inside++;
      if (split < int'(case_words[step.parameter_word][31:0]))
        fail($sformatf("cell %0d loaded with %0d snapshots, under MIN_COUNT", cell_number, split));
      if (split < step.table_first || split >= step.table_first + step.table_count) begin
        fail($sformatf("cell %0d loaded after %0d snapshots, outside the model's table", cell_number, split));
        continue;
      end

      // the loaded window, through the words of its search
      entry = step.report_offset + 4 * (split - step.table_first);
      words = int'(case_words[entry][3:0]);
      waited = 0;
      do begin
        wait_core(500);
        waited += 500;
        words_of_cell(cell_number, first_report, group);
      end while (group.size() < words && waited < 60000);
      wait_core(3000);
      words_of_cell(cell_number, first_report, group);
      note($sformatf("cell %0d: gap %0d, %0d snapshots, split after %0d, %0d words", cell_number, gap, history[cell_number].size(), split, group.size()));
      check_group_form(cell_number, group);
      if (group.size() != words) fail($sformatf("cell %0d sent %0d words, the model gives %0d", cell_number, group.size(), words));
      for (int index = 0; index < group.size() && index < words; index++) begin
        expected = case_words[entry + 1 + index];
        expected[63:57] = 7'(cell_number);
        if (group[index] !== expected)
          fail($sformatf("cell %0d word %0d: %s, the model gives %s", cell_number, index, report_text(group[index]), report_text(expected)));
      end
    end
    if (splits_inside < 6) fail($sformatf("only %0d loads fell inside a stream", splits_inside));
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT");
  endtask

  // the search: norm, one and no source, four times the amplitude, bearings
  task automatic test_search();
    step_t step;
    logic [63:0] group[$];
    logic [63:0] louder[$];
    start_block();
    open_case("search");
    load_manifold("norm", 1'b1);
    run_step(step);
    for (int index = 0; index < step.cell_count; index++) begin
      logic [63:0] info;
      info = case_words[step.cell_offset + index];
      words_of_cell(int'(info[6:0]), 0, group);
      if (info[24] && group.size() != 1) fail($sformatf("cell %0d with one source sent %0d words", info[6:0], group.size()));
      if (info[25] && group.size() != 0) fail($sformatf("cell %0d with no source sent %0d words", info[6:0], group.size()));
    end
    words_of_cell(4, 0, group);
    words_of_cell(5, 0, louder);
    if (group.size() > 0 && louder.size() > 0) begin
      real ratio;
      ratio = report_power(louder[0]) / report_power(group[0]);
      note($sformatf("four times the amplitude: power ratio %0.3f", ratio));
      if (ratio < 14.0 || ratio > 18.0) fail($sformatf("four times the amplitude gave %0.3f times the power", ratio));
    end else begin
      fail("no words for the amplitude pair");
    end
  endtask

  // a full-scale line-of-sight source, then full scale after a calibration gain
  task automatic test_fullscale();
    step_t step;
    start_block();
    open_case("fullscale");
    load_manifold("uca", 1'b1);
    for (int index = 0; index < 3; index++) run_step_timed(step);
  endtask

  // A step of one cell whose load is seen through CELL_COUNT. CELL_CYCLES must span
  // that load and the cell's last report word, to within a frame at either end.
  task automatic run_step_timed(output step_t step);
    logic [31:0] start_count;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [63:0] group[$];
    longint old_seen;
    longint new_seen;
    longint request_cycle;
    longint last_report;
    int first_report;
    read_step(step);
    if (step.cell_count != 1) fail($sformatf("case file: a timed step has %0d cells", step.cell_count));
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    first_report = reports.size();
    reg_read_word(REG_CELL_COUNT, start_count);
    old_seen = core_cycle;
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    do begin
      request_cycle = core_cycle;
      reg_read_word(REG_CELL_COUNT, data);
      if (data == start_count) old_seen = request_cycle;
    end while (data == start_count && core_cycle - old_seen < 100000);
    new_seen = core_cycle;
    if (data != start_count + 1) fail($sformatf("CELL_COUNT went from %0d to %0d", start_count, data));
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
    reg_expect(REG_CELL_COUNT, start_count + 1, "CELL_COUNT after one cell");
    check_step_reports(step, first_report);
    words_of_cell(step_cell(step, 0), first_report, group);
    reg_read_word(REG_CELL_CYCLES, cycles);
    if (group.size() == 0) begin
      fail($sformatf("cell %0d sent no word, so CELL_CYCLES has no end to check", step_cell(step, 0)));
    end else begin
      last_report = report_cycles[report_cycles.size() - 1];
      note($sformatf("cell %0d: CELL_CYCLES %0d, load seen between %0d and %0d cycles before the last word",
                     step_cell(step, 0), cycles, last_report - new_seen, last_report - old_seen));
      if (longint'(cycles) < last_report - new_seen - frame_cycles ||
          longint'(cycles) > last_report - old_seen + frame_cycles)
        fail($sformatf("cell %0d: CELL_CYCLES %0d, the ports give %0d to %0d", step_cell(step, 0), cycles,
                       last_report - new_seen, last_report - old_seen));
    end
    forget_loaded_cells(step);
  endtask

  // MIN_COUNT 0: a cell whose snapshots have stopped is not loaded again
  task automatic check_min_count_zero();
    step_t step;
    logic [31:0] data;
    logic [31:0] start_count;
    logic [63:0] group[$];
    logic [63:0] louder[$];
    int first_report;
    int loads_after;
    int waited;
    read_step(step);
    apply_step_registers(step);
    reg_expect(REG_MIN_COUNT, 32'd1, "MIN_COUNT written as 0");
    queue_step_snapshots(step);
    drain_snapshots();
    first_report = reports.size();
    reg_read_word(REG_CELL_COUNT, start_count);
    start_refill(step, 6);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    waited = 0;
    loads_after = 0;
    do begin
      wait_core(1000);
      waited += 1000;
      loads_after = 0;
      words_of_cell(7, first_report, group);
      if (group.size() > 0) begin
        for (int index = first_report; index < reports.size(); index++)
          if (report_cycles[index] > report_cycles[first_report] && report_cell(reports[index]) == 6 && report_rank(reports[index]) == 0)
            loads_after++;
      end
    end while (loads_after < 2 && waited < 300000);
    refill_on = 1'b0;
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    drain_snapshots();
    wait_engine_idle();
    words_of_cell(7, first_report, group);
    if (loads_after < 2) fail("cell 6 was not loaded twice after cell 7");
    reg_read_word(REG_CELL_COUNT, data);
    words_of_cell(6, first_report, louder);
    begin
      int loads_of_six;
      loads_of_six = 0;
      foreach (louder[index]) if (report_rank(louder[index]) == 0) loads_of_six++;
      if (data - start_count != 32'(loads_of_six + 1))
        fail($sformatf("%0d loads with MIN_COUNT 0, expected %0d for cell 6 and one for cell 7", data - start_count, loads_of_six));
    end
    check_step_reports_of_cell(step, 7, first_report);

  endtask

  // a core reset clears CTRL.manifold_valid and no cell starts until it is set again
  task automatic check_manifold_valid_after_reset();
    step_t step;
    logic [31:0] data;
    int first_report;
    read_step(step);
    #(core_period * 0.27);
    core_reset_pulse(4.0 * core_period);
    wait_core_ready();
    reg_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
    reg_read_word(REG_STATUS, data);
    if (data[STATUS_MANIFOLD_VALID]) fail("STATUS.manifold_valid set after a core reset");
    apply_step_registers(step);
    reg_write_word(REG_CTRL, CTRL_ENABLE);
    first_report = reports.size();
    queue_step_snapshots(step);
    drain_snapshots();
    wait_core(12000);
    reg_expect(REG_CELL_COUNT, 32'h0, "CELL_COUNT without manifold_valid");
    reg_read_word(REG_STATUS, data);
    if (data[STATUS_ENGINE_BUSY] || data[STATUS_SEARCH_BUSY]) fail("engine busy without manifold_valid");
    if (reports.size() != first_report) fail("report words without manifold_valid");
    check_step_windows(step);
    run_engine(step.cell_count);
    check_step_reports(step, first_report);
    forget_loaded_cells(step);
  endtask

  task automatic check_step_reports_of_cell(step_t step, int cell_number, int first_report);
    logic [63:0] group[$];
    logic [63:0] expected[$];
    words_of_cell(cell_number, first_report, group);
    for (int word = 0; word < step.report_count; word++)
      if (report_cell(case_words[step.report_offset + word]) == cell_number) expected.push_back(case_words[step.report_offset + word]);
    check_group_form(cell_number, group);
    if (group.size() != expected.size())
      fail($sformatf("cell %0d sent %0d words, the model gives %0d", cell_number, group.size(), expected.size()));
    for (int word = 0; word < group.size() && word < expected.size(); word++)
      if (group[word] !== expected[word])
        fail($sformatf("cell %0d word %0d: %s, the model gives %s", cell_number, word, report_text(group[word]), report_text(expected[word])));
  endtask

  // long report back-pressure, then a manifold load during a search
  task automatic test_backpressure();
    step_t step;
    logic [31:0] data;
    logic [63:0] group[$];
    int first_report;
    int waited;
    start_block();
    open_case("backpressure");
    load_manifold("uca");

    read_step(step);
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    first_report = reports.size();
    rpt_ready_mode = 2;
    fork
      begin
        wait_core(30000);
        rpt_ready_mode = 1;
        rpt_ready_percent = 20;
        wait_core(20000);
        rpt_ready_mode = 0;
      end
    join_none
    run_engine(step.cell_count);
    wait (rpt_ready_mode == 0);
    wait_engine_idle();
    check_step_reports(step, first_report);
    forget_loaded_cells(step);

    // a manifold load while a cell is searched: that cell's words are free, the next
    // cell uses the new manifold
    read_step(step);
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    first_report = reports.size();
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    waited = 0;
    do begin
      reg_read_word(REG_STATUS, data);
      waited++;
    end while (!data[STATUS_SEARCH_BUSY] && waited < 20000);
    if (!data[STATUS_SEARCH_BUSY]) fail("the search never started");
    load_manifold("uca_turned");
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
    for (int index = 0; index < step.cell_count; index++) begin
      words_of_cell(step_cell(step, index), first_report, group);
      check_group_form(step_cell(step, index), group);
      if (group.size() == 0) fail($sformatf("cell %0d searched during the manifold load sent no word", step_cell(step, index)));
    end
    forget_loaded_cells(step);
    run_step(step);
  endtask

  // programmed values at their limits
  task automatic test_limits();
    step_t step;
    logic [31:0] data;
    logic [31:0] start_count;
    int count;
    start_block();

    // stored values
    reg_write_word(REG_MIN_COUNT, 32'h0);
    reg_expect(REG_MIN_COUNT, 32'h1, "MIN_COUNT written as 0");
    reg_write_word(REG_MIN_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_MIN_COUNT, 32'h80_0000, "MIN_COUNT written as all ones");
    reg_write_word(REG_MIN_COUNT, 32'h80_0001);
    reg_expect(REG_MIN_COUNT, 32'h80_0000, "MIN_COUNT written as 2^23 + 1");
    reg_write_word(REG_MIN_COUNT, 32'h80_0000);
    reg_expect(REG_MIN_COUNT, 32'h80_0000, "MIN_COUNT written as 2^23");
    reg_write_word(REG_MIN_COUNT, 32'h0100_0000);
    reg_expect(REG_MIN_COUNT, 32'h1, "MIN_COUNT written as 2^24");
    reg_write_word(REG_MIN_COUNT, 32'h0100_0005);
    reg_expect(REG_MIN_COUNT, 32'h5, "MIN_COUNT with bits above 23");
    reg_write_word(REG_SWEEPS, 32'h0);
    reg_expect(REG_SWEEPS, 32'h1, "SWEEPS written as 0");
    reg_write_word(REG_SWEEPS, 32'hF);
    reg_expect(REG_SWEEPS, 32'd10, "SWEEPS written as 15");
    reg_write_word(REG_SWEEPS, 32'd10);
    reg_expect(REG_SWEEPS, 32'd10, "SWEEPS written as 10");
    reg_write_word(REG_SWEEPS, 32'd3);
    reg_expect(REG_SWEEPS, 32'd3, "SWEEPS written as 3");
    reg_write_word(REG_OFF_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_OFF_THRESHOLD, 32'hFFFF_FFFF, "OFF_THRESHOLD at its largest");
    reg_write_word(REG_SRC_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_SRC_THRESHOLD, 32'hFFF, "SRC_THRESHOLD with reserved bits");
    reg_write_word(REG_CAL_SHIFT, 32'hFFFF_FFFF);
    reg_expect(REG_CAL_SHIFT, 32'h1F, "CAL_SHIFT with reserved bits");
    reg_write_word(REG_CAL_REFERENCE, 32'hFFFF_FFFF);
    reg_expect(REG_CAL_REFERENCE, 32'h0FFF_0FFF, "CAL_REFERENCE with reserved bits");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
    reg_write_word(REG_COV_SELECT, 32'hFFFF_FFFF);
    reg_read_word(REG_COV_SELECT, data);
    if (data[31:14] != 0 || data[7] != 0) fail($sformatf("COV_SELECT reserved bits read 0x%08h", data));
    reg_write_word(REG_TABLE_SELECT, 32'h0000_0180);
    reg_expect(REG_TABLE_DATA, 32'h0, "TABLE_DATA at address 128");
    reg_write_word(REG_TABLE_SELECT, 32'h0000_00C5);
    reg_expect(REG_TABLE_DATA, 32'h0, "TABLE_DATA at address 197");
    for (int index = 0; index < 6; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h00A : index == 1 ? 12'h018 : index == 2 ? 12'h023 : index == 3 ? 12'h045 : index == 4 ? 12'h7FF : 12'hFFF;
      reg_write_word(address, 32'h5A5A_5A5A);
      reg_expect(address, 32'h0, $sformatf("unmapped address 0x%03h", address));
    end
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write_word(REG_SNAP_COUNT, 32'h1234);
    reg_expect(REG_SNAP_COUNT, 32'h0, "SNAP_COUNT after a write");
    reg_write_word(REG_CAL_REFERENCE, 32'h0);
    reg_write_word(REG_CAL_SHIFT, 32'd12);

    // limits that change a cell's outcome
    open_case("limits");
    load_manifold("uca", 1'b1);
    for (int index = 0; index < 5; index++) run_step(step);

    // MIN_COUNT just above the count and at its largest: no load; at the count: a load
    read_step(step);
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    reg_read_word(REG_CELL_COUNT, start_count);
    count = windows[step_cell(step, 0)].count;
    reg_write_word(REG_MIN_COUNT, 32'(count + 1));
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    wait_core(15000);
    reg_write_word(REG_MIN_COUNT, 32'hFFFF_FFFF);
    wait_core(15000);
    reg_expect(REG_CELL_COUNT, start_count, "CELL_COUNT with MIN_COUNT above the count");
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    reg_write_word(REG_MIN_COUNT, 32'(count));
    begin
      int first_report;
      first_report = reports.size();
      run_engine(step.cell_count);
      check_step_reports(step, first_report);
      forget_loaded_cells(step);
    end
    check_min_count_zero();
  endtask

  // watchdog and end of run
  real watchdog_ns = 4.0e6;

  task automatic finish_run();
    if ($isunknown(rpt_valid)) fail("rpt_valid unknown at the end");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in %s", error_count, test_name);
    $finish(0);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, core clock %0.3f ns, register clock %0.3f ns", test_name, seed, core_period, reg_period));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "gaps": test_gaps();
      "halving": test_halving();
      "handover": test_handover();
      "search": test_search();
      "fullscale": test_fullscale();
      "backpressure": test_backpressure();
      "limits": test_limits();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
