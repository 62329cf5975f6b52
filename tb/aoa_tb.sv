// Self-checking top-level testbench of the angle-of-arrival block
`timescale 1ns/1ps

module aoa_tb;

  import aoa_tb_pkg::*;

  // clocks
  real core_period = 8.138;
  real reg_period = 25.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  real reg_start = 0.29;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_start=%f", reg_start));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        // keep the two clocks' edges apart at the start
        #(reg_period * reg_start);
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
  bit model_hold = 1'b0;

  // A pilot taken while a CTRL write is in flight may follow either value of
  // cal_hold, so both coefficient sets are kept until the host reads them.
  bit pilot_open = 1'b0;
  bit pilot_open_taken = 1'b0;
  coefficients_t open_held;
  coefficients_t open_updated;

  // port timing: last transfer, last take of the input register seen through
  // snap_ready, last rise of reg_ack
  real last_accept_time = -1.0;
  real last_take_time = -1.0;
  bit take_pending = 1'b0;
  real reg_ack_rise_time = -1.0;
  Window windows[CELLS];
  calibrated_t history[CELLS][$];
  int unsigned model_snap_count = 0;
  longint accept_cycles[$];
  int unsigned cell_snap_total[CELLS];

  // Host-visible values of the registers the bench writes, as a read would give them.
  // A register whose write met a reset stays open until it is written again.
  logic [31:0] model_registers[logic [11:0]];
  bit model_open[logic [11:0]];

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
  int traffic_pilot_odds = 32;  // 0 for no pilots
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
    model_hold = 1'b0;
    model_registers.delete();
    model_open.delete();
    model_registers[REG_CTRL] = 32'h0;
    model_registers[REG_MIN_COUNT] = 32'd1;
    model_registers[REG_SWEEPS] = 32'd8;
    model_registers[REG_OFF_THRESHOLD] = 32'h0;
    model_registers[REG_SRC_THRESHOLD] = 32'd64;
    model_registers[REG_MAN_ADDR] = 32'h0;
    model_registers[REG_MAN_DATA_LO] = 32'h0;
    model_registers[REG_COV_SELECT] = 32'h0;
    model_registers[REG_COV_Q] = 32'h0;
    model_registers[REG_TABLE_SELECT] = 32'h0;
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
    last_accept_time = $realtime;
    if (pilot) begin
      if (pilot_open) begin
        open_held = model_coefs;
        open_updated = pilot_update(model_coefs, data, model_reference, model_shift);
        pilot_open_taken = 1'b1;
      end else if (!model_hold) begin
        model_coefs = pilot_update(model_coefs, data, model_reference, model_shift);
      end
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
      take_pending = 1'b0;
      last_take_time = -1.0;
    end else if (!core_ready && snap_ready === 1'b1) begin
      core_ready = 1'b1;
      core_ready_time = $realtime;
      clear_cycles = int'(core_cycle - core_release_cycle);
    end

    // transfers at this edge
    // snap_ready returns one cycle after the core takes the held snapshot, which
    // happens in cycle 0 of a frame.
    if (take_pending && snap_ready === 1'b1) begin
      take_pending = 1'b0;
      last_take_time = $realtime;
    end
    if (snap_valid && snap_ready) begin
      if (!core_rst_n || !core_ready) fail("snapshot taken while the core was in reset or clearing");
      take_snapshot(snap_pilot, snap_cell, snap_data);
      snap_offered = 1'b0;
      take_pending = 1'b1;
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
      push_snapshot(traffic_pilot_odds > 0 && $urandom_range(traffic_pilot_odds - 1) == 0, 7'(traffic_cells[$urandom_range(3)]),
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

  always @(posedge reg_ack) reg_ack_rise_time = $realtime;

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

  // reg_rdata at a write's reg_ack: what a read in its place would give, except
  // the fetched registers, which answer 0. Returns 0 where the bench cannot know it.
  function automatic bit write_answer(logic [11:0] address, output logic [31:0] value);
    value = 32'h0;
    if (model_open.exists(address)) return 1'b0;
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CONFIG: value = {16'd0, 8'(frame_cycles), 6'd0, 2'(lanes)};
      REG_CAL_REFERENCE: value = model_reference & 32'h0FFF_0FFF;
      REG_CAL_SHIFT: value = 32'(model_shift);
      REG_SNAP_COUNT: begin
        if (traffic_on || refill_on || snap_queue.size() > 0 || snap_offered) return 1'b0;
        value = 32'(model_snap_count);
      end
      REG_STATUS, REG_REPORT_COUNT, REG_CELL_COUNT, REG_CELL_CYCLES, REG_CELL_RESULT: return 1'b0;
      default: if (model_registers.exists(address)) value = model_registers[address];
    endcase
    return 1'b1;
  endfunction

  function automatic void open_register(logic [11:0] address);
    model_open[address] = 1'b1;
  endfunction

  function automatic void model_register_write(logic [11:0] address, logic [31:0] data);
    if (model_open.exists(address)) model_open.delete(address);
    case (address)
      REG_CTRL: begin
        model_registers[address] = data & 32'h7;
        model_hold = data[2];
      end
      REG_MIN_COUNT:
        model_registers[address] = data[23:0] == 0 ? 32'd1 : data[23:0] > 24'h80_0000 ? 32'h80_0000 : 32'(data[23:0]);
      REG_SWEEPS: model_registers[address] = data[3:0] == 0 ? 32'd1 : data[3:0] > 4'd10 ? 32'd10 : 32'(data[3:0]);
      REG_OFF_THRESHOLD: model_registers[address] = data;
      REG_SRC_THRESHOLD: model_registers[address] = data & 32'hFFF;
      REG_MAN_ADDR: model_registers[address] = data & 32'h3FF;
      REG_MAN_DATA_LO: model_registers[address] = data;
      REG_MAN_DATA_HI: model_registers[REG_MAN_ADDR] = (model_registers[REG_MAN_ADDR] + 32'd1) & 32'h3FF;
      REG_COV_SELECT: model_registers[address] = data & 32'h3F7F;
      REG_TABLE_SELECT: model_registers[address] = data & 32'hFF;
      default: begin
        if (address >= REG_CAL_COEF && address < REG_CAL_COEF + 8)
          model_coefs[32*(address - REG_CAL_COEF) +: 32] = data;
        if (address == REG_CAL_REFERENCE) model_reference = data;
        if (address == REG_CAL_SHIFT) model_shift = int'(data[4:0]);
      end
    endcase
  endfunction

  // register port host
  bit reg_busy = 1'b0;
  bit reg_last_ok = 1'b1;
  real reg_request_time = -1.0;
  int write_answers_checked = 0;

  // The host acts at each falling edge of reg_clk. It sees the port's outputs as the
  // rising edge before left them and answers in the same cycle, for the port to
  // sample at the next rising edge. A request driven at the rising edge itself was
  // seen by the port's flops at that same edge in one simulator build and not in
  // another. at_once raises the request at the falling edge at which the last
  // access saw reg_ack low.
  task automatic host_step();
    @(negedge reg_clk);
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int timeout_cycles = 1000, input bit at_once = 1'b0);
    int waited;
    logic [31:0] answer;
    bit answer_known;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    reg_last_ok = 1'b1;
    answer_known = write && write_answer(address, answer);
    if (!at_once) host_step();
    reg_req = 1'b1;
    reg_request_time = $realtime;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      host_step();
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of 0x%03h", write ? "write" : "read", address));
      reg_last_ok = 1'b0;
    end
    rdata = reg_rdata;
    if (reg_last_ok && answer_known) begin
      write_answers_checked++;
      if (rdata !== answer)
        fail($sformatf("write of 0x%08h to 0x%03h answered 0x%08h, expected 0x%08h", data, address, rdata, answer));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      host_step();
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
    model_register_write(address, data);
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
    if (address == REG_COV_I) open_register(REG_COV_Q);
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
  // words, cell records, model windows and the model's coefficients after the step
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
    int coefficients_after_offset;
    int coefficients_after_count;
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
    step.coefficients_after_count = int'(case_words[position + 8][31:0]);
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
    step.coefficients_after_offset = step.window_offset + (ENTRIES + 2) * step.window_count;
    case_position = step.coefficients_after_offset + step.coefficients_after_count;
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
  // words, [27:26] source count, [31:28] sweeps, [63:32] source power per antenna and
  // snapshot in squared calibrated LSB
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

  // CELL_RESULT fields other than cell, source count and sweeps
  function automatic void check_result_reserved(logic [31:0] result, string when);
    if ((result & 32'hFFFF_0C80) != 0) fail($sformatf("%s: CELL_RESULT 0x%08h has reserved bits set", when, result));
  endfunction

  // CELL_RESULT after a step: one of the step's cells with the model's source count
  // and sweeps. A cell that sent words sent the last words of the stream.
  task automatic check_cell_result(step_t step, int first_report);
    logic [31:0] result;
    logic [63:0] info;
    logic [63:0] group[$];
    int cell_number;
    int found;
    reg_read_word(REG_CELL_RESULT, result);
    check_result_reserved(result, "after the step");
    cell_number = int'(result[6:0]);
    found = -1;
    for (int index = 0; index < step.cell_count; index++)
      if (step_cell(step, index) == cell_number) found = index;
    if (found < 0) begin
      fail($sformatf("CELL_RESULT 0x%08h names cell %0d, which the step did not load", result, cell_number));
      return;
    end
    info = case_words[step.cell_offset + found];
    if (result[9:8] != info[27:26] || result[15:12] != info[31:28])
      fail($sformatf("cell %0d: CELL_RESULT gives %0d sources and %0d sweeps, the model %0d and %0d", cell_number,
                     result[9:8], result[15:12], info[27:26], info[31:28]));
    words_of_cell(cell_number, first_report, group);
    if (group.size() > 0) begin
      if (int'(result[9:8]) != report_sources(group[0]) || int'(result[15:12]) != report_sweeps(group[0]))
        fail($sformatf("cell %0d: CELL_RESULT gives %0d sources and %0d sweeps, its words %0d and %0d", cell_number,
                       result[9:8], result[15:12], report_sources(group[0]), report_sweeps(group[0])));
      if (report_cell(reports[reports.size() - 1]) != cell_number)
        fail($sformatf("CELL_RESULT names cell %0d, but the last word came from cell %0d", cell_number,
                       report_cell(reports[reports.size() - 1])));
    end
  endtask

  // CELL_RESULT where only the stream is known: if every load sent words, or the
  // last finished cell has sources, the last word is that cell's.
  task automatic check_cell_result_of_stream(string when, int first_report, int loads);
    logic [31:0] result;
    logic [63:0] last;
    int groups;
    reg_read_word(REG_CELL_RESULT, result);
    check_result_reserved(result, when);
    groups = 0;
    for (int index = first_report; index < reports.size(); index++)
      if (report_rank(reports[index]) == 0) groups++;
    if (loads == 0) return;
    if (groups != loads && result[9:8] == 0) begin
      note($sformatf("%s: CELL_RESULT 0x%08h, no source, and %0d of %0d loads sent words", when, result, groups, loads));
      return;
    end
    if (groups == 0) begin
      fail($sformatf("%s: CELL_RESULT 0x%08h, but no word since the engine started", when, result));
      return;
    end
    last = reports[reports.size() - 1];
    if (report_cell(last) != int'(result[6:0]) || report_sources(last) != int'(result[9:8]) ||
        report_sweeps(last) != int'(result[15:12]))
      fail($sformatf("%s: CELL_RESULT 0x%08h (cell %0d, %0d sources, %0d sweeps), the last word is %s", when, result,
                     result[6:0], result[9:8], result[15:12], report_text(last)));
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
    check_cell_result(step, first_report);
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
    host_step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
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
          host_step();
          waited++;
          if (!reg_rst_n) begin
            reg_req = 1'b0;
            done = 1'b1;
          end else if (reg_req && reg_ack === 1'b1) begin
            transfer_acked = 1'b1;
            transfer_ack_time = $realtime;
            transfer_rdata = reg_rdata;
            reg_req = 1'b0;
          end else if (!reg_req && reg_ack !== 1'b1 && transfer_acked) begin
            done = 1'b1;
          end
        end
        if (!done) fail($sformatf("transfer of 0x%03h met by a reset did not end", address));
      end
    join
    if (!reg_rst_n) @(posedge reg_rst_n);
    if (write) open_register(address);
    if (write && address == REG_MAN_DATA_HI) open_register(REG_MAN_ADDR);
    if (address == REG_COV_I) open_register(REG_COV_Q);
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

  // Core resets in each of the three cycles after a snapshot is taken: the
  // snapshot goes with the windows, and SNAP_COUNT reads 0 after the clear.
  task automatic check_reset_after_snapshot();
    int unsigned taken;
    for (int offset = 0; offset < 3; offset++) begin
      taken = model_snap_count;
      push_snapshot(1'b0, 7'd44, random_raw(300), 0);
      wait (model_snap_count != taken);
      #(core_period * (real'(offset) + 0.3));
      core_reset_pulse(4.0 * core_period);
      wait_core_ready();
      reg_expect(REG_SNAP_COUNT, 32'd0, $sformatf("SNAP_COUNT after a core reset %0d cycles after a snapshot", offset));
      reg_write_word(REG_TABLE_SELECT, 32'd44);
      reg_expect(REG_TABLE_DATA, 32'd0, $sformatf("TABLE_DATA after a core reset %0d cycles after a snapshot", offset));
    end
  endtask

  // With test_mode high and scan_en low, pulses on both resets clear nothing, also
  // when test_mode falls one cycle after the core reset ends.
  task automatic check_test_mode_holds_resets();
    logic [31:0] data;
    int count;
    reg_write_word(REG_SRC_THRESHOLD, 32'h5A5);
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    push_snapshot(1'b0, 7'd45, random_raw(300), 0);
    drain_snapshots();
    @(posedge core_clk);
    #(core_period * 0.3);
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(4.0 * reg_period);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.5);
    test_mode = 1'b0;
    wait_core(8);
    reg_expect(REG_STATUS, 32'h0000_0006, "STATUS after resets in test mode");
    reg_expect(REG_CTRL, CTRL_MANIFOLD_VALID, "CTRL after resets in test mode");
    reg_expect(REG_SRC_THRESHOLD, 32'h5A5, "SRC_THRESHOLD after resets in test mode");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT after resets in test mode");
    check_window(45, 1'b1, count);
    reg_write_word(REG_CTRL, 32'h0);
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
      if (transfer_acked)
        model_register_write(REG_SRC_THRESHOLD, write && transfer_ack_time > core_ready_time ? value : 32'd64);
      if (step % 8 == 7) reg_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
    end

    // reset again, then a snapshot and a register request in the first cycle after it
    check_first_cycle_after_core_reset();
    check_reset_after_snapshot();
    check_test_mode_holds_resets();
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
    check_selection_after_cut_read(0, 0, 40.0, 1'b1);
    check_selection_after_cut_read(29, 32, 40.0);
    reg_expect(REG_MIN_COUNT, 32'd1234, "MIN_COUNT after port resets");
    reg_expect(REG_SWEEPS, 32'd5, "SWEEPS after port resets");
    reg_expect(REG_CAL_SHIFT, 32'd9, "CAL_SHIFT after port resets");
    reg_expect(REG_CAL_REFERENCE, 32'h0123_0456, "CAL_REFERENCE after port resets");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT after port resets");
    check_coefficients("after port resets");
    for (int index = 0; index < 2; index++) check_window(traffic_cells[index], 1'b1, count);
  endtask

  // COV_I reads cut by a register port reset, each followed by a COV_SELECT write
  // and a COV_I read made as fast as the handshake allows. The reset frees the port,
  // so both reach the core within about a frame of the end of the cut read, which the
  // core still carries out. The second read must return the newly selected
  // accumulator. The cut reads select entry 0, whose fetch ends earliest in a frame,
  // and entry 29, whose fetch ends in its last cycle. A series starts its cut reads
  // at a fixed place in a frame (which runs freely from the end of the clear). The
  // entry-29 series starts one every 82 register cycles, so each starts 0.78 ns
  // earlier in the frame than the one before and the series meets every phase of
  // the two clocks. The entry-0 series moves each cut read between a half and a
  // whole core cycle earlier, so it meets every core cycle of the frame as well,
  // whatever the clocks' phase: a COV_SELECT write that lands in the frame of a
  // finished fetch then happens in some of its reads.
  task automatic check_selection_after_cut_read(int old_entry, int reads, real start_ns, bit whole_frame = 1'b0);
    logic [31:0] value_i;
    logic [31:0] value_q;
    int old_cell;
    int new_cell;
    int new_entry;
    int spacing;
    int wrong;
    real frame_ns;
    real phase_ns;
    real base_ns;
    real shift_ns;
    old_cell = traffic_cells[0];
    new_cell = traffic_cells[1];
    frame_ns = real'(frame_cycles) * core_period;
    spacing = 82;
    if (whole_frame) begin
      spacing = 84;
      do begin
        spacing++;
        shift_ns = frame_ns - (real'(spacing) * reg_period - frame_ns * $floor(real'(spacing) * reg_period / frame_ns));
      end while (shift_ns < 0.5 * core_period || shift_ns >= 0.98 * core_period);
      reads = int'($ceil(frame_ns / shift_ns)) + 1;
    end
    do begin
      @(posedge reg_clk);
      phase_ns = $realtime - core_ready_time;
      phase_ns = phase_ns - frame_ns * $floor(phase_ns / frame_ns);
    end while (phase_ns < start_ns || phase_ns >= start_ns + reg_period);
    base_ns = $realtime;
    wrong = 0;
    for (int index = 0; index < reads; index++) begin
      new_entry = old_entry == 0 ? 35 : (7 * index + 3) % ENTRIES;
      reg_write_word(REG_COV_SELECT, 32'(old_cell) | (32'(old_entry) << 8));
      if (index > 0 && $realtime - base_ns > reg_period * real'(spacing * index))
        fail($sformatf("cut read %0d of entry %0d started late, so the series skips part of the frame", index, old_entry));
      while ($realtime - base_ns < reg_period * real'(spacing * index) - 1.0) @(posedge reg_clk);
      reset_during_transfer(1, 1'b0, REG_COV_I, 32'h0, 52.0, 0.0);
      reg_write_word(REG_COV_SELECT, 32'(new_cell) | (32'(new_entry) << 8));
      reg_access(1'b0, REG_COV_I, 32'h0, value_i, 1000, 1'b1);
      reg_read_word(REG_COV_Q, value_q);
      if (value_i !== 32'(windows[new_cell].acc_i[new_entry]) || value_q !== 32'(windows[new_cell].acc_q[new_entry])) begin
        wrong++;
        fail($sformatf("COV_I read at once after a read of entry %0d of cell %0d cut by a port reset: cell %0d entry %0d read (%0d, %0d), expected (%0d, %0d)",
                       old_entry, old_cell, new_cell, new_entry, $signed(value_i), $signed(value_q),
                       windows[new_cell].acc_i[new_entry], windows[new_cell].acc_q[new_entry]));
      end
    end
    note($sformatf("%0d COV_I reads after cut reads of entry %0d, %0d register cycles apart, %0d wrong", reads, old_entry,
                   spacing, wrong));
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
    realtime sustained_start;
    realtime sustained_end;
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
    // The end is the poll that first reads CELL_CYCLES, at most 500 cycles and
    // one register read after the cell's end, while snapshots still flow.
    sustained_start = $realtime;
    first = accept_cycles.size();
    measured = 0;
    cell_cycles = 0;
    do begin
      wait_core(500);
      measured += 500;
      reg_read_word(REG_CELL_CYCLES, cell_cycles);
    end while (cell_cycles == 0 && measured < 60000);
    sustained_end = $realtime;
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
    $display("FIGURE sustained_start_ns %0.3f", sustained_start);
    $display("FIGURE sustained_end_ns %0.3f", sustained_end);
    if (sustained_end - sustained_start < 100000.0)
      fail($sformatf("sustained window of %0.3f ns, under 100 us", sustained_end - sustained_start));
    if (cell_cycles > 32000) fail($sformatf("a cell took %0d cycles, over 32,000", cell_cycles));
    if (result[15:12] != 4'd10) fail($sformatf("CELL_RESULT sweeps %0d with OFF_THRESHOLD 0 and SWEEPS 10", result[15:12]));

    // counters and the report words of the finished cells
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle(80000);
    check_counters_still("after the workload", reports.size());
    reg_read_word(REG_CELL_COUNT, data);
    check_cell_result_of_stream("after the workload", 0, int'(data));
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
    check_address_neighbours();
  endtask

  function automatic bit is_register(logic [11:0] address);
    return address <= REG_CAL_SHIFT || (address >= REG_CAL_COEF && address < REG_CAL_COEF + 8) ||
           (address >= REG_MAN_ADDR && address <= REG_MAN_DATA_HI) ||
           (address >= REG_COV_SELECT && address <= REG_TABLE_DATA) ||
           (address >= REG_SNAP_COUNT && address <= REG_CELL_RESULT);
  endfunction

  // Every unmapped address one bit away from a register reads 0 and ignores a
  // write, with both selects on a window that holds sums. The registers, the
  // coefficients and the quiet windows are then unchanged.
  task automatic check_address_neighbours();
    logic [11:0] address;
    logic [11:0] neighbour;
    logic [31:0] value;
    bit seen[logic [11:0]];
    int count;
    reg_write_word(REG_COV_SELECT, 32'd42);
    reg_write_word(REG_TABLE_SELECT, 32'd42);
    for (int index = 0; index < 4096; index++) begin
      address = 12'(index);
      if (!is_register(address)) continue;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        neighbour = address ^ (12'd1 << bit_index);
        if (is_register(neighbour) || seen.exists(neighbour)) continue;
        seen[neighbour] = 1'b1;
        reg_expect(neighbour, 32'h0, $sformatf("unmapped address 0x%03h next to 0x%03h", neighbour, address));
        reg_write_word(neighbour, 32'hFFFF_FFFF);
      end
    end
    note($sformatf("%0d unmapped neighbours of the registers read and written", seen.size()));
    for (int index = 0; index < 64; index++) begin
      address = 12'(index);
      if (address == REG_CAL_REFERENCE || address == REG_CAL_SHIFT || address == REG_CTRL ||
          (address >= REG_MIN_COUNT && address <= REG_SRC_THRESHOLD) || address == REG_MAN_ADDR ||
          address == REG_MAN_DATA_LO || address == REG_COV_SELECT || address == REG_TABLE_SELECT)
        if (write_answer(address, value)) reg_expect(address, value, "after the unmapped writes");
    end
    check_coefficients("after the unmapped writes");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT after the unmapped writes");
    for (int cell_number = 40; cell_number < 43; cell_number++) check_window(cell_number, 1'b1, count);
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
    int first_report;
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

    // writes to the fetched registers, with both selects on cell 42
    reg_write_word(REG_COV_I, 32'hFFFF_FFFF);
    reg_write_word(REG_TABLE_DATA, 32'hFFFF_FFFF);

    // busy cells loaded over and over while the quiet windows are read
    traffic_cells = busy_cells;
    traffic_pilot_odds = 3;
    start_traffic();
    first_report = reports.size();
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
    reg_read_word(REG_CELL_COUNT, data);
    check_cell_result_of_stream("after the loads", first_report, int'(data - start_count));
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
  // window is exactly the last n snapshots and the loaded one gives the model's words.
  // Each split of the table has [3:0] words, [5:4] sources and [11:8] sweeps, then three words.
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
      reg_read_word(REG_CELL_RESULT, data);
      check_result_reserved(data, $sformatf("cell %0d", cell_number));
      if (data[15:0] !== {case_words[entry][11:8], 2'b00, case_words[entry][5:4], 1'b0, 7'(cell_number)})
        fail($sformatf("cell %0d: CELL_RESULT 0x%08h, the model gives cell %0d, %0d sources and %0d sweeps", cell_number,
                       data, cell_number, case_words[entry][5:4], case_words[entry][11:8]));
    end
    if (splits_inside < 6) fail($sformatf("only %0d loads fell inside a stream", splits_inside));
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT");
    sweep_stop_at_request(CTRL_ENABLE, "manifold_valid", -30, 9, 5);
  endtask

  // the search: norm, one and no source, four times the amplitude, bearings, then low norms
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

    // small projections over low and mixed norms, then a source that no vector sees
    load_manifold("low", 1'b1);
    run_step(step);
    run_step(step);
  endtask

  // a full-scale line-of-sight source, then full scale after a calibration gain
  task automatic test_fullscale();
    step_t step;
    start_block();
    open_case("fullscale");
    load_manifold("uca", 1'b1);
    for (int index = 0; index < 3; index++) run_step_timed(step);

    // the smallest traces
    run_step(step);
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
    check_cell_result_of_stream("with MIN_COUNT 0", first_report, int'(data - start_count));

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
    check_cell_result(step, first_report);
    forget_loaded_cells(step);
    run_step(step);
    check_zero_power();
    sweep_stop_at_request(CTRL_MANIFOLD_VALID, "enable", -51, 6, 10);
    sweep_enable_return();
  endtask

  // Polls CELL_COUNT until it moves on from count. The load falls between the
  // last two reads, which sample the counter a few core cycles after reg_req
  // rises and less than a frame apart. So the load's frame is the last one that
  // starts at least five cycles before the sample of the read that saw it. The
  // frame start is returned as the time that snap_ready shows the take.
  real load_frame_time;
  logic [31:0] load_count;

  task automatic wait_next_load(logic [31:0] count, int timeout_frames);
    logic [31:0] data;
    real sample;
    real frame_ns;
    real limit;
    frame_ns = real'(frame_cycles) * core_period;
    limit = $realtime + real'(timeout_frames) * frame_ns;
    do begin
      reg_read_word(REG_CELL_COUNT, data);
    end while (data == count && $realtime < limit);
    if (data == count) fail($sformatf("no cell loaded within %0d frames", timeout_frames));
    if (data != count + 1) fail($sformatf("CELL_COUNT went from %0d to %0d between two reads", count, data));
    sample = reg_request_time + 0.5 * reg_period + 3.0 * core_period;
    load_frame_time = sample - 5.0 * core_period - frame_phase(sample - 5.0 * core_period);
    load_count = data;
  endtask

  // n of a cell that takes a snapshot in every frame is small only just after a load
  task automatic expect_loaded(int cell_number, string when);
    logic [31:0] data;
    reg_write_word(REG_TABLE_SELECT, 32'(cell_number));
    reg_read_word(REG_TABLE_DATA, data);
    if (data[23:0] > 24'd8) fail($sformatf("%s: cell %0d was not the cell loaded (n %0d)", when, cell_number, data[23:0]));
  endtask

  // One cell takes a snapshot in every frame and every other cell stays under
  // MIN_COUNT, so the engine walks the cells with one refused request a frame and
  // asks for the cell again a fixed number of frames after each load. A CTRL write
  // that clears one of enable and manifold_valid is swept across the frames around
  // that request, step core cycles at a time from first_offset cycles off the
  // estimated start of the load frame. Once STATUS shows both busy bits low after
  // the write's reg_ack, no cell may start: CELL_COUNT stays as it was 40 frames
  // later, and the cell sends no word. Once the bit is set again the walk resumes
  // at the cell it had reached, so the cell is loaded within a few frames. A write
  // after the grant finds the engine busy, and the sweep must meet both outcomes.
  task automatic sweep_stop_at_request(logic [31:0] stopped, string bit_name, int first_offset, int step, int points);
    int cell_number = 90;
    int least_count = 64;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] count_after;
    logic [31:0] count_later;
    logic [63:0] group[$];
    real frame_ns;
    real anchor;
    real target;
    real ack_time;
    int period;
    int offset;
    int first_report;
    int counts[2];
    int resume_frames;
    bit held;
    bit stayed;
    frame_ns = real'(frame_cycles) * core_period;
    reg_write_word(REG_MIN_COUNT, 32'(least_count));
    reg_write_word(REG_SWEEPS, 32'd1);
    for (int other = 0; other < CELLS; other++) begin
      if (other == cell_number || history[other].size() == 0) continue;
      reg_write_word(REG_TABLE_SELECT, 32'(other));
      reg_read_word(REG_TABLE_DATA, data);
      if (data[23:0] >= 24'(least_count)) fail($sformatf("cell %0d holds %0d snapshots before the %s sweep", other, data[23:0], bit_name));
    end
    traffic_cells = '{cell_number, cell_number, cell_number, cell_number};
    traffic_pilot_odds = 0;
    start_traffic();
    wait_core(4 * frame_cycles);
    reg_read_word(REG_CELL_COUNT, load_count);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);

    // the cell's period, from two loads
    wait_next_load(load_count, 2 * CELLS + 200);
    expect_loaded(cell_number, "first load");
    anchor = load_frame_time;
    wait_next_load(load_count, 2 * CELLS + 200);
    expect_loaded(cell_number, "second load");
    period = int'($floor((load_frame_time - anchor) / frame_ns + 0.5));
    note($sformatf("cell %0d is loaded every %0d frames with %s set", cell_number, period, bit_name));

    counts = '{0, 0};
    for (int point = 0; point < points; point++) begin
      offset = first_offset + step * point;
      target = load_frame_time + (real'(period) * frame_ns) + real'(offset) * core_period;
      if ($realtime > target - reg_period) begin
        fail($sformatf("CTRL.%s sweep: the write %0d cycles off the load frame comes too late", bit_name, offset));
        break;
      end
      #(target - reg_period - $realtime);
      @(negedge reg_clk);
      reg_access(1'b1, REG_CTRL, stopped, data, 1000, 1'b1);
      model_register_write(REG_CTRL, stopped);
      first_report = reports.size();
      reg_read_word(REG_STATUS, status);
      reg_read_word(REG_CELL_COUNT, count_after);
      held = !status[STATUS_ENGINE_BUSY] && !status[STATUS_SEARCH_BUSY];
      wait_core(40 * frame_cycles);
      reg_read_word(REG_CELL_COUNT, count_later);
      words_of_cell(cell_number, first_report, group);
      stayed = count_after == load_count && count_later == load_count;
      if (held) begin
        counts[0]++;
        if (!stayed)
          fail($sformatf("CTRL.%s cleared %0d cycles off the load frame of cell %0d: STATUS 0x%02h after reg_ack, then CELL_COUNT %0d and %0d 40 frames later, expected %0d",
                         bit_name, offset, cell_number, status, count_after, count_later, load_count));
        if (group.size() > 0)
          fail($sformatf("CTRL.%s cleared %0d cycles off the load frame of cell %0d: STATUS 0x%02h after reg_ack, then %0d words of the cell",
                         bit_name, offset, cell_number, status, group.size()));
      end else begin
        counts[1]++;
        if (count_after != load_count + 1 || count_later != load_count + 1)
          fail($sformatf("CTRL.%s cleared %0d cycles off the load frame of cell %0d: STATUS 0x%02h, CELL_COUNT %0d and %0d, expected %0d",
                         bit_name, offset, cell_number, status, count_after, count_later, load_count + 1));
      end

      // both bits set again: the walk goes on from where it stopped
      reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
      ack_time = reg_ack_rise_time;
      wait_next_load(count_later, period + 2 * CELLS);
      if (held && stayed) begin
        expect_loaded(cell_number, $sformatf("CTRL.%s set again after a write %0d cycles off the load frame", bit_name, offset));
        resume_frames = int'($ceil((load_frame_time - ack_time) / frame_ns));
        if (resume_frames > 4)
          fail($sformatf("CTRL.%s set again after a write %0d cycles off the load frame: cell %0d loaded %0d frames later, so the walk passed over it",
                         bit_name, offset, cell_number, resume_frames));
      end
    end
    note($sformatf("CTRL.%s cleared around the load frame of cell %0d: %0d writes found the engine idle and %0d busy",
                   bit_name, cell_number, counts[0], counts[1]));
    if (counts[0] == 0 || counts[1] == 0) fail($sformatf("the %s sweep did not straddle the load of cell %0d", bit_name, cell_number));
    stop_traffic();
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
  endtask

  // The walk is stopped by a CTRL write that clears enable while the engine asks for
  // a cell that qualifies, and enable is set again by a write whose reg_req the port
  // samples in the middle of cycle j of the frame as snap_ready shows it, for every j.
  // That is frame cycle j + 2. The request crosses two flops, so the core starts the
  // write in frame cycle j + 4 and the engine asks two cycles later. The cell must be
  // loaded one frame after the frame of j while j + 6 <= frame_cycles, and two after
  // beyond. Only the cell that the walk is to stop at takes snapshots. It is two on from
  // the last cell loaded, so the stop comes just after the walk's first refusal after a
  // decomposition. SRC_THRESHOLD 4095 leaves every cell without a source, so the search
  // never holds the engine and that refusal comes the same number of frames after
  // every load.
  task automatic sweep_enable_return();
    int least_count = 16;
    int clear_cycle = frame_cycles / 2 - 2;
    int cell_number = 91;
    int busy_frames;
    int frames[];
    int expected;
    int changes;
    int change_cycle;
    int waited;
    logic [31:0] data;
    logic [31:0] status;
    real frame_ns;
    real anchor;
    real target;
    real phase;
    real frame_start;
    frame_ns = real'(frame_cycles) * core_period;
    frames = new[frame_cycles];
    reg_write_word(REG_MIN_COUNT, 32'(least_count));
    reg_write_word(REG_SRC_THRESHOLD, 32'hFFF);
    for (int other = 0; other < CELLS; other++) begin
      if (history[other].size() == 0) continue;
      reg_write_word(REG_TABLE_SELECT, 32'(other));
      reg_read_word(REG_TABLE_DATA, data);
      if (data[23:0] >= 24'(least_count)) fail($sformatf("cell %0d holds %0d snapshots before the CTRL.enable return sweep", other, data[23:0]));
    end

    // cell 91 follows the last cell loaded before, so the walk reaches it first
    traffic_cells = '{cell_number, cell_number, cell_number, cell_number};
    traffic_pilot_odds = 0;
    start_traffic();
    wait_core((least_count + 4) * frame_cycles);
    reg_read_word(REG_CELL_COUNT, load_count);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);

    // frames from a load to the first refusal, from two loads two cells apart
    wait_next_load(load_count, 2 * CELLS + 200);
    expect_loaded(cell_number, "first load of the CTRL.enable return sweep");
    anchor = load_frame_time;
    cell_number = (cell_number + 2) % CELLS;
    traffic_cells = '{cell_number, cell_number, cell_number, cell_number};
    wait_next_load(load_count, 400);
    expect_loaded(cell_number, "second load of the CTRL.enable return sweep");
    busy_frames = int'($floor((load_frame_time - anchor) / frame_ns + 0.5)) - 1;
    note($sformatf("the walk refuses its first cell %0d frames after a load", busy_frames));

    for (int cycle = 0; cycle < frame_cycles; cycle++) begin
      cell_number = (cell_number + 2) % CELLS;
      traffic_cells = '{cell_number, cell_number, cell_number, cell_number};

      // cleared halfway between that refusal and the sample of this cell's request
      target = load_frame_time + real'(busy_frames) * frame_ns + (real'(clear_cycle) + 0.5) * core_period - 0.5 * reg_period;
      if ($realtime > target - reg_period) begin
        fail($sformatf("CTRL.enable return sweep: the clear before cell %0d comes too late", cell_number));
        break;
      end
      #(target - reg_period - $realtime);
      @(negedge reg_clk);
      reg_access(1'b1, REG_CTRL, CTRL_MANIFOLD_VALID, data, 1000, 1'b1);
      model_register_write(REG_CTRL, CTRL_MANIFOLD_VALID);
      reg_read_word(REG_STATUS, status);
      reg_read_word(REG_CELL_COUNT, data);
      if (status[STATUS_ENGINE_BUSY] || data != load_count)
        fail($sformatf("CTRL.enable cleared while the walk asks for cell %0d: STATUS 0x%02h and CELL_COUNT %0d after reg_ack, expected the engine idle and %0d",
                       cell_number, status, data, load_count));

      // Set again, sampled at least 1 ns inside cycle j. The port starts no access
      // until the last one's done and busy levels have crossed back, so the first
      // few edges are passed over.
      repeat (6) @(negedge reg_clk);
      waited = 0;
      do begin
        @(negedge reg_clk);
        phase = frame_phase($realtime + 0.5 * reg_period) - real'(cycle) * core_period;
        waited++;
      end while ((phase < 1.0 || phase > core_period - 1.0) && waited < 5000);
      if (waited >= 5000) fail($sformatf("no register clock edge in cycle %0d of the frame", cycle));
      frame_start = $realtime + 0.5 * reg_period - phase - real'(cycle) * core_period;
      reg_access(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID, data, 1000, 1'b1);
      model_register_write(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
      wait_next_load(load_count, 4);
      expect_loaded(cell_number, $sformatf("CTRL.enable set in frame cycle %0d", (cycle + 4) % frame_cycles));
      frames[cycle] = int'($floor((load_frame_time - frame_start) / frame_ns + 0.5));
      expected = cycle + 6 <= frame_cycles ? 1 : 2;
      if (frames[cycle] != expected)
        fail($sformatf("CTRL.enable set by a write that the core starts in frame cycle %0d: cell %0d loaded %0d frames after the frame in which the port sampled reg_req, expected %0d",
                       (cycle + 4) % frame_cycles, cell_number, frames[cycle], expected));
    end

    changes = 0;
    change_cycle = 0;
    for (int cycle = 1; cycle < frame_cycles; cycle++) begin
      if (frames[cycle] != frames[cycle - 1]) begin
        changes++;
        change_cycle = cycle;
      end
    end
    note($sformatf("CTRL.enable set in each cycle of a frame: the load frame changed %0d times, the last between writes started in frame cycles %0d and %0d",
                   changes, (change_cycle + 3) % frame_cycles, (change_cycle + 4) % frame_cycles));
    if (changes != 1) fail($sformatf("CTRL.enable set in each cycle of a frame: the load frame changed %0d times", changes));
    stop_traffic();
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
  endtask

  // The first peak's manifold words are written as 0 after the scan has passed its
  // bearing (the scan reads bearing b about 8b cycles after the search starts and
  // ends after about 4,100). The second reading comes after the scan, so a write
  // that lands before it must be seen, and one after the search is not: the word is
  // then the one that the step gives after its words for N = P = W = 0 (a power of
  // 0 as pman 0 and pexp 0, and fit 65535), else the model's. The same window is
  // searched again with the write 900 cycles later each time, until past the end of
  // the search. Each word must be exactly one of the two, the new words must be seen
  // at least once, and the outcome may change only once, from new to old.
  task automatic check_zero_power();
    step_t step;
    logic [31:0] data;
    logic [63:0] group[$];
    logic [63:0] zeroed;
    logic [63:0] original[2];
    int cell_number;
    int bearing;
    int first_report;
    int waited;
    int outcome;
    int last_outcome;
    int changes;
    int counts[2];
    int delay;
    int last_new;
    read_step(step);
    apply_step_registers(step);
    cell_number = step_cell(step, 0);
    bearing = report_bearing(case_words[step.report_offset]);
    zeroed = case_words[step.report_offset + step.report_count - 1];
    original[0] = manifold_words[bearing];
    original[1] = manifold_words[BEARINGS + bearing];
    counts = '{0, 0};
    changes = 0;
    last_outcome = -1;
    last_new = -1;
    for (int trial = 0; trial < 6; trial++) begin
      delay = 8 * bearing + 300 + 900 * trial;
      for (int bank = 0; bank < 2; bank++) begin
        reg_write_word(REG_MAN_ADDR, 32'(BEARINGS * bank + bearing));
        reg_write_word(REG_MAN_DATA_LO, original[bank][31:0]);
        reg_write_word(REG_MAN_DATA_HI, original[bank][63:32]);
      end
      queue_step_snapshots(step);
      drain_snapshots();
      if (trial == 0) check_step_windows(step);
      first_report = reports.size();
      reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
      waited = 0;
      do begin
        reg_read_word(REG_STATUS, data);
        waited++;
      end while (!data[STATUS_SEARCH_BUSY] && waited < 20000);
      if (!data[STATUS_SEARCH_BUSY]) fail("the search never started");
      reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
      wait_core(delay);
      for (int bank = 0; bank < 2; bank++) begin
        reg_write_word(REG_MAN_ADDR, 32'(BEARINGS * bank + bearing));
        reg_write_word(REG_MAN_DATA_LO, 32'h0);
        reg_write_word(REG_MAN_DATA_HI, 32'h0);
      end
      wait_engine_idle();
      words_of_cell(cell_number, first_report, group);
      check_group_form(cell_number, group);
      outcome = -1;
      if (group.size() != step.report_count - 1) begin
        fail($sformatf("cell %0d sent %0d words, the model gives %0d", cell_number, group.size(), step.report_count - 1));
      end else begin
        if (group[0] === zeroed) outcome = 1;
        else if (group[0] === case_words[step.report_offset]) outcome = 0;
        else fail($sformatf("cell %0d: %s with bearing %0d written as 0 %0d cycles after the search started, the model gives %s, or %s from the new words",
                            cell_number, report_text(group[0]), bearing, delay, report_text(case_words[step.report_offset]),
                            report_text(zeroed)));
        for (int index = 1; index < group.size(); index++)
          if (group[index] !== case_words[step.report_offset + index])
            fail($sformatf("cell %0d word %0d: %s, the model gives %s", cell_number, index, report_text(group[index]),
                           report_text(case_words[step.report_offset + index])));
      end
      if (outcome >= 0) begin
        counts[outcome]++;
        if (outcome == 1) last_new = delay;
        if (last_outcome >= 0 && outcome != last_outcome) changes++;
        if (last_outcome == 0 && outcome == 1)
          fail($sformatf("cell %0d: the new words were seen with the write %0d cycles after the search started, after a trial that saw the old ones",
                         cell_number, delay));
        last_outcome = outcome;
      end
      check_cell_result(step, first_report);
      forget_loaded_cells(step);
    end
    note($sformatf("cell %0d: the second reading of bearing %0d saw the new words in %0d trials and the old in %0d, the last new at %0d cycles",
                   cell_number, bearing, counts[1], counts[0], last_new));
    if (counts[1] == 0) fail($sformatf("cell %0d: no trial saw the words written after the scan had passed bearing %0d", cell_number, bearing));
    if (changes > 1) fail($sformatf("cell %0d: the outcome changed %0d times", cell_number, changes));
  endtask

  // COV_I after a COV_SELECT entry above 35, which names no accumulator. The word
  // is left open, but the read must be acknowledged and leave the port free.
  task automatic check_entry_beyond_table(int cell_number, int entry, int valid_entry);
    logic [31:0] value_i;
    logic [31:0] value_q;
    reg_write_word(REG_COV_SELECT, 32'(cell_number) | (32'(entry) << 8));
    reg_access(1'b0, REG_COV_I, 32'h0, value_i, 200);
    open_register(REG_COV_Q);
    if (!reg_last_ok) begin
      // a port that holds the access stays busy until a core reset, so the run ends here
      fail($sformatf("COV_I read of cell %0d entry %0d not acknowledged within 200 register cycles", cell_number, entry));
      finish_run();
      return;
    end
    reg_expect(REG_ID, ID_VALUE, $sformatf("ID after a COV_I read of entry %0d", entry));
    reg_write_word(REG_COV_SELECT, 32'(cell_number) | (32'(valid_entry) << 8));
    reg_read_word(REG_COV_I, value_i);
    reg_read_word(REG_COV_Q, value_q);
    if (value_i !== 32'(windows[cell_number].acc_i[valid_entry]) || value_q !== 32'(windows[cell_number].acc_q[valid_entry]))
      fail($sformatf("cell %0d entry %0d after a read of entry %0d: read (%0d, %0d), expected (%0d, %0d)", cell_number,
                     valid_entry, entry, $signed(value_i), $signed(value_q), windows[cell_number].acc_i[valid_entry],
                     windows[cell_number].acc_q[valid_entry]));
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
    reg_write_word(REG_CTRL, 32'hFFFF_FFF8);
    reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, CTRL_CAL_HOLD, "CTRL reserved bits with cal_hold");
    reg_write_word(REG_CTRL, 32'h0);
    reg_write_word(REG_COV_SELECT, 32'hFFFF_FFFF);
    reg_read_word(REG_COV_SELECT, data);
    if (data[31:14] != 0 || data[7] != 0) fail($sformatf("COV_SELECT reserved bits read 0x%08h", data));
    check_entry_beyond_table(5, 36, 35);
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
    for (int index = 0; index < 7; index++) run_step(step);

    // MIN_COUNT just above the count and at its largest: no load; at the count: a load
    read_step(step);
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    check_entry_beyond_table(step_cell(step, 0), 63, 27);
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
    check_entry_beyond_table_during_loads();
  endtask

  // COV_I reads of an entry above 35, each of which must read 0
  int beyond_reads;
  int beyond_wrong;

  task automatic read_beyond_table(int cell_number, int entry, int reads);
    logic [31:0] value_i;
    logic [31:0] value_q;
    for (int index = 0; index < reads; index++) begin
      reg_read_word(REG_COV_I, value_i);
      beyond_reads++;
      if (value_i !== 32'h0) begin
        reg_read_word(REG_COV_Q, value_q);
        beyond_wrong++;
        fail($sformatf("COV_I of cell %0d entry %0d read 0x%08h (then COV_Q 0x%08h) during a load, expected 0",
                       cell_number, entry, value_i, value_q));
      end
    end
  endtask

  // COV_I and COV_Q of an entry above 35 read 0 while the engine walks the cells
  // and loads the neighbour of the selected cell. The reads follow each other as
  // fast as the port allows, so one of them is taken at the end of every frame,
  // the last frame of each load's readout included.
  task automatic check_entry_beyond_table_during_loads();
    int loaded_cell = 90;
    int selected_cell = 91;
    int loads_wanted = 6;
    logic [31:0] start_count;
    logic [31:0] count_before;
    logic [31:0] count;
    int entry;
    int batches;
    reg_write_word(REG_MIN_COUNT, 32'd1);
    reg_write_word(REG_SWEEPS, 32'd1);
    reg_read_word(REG_CELL_COUNT, start_count);
    reg_write_word(REG_CTRL, CTRL_ENABLE | CTRL_MANIFOLD_VALID);
    beyond_reads = 0;
    beyond_wrong = 0;
    for (int load = 0; load < loads_wanted; load++) begin
      entry = 36 + (11 * load + 3) % 28;
      for (int index = 0; index < 4; index++) push_snapshot(1'b0, 7'(loaded_cell), random_raw(400), 0);
      reg_write_word(REG_COV_SELECT, 32'(selected_cell) | (32'(entry) << 8));
      reg_read_word(REG_CELL_COUNT, count_before);

      // reads until a load is seen, then a few more for its readout frame
      batches = 0;
      do begin
        read_beyond_table(selected_cell, entry, 16);
        reg_read_word(REG_CELL_COUNT, count);
        batches++;
      end while (count == count_before && batches < 200);
      if (count == count_before) fail($sformatf("no cell loaded while cell %0d held snapshots", loaded_cell));
      read_beyond_table(selected_cell, entry, 4);
      reg_expect(REG_COV_Q, 32'h0, $sformatf("COV_Q after COV_I reads of cell %0d entry %0d during a load", selected_cell, entry));
    end
    reg_read_word(REG_CELL_COUNT, count);
    note($sformatf("%0d COV_I reads of entries above 35 during %0d loads, %0d not 0", beyond_reads, count - start_count,
                   beyond_wrong));
    reg_write_word(REG_CTRL, CTRL_MANIFOLD_VALID);
    wait_engine_idle();
  endtask

  // CTRL.cal_hold: fields, the model's steps, CTRL writes around a pilot's start,
  // CAL_COEF writes across a held pilot's update slots
  task automatic test_calhold();
    start_block();
    check_ctrl_fields();
    reg_write_word(REG_CTRL, 32'h0);
    open_case("calhold");
    for (int index = 0; index < 4; index++) run_calhold_step(index);

    reg_write_word(REG_CAL_REFERENCE, 32'h0B50_05DC);
    reg_write_word(REG_CAL_SHIFT, 32'd8);
    sweep_hold_write(1'b1);
    sweep_hold_write(1'b0);
    sweep_coefficient_write();
    sweep_coefficient_write_unheld();
    reg_write_word(REG_CTRL, 32'h0);
    check_coefficients("end of run");
    reg_expect(REG_SNAP_COUNT, model_snap_count, "SNAP_COUNT");
  endtask

  // Each write changes one bit of CTRL and is read back, first with the reserved
  // bits written as 0 and then as 1. cal_hold toggles under each value of enable
  // and manifold_valid, and those two toggle with cal_hold at 0 and at 1.
  task automatic check_ctrl_fields();
    int values[19] = '{0, 4, 0, 1, 5, 1, 3, 7, 3, 2, 6, 2, 0, 4, 5, 7, 6, 4, 0};
    logic [31:0] value;
    reg_expect(REG_CTRL, 32'h0, "CTRL after power-up");
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 1; index < 19; index++) begin
        value = 32'(values[index]);
        reg_write_word(REG_CTRL, pass == 1 ? value | 32'hFFFF_FFF8 : value);
        reg_expect(REG_CTRL, value, $sformatf("CTRL after 0x%0h then 0x%0h%s", values[index - 1], values[index],
                                              pass == 1 ? " with the reserved bits set" : ""));
      end
    end
  endtask

  // A step of the model's case: cal_hold as the step says (set and then a core
  // reset for flag 2), the step's registers and snapshots, its windows, and the
  // coefficients against the bench's copy and the model's.
  task automatic run_calhold_step(int index);
    step_t step;
    logic [31:0] data;
    read_step(step);
    if (step.flags[2]) begin
      reg_write_word(REG_CTRL, CTRL_CAL_HOLD);
      reg_expect(REG_CTRL, CTRL_CAL_HOLD, $sformatf("step %0d: CTRL before the core reset", index));
      #(core_period * 0.37);
      core_reset_pulse(4.0 * core_period);
      wait_core_ready();
      reg_expect(REG_CTRL, 32'h0, $sformatf("step %0d: CTRL after a core reset while held", index));
    end else begin
      reg_write_word(REG_CTRL, step.flags[1] ? CTRL_CAL_HOLD : 32'h0);
      reg_expect(REG_CTRL, step.flags[1] ? CTRL_CAL_HOLD : 32'h0, $sformatf("step %0d: CTRL", index));
    end
    apply_step_registers(step);
    queue_step_snapshots(step);
    drain_snapshots();
    check_step_windows(step);
    if (step.coefficients_after_count != ANTENNAS) fail($sformatf("case file: step %0d has no coefficients", index));
    for (int k = 0; k < ANTENNAS && k < step.coefficients_after_count; k++)
      if (model_coefs[32*k +: 32] !== case_words[step.coefficients_after_offset + k][31:0])
        fail($sformatf("step %0d: bench and model disagree on CAL_COEF %0d (0x%08h, 0x%08h)", index, k,
                       model_coefs[32*k +: 32], case_words[step.coefficients_after_offset + k][31:0]));
    check_coefficients($sformatf("cal_hold step %0d", index));
  endtask

  // frame phase of a time, from the last take that snap_ready showed
  function automatic real frame_phase(real when);
    real frame_ns;
    real offset;
    frame_ns = real'(frame_cycles) * core_period;
    offset = when - last_take_time;
    return offset - frame_ns * $floor(offset / frame_ns);
  endfunction

  function automatic bit phase_near(real phase, real target);
    real frame_ns;
    real distance;
    frame_ns = real'(frame_cycles) * core_period;
    distance = phase - target;
    distance = distance - frame_ns * $floor(distance / frame_ns);
    return distance <= 0.8 || distance >= frame_ns - 0.8;
  endfunction

  // Waits for a falling edge of reg_clk such that the one lookahead cycles later
  // falls at the given phase of the frame. Returns that later edge's time.
  task automatic wait_request_phase(int lookahead, real target, output real request_time);
    int waited;
    waited = 0;
    if (last_take_time < 0.0) fail("no snapshot taken since the last reset, so the frame is unknown");
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!phase_near(frame_phase($realtime + real'(lookahead) * reg_period), target) && waited < 5000);
    if (waited >= 5000) fail($sformatf("no register clock edge at frame phase %0.3f ns", target));
    request_time = $realtime + real'(lookahead) * reg_period;
  endtask

  // Offers a pilot so that it is transferred at about the given time, at a core
  // edge, unless the input register is busy then.
  task automatic offer_pilot_at(real when, logic [159:0] raw);
    if (when - 3.0 * core_period > $realtime) #(when - 3.0 * core_period - $realtime);
    @(posedge core_clk);
    #(core_period * 0.25);
    push_snapshot(1'b1, 7'd0, raw, 0);
  endtask

  // raw samples of a pilot that moves every coefficient while the loop runs
  function automatic logic [159:0] moving_pilot();
    logic [159:0] raw;
    coefficients_t updated;
    bit moves;
    int tries;
    tries = 0;
    do begin
      raw = random_raw(400);
      updated = pilot_update(model_coefs, raw, model_reference, model_shift);
      moves = 1'b1;
      for (int k = 0; k < ANTENNAS; k++)
        if (updated[32*k +: 32] == model_coefs[32*k +: 32]) moves = 1'b0;
      tries++;
    end while (!moves && tries < 100);
    if (!moves) fail("no pilot found that moves every coefficient");
    return raw;
  endfunction

  // A register write whose reg_req rises so that the port samples it half a core
  // cycle after cycle offset of a pilot's frame, with the pilot transferred in the
  // middle of the frame before, so that it is taken at that frame's start. Cycles
  // count from the take as snap_ready shows it, one cycle after the take itself.
  real around_request_time;
  real around_take_time;
  real around_ack_time;

  task automatic write_around_pilot(logic [11:0] address, logic [31:0] value, logic [159:0] raw, int offset,
                                    int largest_offset);
    logic [31:0] rdata;
    real frame_ns;
    real target;
    int lookahead;
    frame_ns = real'(frame_cycles) * core_period;
    lookahead = int'($ceil(real'(largest_offset + frame_cycles / 2 + 6) * core_period / reg_period)) + 2;
    target = real'(offset - 1) * core_period + 0.5 * core_period - 0.5 * reg_period;
    target = target - frame_ns * $floor(target / frame_ns);
    wait_request_phase(lookahead, target, around_request_time);
    around_take_time = around_request_time + 0.5 * reg_period - 0.5 * core_period - real'(offset - 1) * core_period;
    fork
      begin
        repeat (lookahead) @(negedge reg_clk);
        reg_access(1'b1, address, value, rdata, 1000, 1'b1);
        around_ack_time = reg_ack_rise_time;
        model_register_write(address, value);
      end
      offer_pilot_at(around_take_time - real'(frame_cycles / 2 + 1) * core_period, raw);
    join
    wait_core(3 * frame_cycles + 8);
    if (last_take_time < around_take_time - 0.5 * core_period || last_take_time > around_take_time + 0.5 * core_period)
      fail($sformatf("pilot taken at %0.3f ns, expected at the frame start seen at %0.3f ns", last_take_time,
                     around_take_time));
  endtask

  // A CTRL write that changes only cal_hold lands in each core cycle around a
  // pilot's take, one cycle earlier at each step: from the cycles after the take,
  // with the pilot transferred more than a frame before reg_req rises, to the
  // cycles long before it, with the pilot transferred after reg_ack. The first
  // pilots must follow the old value, the last the new, and each pilot updates all
  // eight coefficients or none. Along the sweep the outcome changes once.
  task automatic sweep_hold_write(bit new_hold);
    logic [31:0] data;
    real accept_time;
    int offset;
    int outcome;
    int last_outcome;
    int changes;
    int late_steps;
    int counts[2];
    int updated;
    int held;
    int change_offset;
    int first_open;
    int last_open;
    bit must_old;
    bit must_new;
    bit old_updates;
    string name;
    name = $sformatf("cal_hold %0d to %0d", !new_hold, new_hold);
    old_updates = new_hold;
    counts = '{0, 0};
    changes = 0;
    change_offset = 0;
    first_open = 0;
    last_open = 0;
    last_outcome = -1;
    late_steps = 0;
    offset = frame_cycles / 2 + 6;
    while (late_steps < 4 && offset > -400) begin
      reg_write_word(REG_CTRL, new_hold ? 32'h0 : CTRL_CAL_HOLD);
      for (int k = 0; k < ANTENNAS; k++)
        reg_write_word(REG_CAL_COEF + 12'(k), {16'(9000 + 1500 * k - 7 * offset), 16'(-2000 + 700 * k + 13 * offset)});
      pilot_open = 1'b1;
      pilot_open_taken = 1'b0;
      write_around_pilot(REG_CTRL, new_hold ? CTRL_CAL_HOLD : 32'h0, moving_pilot(), offset, frame_cycles / 2 + 6);
      pilot_open = 1'b0;
      accept_time = last_accept_time;
      if (!pilot_open_taken) fail($sformatf("%s: the pilot was not transferred", name));

      updated = 0;
      held = 0;
      for (int k = 0; k < ANTENNAS; k++) begin
        reg_read_word(REG_CAL_COEF + 12'(k), data);
        if (data === open_updated[32*k +: 32]) updated++;
        else if (data === open_held[32*k +: 32]) held++;
        else fail($sformatf("%s in cycle %0d of the pilot's frame: CAL_COEF %0d read 0x%08h, expected 0x%08h updated or 0x%08h held",
                            name, offset, k, data, open_updated[32*k +: 32], open_held[32*k +: 32]));
      end
      must_new = accept_time > around_ack_time;
      must_old = accept_time <= around_request_time - real'(frame_cycles) * core_period + 0.001;
      if (!must_new && !must_old) begin
        if (first_open == 0 && last_open == 0) last_open = offset;
        first_open = offset;
      end
      if (updated != ANTENNAS && held != ANTENNAS) begin
        fail($sformatf("%s in cycle %0d of the pilot's frame: %0d coefficients updated and %0d held",
                       name, offset, updated, held));
      end else begin
        outcome = (updated == ANTENNAS) == old_updates ? 0 : 1;
        counts[outcome]++;
        if (must_new && outcome == 0)
          fail($sformatf("%s: a pilot transferred %0.1f core cycles after reg_ack followed the old value",
                         name, (accept_time - around_ack_time) / core_period));
        if (must_old && outcome == 1)
          fail($sformatf("%s: a pilot transferred %0.1f core cycles before reg_req followed the new value",
                         name, (around_request_time - accept_time) / core_period));
        if (last_outcome >= 0 && outcome != last_outcome) begin
          changes++;
          change_offset = offset;
        end
        last_outcome = outcome;
      end
      model_coefs = updated == ANTENNAS ? open_updated : open_held;
      if (must_new) late_steps++;
      offset--;
    end
    note($sformatf("%s: %0d requests followed the old value and %0d the new, free from cycle %0d to %0d, first new at %0d",
                   name, counts[0], counts[1], last_open, first_open, change_offset));
    if (changes != 1) fail($sformatf("%s: the outcome changed %0d times along the sweep", name, changes));
  endtask

  // CAL_COEF k written while cal_hold is set, the write landing in each core cycle
  // from before a held pilot's take to past its update slot of c_k (cycle 12 + k of
  // its frame, 8 + k div 2 at three lanes). The write must load, and no other
  // coefficient may change.
  task automatic sweep_coefficient_write();
    logic [31:0] data;
    logic [31:0] value;
    int slot;
    int steps;
    reg_write_word(REG_CTRL, CTRL_CAL_HOLD);
    steps = 0;
    for (int k = 0; k < ANTENNAS; k++) begin
      slot = lanes == 3 ? 8 + k / 2 : 12 + k;
      for (int offset = -4; offset <= slot + 6; offset++) begin
        value = {16'(-20000 + 3001 * k + 97 * offset), 16'(25000 - 2003 * k - 89 * offset)};
        write_around_pilot(REG_CAL_COEF + 12'(k), value, random_raw(400), offset, slot + 6);
        for (int other = 0; other < ANTENNAS; other++) begin
          reg_read_word(REG_CAL_COEF + 12'(other), data);
          if (data !== model_coefs[32*other +: 32])
            fail($sformatf("CAL_COEF %0d written in cycle %0d of a held pilot's frame: CAL_COEF %0d read 0x%08h, expected 0x%08h",
                           k, offset, other, data, model_coefs[32*other +: 32]));
        end
        steps++;
      end
    end
    note($sformatf("%0d CAL_COEF writes across the update slots of held pilots", steps));
  endtask

  // raw samples of a pilot for a write of c_k: the update of the old c_k does not
  // clip, and the host value, its own update and the host value plus the old
  // correction all differ
  function automatic logic [159:0] pilot_against_write(int k, logic [31:0] value);
    logic [159:0] raw;
    coefficients_t with_host;
    coefficients_t updated;
    coefficients_t host_updated;
    logic [31:0] old_coef;
    logic [31:0] new_coef;
    logic [31:0] host_update;
    logic [31:0] stale;
    bit distinct;
    int tries;
    with_host = model_coefs;
    with_host[32*k +: 32] = value;
    old_coef = model_coefs[32*k +: 32];
    tries = 0;
    do begin
      raw = random_raw(500);
      updated = pilot_update(model_coefs, raw, model_reference, model_shift);
      new_coef = updated[32*k +: 32];
      host_updated = pilot_update(with_host, raw, model_reference, model_shift);
      host_update = host_updated[32*k +: 32];
      stale = shifted_update(value, old_coef, new_coef);
      distinct = new_coef != old_coef && host_update != value && stale != value && stale != host_update &&
                 new_coef[15:0] != 16'h7FFF && new_coef[15:0] != 16'h8000 &&
                 new_coef[31:16] != 16'h7FFF && new_coef[31:16] != 16'h8000;
      for (int other = 0; other < ANTENNAS; other++)
        if (updated[32*other +: 32] == model_coefs[32*other +: 32]) distinct = 1'b0;
      tries++;
    end while (!distinct && tries < 200);
    if (!distinct) fail($sformatf("no pilot found that tells the outcomes of a CAL_COEF %0d write apart", k));
    return raw;
  endfunction

  // value plus the correction that took old_coef to new_coef, clipped as an update
  function automatic logic [31:0] shifted_update(logic [31:0] value, logic [31:0] old_coef, logic [31:0] new_coef);
    longint part_i;
    longint part_q;
    part_i = longint'($signed(value[15:0])) + longint'($signed(new_coef[15:0])) - longint'($signed(old_coef[15:0]));
    part_q = longint'($signed(value[31:16])) + longint'($signed(new_coef[31:16])) - longint'($signed(old_coef[31:16]));
    return {16'(clip(part_q, -32768, 32767)), 16'(clip(part_i, -32768, 32767))};
  endfunction

  // CAL_COEF k written while cal_hold is clear, the write landing in every second
  // core cycle from before a pilot's take to past its update of c_k, odd k one
  // cycle later, so that each pair of neighbours meets every cycle. The pilot is
  // in flight when reg_req rises, so c_k must read either the host value (the
  // pilot's update first) or the pilot's update of the host value (the write
  // first, before the pilot's calibration read). Every other coefficient takes
  // the pilot's update.
  // One CAL_COEF k write landing in cycle offset of a pilot's frame, with cal_hold
  // clear. outcome is 0 for the host value, 1 for the pilot's update of the host
  // value and -1 for anything else, which fails.
  task automatic coefficient_write_step(int k, int offset, output int outcome);
    coefficients_t old_coefs;
    coefficients_t updated;
    coefficients_t with_host;
    coefficients_t host_updated;
    logic [159:0] raw;
    logic [31:0] value;
    logic [31:0] host_update;
    logic [31:0] stale;
    logic [31:0] data;
    int slot;
    slot = lanes == 3 ? 8 + k / 2 : 12 + k;
    for (int other = 0; other < ANTENNAS; other++)
      reg_write_word(REG_CAL_COEF + 12'(other), {16'(-6000 + 1100 * other + 37 * offset), 16'(9000 - 900 * other + 53 * offset)});
    value = {16'(7000 - 1900 * k - 61 * offset), 16'(-11000 + 2300 * k + 71 * offset)};
    raw = pilot_against_write(k, value);
    old_coefs = model_coefs;
    updated = pilot_update(old_coefs, raw, model_reference, model_shift);
    with_host = old_coefs;
    with_host[32*k +: 32] = value;
    host_updated = pilot_update(with_host, raw, model_reference, model_shift);
    host_update = host_updated[32*k +: 32];
    stale = shifted_update(value, old_coefs[32*k +: 32], updated[32*k +: 32]);
    write_around_pilot(REG_CAL_COEF + 12'(k), value, raw, offset, slot + 3);
    if (last_accept_time >= around_request_time) fail($sformatf("CAL_COEF %0d write in cycle %0d: the pilot was not in flight", k, offset));
    model_coefs = updated;
    outcome = -1;
    for (int other = 0; other < ANTENNAS; other++) begin
      reg_read_word(REG_CAL_COEF + 12'(other), data);
      if (other != k) begin
        if (data !== updated[32*other +: 32])
          fail($sformatf("CAL_COEF %0d written in cycle %0d of a pilot's frame: CAL_COEF %0d read 0x%08h, expected the pilot's update 0x%08h",
                         k, offset, other, data, updated[32*other +: 32]));
      end else if (data === value) begin
        outcome = 0;
        model_coefs[32*k +: 32] = value;
      end else if (data === host_update) begin
        outcome = 1;
        model_coefs[32*k +: 32] = host_update;
      end else begin
        fail($sformatf("CAL_COEF %0d written as 0x%08h in cycle %0d of a pilot's frame (old 0x%08h) read 0x%08h, expected the host value or its update 0x%08h%s",
                       k, value, offset, old_coefs[32*k +: 32], data, host_update,
                       data === stale ? ", not the host value plus the old value's correction" :
                       data === updated[32*k +: 32] ? ", not the old value's update" : ""));
        model_coefs[32*k +: 32] = data;
      end
    end
  endtask

  // CAL_COEF k written against a pilot in flight with cal_hold clear, first in every
  // second cycle from before the take to past the update slot, then in every cycle
  // that the first pass left open around the change of outcome. A pilot calibrates
  // with the host value exactly when the write lands before its read of c_k, in
  // cycle 1 + k, so along each sweep the update of the host value must change once
  // to the host value, and at one cycle later for each antenna.
  task automatic sweep_coefficient_write_unheld();
    int outcome;
    int counts[2];
    int last_update[ANTENNAS];
    int first_host[ANTENNAS];
    int results[ANTENNAS][int];
    int row[int];
    int change_low;
    int change_high;
    int slot;
    reg_write_word(REG_CTRL, 32'h0);
    reg_write_word(REG_CAL_SHIFT, 32'd5);
    reg_write_word(REG_CAL_REFERENCE, $urandom());
    counts = '{0, 0};
    for (int k = 0; k < ANTENNAS; k++) begin
      slot = lanes == 3 ? 8 + k / 2 : 12 + k;
      for (int offset = -3 + k % 2; offset <= slot + 3; offset += 2) begin
        coefficient_write_step(k, offset, outcome);
        results[k][offset] = outcome;
      end
    end

    // change of outcome, as offset - k, bounded by the first pass
    change_low = -1000;
    change_high = 1000;
    for (int k = 0; k < ANTENNAS; k++) begin
      row = results[k];
      foreach (row[offset]) begin
        if (row[offset] == 1 && offset - k + 1 > change_low) change_low = offset - k + 1;
        if (row[offset] == 0 && offset - k < change_high) change_high = offset - k;
      end
    end
    if (change_low > change_high) begin
      fail($sformatf("CAL_COEF writes against pilots in flight: the update of the host value comes as late as cycle %0d + k and the host value as early as cycle %0d + k",
                     change_low - 1, change_high));
    end else begin
      for (int k = 0; k < ANTENNAS; k++) begin
        for (int offset = change_low + k - 1; offset <= change_high + k; offset++) begin
          if (!results[k].exists(offset)) begin
            coefficient_write_step(k, offset, outcome);
            results[k][offset] = outcome;
          end
        end
      end
    end

    for (int k = 0; k < ANTENNAS; k++) begin
      last_update[k] = -1000;
      first_host[k] = 1000;
      row = results[k];
      foreach (row[offset]) begin
        if (row[offset] >= 0) counts[row[offset]]++;
        if (row[offset] == 1 && offset > last_update[k]) last_update[k] = offset;
        if (row[offset] == 0 && offset < first_host[k]) first_host[k] = offset;
      end
      if (last_update[k] > first_host[k])
        fail($sformatf("CAL_COEF %0d written against a pilot in flight: the host value in cycle %0d and its update in the later cycle %0d",
                       k, first_host[k], last_update[k]));
      if (first_host[k] - k != first_host[0] || last_update[k] != first_host[k] - 1)
        fail($sformatf("CAL_COEF %0d written against a pilot in flight: the outcome changes between cycles %0d and %0d, expected between %0d and %0d, one cycle after antenna %0d's",
                       k, last_update[k], first_host[k], first_host[0] + k - 1, first_host[0] + k, k - 1));
    end
    note($sformatf("CAL_COEF writes against pilots in flight: %0d kept the host value and %0d took its update, changing at cycle %0d + k",
                   counts[0], counts[1], first_host[0]));
  endtask

  // watchdog and end of run
  real watchdog_ns = 6.0e6;

  task automatic finish_run();
    if ($isunknown(rpt_valid)) fail("rpt_valid unknown at the end");
    note($sformatf("%0d write answers checked", write_answers_checked));
    if (write_answers_checked == 0) fail("no write answer was checked");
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
      "calhold": test_calhold();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
