// Antenna calibration with the pilot loop.
// Two complex multipliers take the antennas in pairs, with operand, product and result
// registers: calibration in steps 1 to 4 and, for a pilot snapshot, the coefficient
// update in steps 5 to 8. The calibrated samples move to the lanes' hold register on publish.
module aoa_calib (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_pilot,
  input  logic [159:0] raw,
  input  logic         publish,
  output logic [191:0] samples,

  input  logic [23:0]  cal_reference,
  input  logic [4:0]   cal_shift,
  input  logic         coef_write,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_wdata,
  input  logic [2:0]   coef_read_index,
  output logic [31:0]  coef_rdata
);

  logic [159:0] raw_held;
  logic [191:0] staged;
  logic [31:0]  coefficient [8];

  // step counter
  logic [3:0] step;
  logic       pilot_held;
  logic       operand_load;
  logic       operand_pilot;
  logic [1:0] operand_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      pilot_held <= 1'b0;
    end else if (start) begin
      step <= 4'd1;
      pilot_held <= start_pilot;
    end else if (step == 4'd4 && !pilot_held) begin
      step <= 4'd0;
    end else if (step == 4'd8) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  assign operand_load = step != 4'd0;
  assign operand_pilot = step >= 4'd5;
  assign operand_pair = 2'(step - 4'd1);

  // raw snapshot
  logic raw_clk;

  aoa_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_held <= raw;
  end

  // operands
  logic signed [15:0] next_a [2];
  logic signed [15:0] next_b [2];
  logic signed [9:0]  next_x_i [2];
  logic signed [10:0] next_x_q [2];
  logic signed [11:0] reference_i;
  logic signed [11:0] reference_q;

  assign reference_i = cal_reference[11:0];
  assign reference_q = cal_reference[23:12];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [2:0] antenna;
      logic signed [11:0] y_i;
      logic signed [11:0] y_q;
      logic signed [12:0] error_i;
      logic signed [12:0] error_q;
      antenna = {operand_pair, 1'(half)};
      y_i = staged[24*antenna +: 12];
      y_q = staged[24*antenna + 12 +: 12];
      error_i = 13'(reference_i) - 13'(y_i);
      error_q = 13'(reference_q) - 13'(y_q);
      next_x_i[half] = raw_held[20*antenna +: 10];
      next_x_q[half] = 11'($signed(raw_held[20*antenna + 10 +: 10]));
      if (operand_pilot) begin
        next_a[half] = 16'(error_i);
        next_b[half] = 16'(error_q);
        next_x_q[half] = -next_x_q[half];
      end else begin
        next_a[half] = coefficient[antenna][15:0];
        next_b[half] = coefficient[antenna][31:16];
      end
    end
  end

  logic signed [15:0] operand_a [2];
  logic signed [15:0] operand_b [2];
  logic signed [9:0]  operand_x_i [2];
  logic signed [10:0] operand_x_q [2];
  logic               operand_valid;
  logic               operand_is_pilot;
  logic [1:0]         operand_pair_held;
  logic               operand_clk;

  aoa_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int half = 0; half < 2; half++) begin
      operand_a[half] <= next_a[half];
      operand_b[half] <= next_b[half];
      operand_x_i[half] <= next_x_i[half];
      operand_x_q[half] <= next_x_q[half];
    end
    operand_is_pilot <= operand_pilot;
    operand_pair_held <= operand_pair;
  end

  // products
  logic signed [25:0] a_x_i [2];
  logic signed [26:0] b_x_q [2];
  logic signed [26:0] a_x_q [2];
  logic signed [25:0] b_x_i [2];
  logic               product_valid;
  logic               product_is_pilot;
  logic [1:0]         product_pair;
  logic               product_clk;

  aoa_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int half = 0; half < 2; half++) begin
      a_x_i[half] <= operand_a[half] * operand_x_i[half];
      b_x_q[half] <= operand_b[half] * operand_x_q[half];
      a_x_q[half] <= operand_a[half] * operand_x_q[half];
      b_x_i[half] <= operand_b[half] * operand_x_i[half];
    end
    product_is_pilot <= operand_is_pilot;
    product_pair <= operand_pair_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      product_valid <= operand_valid;
    end
  end

  // complex product, c * x for calibration and e * conj(x) for the pilot update
  logic signed [26:0] product_i [2];
  logic signed [26:0] product_q [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      product_i[half] = 27'(a_x_i[half]) - 27'(b_x_q[half]);
      product_q[half] = 27'(a_x_q[half]) + 27'(b_x_i[half]);
    end
  end

  // calibrated samples, rounded to 12 bits
  logic [47:0] calibrated;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic signed [26:0] t_i;
      logic signed [26:0] t_q;
      logic signed [12:0] rounded_i;
      logic signed [12:0] rounded_q;
      t_i = product_i[half] + 27'sd8192;
      t_q = product_q[half] + 27'sd8192;
      rounded_i = 13'(t_i >>> 14);
      rounded_q = 13'(t_q >>> 14);
      if (rounded_i > 13'sd2047) begin
        rounded_i = 13'sd2047;
      end else if (rounded_i < -13'sd2047) begin
        rounded_i = -13'sd2047;
      end
      if (rounded_q > 13'sd2047) begin
        rounded_q = 13'sd2047;
      end else if (rounded_q < -13'sd2047) begin
        rounded_q = -13'sd2047;
      end
      calibrated[24*half +: 24] = {rounded_q[11:0], rounded_i[11:0]};
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_staged
    logic        staged_clk;
    logic [47:0] staged_pair;

    aoa_clock_gate u_gate (
      .clk       (clk),
      .enable    (product_valid & ~product_is_pilot & (product_pair == 2'(pair))),
      .scan_en   (scan_en),
      .gated_clk (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged_pair <= calibrated;
    end

    assign staged[48*pair +: 48] = staged_pair;
  end

  // coefficient update, c = sat16(c + (d >>> shift))
  logic [31:0] updated [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [2:0] antenna;
      logic signed [26:0] sum_i;
      logic signed [26:0] sum_q;
      antenna = {product_pair, 1'(half)};
      sum_i = 27'($signed(coefficient[antenna][15:0])) + (product_i[half] >>> cal_shift);
      sum_q = 27'($signed(coefficient[antenna][31:16])) + (product_q[half] >>> cal_shift);
      if (sum_i > 27'sd32767) begin
        sum_i = 27'sd32767;
      end else if (sum_i < -27'sd32768) begin
        sum_i = -27'sd32768;
      end
      if (sum_q > 27'sd32767) begin
        sum_q = 27'sd32767;
      end else if (sum_q < -27'sd32768) begin
        sum_q = -27'sd32768;
      end
      updated[half] = {sum_q[15:0], sum_i[15:0]};
    end
  end

  // Coefficients reset to 1.0. A host write wins over a pilot update in the same cycle.
  for (genvar pair = 0; pair < 4; pair++) begin : g_coefficient
    logic pilot_update;
    logic host_even;
    logic host_odd;
    logic coef_clk;

    assign pilot_update = product_valid & product_is_pilot & (product_pair == 2'(pair));
    assign host_even = coef_write & (coef_index == 3'(2 * pair));
    assign host_odd = coef_write & (coef_index == 3'(2 * pair + 1));

    aoa_clock_gate u_gate (
      .clk       (clk),
      .enable    (pilot_update | host_even | host_odd),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    logic [31:0] even;
    logic [31:0] odd;

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        even <= 32'h0000_4000;
        odd <= 32'h0000_4000;
      end else begin
        if (host_even) begin
          even <= coef_wdata;
        end else if (pilot_update) begin
          even <= updated[0];
        end
        if (host_odd) begin
          odd <= coef_wdata;
        end else if (pilot_update) begin
          odd <= updated[1];
        end
      end
    end

    assign coefficient[2 * pair] = even;
    assign coefficient[2 * pair + 1] = odd;
  end

  assign coef_rdata = coefficient[coef_read_index];

  // lane hold register
  logic publish_clk;

  aoa_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (publish),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    samples <= staged;
  end

endmodule
