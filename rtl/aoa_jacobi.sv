// Jacobi engine: loads one cell's window, scales it by the trace, runs cyclic
// complex Jacobi sweeps and hands the signal subspace to the search.
// Every rotation follows the same 81-step timetable: three CORDIC runs give the
// phase and the angle, then one shared complex multiplier updates rows and columns
// p and q. The eigenvector columns of each rotation are updated in the SRAM during
// the next rotation's CORDIC runs. The matrix flops hold the output vectors while
// the subspace is offered, because the next cell is not loaded before it is taken.
module aoa_jacobi #(
  parameter int NUM_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic [3:0]                   max_sweeps,
  input  logic [31:0]                  off_threshold,
  input  logic [11:0]                  source_threshold,

  output logic                         load_req,
  output logic [6:0]                   load_cell,
  input  logic                         load_grant,
  input  logic                         load_taken,
  input  logic [23:0]                  load_count,
  input  logic [4:0]                   load_exp,
  input  logic [NUM_LANES-1:0]         return_valid,
  input  logic [NUM_LANES*6-1:0]       return_entry,
  input  logic [NUM_LANES*64-1:0]      return_data,

  output logic                         cell_loaded,
  output logic                         busy,

  output logic                         subspace_valid,
  input  logic                         subspace_ready,
  output logic [6:0]                   subspace_cell,
  output logic [1:0]                   subspace_sources,
  output logic [3:0]                   subspace_sweeps,
  output logic [767:0]                 subspace_vectors,
  output logic [71:0]                  subspace_values,
  output logic [23:0]                  subspace_count,
  output logic signed [6:0]            subspace_scale,
  output logic [15:0]                  subspace_cycles
);

  // constants
  localparam logic [15:0] GAIN_Q14 = 16'd26981;
  localparam logic [15:0] GAIN_INVERSE_Q14 = 16'd9949;
  localparam logic [20:0] GAIN_INVERSE_Q18 = 21'd159188;
  localparam logic [15:0] ONE_Q14 = 16'd16384;
  localparam logic [23:0] ONE_Q22 = 24'd4194304;
  localparam logic [23:0] MAT_MAX = 24'h7FFFFF;

  localparam logic [6:0] SCALE_LAST = 7'd38;
  localparam logic [6:0] ROTATION_LAST = 7'd80;
  localparam logic [6:0] TAIL_LAST = 7'd53;
  localparam logic [6:0] SORT_LAST = 7'd12;
  localparam logic [6:0] COPY_LAST = 7'd25;

  // multiplier slot kinds
  localparam logic [3:0] SLOT_GAIN = 4'd1;
  localparam logic [3:0] SLOT_RADIUS = 4'd2;
  localparam logic [3:0] SLOT_PHASE = 4'd3;
  localparam logic [3:0] SLOT_DIAGONAL = 4'd4;
  localparam logic [3:0] SLOT_FIRST = 4'd5;
  localparam logic [3:0] SLOT_SECOND_P = 4'd6;
  localparam logic [3:0] SLOT_SECOND_Q = 4'd7;
  localparam logic [3:0] SLOT_PIVOT_P = 4'd8;
  localparam logic [3:0] SLOT_PIVOT_Q = 4'd9;
  localparam logic [3:0] SLOT_THRESHOLD = 4'd10;

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    ARRIVE,
    SCALE,
    ROTATE,
    TAIL,
    SORT,
    COPY,
    OFFER
  } state_t;

  // entry number and conjugate flag of a_row,col in the upper triangle
  function automatic logic [5:0] entry_of(input logic [2:0] row, input logic [2:0] col);
    logic [2:0] low;
    logic [2:0] high;
    logic [5:0] base;
    low = (row <= col) ? row : col;
    high = (row <= col) ? col : row;
    case (low)
      3'd0:    base = 6'd0;
      3'd1:    base = 6'd8;
      3'd2:    base = 6'd15;
      3'd3:    base = 6'd21;
      3'd4:    base = 6'd26;
      3'd5:    base = 6'd30;
      3'd6:    base = 6'd33;
      default: base = 6'd35;
    endcase
    return base + 6'(high) - 6'(low);
  endfunction

  function automatic logic is_diagonal(input logic [5:0] entry);
    return entry == 6'd0 || entry == 6'd8 || entry == 6'd15 || entry == 6'd21 ||
           entry == 6'd26 || entry == 6'd30 || entry == 6'd33 || entry == 6'd35;
  endfunction

  // off-diagonal entry that holds output element j (vector j / 8, antenna j % 8)
  function automatic logic [5:0] output_entry(input logic [4:0] element);
    case (element)
      5'd0:    return 6'd1;
      5'd1:    return 6'd2;
      5'd2:    return 6'd3;
      5'd3:    return 6'd4;
      5'd4:    return 6'd5;
      5'd5:    return 6'd6;
      5'd6:    return 6'd7;
      5'd7:    return 6'd9;
      5'd8:    return 6'd10;
      5'd9:    return 6'd11;
      5'd10:   return 6'd12;
      5'd11:   return 6'd13;
      5'd12:   return 6'd14;
      5'd13:   return 6'd16;
      5'd14:   return 6'd17;
      5'd15:   return 6'd18;
      5'd16:   return 6'd19;
      5'd17:   return 6'd20;
      5'd18:   return 6'd22;
      5'd19:   return 6'd23;
      5'd20:   return 6'd24;
      5'd21:   return 6'd25;
      5'd22:   return 6'd27;
      default: return 6'd28;
    endcase
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [42:0] value);
    if (value > 43'sd8388607) begin
      return MAT_MAX;
    end
    if (value < -43'sd8388607) begin
      return 24'h800001;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [28:0] round14(input logic signed [42:0] value);
    logic signed [42:0] total;
    total = value + 43'sd8192;
    return 29'(total >>> 14);
  endfunction

  // control state
  state_t     state;
  logic [6:0] step;
  logic [6:0] cell_index;
  logic [5:0] word_count;
  logic [3:0] sweep_count;
  logic [2:0] p;
  logic [2:0] q;
  logic [2:0] previous_p;
  logic [2:0] previous_q;
  logic       first_rotation;
  logic       last_step;

  always_comb begin
    case (state)
      SCALE:   last_step = step == SCALE_LAST;
      ROTATE:  last_step = step == ROTATION_LAST;
      TAIL:    last_step = step == TAIL_LAST;
      SORT:    last_step = step == SORT_LAST;
      COPY:    last_step = step == COPY_LAST;
      default: last_step = 1'b0;
    endcase
  end

  assign load_req = state == REQUEST;
  assign load_cell = cell_index;
  assign busy = state != IDLE && state != REQUEST;
  assign subspace_valid = state == OFFER;

  // return bus
  logic [NUM_LANES-1:0]       lane_valid;
  logic [NUM_LANES-1:0][5:0]  lane_entry;
  logic [NUM_LANES-1:0][47:0] lane_high;
  logic [6:0]                 arriving;
  logic signed [34:0]         diagonal_sum;
  logic [47:0]                low_word;
  logic [5:0]                 low_address;

  always_comb begin
    arriving = 7'd0;
    diagonal_sum = 35'sd0;
    low_word = 48'd0;
    low_address = 6'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_valid[lane] = return_valid[lane] && state == ARRIVE;
      lane_entry[lane] = return_entry[lane*6 +: 6];
      lane_high[lane] = {return_data[lane*64+63 -: 24], return_data[lane*64+31 -: 24]};
      if (lane_valid[lane]) begin
        arriving = arriving + 7'd1;
        if (is_diagonal(lane_entry[lane])) begin
          diagonal_sum = diagonal_sum + 35'($signed(return_data[lane*64 +: 32]));
        end
        low_word[(int'(lane_entry[lane]) % NUM_LANES)*16 +: 16] =
          {return_data[lane*64+32 +: 8], return_data[lane*64 +: 8]};
        low_address = 6'(int'(lane_entry[lane]) / NUM_LANES);
      end
    end
  end

  // load bookkeeping
  logic signed [34:0] trace;
  logic signed [5:0]  shift;
  logic [23:0]        count;
  logic [4:0]         window_exp;
  logic               trace_clk;
  logic               grant_clk;

  aoa_clock_gate u_trace_gate (
    .clk      (clk),
    .enable   ((state == REQUEST && load_grant) || (state == ARRIVE && arriving != 7'd0)),
    .scan_en  (scan_en),
    .gated_clk(trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (state == REQUEST) begin
      trace <= 35'sd0;
    end else begin
      trace <= trace + diagonal_sum;
    end
  end

  aoa_clock_gate u_grant_gate (
    .clk      (clk),
    .enable   (state == REQUEST && load_grant && load_taken),
    .scan_en  (scan_en),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    count <= load_count;
    window_exp <= load_exp;
    subspace_cell <= cell_index;
  end

  // block shift: trace >> shift falls in [2^21, 2^22)
  logic signed [5:0] shift_next;

  always_comb begin
    shift_next = -6'sd21;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (!trace[34] && trace[bit_index]) begin
        shift_next = 6'(bit_index - 21);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCALE && step == 7'd0) begin
      shift <= shift_next;
    end
    if (state == SCALE && step == 7'd1) begin
      subspace_scale <= 7'(shift) + 7'($signed({1'b0, window_exp}));
    end
  end

  // matrix
  logic        matrix_write;
  logic [5:0]  matrix_write_entry;
  logic [47:0] matrix_write_data;
  logic [5:0]  matrix_read_entry;
  logic [47:0] matrix_read_raw;
  logic [35:0][47:0] entries;
  logic [2:0]  read_row;
  logic [2:0]  read_col;
  logic        read_conjugate;
  logic        scale_read;
  logic [5:0]  scale_read_entry;
  logic signed [23:0] read_real;
  logic signed [23:0] read_imag;

  assign read_conjugate = !scale_read && read_row > read_col;
  assign matrix_read_entry = scale_read ? scale_read_entry : entry_of(read_row, read_col);
  assign read_real = matrix_read_raw[23:0];
  assign read_imag = read_conjugate ? -$signed(matrix_read_raw[47:24]) : matrix_read_raw[47:24];

  aoa_jacobi_matrix #(
    .NUM_LANES (NUM_LANES)
  ) u_matrix (
    .clk         (clk),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_entry  (lane_entry),
    .lane_data   (lane_high),
    .write_enable(matrix_write),
    .write_entry (matrix_write_entry),
    .write_data  (matrix_write_data),
    .read_entry  (matrix_read_entry),
    .read_data   (matrix_read_raw),
    .entries     (entries)
  );

  // eigenvector store
  logic        store_enable;
  logic        store_write;
  logic [5:0]  store_address;
  logic [63:0] store_wdata;
  logic        read_first;
  logic        read_second;
  logic        capture_first;
  logic        capture_second;
  logic [47:0] stored_first;
  logic [47:0] stored_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      capture_first <= read_first;
      capture_second <= read_second;
    end
  end

  aoa_eig_store u_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (store_enable),
    .write         (store_write),
    .addr          (store_address),
    .wdata         (store_wdata),
    .capture_first (capture_first),
    .capture_second(capture_second),
    .first         (stored_first),
    .second        (stored_second)
  );

  // CORDIC
  logic               cordic_load_main;
  logic [29:0]        cordic_x_load;
  logic [29:0]        cordic_y_load;
  logic               cordic_load_slave;
  logic [20:0]        cordic_u_load;
  logic               cordic_clear_angle;
  logic               cordic_step_main;
  logic               cordic_step_slave;
  logic               cordic_step_angle;
  logic               cordic_rotate;
  logic [3:0]         cordic_iteration;
  logic signed [29:0] cordic_x;
  logic signed [20:0] cordic_u;
  logic signed [20:0] cordic_v;

  aoa_cordic u_cordic (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_main  (cordic_load_main),
    .x_load     (cordic_x_load),
    .y_load     (cordic_y_load),
    .load_slave (cordic_load_slave),
    .u_load     (cordic_u_load),
    .clear_angle(cordic_clear_angle),
    .step_main  (cordic_step_main),
    .step_slave (cordic_step_slave),
    .step_angle (cordic_step_angle),
    .rotate_mode(cordic_rotate),
    .iteration  (cordic_iteration),
    .x          (cordic_x),
    .u          (cordic_u),
    .v          (cordic_v)
  );

  // rotation registers
  logic signed [23:0] pivot_pp;
  logic signed [23:0] pivot_qq;
  logic signed [24:0] difference;
  logic               skip;
  logic signed [15:0] phase_real;
  logic signed [15:0] phase_imag;
  logic signed [25:0] gain_difference;
  logic signed [23:0] radius;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] w_real;
  logic signed [15:0] w_imag;
  logic signed [15:0] w2_real;
  logic signed [15:0] w2_imag;
  logic signed [23:0] pivot_error;
  logic [31:0]        off_sum;

  logic signed [23:0] difference_sat;
  logic [23:0]        difference_abs;
  logic signed [23:0] radius_operand;
  logic signed [15:0] slave_u_round;
  logic signed [15:0] slave_v_round;

  always_comb begin
    if (difference > 25'sd8388607) begin
      difference_sat = MAT_MAX;
    end else if (difference < -25'sd8388607) begin
      difference_sat = 24'h800001;
    end else begin
      difference_sat = difference[23:0];
    end
    difference_abs = difference_sat[23] ? 24'(-difference_sat) : difference_sat;
    radius_operand = (cordic_x[29:2] > 28'sd8388607) ? MAT_MAX : cordic_x[25:2];
    slave_u_round = 16'((cordic_u + 21'sd8) >>> 4);
    slave_v_round = 16'((cordic_v + 21'sd8) >>> 4);
  end

  // step decode
  logic        rotation_active;
  logic        vector_active;
  logic [4:0]  vector_read_offset;
  logic [4:0]  vector_slot_offset;
  logic [2:0]  vector_read_row;
  logic [2:0]  vector_slot_row;
  logic [6:0]  update_offset;
  logic [2:0]  update_index;
  logic [1:0]  update_phase;
  logic [2:0]  update_row;

  assign rotation_active = state == ROTATE;
  assign vector_active = (state == ROTATE && !first_rotation) || state == TAIL;
  assign vector_read_offset = 5'(step - 7'd14);
  assign vector_slot_offset = 5'(step - 7'd18);
  assign vector_read_row = vector_read_offset[4:2];
  assign vector_slot_row = vector_slot_offset[4:2];
  assign update_offset = step - 7'd56;

  always_comb begin
    update_index = 3'd0;
    update_phase = 2'd0;
    for (int index = 0; index < 6; index++) begin
      for (int phase = 0; phase < 3; phase++) begin
        if (update_offset == 7'(3 * index + phase)) begin
          update_index = 3'(index);
          update_phase = 2'(phase);
        end
      end
    end
    update_row = update_index;
    if (update_row >= p) begin
      update_row = update_row + 3'd1;
    end
    if (update_row >= q) begin
      update_row = update_row + 3'd1;
    end
  end

  // multiplier issue
  logic             issue_valid;
  logic [3:0]       issue_kind;
  logic             issue_vector;
  logic [2:0]       issue_row;
  logic [2:0]       issue_col;
  logic [3:0][23:0] issue_data;
  logic [3:0][15:0] issue_coef;

  // scale pipeline
  logic [47:0] scale_high;
  logic [5:0]  scale_high_entry;
  logic [47:0] scale_result;
  logic [5:0]  scale_result_entry;

  // write-back stage (tag at the result register)
  logic             result_valid;
  logic [3:0]       result_kind;
  logic             result_vector;
  logic [2:0]       result_row;
  logic [2:0]       result_col;
  logic [23:0]      result_real;
  logic [23:0]      result_imag;

  // sort and output
  logic [2:0][23:0] top_value;
  logic [2:0][2:0]  top_index;
  logic [23:0]      smallest;
  logic [23:0]      sort_value;
  logic [2:0]       sort_index;
  logic [39:0]      threshold_product;
  logic [1:0]       sources;

  logic [4:0]       copy_read_element;
  logic [4:0]       copy_write_element;
  logic signed [16:0] copy_real_round;
  logic signed [16:0] copy_imag_round;
  logic [15:0]      copy_real;
  logic [15:0]      copy_imag;

  assign copy_read_element = step[4:0];
  assign copy_write_element = 5'(step - 7'd2);

  always_comb begin
    copy_real_round = 17'(($signed(stored_first[23:0]) + 24'sd128) >>> 8);
    copy_imag_round = 17'(($signed(stored_first[47:24]) + 24'sd128) >>> 8);
    copy_real = (copy_real_round > 17'sd32767) ? 16'h7FFF :
                (copy_real_round < -17'sd32767) ? 16'h8001 : copy_real_round[15:0];
    copy_imag = (copy_imag_round > 17'sd32767) ? 16'h7FFF :
                (copy_imag_round < -17'sd32767) ? 16'h8001 : copy_imag_round[15:0];
  end

  always_comb begin
    // defaults
    read_row = 3'd0;
    read_col = 3'd0;
    scale_read = 1'b0;
    scale_read_entry = 6'd0;

    matrix_write = 1'b0;
    matrix_write_entry = 6'd0;
    matrix_write_data = 48'd0;

    store_enable = 1'b0;
    store_write = 1'b0;
    store_address = 6'd0;
    store_wdata = 64'd0;
    read_first = 1'b0;
    read_second = 1'b0;

    cordic_load_main = 1'b0;
    cordic_x_load = 30'd0;
    cordic_y_load = 30'd0;
    cordic_load_slave = 1'b0;
    cordic_u_load = GAIN_INVERSE_Q18;
    cordic_clear_angle = 1'b0;
    cordic_step_main = 1'b0;
    cordic_step_slave = 1'b0;
    cordic_step_angle = 1'b0;
    cordic_rotate = 1'b0;
    cordic_iteration = 4'd0;

    issue_valid = 1'b0;
    issue_kind = 4'd0;
    issue_vector = 1'b0;
    issue_row = 3'd0;
    issue_col = 3'd0;
    issue_data = '0;
    issue_coef = '0;

    // load: high halves into the matrix, low bytes into the store
    if (state == ARRIVE && arriving != 7'd0) begin
      store_enable = 1'b1;
      store_write = 1'b1;
      store_address = low_address;
      store_wdata = {16'd0, low_word};
    end

    // scale
    if (state == SCALE) begin
      if (step < 7'd36) begin
        store_enable = 1'b1;
        store_address = 6'(int'(step) / NUM_LANES);
        read_first = 1'b1;
      end
      scale_read = 1'b1;
      scale_read_entry = 6'(step - 7'd1);
      if (step >= 7'd3) begin
        matrix_write = 1'b1;
        matrix_write_entry = scale_result_entry;
        matrix_write_data = scale_result;
      end
    end

    // current rotation
    if (rotation_active) begin
      if (step == 7'd0) begin
        read_row = p;
        read_col = q;
        cordic_load_main = 1'b1;
        cordic_load_slave = 1'b1;
        if (read_real < 0) begin
          cordic_x_load = 30'(-read_real) <<< 2;
          cordic_y_load = 30'(-read_imag) <<< 2;
          cordic_u_load = -GAIN_INVERSE_Q18;
        end else begin
          cordic_x_load = 30'(read_real) <<< 2;
          cordic_y_load = 30'(read_imag) <<< 2;
        end
      end

      if (step == 7'd1) begin
        read_row = p;
        read_col = p;
        matrix_write = 1'b1;
        matrix_write_entry = entry_of(p, q);
      end

      if (step == 7'd2) begin
        read_row = q;
        read_col = q;
      end

      if (step == 7'd4) begin
        issue_valid = 1'b1;
        issue_kind = SLOT_GAIN;
        issue_data[0] = difference_abs;
        issue_coef[0] = GAIN_Q14;
      end

      if (step >= 7'd1 && step <= 7'd16) begin
        cordic_step_main = 1'b1;
        cordic_step_slave = 1'b1;
        cordic_iteration = 4'(step - 7'd1);
      end

      if (step == 7'd17) begin
        cordic_load_main = 1'b1;
        cordic_x_load = 30'(gain_difference) <<< 2;
        cordic_y_load = cordic_x <<< 1;
        cordic_clear_angle = 1'b1;
        issue_valid = 1'b1;
        issue_kind = SLOT_RADIUS;
        issue_data[0] = radius_operand;
        issue_coef[0] = GAIN_INVERSE_Q14;
      end

      if (step >= 7'd18 && step <= 7'd33) begin
        cordic_step_main = 1'b1;
        cordic_step_angle = 1'b1;
        cordic_iteration = 4'(step - 7'd18);
      end

      if (step == 7'd34) begin
        cordic_load_slave = 1'b1;
      end

      if (step >= 7'd35 && step <= 7'd50) begin
        cordic_step_slave = 1'b1;
        cordic_step_angle = 1'b1;
        cordic_rotate = 1'b1;
        cordic_iteration = 4'(step - 7'd35);
      end

      if (step == 7'd52) begin
        issue_valid = 1'b1;
        issue_kind = SLOT_PHASE;
        issue_data[0] = skip ? 24'(ONE_Q14) : 24'(phase_real);
        issue_data[1] = skip ? 24'd0 : 24'(phase_imag);
        issue_data[2] = skip ? 24'(ONE_Q14) : 24'(phase_real);
        issue_data[3] = skip ? 24'd0 : 24'(phase_imag);
        issue_coef[0] = sine;
        issue_coef[1] = sine;
        issue_coef[2] = cosine;
        issue_coef[3] = cosine;
      end

      if (step == 7'd53) begin
        issue_valid = 1'b1;
        issue_kind = SLOT_DIAGONAL;
        issue_data[0] = difference_sat;
        issue_data[1] = radius;
        issue_coef[0] = sine;
        issue_coef[1] = cosine;
      end

      if (step >= 7'd56 && step <= 7'd73) begin
        issue_valid = 1'b1;
        issue_row = update_row;
        read_row = update_row;
        if (update_phase == 2'd0) begin
          read_col = p;
          issue_kind = SLOT_FIRST;
          issue_coef[0] = cosine;
          issue_coef[1] = cosine;
          issue_coef[2] = sine;
          issue_coef[3] = sine;
        end else if (update_phase == 2'd1) begin
          read_col = q;
          issue_kind = SLOT_SECOND_P;
          issue_col = p;
          issue_coef[0] = w_real;
          issue_coef[1] = w_real;
          issue_coef[2] = w_imag;
          issue_coef[3] = w_imag;
        end else begin
          read_col = q;
          issue_kind = SLOT_SECOND_Q;
          issue_col = q;
          issue_coef[0] = w2_real;
          issue_coef[1] = w2_real;
          issue_coef[2] = w2_imag;
          issue_coef[3] = w2_imag;
        end
        issue_data[0] = read_real;
        issue_data[1] = read_imag;
        issue_data[2] = read_real;
        issue_data[3] = read_imag;
      end

      if (step == 7'd74 || step == 7'd75) begin
        issue_valid = 1'b1;
        issue_kind = (step == 7'd74) ? SLOT_PIVOT_P : SLOT_PIVOT_Q;
        issue_row = (step == 7'd74) ? p : q;
        issue_col = (step == 7'd74) ? p : q;
        issue_data[0] = pivot_error;
        issue_coef[0] = sine;
      end

      // identity into the store while the first rotation has no columns to update
      if (first_rotation && step < 7'd64) begin
        store_enable = 1'b1;
        store_write = 1'b1;
        store_address = step[5:0];
        store_wdata = (step[5:3] == step[2:0]) ? {40'd0, ONE_Q22} : 64'd0;
      end
    end

    // previous rotation's eigenvector columns
    if (vector_active) begin
      if (step >= 7'd14 && step <= 7'd45 && vector_read_offset[1] == 1'b0) begin
        store_enable = 1'b1;
        store_address = {vector_read_row, vector_read_offset[0] ? previous_q : previous_p};
        read_first = !vector_read_offset[0];
        read_second = vector_read_offset[0];
      end

      if (step >= 7'd18 && step <= 7'd48 && vector_slot_offset[1:0] != 2'd3) begin
        issue_valid = 1'b1;
        issue_vector = 1'b1;
        issue_row = vector_slot_row;
        if (vector_slot_offset[1:0] == 2'd0) begin
          issue_kind = SLOT_FIRST;
          issue_data[0] = stored_first[23:0];
          issue_data[1] = stored_first[47:24];
          issue_data[2] = stored_first[23:0];
          issue_data[3] = stored_first[47:24];
          issue_coef[0] = cosine;
          issue_coef[1] = cosine;
          issue_coef[2] = sine;
          issue_coef[3] = sine;
        end else begin
          issue_data[0] = stored_second[23:0];
          issue_data[1] = stored_second[47:24];
          issue_data[2] = stored_second[23:0];
          issue_data[3] = stored_second[47:24];
          if (vector_slot_offset[1:0] == 2'd1) begin
            issue_kind = SLOT_SECOND_P;
            issue_col = previous_p;
            issue_coef[0] = w_real;
            issue_coef[1] = w_real;
            issue_coef[2] = w_imag;
            issue_coef[3] = w_imag;
          end else begin
            issue_kind = SLOT_SECOND_Q;
            issue_col = previous_q;
            issue_coef[0] = w2_real;
            issue_coef[1] = w2_real;
            issue_coef[2] = w2_imag;
            issue_coef[3] = w2_imag;
          end
        end
      end
    end

    // results of the multiplier
    if (result_valid && (result_kind == SLOT_SECOND_P || result_kind == SLOT_SECOND_Q ||
                         result_kind == SLOT_PIVOT_P || result_kind == SLOT_PIVOT_Q)) begin
      if (result_vector) begin
        store_enable = 1'b1;
        store_write = 1'b1;
        store_address = {result_row, result_col};
        store_wdata = {16'd0, result_imag, result_real};
      end else begin
        matrix_write = 1'b1;
        matrix_write_entry = entry_of(result_row, result_col);
        if (result_row > result_col) begin
          matrix_write_data = {24'(-$signed(result_imag)), result_real};
        end else begin
          matrix_write_data = {result_imag, result_real};
        end
      end
    end

    // sort
    if (state == SORT) begin
      read_row = step[2:0];
      read_col = step[2:0];
      if (step == 7'd9) begin
        issue_valid = 1'b1;
        issue_kind = SLOT_THRESHOLD;
        issue_data[0] = smallest;
        issue_coef[0] = {4'd0, source_threshold};
      end
    end

    // copy the signal vectors into the matrix flops
    if (state == COPY) begin
      if (step < 7'd24) begin
        store_enable = 1'b1;
        store_address = {copy_read_element[2:0], top_index[copy_read_element[4:3]]};
        read_first = 1'b1;
      end
      if (step >= 7'd2) begin
        matrix_write = 1'b1;
        matrix_write_entry = output_entry(copy_write_element);
        if (2'(copy_write_element[4:3]) < sources) begin
          matrix_write_data = {{8{copy_imag[15]}}, copy_imag, {8{copy_real[15]}}, copy_real};
        end
      end
    end
  end

  // scale datapath
  logic               scale_high_clk;
  logic               scale_result_clk;
  logic [15:0]        scale_low;
  logic signed [31:0] scale_real_raw;
  logic signed [31:0] scale_imag_raw;
  logic [23:0]        scale_real;
  logic [23:0]        scale_imag;

  function automatic logic [23:0] scale_value(input logic signed [31:0] value,
                                              input logic signed [5:0] amount);
    logic signed [32:0] rounded;
    logic signed [54:0] widened;
    logic signed [54:0] shifted;
    logic [5:0]         distance;
    rounded = 33'(value);
    if (amount > 6'sd0) begin
      rounded = rounded + (33'sd1 <<< (amount - 6'sd1));
    end
    widened = 55'(rounded) <<< 21;
    distance = 6'(amount + 6'sd21);
    shifted = widened >>> distance;
    if (shifted > 55'sd8388607) begin
      return MAT_MAX;
    end
    if (shifted < -55'sd8388607) begin
      return 24'h800001;
    end
    return shifted[23:0];
  endfunction

  always_comb begin
    scale_low = stored_first[(int'(scale_high_entry) % NUM_LANES)*16 +: 16];
    scale_real_raw = {scale_high[23:0], scale_low[7:0]};
    scale_imag_raw = {scale_high[47:24], scale_low[15:8]};
    scale_real = scale_value(scale_real_raw, shift);
    scale_imag = scale_value(scale_imag_raw, shift);
  end

  aoa_clock_gate u_scale_high_gate (
    .clk      (clk),
    .enable   (state == SCALE && step >= 7'd1 && step <= 7'd36),
    .scan_en  (scan_en),
    .gated_clk(scale_high_clk)
  );

  aoa_clock_gate u_scale_result_gate (
    .clk      (clk),
    .enable   (state == SCALE && step >= 7'd2 && step <= 7'd37),
    .scan_en  (scan_en),
    .gated_clk(scale_result_clk)
  );

  always_ff @(posedge scale_high_clk) begin
    scale_high <= matrix_read_raw;
    scale_high_entry <= scale_read_entry;
  end

  always_ff @(posedge scale_result_clk) begin
    scale_result <= {scale_imag, scale_real};
    scale_result_entry <= scale_high_entry;
  end

  // pivot registers
  logic pivot_pp_clk;
  logic pivot_qq_clk;
  logic difference_clk;
  logic phase_clk;
  logic angle_clk;

  aoa_clock_gate u_pivot_pp_gate (
    .clk      (clk),
    .enable   (rotation_active && step == 7'd1),
    .scan_en  (scan_en),
    .gated_clk(pivot_pp_clk)
  );

  aoa_clock_gate u_pivot_qq_gate (
    .clk      (clk),
    .enable   (rotation_active && step == 7'd2),
    .scan_en  (scan_en),
    .gated_clk(pivot_qq_clk)
  );

  aoa_clock_gate u_difference_gate (
    .clk      (clk),
    .enable   (rotation_active && step == 7'd3),
    .scan_en  (scan_en),
    .gated_clk(difference_clk)
  );

  aoa_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (rotation_active && step == 7'd17),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  aoa_clock_gate u_angle_gate (
    .clk      (clk),
    .enable   (rotation_active && step == 7'd51),
    .scan_en  (scan_en),
    .gated_clk(angle_clk)
  );

  always_ff @(posedge pivot_pp_clk) begin
    pivot_pp <= read_real;
  end

  always_ff @(posedge pivot_qq_clk) begin
    pivot_qq <= read_real;
  end

  always_ff @(posedge difference_clk) begin
    difference <= 25'(pivot_qq) - 25'(pivot_pp);
  end

  always_ff @(posedge clk) begin
    if (rotation_active && step == 7'd0) begin
      skip <= read_real == 24'sd0 && read_imag == 24'sd0;
    end
  end

  always_ff @(posedge phase_clk) begin
    phase_real <= slave_u_round;
    phase_imag <= slave_v_round;
  end

  // A zero pivot entry leaves the CORDIC angles undefined, so the rotation is
  // forced to the identity and changes nothing.
  always_ff @(posedge angle_clk) begin
    if (skip) begin
      cosine <= ONE_Q14;
      sine <= 16'sd0;
    end else begin
      cosine <= slave_u_round;
      sine <= difference[24] ? -slave_v_round : slave_v_round;
    end
  end

  // multiplier pipeline
  logic             operand_clk;
  logic [3:0][23:0] operand_data;
  logic [3:0][15:0] operand_coef;
  logic [3:0][39:0] product;

  logic             tag_valid [4];
  logic [3:0]       tag_kind [4];
  logic             tag_vector [4];
  logic [2:0]       tag_row [4];
  logic [2:0]       tag_col [4];

  aoa_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= issue_data;
    operand_coef <= issue_coef;
  end

  aoa_jacobi_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .in_valid(tag_valid[0]),
    .data    (operand_data),
    .coef    (operand_coef),
    .product (product)
  );

  // tags: 0 at the operands, 1 at the partial products, 2 at the products, 3 at the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
      result_valid <= 1'b0;
    end else begin
      tag_valid[0] <= issue_valid;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
      result_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= issue_kind;
    tag_vector[0] <= issue_vector;
    tag_row[0] <= issue_row;
    tag_col[0] <= issue_col;
    for (int stage = 1; stage < 4; stage++) begin
      tag_kind[stage] <= tag_kind[stage-1];
      tag_vector[stage] <= tag_vector[stage-1];
      tag_row[stage] <= tag_row[stage-1];
      tag_col[stage] <= tag_col[stage-1];
    end
    result_kind <= tag_kind[3];
    result_vector <= tag_vector[3];
    result_row <= tag_row[3];
    result_col <= tag_col[3];
  end

  assign threshold_product = product[0];

  // sums
  logic                   sum_clk;
  logic [3:0][41:0]       sum;
  logic signed [39:0]     product_signed [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      product_signed[lane] = $signed(product[lane]);
    end
  end

  aoa_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (tag_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] <= 42'(product_signed[lane]);
    end
    if (tag_kind[2] == SLOT_SECOND_P || tag_kind[2] == SLOT_SECOND_Q) begin
      sum[0] <= 42'(product_signed[0]) - 42'(product_signed[3]);
      sum[1] <= 42'(product_signed[1]) + 42'(product_signed[2]);
    end
    if (tag_kind[2] == SLOT_DIAGONAL) begin
      sum[0] <= 42'(product_signed[0]) - (42'(product_signed[1]) <<< 1);
    end
  end

  // accumulate, round and saturate
  logic               hold_clk;
  logic               result_clk;
  logic               coefficient_clk;
  logic               error_clk;
  logic               gain_clk;
  logic               radius_clk;
  logic [3:0][41:0]   hold;
  logic signed [42:0] base_real;
  logic signed [42:0] base_imag;
  logic               subtract;
  logic signed [42:0] total_real;
  logic signed [42:0] total_imag;
  logic signed [28:0] rounded_real;
  logic signed [28:0] rounded_imag;
  logic signed [15:0] rounded_third;
  logic signed [15:0] rounded_fourth;

  always_comb begin
    base_real = 43'sd0;
    base_imag = 43'sd0;
    subtract = 1'b0;
    case (tag_kind[3])
      SLOT_SECOND_P: begin
        base_real = 43'($signed(hold[0]));
        base_imag = 43'($signed(hold[1]));
        subtract = 1'b1;
      end
      SLOT_SECOND_Q: begin
        base_real = 43'($signed(hold[2]));
        base_imag = 43'($signed(hold[3]));
      end
      SLOT_PIVOT_P: begin
        base_real = 43'(pivot_pp) <<< 14;
      end
      SLOT_PIVOT_Q: begin
        base_real = 43'(pivot_qq) <<< 14;
        subtract = 1'b1;
      end
      default: begin
      end
    endcase
    if (subtract) begin
      total_real = base_real - 43'($signed(sum[0]));
      total_imag = base_imag - 43'($signed(sum[1]));
    end else begin
      total_real = base_real + 43'($signed(sum[0]));
      total_imag = base_imag + 43'($signed(sum[1]));
    end
    rounded_real = round14(total_real);
    rounded_imag = round14(total_imag);
    rounded_third = 16'(round14(43'($signed(sum[2]))));
    rounded_fourth = 16'(round14(43'($signed(sum[3]))));
  end

  aoa_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (tag_valid[3] && tag_kind[3] == SLOT_FIRST),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  aoa_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (tag_valid[3]),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  aoa_clock_gate u_coefficient_gate (
    .clk      (clk),
    .enable   (tag_valid[3] && tag_kind[3] == SLOT_PHASE),
    .scan_en  (scan_en),
    .gated_clk(coefficient_clk)
  );

  aoa_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (tag_valid[3] && tag_kind[3] == SLOT_DIAGONAL),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  aoa_clock_gate u_gain_gate (
    .clk      (clk),
    .enable   (tag_valid[3] && tag_kind[3] == SLOT_GAIN),
    .scan_en  (scan_en),
    .gated_clk(gain_clk)
  );

  aoa_clock_gate u_radius_gate (
    .clk      (clk),
    .enable   (tag_valid[3] && tag_kind[3] == SLOT_RADIUS),
    .scan_en  (scan_en),
    .gated_clk(radius_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sum;
  end

  always_ff @(posedge result_clk) begin
    result_real <= saturate24(43'(rounded_real));
    result_imag <= saturate24(43'(rounded_imag));
  end

  always_ff @(posedge coefficient_clk) begin
    w_real <= rounded_real[15:0];
    w_imag <= rounded_imag[15:0];
    w2_real <= rounded_third;
    w2_imag <= rounded_fourth;
  end

  always_ff @(posedge error_clk) begin
    pivot_error <= saturate24(43'(rounded_real));
  end

  always_ff @(posedge gain_clk) begin
    gain_difference <= rounded_real[25:0];
  end

  always_ff @(posedge radius_clk) begin
    radius <= rounded_real[23:0];
  end

  // off-diagonal measure of the sweep
  logic off_clk;

  aoa_clock_gate u_off_gate (
    .clk      (clk),
    .enable   ((rotation_active && step == 7'd22) || (state == SCALE && last_step) ||
               (rotation_active && last_step && p == 3'd6)),
    .scan_en  (scan_en),
    .gated_clk(off_clk)
  );

  always_ff @(posedge off_clk) begin
    if (rotation_active && step == 7'd22) begin
      off_sum <= off_sum + 32'(radius);
    end else begin
      off_sum <= 32'd0;
    end
  end

  // sort
  always_ff @(posedge clk) begin
    if (state == SORT) begin
      sort_value <= read_real[23] ? 24'd0 : read_real;
      sort_index <= step[2:0];
    end
  end

  aoa_jacobi_sort u_sort (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (state == SORT && step == 7'd0),
    .insert   (state == SORT && step >= 7'd1 && step <= 7'd8),
    .value    (sort_value),
    .index    (sort_index),
    .top_value(top_value),
    .top_index(top_index),
    .smallest (smallest)
  );

  // source count
  logic [1:0]  sources_next;
  logic [71:0] values_next;
  logic        values_clk;

  always_comb begin
    sources_next = 2'd0;
    values_next = 72'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (sources_next == 2'(slot) && {12'd0, top_value[slot], 4'd0} > threshold_product) begin
        sources_next = 2'(slot + 1);
        values_next[slot*24 +: 24] = top_value[slot];
      end
    end
  end

  aoa_clock_gate u_values_gate (
    .clk      (clk),
    .enable   (state == SORT && last_step),
    .scan_en  (scan_en),
    .gated_clk(values_clk)
  );

  always_ff @(posedge values_clk) begin
    subspace_values <= values_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sources <= 2'd0;
    end else if (state == SORT && last_step) begin
      sources <= sources_next;
    end
  end

  assign subspace_sources = sources;
  assign subspace_sweeps = sweep_count;
  assign subspace_count = count;

  for (genvar element = 0; element < 24; element++) begin : g_vector
    localparam logic [5:0] ENTRY = output_entry(5'(element));
    assign subspace_vectors[element*32 +: 16] = entries[ENTRY][15:0];
    assign subspace_vectors[element*32+16 +: 16] = entries[ENTRY][39:24];
  end

  // sequencing
  logic sweep_done;

  assign sweep_done = p == 3'd6 && (4'(sweep_count + 4'd1) >= max_sweeps || off_sum < off_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 7'd0;
      cell_index <= 7'd0;
      word_count <= 6'd0;
      sweep_count <= 4'd0;
      p <= 3'd0;
      q <= 3'd1;
      previous_p <= 3'd0;
      previous_q <= 3'd1;
      first_rotation <= 1'b0;
      cell_loaded <= 1'b0;
      subspace_cycles <= 16'd0;
    end else begin
      cell_loaded <= 1'b0;
      if (last_step) begin
        step <= 7'd0;
      end else begin
        step <= step + 7'd1;
      end
      if (state != IDLE && state != REQUEST && state != OFFER && subspace_cycles != 16'hFFFF) begin
        subspace_cycles <= subspace_cycles + 16'd1;
      end

      case (state)
        IDLE: begin
          if (enable) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (load_grant) begin
            cell_index <= cell_index + 7'd1;
            if (load_taken) begin
              state <= ARRIVE;
              word_count <= 6'd0;
              cell_loaded <= 1'b1;
              subspace_cycles <= 16'd1;
            end else begin
              state <= IDLE;
            end
          end
        end

        ARRIVE: begin
          step <= 7'd0;
          word_count <= word_count + 6'(arriving);
          if (7'(word_count) + arriving >= 7'd36) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if (last_step) begin
            state <= ROTATE;
            first_rotation <= 1'b1;
            sweep_count <= 4'd0;
            p <= 3'd0;
            q <= 3'd1;
          end
        end

        ROTATE: begin
          if (last_step) begin
            first_rotation <= 1'b0;
            previous_p <= p;
            previous_q <= q;
            if (q == 3'd7) begin
              p <= (p == 3'd6) ? 3'd0 : p + 3'd1;
              q <= (p == 3'd6) ? 3'd1 : p + 3'd2;
            end else begin
              q <= q + 3'd1;
            end
            if (p == 3'd6) begin
              sweep_count <= sweep_count + 4'd1;
            end
            if (sweep_done) begin
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          if (last_step) begin
            state <= SORT;
          end
        end

        SORT: begin
          if (last_step) begin
            state <= COPY;
          end
        end

        COPY: begin
          if (last_step) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          step <= 7'd0;
          if (subspace_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (state == IDLE || state == REQUEST) begin
        step <= 7'd0;
      end
    end
  end

endmodule
