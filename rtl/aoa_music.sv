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
  logic         subspace_clk;
  logic [6:0]   cell_index;
  logic [1:0]   sources;
  logic [3:0]   sweeps;
  logic [623:0] vectors;
  logic [71:0]  values;
  logic [23:0]  count;
  logic signed [6:0] scale;

  assign subspace_ready = (state == IDLE);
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
  logic        scan_read;
  logic        reread;
  logic        read_now;
  logic [8:0]  read_bearing;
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

  assign scan_read    = (state == SCAN) & (phase == 3'd0) & (read_position <= LAST_READ);
  assign reread       = (state == REREAD);
  assign read_now     = scan_read | reread;
  assign read_bearing = reread ? rank_bearing : read_position[8:0];
  assign accepted     = report_valid & report_ready;
  assign last_rank    = (rank + 2'd1 == reports);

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
          if (scan_read) begin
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
          state <= POWER;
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
  logic        write_fire;
  logic        bank_a_enable;
  logic        bank_b_enable;
  logic        bank_a_write;
  logic        bank_b_write;
  logic [8:0]  bank_address;
  logic [63:0] bank_a_rdata;
  logic [63:0] bank_b_rdata;

  // A write waits for a cycle without a search read, and is never repeated while
  // its done pulse is out, since the request falls only after that pulse.
  assign write_fire    = manifold_write_req & ~manifold_write_done & ~read_now;
  assign bank_a_write  = write_fire & ~manifold_write_addr[9];
  assign bank_b_write  = write_fire & manifold_write_addr[9];
  assign bank_a_enable = read_now | bank_a_write;
  assign bank_b_enable = read_now | bank_b_write;
  assign bank_address  = read_now ? read_bearing : manifold_write_addr[8:0];

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      manifold_write_done <= 1'b0;
    end else begin
      manifold_write_done <= write_fire;
    end
  end

  aoa_sram_512x64 u_manifold_a (
    .clk    (clk),
    .enable (bank_a_enable),
    .write  (bank_a_write),
    .addr   (bank_address),
    .wdata  (manifold_write_data),
    .rdata  (bank_a_rdata)
  );

  aoa_sram_512x64 u_manifold_b (
    .clk    (clk),
    .enable (bank_b_enable),
    .write  (bank_b_write),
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
      capture <= read_now;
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
  logic [2:0]  antenna;
  logic        select_clk;
  logic [15:0] manifold_sample;
  logic signed [7:0]  select_ai;
  logic signed [7:0]  select_aq;
  logic signed [11:0] select_vi [3];
  logic signed [11:0] select_vq [3];

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_run <= 1'b0;
      antenna    <= 3'd0;
    end else if (capture) begin
      select_run <= 1'b1;
      antenna    <= 3'd0;
    end else if (select_run) begin
      antenna <= antenna + 3'd1;
      if (antenna == 3'd7) begin
        select_run <= 1'b0;
      end
    end
  end

  assign manifold_sample = antenna[2] ? word_b[16*antenna[1:0] +: 16] : word_a[16*antenna[1:0] +: 16];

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

  // Vectors beyond the source count are zeroed here rather than at the copy,
  // which masks 72 bits instead of 624.
  always_ff @(posedge select_clk) begin
    select_ai <= manifold_sample[7:0];
    select_aq <= manifold_sample[15:8];
    for (int v = 0; v < 3; v++) begin
      select_vi[v] <= (2'(v) < sources) ? round_vector(vectors[((v * 8 + int'(antenna)) * 2 + 0) * 13 +: 13]) : 12'sd0;
      select_vq[v] <= (2'(v) < sources) ? round_vector(vectors[((v * 8 + int'(antenna)) * 2 + 1) * 13 +: 13]) : 12'sd0;
    end
  end

  // multiply-accumulate
  logic [2:0]  sum_antenna;
  logic        sum_clk;
  logic signed [23:0] projection_re [3];
  logic signed [23:0] projection_im [3];
  logic [18:0] norm_sum;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_run     <= 1'b0;
      sum_antenna <= 3'd0;
      sum_done    <= 1'b0;
    end else begin
      sum_run     <= select_run;
      sum_antenna <= antenna;
      sum_done    <= sum_run & (sum_antenna == 3'd7);
    end
  end

  aoa_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_run),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // conj(a) * v for each signal vector. The sums start from 2^7, which rounds
  // them half up when the low eight bits are dropped.
  always_ff @(posedge sum_clk) begin
    for (int v = 0; v < 3; v++) begin
      projection_re[v] <= ((sum_antenna == 3'd0) ? 24'sd128 : projection_re[v]) +
                          24'(select_ai * select_vi[v]) + 24'(select_aq * select_vq[v]);
      projection_im[v] <= ((sum_antenna == 3'd0) ? 24'sd128 : projection_im[v]) +
                          24'(select_ai * select_vq[v]) - 24'(select_aq * select_vi[v]);
    end
    norm_sum <= ((sum_antenna == 3'd0) ? 19'd0 : norm_sum) +
                19'(16'(select_ai * select_ai)) + 19'(16'(select_aq * select_aq));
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
    .enable    (sum_done),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    for (int c = 0; c < 6; c++) begin
      rounded[c] <= round_component(components[c][23:8]);
    end
    norm_held <= norm_sum;
  end

  // squares, one component a cycle
  logic [2:0]  square_index;
  logic        square_clk;
  logic [23:0] square;
  logic [2:0]  square_component;
  logic signed [12:0] square_input;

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

  // square_index rests at 6 after a position, where the gate holds the square
  always_comb begin
    case (square_index)
      3'd0:    square_input = rounded[0];
      3'd1:    square_input = rounded[1];
      3'd2:    square_input = rounded[2];
      3'd3:    square_input = rounded[3];
      3'd4:    square_input = rounded[4];
      default: square_input = rounded[5];
    endcase
  end

  aoa_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_run),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= 24'(square_input * square_input);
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
