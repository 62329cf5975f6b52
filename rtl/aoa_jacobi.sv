// Jacobi engine: loads one cell's window, scales it by the trace, runs cyclic
// complex Jacobi sweeps and hands the signal subspace to the search.
// Every rotation follows the same 86-step timetable. Three CORDIC runs give the
// phase and the angle, then a three-lane multiplier forms one rounded result a
// cycle, each a sum of three products, for rows and columns p and q. The
// eigenvector columns of a rotation are updated in the SRAM during the next
// rotation's CORDIC runs, and the matrix flops hold the output vectors while the
// subspace is offered, because the next cell is not loaded before it is taken.
module aoa_jacobi #(
  parameter int NUM_LANES = 2
) (
  input  logic                         clk,
  // The return-order assertions sample rst_n for their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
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
  localparam logic [23:0] MAT_MIN = 24'h800001;
  localparam int          FRAME = 36 / NUM_LANES;

  localparam logic [6:0] SCALE_LAST = 7'd75;
  localparam logic [6:0] ROTATION_LAST = 7'd85;
  localparam logic [6:0] TAIL_LAST = 7'd53;
  localparam logic [6:0] SORT_LAST = 7'd12;
  localparam logic [6:0] COPY_LAST = 7'd25;

  // multiplier slot kinds
  localparam logic [3:0] SLOT_GAIN = 4'd1;
  localparam logic [3:0] SLOT_RADIUS = 4'd2;
  localparam logic [3:0] SLOT_PHASE = 4'd3;
  localparam logic [3:0] SLOT_ERROR = 4'd4;
  localparam logic [3:0] SLOT_P_REAL = 4'd5;
  localparam logic [3:0] SLOT_P_IMAG = 4'd6;
  localparam logic [3:0] SLOT_Q_REAL = 4'd7;
  localparam logic [3:0] SLOT_Q_IMAG = 4'd8;
  localparam logic [3:0] SLOT_PIVOT_P = 4'd9;
  localparam logic [3:0] SLOT_PIVOT_Q = 4'd10;
  localparam logic [3:0] SLOT_THRESHOLD = 4'd11;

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

  // entry number of a_row,col in the upper triangle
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

  // index of the k-th row other than p and q
  function automatic logic [2:0] other_row(input logic [2:0] index, input logic [2:0] p,
                                           input logic [2:0] q);
    logic [2:0] row;
    row = index;
    if (row >= p) begin
      row = row + 3'd1;
    end
    if (row >= q) begin
      row = row + 3'd1;
    end
    return row;
  endfunction

  function automatic logic [23:0] saturate24(input logic signed [28:0] value);
    if (value > 29'sd8388607) begin
      return MAT_MAX;
    end
    if (value < -29'sd8388607) begin
      return MAT_MIN;
    end
    return value[23:0];
  endfunction

  // Block scaling of one 32-bit part. A right shift rounds half up through one
  // extra fraction bit, and a left shift saturates by a mask on the bits that
  // leave the 24-bit range, so no shifter is wider than the word. The shift comes
  // decoded into its direction and both distances.
  function automatic logic [23:0] scale_value(input logic signed [31:0] value,
                                              input logic down, input logic [3:0] right,
                                              input logic [4:0] distance);
    logic signed [32:0] halved;
    logic signed [32:0] rounded;
    logic [31:0]        lost;
    logic [23:0]        moved;
    if (down) begin
      halved = 33'(value) >>> right;
      rounded = (halved + 33'sd1) >>> 1;
      if (rounded > 33'sd8388607) begin
        return MAT_MAX;
      end
      if (rounded < -33'sd8388607) begin
        return MAT_MIN;
      end
      return rounded[23:0];
    end
    lost = (value ^ {32{value[31]}}) & ~(32'h007F_FFFF >> distance);
    moved = value[23:0] << distance;
    if (lost != 32'd0 || (value[31] && moved == 24'h800000)) begin
      return value[31] ? MAT_MIN : MAT_MAX;
    end
    return moved;
  endfunction

  // matrix write sources
  localparam logic [2:0] SOURCE_ZERO = 3'd0;
  localparam logic [2:0] SOURCE_SCALE = 3'd1;
  localparam logic [2:0] SOURCE_RESULT = 3'd2;
  localparam logic [2:0] SOURCE_PIVOT = 3'd3;
  localparam logic [2:0] SOURCE_COPY = 3'd4;

  // Selects of one step of the timetable. They are decoded from the sequencer's
  // next state and registered, so the CORDIC and the multiplier operands start
  // each cycle from flops instead of a deep decode of the step. The matrix read
  // position is decoded one step further ahead, so that its entry number can be
  // registered in turn.
  typedef struct packed {
    logic [2:0] read_row;
    logic [2:0] read_col;
    logic       load_pivot;
    logic       load_radius;
    logic       step_main;
    logic       step_slave;
    logic       step_angle;
    logic       rotate;
    logic [3:0] main_iteration;
    logic [3:0] slave_iteration;
    logic [3:0] angle_iteration;
    logic       issue_valid;
    logic [3:0] issue_kind;
    logic       issue_vector;
    logic [2:0] issue_row;
    logic [2:0] issue_col;
    logic       use_conjugate_a;
    logic       use_conjugate_b;
    logic [1:0] scale_lane;
    logic       pivot_pp_load;
    logic       difference_load;
    logic       difference_subtract;
    logic       phase_load;
    logic       angle_load;
    logic       off_add;
    logic       load_vector;
    logic       read_pivot;
    logic       load_a_matrix;
    logic       load_b_matrix;
    logic       conjugate_a;
    logic       conjugate_b;
  } control_t;

  // Accesses of the SRAM and the matrix write port that the timetable fixes, for
  // the registers in front of the ports. Writes of multiplier results and of the
  // return bus join them at the registers.
  typedef struct packed {
    logic       store_read;
    logic       store_second;
    logic       store_identity;
    logic       store_one;
    logic [5:0] store_address;
    logic       matrix_write;
    logic [5:0] matrix_write_entry;
    logic [2:0] matrix_write_source;
  } port_t;

  // row and column of entry e
  function automatic logic [5:0] position_of(input logic [5:0] entry);
    case (entry)
      6'd0:   return {3'd0, 3'd0};
      6'd1:   return {3'd0, 3'd1};
      6'd2:   return {3'd0, 3'd2};
      6'd3:   return {3'd0, 3'd3};
      6'd4:   return {3'd0, 3'd4};
      6'd5:   return {3'd0, 3'd5};
      6'd6:   return {3'd0, 3'd6};
      6'd7:   return {3'd0, 3'd7};
      6'd8:   return {3'd1, 3'd1};
      6'd9:   return {3'd1, 3'd2};
      6'd10:  return {3'd1, 3'd3};
      6'd11:  return {3'd1, 3'd4};
      6'd12:  return {3'd1, 3'd5};
      6'd13:  return {3'd1, 3'd6};
      6'd14:  return {3'd1, 3'd7};
      6'd15:  return {3'd2, 3'd2};
      6'd16:  return {3'd2, 3'd3};
      6'd17:  return {3'd2, 3'd4};
      6'd18:  return {3'd2, 3'd5};
      6'd19:  return {3'd2, 3'd6};
      6'd20:  return {3'd2, 3'd7};
      6'd21:  return {3'd3, 3'd3};
      6'd22:  return {3'd3, 3'd4};
      6'd23:  return {3'd3, 3'd5};
      6'd24:  return {3'd3, 3'd6};
      6'd25:  return {3'd3, 3'd7};
      6'd26:  return {3'd4, 3'd4};
      6'd27:  return {3'd4, 3'd5};
      6'd28:  return {3'd4, 3'd6};
      6'd29:  return {3'd4, 3'd7};
      6'd30:  return {3'd5, 3'd5};
      6'd31:  return {3'd5, 3'd6};
      6'd32:  return {3'd5, 3'd7};
      6'd33:  return {3'd6, 3'd6};
      6'd34:  return {3'd6, 3'd7};
      default: return {3'd7, 3'd7};
    endcase
  endfunction

  // pivot that follows (p, q) in the cyclic order
  function automatic logic [5:0] next_pivot(input logic [2:0] p, input logic [2:0] q);
    if (q != 3'd7) begin
      return {p, q + 3'd1};
    end
    if (p == 3'd6) begin
      return {3'd0, 3'd1};
    end
    return {p + 3'd1, p + 3'd2};
  endfunction

  function automatic control_t decode_step(input state_t state, input logic [6:0] step,
                                           input logic [2:0] p, input logic [2:0] q,
                                           input logic [2:0] previous_p,
                                           input logic [2:0] previous_q,
                                           input logic first_rotation);
    control_t   control;
    logic       rotation;
    logic       vector;
    logic [4:0] vector_slot_offset;
    logic [2:0] vector_slot_row;
    logic [4:0] update_read_offset;
    logic [4:0] update_slot_offset;
    logic [4:0] ahead_b_offset;
    logic [4:0] ahead_a_offset;
    logic [2:0] update_read_row;
    logic [2:0] update_slot_row;
    logic [5:0] scale_entry;
    logic [5:0] scale_ahead_entry;

    control = '0;
    rotation = state == ROTATE;
    vector = (state == ROTATE && !first_rotation) || state == TAIL;
    vector_slot_offset = 5'(step - 7'd18);
    vector_slot_row = vector_slot_offset[4:2];
    update_read_offset = 5'(step - 7'd55);
    update_slot_offset = 5'(step - 7'd56);
    ahead_b_offset = 5'(step - 7'd54);
    ahead_a_offset = 5'(step - 7'd55);
    update_read_row = other_row(update_read_offset[4:2], p, q);
    update_slot_row = other_row(update_slot_offset[4:2], p, q);
    scale_entry = 6'((step - 7'd3) >> 1);
    scale_ahead_entry = 6'((step - 7'd2) >> 1);

    control.scale_lane = 2'(int'(scale_entry) % NUM_LANES);
    control.conjugate_a = update_slot_row > p;
    control.conjugate_b = update_read_row > q;
    control.load_vector = vector && step >= 7'd17 && step <= 7'd45 && step[1:0] == 2'd1;
    control.load_b_matrix = rotation && step >= 7'd55 && step <= 7'd75 &&
                            update_read_offset[1:0] == 2'd0;
    control.read_pivot = (state == SCALE && step == SCALE_LAST) ||
                         (rotation && step == ROTATION_LAST);
    control.load_a_matrix = rotation && step >= 7'd56 && step <= 7'd76 &&
                            update_slot_offset[1:0] == 2'd0;

    // matrix read position of the following step
    if (state == SCALE && step >= 7'd2) begin
      {control.read_row, control.read_col} = (step == SCALE_LAST - 7'd1) ? {3'd0, 3'd1} :
                                                                            position_of(scale_ahead_entry);
    end
    if (rotation) begin
      case (step)
        7'd0:    {control.read_row, control.read_col} = {p, p};
        7'd1:    {control.read_row, control.read_col} = {q, q};
        7'd79:   {control.read_row, control.read_col} = {p, p};
        7'd80:   {control.read_row, control.read_col} = {q, q};
        7'd84:   {control.read_row, control.read_col} = next_pivot(p, q);
        default: begin
        end
      endcase
      // rows k other than p and q: b is read a step ahead, a in the step of its first slot
      if (step >= 7'd54 && step <= 7'd74 && ahead_b_offset[1:0] == 2'd0) begin
        control.read_row = other_row(ahead_b_offset[4:2], p, q);
        control.read_col = q;
      end
      if (step >= 7'd55 && step <= 7'd75 && ahead_a_offset[1:0] == 2'd0) begin
        control.read_row = other_row(ahead_a_offset[4:2], p, q);
        control.read_col = p;
      end
    end
    if (state == SORT) begin
      control.read_row = step[2:0] + 3'd1;
      control.read_col = step[2:0] + 3'd1;
    end

    // current rotation
    if (rotation) begin
      control.load_pivot = step == 7'd0;
      control.pivot_pp_load = step == 7'd1;
      control.difference_load = step == 7'd2 || step == 7'd3;
      control.difference_subtract = step == 7'd3;
      control.load_radius = step == 7'd17;
      control.phase_load = step == 7'd17;
      control.off_add = step == 7'd22;
      control.angle_load = step == 7'd50;

      if (step == 7'd13) begin
        control.issue_valid = 1'b1;
        control.issue_kind = SLOT_GAIN;
      end

      if (step >= 7'd1 && step <= 7'd16) begin
        control.step_main = 1'b1;
        control.step_slave = 1'b1;
        control.main_iteration = 4'(step - 7'd1);
        control.slave_iteration = 4'(step - 7'd1);
      end

      if (step == 7'd17) begin
        control.issue_valid = 1'b1;
        control.issue_kind = SLOT_RADIUS;
      end

      if (step >= 7'd18 && step <= 7'd33) begin
        control.step_main = 1'b1;
        control.step_angle = 1'b1;
        control.main_iteration = 4'(step - 7'd18);
        control.angle_iteration = 4'(step - 7'd18);
      end

      if (step >= 7'd34 && step <= 7'd49) begin
        control.step_slave = 1'b1;
        control.step_angle = 1'b1;
        control.rotate = 1'b1;
        control.slave_iteration = 4'(step - 7'd34);
        control.angle_iteration = 4'(step - 7'd34);
      end

      if (step == 7'd51) begin
        control.issue_valid = 1'b1;
        control.issue_kind = SLOT_PHASE;
      end

      if (step == 7'd52) begin
        control.issue_valid = 1'b1;
        control.issue_kind = SLOT_ERROR;
      end

      if (step >= 7'd56 && step <= 7'd79) begin
        control.issue_valid = 1'b1;
        control.issue_row = update_slot_row;
        control.use_conjugate_a = update_slot_offset[1:0] != 2'd0;
        control.use_conjugate_b = 1'b1;
        case (update_slot_offset[1:0])
          2'd0: begin
            control.issue_kind = SLOT_P_REAL;
          end
          2'd1: begin
            control.issue_kind = SLOT_P_IMAG;
            control.issue_col = p;
          end
          2'd2: begin
            control.issue_kind = SLOT_Q_REAL;
          end
          default: begin
            control.issue_kind = SLOT_Q_IMAG;
            control.issue_col = q;
          end
        endcase
      end

      if (step == 7'd80 || step == 7'd81) begin
        control.issue_valid = 1'b1;
        control.issue_kind = step[0] ? SLOT_PIVOT_Q : SLOT_PIVOT_P;
        control.issue_row = step[0] ? q : p;
        control.issue_col = step[0] ? q : p;
      end
    end

    // previous rotation's eigenvector columns: the slots of row k run in steps
    // 18 + 4k to 21 + 4k
    if (vector && step >= 7'd18 && step <= 7'd49) begin
      control.issue_valid = 1'b1;
      control.issue_vector = 1'b1;
      control.issue_row = vector_slot_row;
      case (vector_slot_offset[1:0])
        2'd0: begin
          control.issue_kind = SLOT_P_REAL;
        end
        2'd1: begin
          control.issue_kind = SLOT_P_IMAG;
          control.issue_col = previous_p;
        end
        2'd2: begin
          control.issue_kind = SLOT_Q_REAL;
        end
        default: begin
          control.issue_kind = SLOT_Q_IMAG;
          control.issue_col = previous_q;
        end
      endcase
    end

    // source threshold
    if (state == SORT && step == 7'd9) begin
      control.issue_valid = 1'b1;
      control.issue_kind = SLOT_THRESHOLD;
    end

    return control;
  endfunction

  function automatic port_t decode_port(input state_t state, input logic [6:0] step,
                                        input logic [2:0] p, input logic [2:0] q,
                                        input logic [2:0] previous_p,
                                        input logic [2:0] previous_q,
                                        input logic first_rotation,
                                        input logic [2:0][2:0] columns);
    port_t      port;
    logic       vector;
    logic [4:0] vector_read_offset;
    logic [4:0] copy_element;

    port = '0;
    vector = (state == ROTATE && !first_rotation) || state == TAIL;
    vector_read_offset = 5'(step - 7'd13);
    copy_element = 5'(step - 7'd2);

    // scale: the store word of entry e is read in step 2e + 1, and the entry is
    // written in step 2e + 5
    if (state == SCALE) begin
      if (step <= 7'd71 && step[0]) begin
        port.store_read = 1'b1;
        port.store_address = 6'(int'(step[6:1]) / NUM_LANES);
      end
      if (step >= 7'd5 && step[0]) begin
        port.matrix_write = 1'b1;
        port.matrix_write_entry = 6'((step - 7'd5) >> 1);
        port.matrix_write_source = SOURCE_SCALE;
      end
    end

    // a_pq = 0, and the identity into the store while the first rotation has no
    // columns to update
    if (state == ROTATE) begin
      if (step == 7'd1) begin
        port.matrix_write = 1'b1;
        port.matrix_write_entry = entry_of(p, q);
        port.matrix_write_source = SOURCE_ZERO;
      end
      if (first_rotation && step < 7'd64) begin
        port.store_identity = 1'b1;
        port.store_one = step[5:3] == step[2:0];
        port.store_address = step[5:0];
      end
    end

    // previous rotation's eigenvector columns: v_kp is read in step 13 + 4k and
    // v_kq in step 15 + 4k, on odd steps, because their writes land on even ones
    if (vector && step >= 7'd13 && step <= 7'd43 && vector_read_offset[0] == 1'b0) begin
      port.store_read = 1'b1;
      port.store_second = vector_read_offset[1];
      port.store_address = {vector_read_offset[4:2], vector_read_offset[1] ? previous_q : previous_p};
    end

    // copy the signal vectors into the matrix flops
    if (state == COPY) begin
      if (step < 7'd24) begin
        port.store_read = 1'b1;
        case (step[4:3])
          2'd0:    port.store_address = {step[2:0], columns[0]};
          2'd1:    port.store_address = {step[2:0], columns[1]};
          default: port.store_address = {step[2:0], columns[2]};
        endcase
      end
      if (step >= 7'd2) begin
        port.matrix_write = 1'b1;
        port.matrix_write_entry = output_entry(copy_element);
        port.matrix_write_source = SOURCE_COPY;
      end
    end

    return port;
  endfunction

  // control state
  state_t     state;
  state_t     state_next;
  logic [6:0] step;
  logic [6:0] step_next;
  logic [6:0] cell_index;
  logic [5:0] word_count;
  logic [3:0] sweep_count;
  logic [2:0] p;
  logic [2:0] p_next;
  logic [2:0] q;
  logic [2:0] q_next;
  logic [2:0] previous_p;
  logic [2:0] previous_p_next;
  logic [2:0] previous_q;
  logic [2:0] previous_q_next;
  logic       first_rotation;
  logic       first_rotation_next;
  logic       last_step;
  logic       loading;
  control_t   control;
  port_t      port_next;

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

  // sequence register gate
  logic sequence_load;
  logic sequence_clk;

  assign sequence_load = last_step || control.load_pivot || state == REQUEST || state == ARRIVE ||
                         state == SCALE || cell_loaded || !rst_n;

  aoa_clock_gate u_sequence_gate (
    .clk      (clk),
    .enable   (sequence_load),
    .scan_en  (scan_en),
    .gated_clk(sequence_clk)
  );

  // A request that is still open when CTRL.enable or manifold_valid falls is withdrawn
  // at once. The sequencer grants only a request that stands in its decision cycle, so
  // no cell starts after the write that clears either bit, and the walk stays at the cell.
  assign load_req = state == REQUEST && enable;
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
      lane_valid[lane] = return_valid[lane] && loading;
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

  // The matrix load writes a whole lane group in one cycle and puts the group's low
  // bytes into one SRAM word, so it depends on the accumulator's return order:
  // entry e on lane e mod NUM_LANES in cycle FRAME + 1 + e div NUM_LANES after the
  // grant, and no word at any other time.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_return_order
    assert property (@(posedge clk) disable iff (!rst_n)
      return_valid[lane] == (state == ARRIVE && subspace_cycles > 16'(FRAME) &&
                             subspace_cycles <= 16'(2 * FRAME)))
    else $error("return word on lane %0d outside its cycles", lane);

    assert property (@(posedge clk) disable iff (!rst_n)
      !return_valid[lane] ||
        return_entry[lane*6 +: 6] == 6'((int'(subspace_cycles) - FRAME - 1) * NUM_LANES + lane))
    else $error("return word on lane %0d carries entry %0d", lane, return_entry[lane*6 +: 6]);
  end

  // load bookkeeping
  logic signed [34:0] trace;
  logic               shift_down;
  logic [3:0]         shift_right;
  logic [4:0]         shift_left;
  logic [23:0]        count;
  logic [4:0]         window_exp;
  logic [3:0]         sweep_limit;
  logic [31:0]        off_limit;
  logic [11:0]        source_limit;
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

  // The settings are taken with the grant, so a change reaches the next cell.
  always_ff @(posedge grant_clk) begin
    count <= load_count;
    window_exp <= load_exp;
    subspace_cell <= cell_index;
    sweep_limit <= max_sweeps;
    off_limit <= off_threshold;
    source_limit <= source_threshold;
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

  always_ff @(posedge sequence_clk) begin
    if (state == SCALE && step == 7'd0) begin
      shift_down <= shift_next > 6'sd0;
      shift_right <= 4'(shift_next - 6'sd1);
      shift_left <= 5'(-shift_next);
      subspace_scale <= 7'(shift_next) + 7'($signed({1'b0, window_exp}));
    end
  end

  // matrix
  logic        matrix_write;
  logic [5:0]  matrix_write_entry;
  logic [2:0]  matrix_write_source;
  logic [47:0] matrix_write_data;
  logic [5:0]  read_entry;
  logic [47:0] matrix_read_raw;
  logic [35:0][47:0] entries;
  logic signed [23:0] read_real;

  assign read_real = matrix_read_raw[23:0];

  // entry number of the step's read, from the position decoded a step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_entry <= 6'd0;
    end else begin
      read_entry <= entry_of(control.read_row, control.read_col);
    end
  end

  aoa_jacobi_matrix #(
    .NUM_LANES (NUM_LANES)
  ) u_matrix (
    .clk         (clk),
    .scan_en     (scan_en),
    .loading     (loading),
    .lane_valid  (lane_valid),
    .lane_entry  (lane_entry),
    .lane_data   (lane_high),
    .write_enable(matrix_write),
    .write_entry (matrix_write_entry),
    .write_data  (matrix_write_data),
    .read_entry  (read_entry),
    .read_data   (matrix_read_raw),
    .entries     (entries)
  );

  // eigenvector store
  logic        store_read;
  logic        store_write;
  logic [5:0]  store_address;
  logic [47:0] store_wdata;
  logic        read_first;
  logic        read_second;
  logic        capture_first;
  logic        capture_second;
  logic [47:0] stored_first;
  logic [47:0] stored_second;

  // A read is requested a cycle before the macro sees it, so its capture strobe
  // waits two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
      capture_first <= 1'b0;
      capture_second <= 1'b0;
    end else begin
      read_first <= port_next.store_read && !port_next.store_second;
      read_second <= port_next.store_read && port_next.store_second;
      capture_first <= read_first;
      capture_second <= read_second;
    end
  end

  aoa_eig_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_read  (store_read),
    .request_write (store_write),
    .request_addr  (store_address),
    .request_wdata (store_wdata),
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
  logic signed [29:0] cordic_x;
  logic signed [20:0] cordic_u;
  logic signed [20:0] cordic_v;

  aoa_cordic u_cordic (
    .clk            (clk),
    .scan_en        (scan_en),
    .load_main      (cordic_load_main),
    .x_load         (cordic_x_load),
    .y_load         (cordic_y_load),
    .load_slave     (cordic_load_slave),
    .u_load         (cordic_u_load),
    .clear_angle    (cordic_clear_angle),
    .step_main      (cordic_step_main),
    .step_slave     (cordic_step_slave),
    .step_angle     (cordic_step_angle),
    .rotate_mode    (cordic_rotate),
    .main_iteration (control.main_iteration),
    .slave_iteration(control.slave_iteration),
    .angle_iteration(control.angle_iteration),
    .x              (cordic_x),
    .u              (cordic_u),
    .v              (cordic_v)
  );

  // rotation registers
  logic signed [23:0] pivot_pp;
  logic signed [24:0] difference;
  logic               skip;
  logic signed [15:0] phase_real;
  logic signed [15:0] phase_imag;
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
  logic signed [23:0] radius_operand;
  logic signed [15:0] slave_u_round;
  logic signed [15:0] slave_v_round;

  always_comb begin
    if (difference > 25'sd8388607) begin
      difference_sat = MAT_MAX;
    end else if (difference < -25'sd8388607) begin
      difference_sat = MAT_MIN;
    end else begin
      difference_sat = difference[23:0];
    end
    radius_operand = (cordic_x[29:2] > 28'sd8388607) ? MAT_MAX : cordic_x[25:2];
    slave_u_round = 16'((cordic_u + 21'sd8) >>> 4);
    slave_v_round = 16'((cordic_v + 21'sd8) >>> 4);
  end

  // row operands: a = a_kp or v_kp, b = a_kq or v_kq
  logic [47:0] operand_a;
  logic [47:0] operand_b;
  logic        conjugate_a;
  logic        conjugate_b;
  logic        operand_a_clk;
  logic        operand_b_clk;
  logic        load_vector;
  logic        load_a_matrix;
  logic        load_b_matrix;

  logic        rotation_active;

  assign rotation_active = state == ROTATE;
  assign load_vector = control.load_vector;
  assign load_b_matrix = control.load_b_matrix;
  assign load_a_matrix = control.load_a_matrix;

  aoa_clock_gate u_operand_a_gate (
    .clk      (clk),
    .enable   (load_vector | load_a_matrix),
    .scan_en  (scan_en),
    .gated_clk(operand_a_clk)
  );

  aoa_clock_gate u_operand_b_gate (
    .clk      (clk),
    .enable   (load_vector | load_b_matrix | control.read_pivot),
    .scan_en  (scan_en),
    .gated_clk(operand_b_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    if (load_a_matrix) begin
      operand_a <= matrix_read_raw;
      conjugate_a <= control.conjugate_a;
    end else begin
      operand_a <= stored_first;
      conjugate_a <= 1'b0;
    end
  end

  // Outside the row slots operand_b also takes the next rotation's a_pq, read in
  // the last step before it, so that the CORDIC loads from a register.
  always_ff @(posedge operand_b_clk) begin
    if (load_vector) begin
      operand_b <= stored_second;
      conjugate_b <= 1'b0;
    end else begin
      operand_b <= matrix_read_raw;
      conjugate_b <= control.conjugate_b;
    end
  end

  // multiplier issue
  logic              issue_valid;
  logic [3:0]        issue_kind;
  logic              issue_vector;
  logic [2:0]        issue_row;
  logic [2:0]        issue_col;
  logic              issue_conjugate_a;
  logic              issue_conjugate_b;
  logic [2:0][23:0]  issue_data;
  logic [2:0][15:0]  issue_coef;

  // sort and output
  logic [2:0][23:0] top_value;
  logic [2:0][2:0]  top_index;
  logic [23:0]      smallest;
  logic [23:0]      sort_value;
  logic [2:0]       sort_index;
  logic [39:0]      threshold_product;
  logic [1:0]       sources;

  logic [4:0]         copy_write_element;
  logic signed [16:0] copy_real_round;
  logic signed [16:0] copy_imag_round;
  logic [15:0]        copy_real;
  logic [15:0]        copy_imag;

  assign copy_write_element = 5'(step - 7'd2);

  always_comb begin
    copy_real_round = 17'(($signed(stored_first[23:0]) + 24'sd128) >>> 8);
    copy_imag_round = 17'(($signed(stored_first[47:24]) + 24'sd128) >>> 8);
    copy_real = (copy_real_round > 17'sd32767) ? 16'h7FFF :
                (copy_real_round < -17'sd32767) ? 16'h8001 : copy_real_round[15:0];
    copy_imag = (copy_imag_round > 17'sd32767) ? 16'h7FFF :
                (copy_imag_round < -17'sd32767) ? 16'h8001 : copy_imag_round[15:0];
  end

  // scale datapath, one part a cycle: the real part waits in hold_real
  logic               scale_imag;
  logic [15:0]        scale_low;
  logic signed [31:0] scale_raw;
  logic [23:0]        scale_result;
  logic               scale_raw_clk;

  assign scale_imag = !step[0];
  assign scale_result = scale_value(scale_raw, shift_down, shift_right, shift_left);

  always_comb begin
    scale_low = stored_first[15:0];
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      if (control.scale_lane == 2'(lane)) begin
        scale_low = stored_first[lane*16 +: 16];
      end
    end
  end

  aoa_clock_gate u_scale_raw_gate (
    .clk      (clk),
    .enable   (state == SCALE && step >= 7'd3 && step <= 7'd74),
    .scan_en  (scan_en),
    .gated_clk(scale_raw_clk)
  );

  always_ff @(posedge scale_raw_clk) begin
    if (scale_imag) begin
      scale_raw <= {matrix_read_raw[47:24], scale_low[15:8]};
    end else begin
      scale_raw <= {matrix_read_raw[23:0], scale_low[7:0]};
    end
  end

  // write-back stage
  logic [3:0]         write_kind;
  logic               write_vector;
  logic [2:0]         write_row;
  logic [2:0]         write_col;
  logic signed [28:0] write_rounded;
  logic [23:0]        write_value;
  logic [23:0]        hold_real;
  logic               hold_clk;

  always_comb begin
    cordic_load_main = control.load_pivot | control.load_radius;
    cordic_x_load = 30'd0;
    cordic_y_load = 30'd0;
    cordic_load_slave = control.load_pivot | control.load_radius;
    cordic_u_load = GAIN_INVERSE_Q18;
    cordic_clear_angle = control.load_radius;
    cordic_step_main = control.step_main;
    cordic_step_slave = control.step_slave;
    cordic_step_angle = control.step_angle;
    cordic_rotate = control.rotate;

    issue_valid = control.issue_valid;
    issue_kind = control.issue_kind;
    issue_vector = control.issue_vector;
    issue_row = control.issue_row;
    issue_col = control.issue_col;
    issue_conjugate_a = control.use_conjugate_a & conjugate_a;
    issue_conjugate_b = control.use_conjugate_b & conjugate_b;
    issue_data = '0;
    issue_coef = '0;

    // CORDIC loads
    if (control.load_pivot) begin
      if (operand_b[23]) begin
        cordic_x_load = 30'(-$signed(operand_b[23:0])) <<< 2;
        cordic_y_load = 30'(-$signed(operand_b[47:24])) <<< 2;
        cordic_u_load = -GAIN_INVERSE_Q18;
      end else begin
        cordic_x_load = 30'($signed(operand_b[23:0])) <<< 2;
        cordic_y_load = 30'($signed(operand_b[47:24])) <<< 2;
      end
    end
    if (control.load_radius) begin
      cordic_x_load = 30'(write_rounded[25:0]) <<< 2;
      cordic_y_load = cordic_x <<< 1;
    end

    // multiplier operands
    case (issue_kind)
      SLOT_GAIN: begin
        issue_data[0] = difference_sat;
        issue_coef[0] = GAIN_Q14;
      end
      SLOT_RADIUS: begin
        issue_data[0] = radius_operand;
        issue_coef[0] = GAIN_INVERSE_Q14;
      end
      SLOT_PHASE: begin
        issue_data[0] = 24'(phase_real);
        issue_data[1] = 24'(phase_imag);
        issue_data[2] = 24'(phase_real);
        issue_coef[0] = sine;
        issue_coef[1] = sine;
        issue_coef[2] = cosine;
      end
      SLOT_ERROR: begin
        issue_data[0] = difference_sat;
        issue_data[1] = radius;
        issue_data[2] = 24'(phase_imag);
        issue_coef[0] = sine;
        issue_coef[1] = cosine;
        issue_coef[2] = cosine;
      end
      SLOT_PIVOT_P, SLOT_PIVOT_Q: begin
        issue_data[0] = pivot_error;
        issue_data[1] = read_real;
        issue_coef[0] = sine;
        issue_coef[1] = ONE_Q14;
      end
      SLOT_THRESHOLD: begin
        issue_data[0] = smallest;
        issue_coef[0] = {4'd0, source_limit};
      end
      default: begin
      end
    endcase

    // row slots: lane 0 takes a, lanes 1 and 2 take b
    if (issue_kind == SLOT_P_REAL || issue_kind == SLOT_P_IMAG ||
        issue_kind == SLOT_Q_REAL || issue_kind == SLOT_Q_IMAG) begin
      if (issue_kind == SLOT_P_IMAG || issue_kind == SLOT_Q_IMAG) begin
        issue_data[0] = operand_a[47:24];
      end else if (issue_vector || issue_kind == SLOT_Q_REAL) begin
        issue_data[0] = operand_a[23:0];
      end else begin
        issue_data[0] = matrix_read_raw[23:0];
      end
      if (issue_kind == SLOT_P_REAL || issue_kind == SLOT_Q_REAL) begin
        issue_data[1] = operand_b[23:0];
        issue_data[2] = operand_b[47:24];
      end else begin
        issue_data[1] = operand_b[47:24];
        issue_data[2] = operand_b[23:0];
      end
      if (issue_kind == SLOT_P_REAL || issue_kind == SLOT_P_IMAG) begin
        issue_coef[0] = cosine;
        issue_coef[1] = w_real;
        issue_coef[2] = w_imag;
      end else begin
        issue_coef[0] = sine;
        issue_coef[1] = w2_real;
        issue_coef[2] = w2_imag;
      end
    end
  end

  // matrix write data, by the source registered with the write
  always_comb begin
    case (matrix_write_source)
      SOURCE_SCALE: begin
        matrix_write_data = {scale_result, hold_real};
      end
      SOURCE_RESULT: begin
        matrix_write_data = {write_value, hold_real};
      end
      SOURCE_PIVOT: begin
        matrix_write_data = {24'd0, write_value};
      end
      SOURCE_COPY: begin
        matrix_write_data = 48'd0;
        if (2'(copy_write_element[4:3]) < sources) begin
          matrix_write_data = {{8{copy_imag[15]}}, copy_imag, {8{copy_real[15]}}, copy_real};
        end
      end
      default: begin
        matrix_write_data = 48'd0;
      end
    endcase
  end

  // pivot registers
  logic pivot_pp_clk;
  logic difference_clk;
  logic phase_clk;
  logic angle_clk;

  aoa_clock_gate u_pivot_pp_gate (
    .clk      (clk),
    .enable   (control.pivot_pp_load),
    .scan_en  (scan_en),
    .gated_clk(pivot_pp_clk)
  );

  aoa_clock_gate u_difference_gate (
    .clk      (clk),
    .enable   (control.difference_load),
    .scan_en  (scan_en),
    .gated_clk(difference_clk)
  );

  aoa_clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (control.phase_load),
    .scan_en  (scan_en),
    .gated_clk(phase_clk)
  );

  aoa_clock_gate u_angle_gate (
    .clk      (clk),
    .enable   (control.angle_load),
    .scan_en  (scan_en),
    .gated_clk(angle_clk)
  );

  always_ff @(posedge pivot_pp_clk) begin
    pivot_pp <= read_real;
  end

  always_ff @(posedge difference_clk) begin
    if (control.difference_subtract) begin
      difference <= difference - 25'(pivot_pp);
    end else begin
      difference <= 25'(read_real);
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (control.load_pivot) begin
      skip <= operand_b == 48'd0;
    end
  end

  // A zero pivot entry leaves the CORDIC angles undefined, so the rotation is
  // forced to the identity and changes nothing.
  always_ff @(posedge phase_clk) begin
    phase_real <= skip ? ONE_Q14 : slave_u_round;
    phase_imag <= skip ? 16'sd0 : slave_v_round;
  end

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
  logic [2:0][23:0] operand_data;
  logic [2:0][15:0] operand_coef;
  logic [2:0][39:0] product;

  logic             tag_valid [4];
  logic [3:0]       tag_kind [4];
  logic             tag_vector [4];
  logic [2:0]       tag_row [4];
  logic [2:0]       tag_col [4];
  logic             tag_conjugate_a [4];
  logic             tag_conjugate_b [4];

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

  aoa_jacobi_multiplier #(
    .LANES (3)
  ) u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .in_valid(tag_valid[0]),
    .data    (operand_data),
    .coef    (operand_coef),
    .product (product)
  );

  // tags: 0 at the operands, 1 at the partial products, 2 at the products, 3 at the sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue_valid;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_kind[0] <= issue_kind;
    tag_vector[0] <= issue_vector;
    tag_row[0] <= issue_row;
    tag_col[0] <= issue_col;
    tag_conjugate_a[0] <= issue_conjugate_a;
    tag_conjugate_b[0] <= issue_conjugate_b;
    for (int stage = 1; stage < 4; stage++) begin
      tag_kind[stage] <= tag_kind[stage-1];
      tag_vector[stage] <= tag_vector[stage-1];
      tag_row[stage] <= tag_row[stage-1];
      tag_col[stage] <= tag_col[stage-1];
      tag_conjugate_a[stage] <= tag_conjugate_a[stage-1];
      tag_conjugate_b[stage] <= tag_conjugate_b[stage-1];
    end
  end

  assign threshold_product = product[0];

  // Sum of the three lanes with the rounding constant. A conjugated operand flips
  // the sign of its products, and a result that is stored conjugated is formed
  // negated with 8191 in place of 8192, which is exactly minus the rounded value.
  logic [2:0]         lane_use;
  logic [2:0]         lane_negate;
  logic               double_second;
  logic               negate_result;
  logic signed [42:0] total_next;
  logic signed [42:0] total;
  logic [42:0]        term [3];
  logic [13:0]        carry;
  logic               sum_clk;

  always_comb begin
    lane_use = 3'b001;
    lane_negate = 3'b000;
    double_second = 1'b0;
    negate_result = 1'b0;
    case (tag_kind[2])
      SLOT_GAIN: begin
        lane_negate[0] = difference[24];
      end
      SLOT_ERROR: begin
        lane_use = 3'b011;
        lane_negate[1] = 1'b1;
        double_second = 1'b1;
      end
      SLOT_P_REAL: begin
        lane_use = 3'b111;
        lane_negate = {tag_conjugate_b[2], 2'b10};
      end
      SLOT_P_IMAG: begin
        lane_use = 3'b111;
        lane_negate = {1'b1, ~tag_conjugate_b[2], tag_conjugate_a[2]};
        negate_result = tag_conjugate_a[2];
      end
      SLOT_Q_REAL: begin
        lane_use = 3'b111;
        lane_negate = {~tag_conjugate_b[2], 2'b00};
      end
      SLOT_Q_IMAG: begin
        lane_use = 3'b111;
        lane_negate = {1'b0, tag_conjugate_b[2], tag_conjugate_a[2]};
        negate_result = tag_conjugate_b[2];
      end
      SLOT_PIVOT_P: begin
        lane_use = 3'b011;
      end
      SLOT_PIVOT_Q: begin
        lane_use = 3'b011;
        lane_negate[0] = 1'b1;
      end
      default: begin
      end
    endcase
    if (negate_result) begin
      lane_negate = ~lane_negate;
    end
    carry = negate_result ? 14'd8191 : 14'd8192;
    for (int lane = 0; lane < 3; lane++) begin
      term[lane] = 43'($signed(product[lane]));
      if (lane == 1 && double_second) begin
        term[lane] = term[lane] << 1;
      end
      if (!lane_use[lane]) begin
        term[lane] = 43'd0;
      end else if (lane_negate[lane]) begin
        term[lane] = ~term[lane];
        carry = carry + 14'd1;
      end
    end
    total_next = $signed(term[0] + term[1] + term[2] + 43'(carry));
  end

  aoa_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (tag_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    total <= total_next;
  end

  // The phase slot rounds lanes 1 and 2 on their own, and the error slot lane 2.
  logic               lane_round_clk;
  logic signed [15:0] lane1_round;
  logic signed [15:0] lane2_round;

  assign lane1_round = product[1][29:14] + 16'(product[1][13]);
  assign lane2_round = product[2][29:14] + 16'(product[2][13]);

  aoa_clock_gate u_lane_round_gate (
    .clk      (clk),
    .enable   (tag_valid[2] && (tag_kind[2] == SLOT_PHASE || tag_kind[2] == SLOT_ERROR)),
    .scan_en  (scan_en),
    .gated_clk(lane_round_clk)
  );

  always_ff @(posedge lane_round_clk) begin
    if (tag_kind[2] == SLOT_PHASE) begin
      w_imag <= lane1_round;
      w2_real <= lane2_round;
    end else begin
      w2_imag <= lane2_round;
    end
  end

  // round, saturate and write back
  logic coefficient_clk;
  logic error_clk;
  logic radius_clk;

  assign write_kind = tag_valid[3] ? tag_kind[3] : 4'd0;
  assign write_vector = tag_vector[3];
  assign write_row = tag_row[3];
  assign write_col = tag_col[3];
  assign write_rounded = 29'(total >>> 14);
  assign write_value = saturate24(write_rounded);

  aoa_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (write_kind == SLOT_P_REAL || write_kind == SLOT_Q_REAL ||
               (state == SCALE && !step[0] && step >= 7'd4)),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  aoa_clock_gate u_coefficient_gate (
    .clk      (clk),
    .enable   (write_kind == SLOT_PHASE),
    .scan_en  (scan_en),
    .gated_clk(coefficient_clk)
  );

  aoa_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (write_kind == SLOT_ERROR),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  aoa_clock_gate u_radius_gate (
    .clk      (clk),
    .enable   (write_kind == SLOT_RADIUS),
    .scan_en  (scan_en),
    .gated_clk(radius_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_real <= (state == SCALE) ? scale_result : write_value;
  end

  always_ff @(posedge coefficient_clk) begin
    w_real <= write_rounded[15:0];
  end

  always_ff @(posedge error_clk) begin
    pivot_error <= write_value;
  end

  always_ff @(posedge radius_clk) begin
    radius <= write_rounded[23:0];
  end

  // matrix write port, registered a cycle ahead: results that reach the write
  // stage next come from stage 2, and the timetable's writes from the next step
  logic result_write;
  logic result_pivot;

  assign result_pivot = tag_kind[2] == SLOT_PIVOT_P || tag_kind[2] == SLOT_PIVOT_Q;
  assign result_write = tag_valid[2] && !tag_vector[2] &&
                        (tag_kind[2] == SLOT_P_IMAG || tag_kind[2] == SLOT_Q_IMAG || result_pivot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_write <= 1'b0;
    end else begin
      matrix_write <= result_write | port_next.matrix_write;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      matrix_write_entry <= entry_of(tag_row[2], tag_col[2]);
      matrix_write_source <= result_pivot ? SOURCE_PIVOT : SOURCE_RESULT;
    end else begin
      matrix_write_entry <= port_next.matrix_write_entry;
      matrix_write_source <= port_next.matrix_write_source;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(result_write && port_next.matrix_write))
  else $error("matrix result and step write meet in one cycle, step %0d", step);

  // store requests for the next cycle: the store registers them at its pins
  logic arrive_write;
  logic column_write;

  assign arrive_write = loading && arriving != 7'd0;
  assign column_write = write_vector && (write_kind == SLOT_P_IMAG || write_kind == SLOT_Q_IMAG);

  always_comb begin
    store_read = port_next.store_read;
    store_write = arrive_write | column_write | port_next.store_identity;
    store_address = port_next.store_address;
    store_wdata = port_next.store_one ? {24'd0, ONE_Q22} : 48'd0;
    if (arrive_write) begin
      store_address = low_address;
      store_wdata = low_word;
    end
    if (column_write) begin
      store_address = {write_row, write_col};
      store_wdata = {write_value, hold_real};
    end
  end

  // The store itself rejects a read and a write in one cycle. Every write has a
  // single source, and nothing reaches the store outside a cell.
  assert property (@(posedge clk) disable iff (!rst_n)
    2'(arrive_write) + 2'(column_write) + 2'(port_next.store_identity) <= 2'd1)
  else $error("eigenvector store: two writes in one cycle, step %0d", step);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(store_read || store_write) || (state != IDLE && state != REQUEST && state != OFFER))
  else $error("eigenvector store: access requested outside a cell");

  // off-diagonal measure of the sweep
  logic off_clk;

  aoa_clock_gate u_off_gate (
    .clk      (clk),
    .enable   (control.off_add || (state == SCALE && last_step) ||
               (rotation_active && last_step && p == 3'd6)),
    .scan_en  (scan_en),
    .gated_clk(off_clk)
  );

  always_ff @(posedge off_clk) begin
    if (control.off_add) begin
      off_sum <= off_sum + 32'(radius);
    end else begin
      off_sum <= 32'd0;
    end
  end

  // sort, negative eigenvalues clamped to zero
  logic sort_load;
  logic sort_clk;

  assign sort_load = state == SORT;

  aoa_clock_gate u_sort_gate (
    .clk      (clk),
    .enable   (sort_load),
    .scan_en  (scan_en),
    .gated_clk(sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    sort_value <= read_real[23] ? 24'd0 : read_real;
    sort_index <= step[2:0];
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
  logic [1:0] sources_next;

  always_comb begin
    sources_next = 2'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (sources_next == 2'(slot) && {12'd0, top_value[slot], 4'd0} > threshold_product) begin
        sources_next = 2'(slot + 1);
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sources <= 2'd0;
    end else if (state == SORT && last_step) begin
      sources <= sources_next;
    end
  end

  // The sort holds its values until the next cell's sort, so the outputs take
  // them directly.
  for (genvar slot = 0; slot < 3; slot++) begin : g_value
    assign subspace_values[slot*24 +: 24] = (2'(slot) < sources) ? top_value[slot] : 24'd0;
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
  // The measure and the sweep count are settled from step 23 on, so the end of the
  // sweeps is decided a cycle before the last step uses it.
  logic sweep_done;
  logic sweep_end;

  assign sweep_done = p == 3'd6 && (4'(sweep_count + 4'd1) >= sweep_limit || off_sum < off_limit);

  always_ff @(posedge clk) begin
    if (rotation_active) begin
      sweep_end <= sweep_done;
    end
  end

  always_comb begin
    state_next = state;
    step_next = last_step ? 7'd0 : step + 7'd1;
    p_next = p;
    q_next = q;
    previous_p_next = previous_p;
    previous_q_next = previous_q;
    first_rotation_next = first_rotation;

    case (state)
      IDLE: begin
        step_next = 7'd0;
        if (enable) begin
          state_next = REQUEST;
        end
      end

      REQUEST: begin
        step_next = 7'd0;
        if (load_grant) begin
          state_next = load_taken ? ARRIVE : IDLE;
        end else if (!enable) begin
          state_next = IDLE;
        end
      end

      ARRIVE: begin
        step_next = 7'd0;
        if (7'(word_count) + arriving >= 7'd36) begin
          state_next = SCALE;
        end
      end

      SCALE: begin
        if (last_step) begin
          state_next = ROTATE;
          first_rotation_next = 1'b1;
          p_next = 3'd0;
          q_next = 3'd1;
        end
      end

      ROTATE: begin
        if (last_step) begin
          first_rotation_next = 1'b0;
          previous_p_next = p;
          previous_q_next = q;
          if (q == 3'd7) begin
            p_next = (p == 3'd6) ? 3'd0 : p + 3'd1;
            q_next = (p == 3'd6) ? 3'd1 : p + 3'd2;
          end else begin
            q_next = q + 3'd1;
          end
          if (sweep_end) begin
            state_next = TAIL;
          end
        end
      end

      TAIL: begin
        if (last_step) begin
          state_next = SORT;
        end
      end

      SORT: begin
        if (last_step) begin
          state_next = COPY;
        end
      end

      COPY: begin
        if (last_step) begin
          state_next = OFFER;
        end
      end

      OFFER: begin
        step_next = 7'd0;
        if (subspace_ready) begin
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The inputs only move the sequencer out of states that decode to no action, into
  // step 0 of states that decode to none either. The decode therefore follows the
  // timetable's own transitions and stays in the present state otherwise, which
  // keeps the inputs off its paths.
  state_t decode_state;

  always_comb begin
    decode_state = state;
    if (last_step) begin
      case (state)
        SCALE:   decode_state = ROTATE;
        ROTATE:  decode_state = sweep_end ? TAIL : ROTATE;
        TAIL:    decode_state = SORT;
        SORT:    decode_state = COPY;
        COPY:    decode_state = OFFER;
        default: begin
        end
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    decode_state == state_next || state == IDLE || state == REQUEST || state == ARRIVE ||
    state == OFFER)
  else $error("decode state %0d differs from the next state %0d", decode_state, state_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 7'd0;
      loading <= 1'b0;
      control <= decode_step(IDLE, 7'd0, 3'd0, 3'd1, 3'd0, 3'd1, 1'b0);
    end else begin
      state <= state_next;
      step <= step_next;
      loading <= state_next == ARRIVE;
      control <= decode_step(decode_state, step_next, p_next, q_next, previous_p_next,
                             previous_q_next, first_rotation_next);
    end
  end

  assign port_next = decode_port(decode_state, step_next, p_next, q_next, previous_p_next,
                                 previous_q_next, first_rotation_next, top_index);

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= 3'd0;
      q <= 3'd1;
      previous_p <= 3'd0;
      previous_q <= 3'd1;
      first_rotation <= 1'b0;
    end else begin
      p <= p_next;
      q <= q_next;
      previous_p <= previous_p_next;
      previous_q <= previous_q_next;
      first_rotation <= first_rotation_next;
    end
  end

  // The registered selects must be exactly the decode of the step they serve.
  assert property (@(posedge clk) disable iff (!rst_n)
    control == decode_step(state, step, p, q, previous_p, previous_q, first_rotation))
  else $error("step selects differ from the decode of step %0d", step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subspace_cycles <= 16'd0;
    end else begin
      if (state != IDLE && state != REQUEST && state != OFFER && subspace_cycles != 16'hFFFF) begin
        subspace_cycles <= subspace_cycles + 16'd1;
      end
      if (state == REQUEST && load_grant && load_taken) begin
        subspace_cycles <= 16'd1;
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_index <= 7'd0;
      word_count <= 6'd0;
      sweep_count <= 4'd0;
      cell_loaded <= 1'b0;
    end else begin
      cell_loaded <= 1'b0;

      case (state)
        REQUEST: begin
          if (load_grant) begin
            cell_index <= cell_index + 7'd1;
            if (load_taken) begin
              word_count <= 6'd0;
              cell_loaded <= 1'b1;
            end
          end
        end

        ARRIVE: begin
          word_count <= word_count + 6'(arriving);
        end

        SCALE: begin
          if (last_step) begin
            sweep_count <= 4'd0;
          end
        end

        ROTATE: begin
          if (last_step && p == 3'd6) begin
            sweep_count <= sweep_count + 4'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
