// MUSIC search over the 512 manifold vectors of the two manifold banks.
// The subspace of one cell is copied into the search registers, and every eight
// cycles one bearing is read from both banks and projected onto the signal vectors,
// one antenna a cycle on three complex multiply-accumulates, with the vectors
// rounded to 12 bits. The projection and norm go to the peak finder. After the scan each reported bearing is read again
// to form its power and fit, and its report word is sent.
module aoa_music (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // subspace from the Jacobi engine
  input  logic          subspace_valid,
  output logic          subspace_ready,
  input  logic [6:0]    subspace_cell,
  input  logic [1:0]    subspace_sources,
  input  logic [3:0]    subspace_sweeps,
  input  logic [767:0]  subspace_vectors,
  input  logic [71:0]   subspace_values,
  input  logic [23:0]   subspace_count,
  input  logic signed [6:0] subspace_scale,
  input  logic [15:0]   subspace_cycles,

  // manifold writes from the register core
  input  logic          manifold_write_req,
  input  logic [9:0]    manifold_write_addr,
  input  logic [63:0]   manifold_write_data,
  output logic          manifold_write_done,

  // reports
  output logic          report_valid,
  input  logic          report_ready,
  output logic [63:0]   report_word,

  // status
  output logic          busy,
  output logic          cell_finished,
  output logic [6:0]    finished_cell,
  output logic [1:0]    finished_sources,
  output logic [3:0]    finished_sweeps,
  output logic [31:0]   finished_cycles
);

  localparam logic [9:0] LAST_READ = 10'd514;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SETTLE,
    REREAD,
    POWER,
    SEND,
    FINISH
  } state_t;

  state_t state;

  // search registers
  logic         take;
  logic         bank_write_any;
  logic         subspace_clk;
  logic [6:0]   cell_index;
  logic [1:0]   sources;
  logic [3:0]   sweeps;
  logic [623:0] vectors;
  logic [71:0]  values;
  logic [23:0]  count;
  logic signed [6:0] scale;

  // A scan's first read is decided as the subspace is taken, so the take waits
  // out a manifold write in the banks.
  assign subspace_ready = (state == IDLE) & ~bank_write_any;
  assign take           = subspace_valid & subspace_ready;
  assign busy           = (state != IDLE);

  aoa_clock_gate u_subspace_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (subspace_clk)
  );

  always_ff @(posedge subspace_clk) begin
    cell_index           <= subspace_cell;
    sources              <= subspace_sources;
    sweeps               <= subspace_sweeps;
    for (int c = 0; c < 48; c++) begin
      vectors[c * 13 +: 13] <= subspace_vectors[c * 16 + 3 +: 13];
    end
    values               <= subspace_values;
    count                <= subspace_count;
    scale                <= subspace_scale;
  end

  // read schedule
  logic [2:0]  phase;
  logic [9:0]  read_position;
  logic        scan_read_next;
  logic        reread_next;
  logic        read_next;
  logic        bank_busy;
  logic [1:0]  rank;
  logic [1:0]  reports;
  logic        scan_done;
  logic        power_done;
  logic        last_rank;
  logic        accepted;
  logic [31:0] cell_cycles;
  logic [2:0]  peak_valid;
  logic [8:0]  peak_bearing [3];
  logic [8:0]  rank_bearing;

  // Reads are decided a cycle ahead into the bank registers. A scan read is
  // decided in the cycle before phase 0, so it reaches the banks at phase 0. A
  // second reading waits in REREAD until the banks are free.
  assign scan_read_next = (take & (subspace_sources != 2'd0)) |
                          ((state == SCAN) & (phase == 3'd7) & (read_position <= LAST_READ) & ~scan_done);
  assign reread_next    = (state == REREAD) & ~bank_busy;
  assign read_next      = scan_read_next | reread_next;
  assign accepted       = report_valid & report_ready;
  assign last_rank      = (rank + 2'd1 == reports);

  // rank never passes 2, and its fourth code reads the last peak
  always_comb begin
    case (rank)
      2'd0:    rank_bearing = peak_bearing[0];
      2'd1:    rank_bearing = peak_bearing[1];
      default: rank_bearing = peak_bearing[2];
    endcase
  end

  always_comb begin
    reports = 2'd0;
    if (peak_valid[2]) begin
      reports = 2'd3;
    end else if (peak_valid[1]) begin
      reports = 2'd2;
    end else if (peak_valid[0]) begin
      reports = 2'd1;
    end
    if (sources < reports) begin
      reports = sources;
    end
  end

  // search control gate
  logic        search_load;
  logic        search_clk;
  logic        capture;
  logic        select_run;
  logic        sum_run;
  logic        sum_done;
  logic        square_run;
  logic        square_valid;
  logic        position_done;

  assign search_load = (state != IDLE) | subspace_valid | cell_finished | capture | select_run |
                       sum_run | sum_done | square_run | square_valid | position_done |
                       manifold_write_req | manifold_write_done | ~rst_n;

  aoa_clock_gate u_search_gate (
    .clk       (clk),
    .enable    (search_load),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  // sequence
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      phase         <= 3'd0;
      read_position <= 10'd0;
      rank          <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          phase         <= 3'd0;
          read_position <= 10'd0;
          rank          <= 2'd0;
          if (take) begin
            state <= (subspace_sources == 2'd0) ? FINISH : SCAN;
          end
        end
        SCAN: begin
          phase <= phase + 3'd1;
          if (phase == 3'd0 && read_position <= LAST_READ) begin
            read_position <= read_position + 10'd1;
          end
          if (scan_done) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= (reports == 2'd0) ? IDLE : REREAD;
        end
        REREAD: begin
          if (reread_next) begin
            state <= POWER;
          end
        end
        POWER: begin
          if (power_done) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (accepted) begin
            rank  <= rank + 2'd1;
            state <= last_rank ? IDLE : REREAD;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // manifold banks
  // Every bank pin comes from a register, loaded a cycle ahead. A 512x64 access
  // at the slow corner is longer than a cycle, so a bank must stay idle for a
  // cycle after each access. Reads and writes are therefore only decided while
  // the banks are idle, and a write is never decided at phase 6 of a scan
  // window, where its access would block the read of phase 0.
  logic        write_next;
  logic        write_bank_b;
  logic        bank_a_enable;
  logic        bank_b_enable;
  logic        bank_a_write;
  logic        bank_b_write;
  logic        bank_a_read;
  logic        bank_b_read;
  logic        bank_read;
  logic [8:0]  bank_address;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;

  assign bank_busy      = bank_a_enable | bank_b_enable;
  assign bank_write_any = bank_a_write | bank_b_write;
  assign write_next     = manifold_write_req & ~manifold_write_done & ~bank_busy & ~read_next &
                          ~((state == SCAN) & (phase == 3'd6));
  assign write_bank_b   = manifold_write_addr[9];

  // every read enables both banks
  assign bank_read = bank_a_enable & ~bank_a_write;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_enable       <= 1'b0;
      bank_b_enable       <= 1'b0;
      bank_a_write        <= 1'b0;
      bank_b_write        <= 1'b0;
      bank_a_read         <= 1'b0;
      bank_b_read         <= 1'b0;
      bank_address        <= 9'd0;
      manifold_write_done <= 1'b0;
    end else begin
      bank_a_enable       <= read_next | (write_next & ~write_bank_b);
      bank_b_enable       <= read_next | (write_next & write_bank_b);
      bank_a_write        <= write_next & ~write_bank_b;
      bank_b_write        <= write_next & write_bank_b;
      bank_a_read         <= read_next & ~(write_next & ~write_bank_b);
      bank_b_read         <= read_next & ~(write_next & write_bank_b);
      manifold_write_done <= write_next;
      if (write_next) begin
        bank_address <= manifold_write_addr[8:0];
      end else if (reread_next) begin
        bank_address <= rank_bearing;
      end else if (scan_read_next) begin
        bank_address <= (state == SCAN) ? read_position[8:0] : 9'd0;
      end
    end
  end

  // no bank access in the cycle after another
  bank_a_rests: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_a_enable && (read_next || (write_next && !write_bank_b))))
  else $error("manifold bank A accessed in two cycles in a row");

  bank_b_rests: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_b_enable && (read_next || (write_next && write_bank_b))))
  else $error("manifold bank B accessed in two cycles in a row");

  aoa_sram_512x64 #(
    .CHECK_GAP (1'b1)
  ) u_manifold_a (
    .clk    (clk),
    .enable (bank_a_enable),
    .write  (bank_a_write),
    .read   (bank_a_read),
    .addr   (bank_address),
    .wdata  (manifold_write_data),
    .rdata  (bank_a_rdata)
  );

  aoa_sram_512x64 #(
    .CHECK_GAP (1'b1)
  ) u_manifold_b (
    .clk    (clk),
    .enable (bank_b_enable),
    .write  (bank_b_write),
    .read   (bank_b_read),
    .addr   (bank_address),
    .wdata  (manifold_write_data),
    .rdata  (bank_b_rdata)
  );

  // read capture
  logic         capture_clk;
  logic [63:0]  word_a;
  logic [63:0]  word_b;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= bank_read;
    end
  end

  aoa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_a <= bank_a_rdata;
    word_b <= bank_b_rdata;
  end

  // antenna select
  // The antenna is also kept one-hot, a cycle ahead, so that the wide selects
  // of the manifold sample and of the vector components see a register.
  logic [2:0]  antenna;
  logic [7:0]  antenna_select;
  logic        select_clk;
  logic [15:0] manifold_sample;
  logic [12:0] stored_component [6];
  logic [3:0]  ai_negative;
  logic [3:0]  ai_one;
  logic [3:0]  ai_two;
  logic [3:0]  aq_negative;
  logic [3:0]  aq_one;
  logic [3:0]  aq_two;
  logic signed [11:0] select_vi [3];
  logic signed [11:0] select_vq [3];

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_run     <= 1'b0;
      antenna        <= 3'd0;
      antenna_select <= 8'd0;
    end else if (capture) begin
      select_run     <= 1'b1;
      antenna        <= 3'd0;
      antenna_select <= 8'd1;
    end else if (select_run) begin
      antenna        <= antenna + 3'd1;
      antenna_select <= {antenna_select[6:0], 1'b0};
      if (antenna == 3'd7) begin
        select_run <= 1'b0;
      end
    end
  end

  always_comb begin
    manifold_sample = 16'd0;
    for (int k = 0; k < 8; k++) begin
      if (antenna_select[k]) begin
        manifold_sample = manifold_sample | ((k < 4) ? word_a[16 * (k % 4) +: 16] : word_b[16 * (k % 4) +: 16]);
      end
    end
    for (int c = 0; c < 6; c++) begin
      stored_component[c] = 13'd0;
      for (int k = 0; k < 8; k++) begin
        if (antenna_select[k]) begin
          stored_component[c] = stored_component[c] | vectors[(((c / 2) * 8 + k) * 2 + (c % 2)) * 13 +: 13];
        end
      end
    end
  end

  aoa_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_run),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // The copy keeps bits 15 to 3 of each component, and rounding that half up by
  // one more bit gives the component rounded half up to Q1.10, as from all 16 bits.
  function automatic logic signed [11:0] round_vector(input logic signed [12:0] stored);
    logic signed [12:0] incremented;
    if (stored == 13'sd4095) begin
      return 12'sd2047;
    end
    incremented = stored + 13'sd1;
    return 12'(incremented >>> 1);
  endfunction

  // Radix-4 digit j of an 8-bit value, from bits 2j + 1, 2j and 2j - 1. The
  // digit is -2 to 2 and is held as its sign (bit 2j + 1) and whether its size
  // is one or two, which are the selects of the partial products.
  function automatic logic [11:0] recode(input logic [7:0] value);
    logic [8:0] extended;
    logic [3:0] negative;
    logic [3:0] one;
    logic [3:0] two;
    extended = {value, 1'b0};
    for (int j = 0; j < 4; j++) begin
      negative[j] = extended[2 * j + 2];
      one[j]      = extended[2 * j + 1] ^ extended[2 * j];
      two[j]      = (extended[2 * j + 2] & ~extended[2 * j + 1] & ~extended[2 * j]) |
                    (~extended[2 * j + 2] & extended[2 * j + 1] & extended[2 * j]);
    end
    return {negative, one, two};
  endfunction

  // Vectors beyond the source count are zeroed here rather than at the copy,
  // which masks 72 bits instead of 624.
  always_ff @(posedge select_clk) begin
    {ai_negative, ai_one, ai_two} <= recode(manifold_sample[7:0]);
    {aq_negative, aq_one, aq_two} <= recode(manifold_sample[15:8]);
    for (int v = 0; v < 3; v++) begin
      select_vi[v] <= (2'(v) < sources) ? round_vector(stored_component[2 * v]) : 12'sd0;
      select_vq[v] <= (2'(v) < sources) ? round_vector(stored_component[2 * v + 1]) : 12'sd0;
    end
  end

  // multiply-accumulate
  logic [2:0]  sum_antenna;
  logic        sum_first;
  logic        sum_clk;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [23:0] projection_re [3];
  logic signed [23:0] projection_im [3];
  logic [18:0] norm_sum;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_run     <= 1'b0;
      sum_antenna <= 3'd0;
      sum_first   <= 1'b1;
      sum_done    <= 1'b0;
    end else begin
      sum_run     <= select_run;
      sum_antenna <= antenna;
      sum_first   <= antenna == 3'd0;
      sum_done    <= sum_run & (sum_antenna == 3'd7);
    end
  end

  aoa_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_run),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // the manifold sample back from its digits, for the norm
  for (genvar j = 0; j < 4; j++) begin : g_sample
    assign sample_i[2 * j + 1] = ai_negative[j];
    assign sample_q[2 * j + 1] = aq_negative[j];
    if (j == 0) begin : g_low
      assign sample_i[0] = ai_one[0];
      assign sample_q[0] = aq_one[0];
    end else begin : g_high
      assign sample_i[2 * j] = ai_one[j] ^ ai_negative[j - 1];
      assign sample_q[2 * j] = aq_one[j] ^ aq_negative[j - 1];
    end
  end

  // Partial product of one digit and a vector component: the component or its
  // double, inverted for a negative digit. The one that completes the negation
  // is added separately, at the digit's weight.
  function automatic logic signed [23:0] partial(input logic negative, input logic one, input logic two,
                                                 input logic signed [11:0] component, input int weight);
    logic signed [12:0] size;
    size = one ? 13'(component) : two ? 13'(component) <<< 1 : 13'sd0;
    return 24'(negative ? ~size : size) <<< (2 * weight);
  endfunction

  function automatic logic [23:0] completion(input logic [3:0] negative);
    return {17'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
  endfunction

  // conj(a) * v for each signal vector, with the negated digits of aQ for the
  // imaginary part. The sums start from 2^7, which rounds them half up when the
  // low eight bits are dropped.
  always_ff @(posedge sum_clk) begin
    for (int v = 0; v < 3; v++) begin
      projection_re[v] <= (sum_first ? 24'sd128 : projection_re[v]) +
                          partial(ai_negative[0], ai_one[0], ai_two[0], select_vi[v], 0) +
                          partial(ai_negative[1], ai_one[1], ai_two[1], select_vi[v], 1) +
                          partial(ai_negative[2], ai_one[2], ai_two[2], select_vi[v], 2) +
                          partial(ai_negative[3], ai_one[3], ai_two[3], select_vi[v], 3) +
                          partial(aq_negative[0], aq_one[0], aq_two[0], select_vq[v], 0) +
                          partial(aq_negative[1], aq_one[1], aq_two[1], select_vq[v], 1) +
                          partial(aq_negative[2], aq_one[2], aq_two[2], select_vq[v], 2) +
                          partial(aq_negative[3], aq_one[3], aq_two[3], select_vq[v], 3) +
                          completion(ai_negative) + completion(aq_negative);
      projection_im[v] <= (sum_first ? 24'sd128 : projection_im[v]) +
                          partial(ai_negative[0], ai_one[0], ai_two[0], select_vq[v], 0) +
                          partial(ai_negative[1], ai_one[1], ai_two[1], select_vq[v], 1) +
                          partial(ai_negative[2], ai_one[2], ai_two[2], select_vq[v], 2) +
                          partial(ai_negative[3], ai_one[3], ai_two[3], select_vq[v], 3) +
                          partial(~aq_negative[0], aq_one[0], aq_two[0], select_vi[v], 0) +
                          partial(~aq_negative[1], aq_one[1], aq_two[1], select_vi[v], 1) +
                          partial(~aq_negative[2], aq_one[2], aq_two[2], select_vi[v], 2) +
                          partial(~aq_negative[3], aq_one[3], aq_two[3], select_vi[v], 3) +
                          completion(ai_negative) + completion(~aq_negative);
    end
    norm_sum <= (sum_first ? 19'd0 : norm_sum) +
                19'(16'(sample_i * sample_i)) + 19'(16'(sample_q * sample_q));
  end

  // rounding to 13 bits
  logic        rounded_clk;
  logic signed [12:0] rounded [6];
  logic [18:0] norm_held;
  logic [23:0] components [6];

  assign components[0] = projection_re[0];
  assign components[1] = projection_im[0];
  assign components[2] = projection_re[1];
  assign components[3] = projection_im[1];
  assign components[4] = projection_re[2];
  assign components[5] = projection_im[2];

  function automatic logic signed [12:0] round_component(input logic signed [15:0] shifted);
    if (shifted > 16'sd4095) begin
      return 13'sd4095;
    end else if (shifted < -16'sd4095) begin
      return -13'sd4095;
    end
    return shifted[12:0];
  endfunction

  aoa_clock_gate u_rounded_gate (
    .clk       (clk),
    .enable    (sum_done | square_run),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  // The components shift down one place a cycle while they are squared, so the
  // squarer always takes rounded[0] and needs no select.
  always_ff @(posedge rounded_clk) begin
    if (sum_done) begin
      for (int c = 0; c < 6; c++) begin
        rounded[c] <= round_component(components[c][23:8]);
      end
      norm_held <= norm_sum;
    end else begin
      for (int c = 0; c < 5; c++) begin
        rounded[c] <= rounded[c + 1];
      end
    end
  end

  // squares, one component a cycle
  logic [2:0]  square_index;
  logic        square_clk;
  logic [23:0] square;
  logic [2:0]  square_component;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_run       <= 1'b0;
      square_index     <= 3'd0;
      square_valid     <= 1'b0;
      square_component <= 3'd0;
    end else begin
      if (sum_done) begin
        square_run   <= 1'b1;
        square_index <= 3'd0;
      end else if (square_run) begin
        square_index <= square_index + 3'd1;
        if (square_index == 3'd5) begin
          square_run <= 1'b0;
        end
      end
      square_valid     <= square_run;
      square_component <= square_index;
    end
  end

  aoa_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_run),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= 24'(rounded[0] * rounded[0]);
  end

  // projection P, and s_v for the power
  logic        total_clk;
  logic [26:0] projection_total;
  logic [24:0] pair_total;
  logic        pair_clk [3];
  logic [24:0] vector_square [3];

  aoa_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (square_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (square_component == 3'd0) begin
      projection_total <= 27'(square);
    end else begin
      projection_total <= projection_total + 27'(square);
    end
    if (!square_component[0]) begin
      pair_total <= 25'(square);
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_vector_square
    aoa_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (square_valid & (square_component == 3'(2 * v + 1))),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[v])
    );

    logic [24:0] held;

    always_ff @(posedge pair_clk[v]) begin
      held <= pair_total + 25'(square);
    end

    assign vector_square[v] = held;
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_done <= 1'b0;
    end else begin
      position_done <= square_valid & (square_component == 3'd5);
    end
  end

  // peak finder
  aoa_music_peaks u_peaks (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (take),
    .position_done   (position_done & (state == SCAN)),
    .projection      (projection_total),
    .norm            (norm_held),
    .scan_done       (scan_done),
    .peak_valid      (peak_valid),
    .peak_bearing    (peak_bearing)
  );

  // power and fit
  logic [23:0] value_used [3];
  logic [7:0]  power_exponent;
  logic [15:0] power_mantissa;
  logic [15:0] fit;

  for (genvar v = 0; v < 3; v++) begin : g_value
    assign value_used[v] = (2'(v) < sources) ? values[v * 24 +: 24] : 24'd0;
  end

  aoa_music_power u_power (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (position_done & (state == POWER)),
    .norm       (norm_held),
    .projection (projection_total),
    .square     (vector_square),
    .value      (value_used),
    .count      (count),
    .scale      (scale),
    .done       (power_done),
    .exponent   (power_exponent),
    .mantissa   (power_mantissa),
    .fit        (fit)
  );

  // The word is offered straight from the registers that hold its fields, which
  // stay still until it is taken.
  assign report_word = {cell_index, rank_bearing, sources, rank, sweeps, power_exponent, power_mantissa, fit};

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (power_done) begin
      report_valid <= 1'b1;
    end else if (accepted) begin
      report_valid <= 1'b0;
    end
  end

  // cell result
  logic finish_now;

  assign finish_now = (state == FINISH) | ((state == SEND) & accepted & last_rank) |
                      ((state == SETTLE) & (reports == 2'd0));

  // The count starts from the decomposition cycles and one for the edge that
  // raises cell_finished.
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_cycles <= 32'd0;
    end else if (take) begin
      cell_cycles <= 32'(subspace_cycles) + 32'd1;
    end else if (busy) begin
      cell_cycles <= cell_cycles + 32'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_finished <= 1'b0;
    end else begin
      cell_finished <= finish_now;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_cell    <= 7'd0;
      finished_sources <= 2'd0;
      finished_sweeps  <= 4'd0;
      finished_cycles  <= 32'd0;
    end else begin
      if (finish_now) begin
        finished_cell    <= cell_index;
        finished_sources <= sources;
        finished_sweeps  <= sweeps;
        finished_cycles  <= cell_cycles;
      end
    end
  end

endmodule
