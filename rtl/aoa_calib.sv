// Antenna calibration with the pilot loop.
// One complex multiplier (two at three lanes, where the frame is 12 cycles) takes the
// antennas in turn: first c_k * x_k for every antenna, then for a pilot snapshot
// e_k * conj(x_k). Each product passes four register stages: operands, three real
// products, the combined and shifted value, and the rounded sample or the new coefficient.
module aoa_calib #(
  parameter int NUM_LANES = 2
) (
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
  input  logic         cal_hold,
  input  logic         coef_write,
  input  logic [2:0]   coef_index,
  input  logic [31:0]  coef_wdata,
  input  logic [2:0]   coef_read_index,
  output logic [31:0]  coef_rdata
);

  localparam int MULTIPLIERS = (NUM_LANES == 3) ? 2 : 1;
  localparam int PASSES = 8 / MULTIPLIERS;
  localparam int PASS_BITS = (MULTIPLIERS == 2) ? 2 : 3;

  logic [159:0] raw_held;
  logic [191:0] staged;
  logic [31:0]  coefficient [8];

  // Step counter over the passes of the calibration and then of the pilot. Its bits
  // and the two flags are the operand selects themselves, so no select is decoded
  // in the operand cycle. CTRL.cal_hold is sampled once, as the pilot starts, so a
  // pilot updates all eight coefficients or none.
  logic [PASS_BITS-1:0] step;
  logic                 operand_calibrate;
  logic                 operand_pilot;
  logic                 pilot_held;
  logic                 operand_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      operand_calibrate <= 1'b0;
      operand_pilot <= 1'b0;
      pilot_held <= 1'b0;
    end else if (start) begin
      step <= '0;
      operand_calibrate <= 1'b1;
      operand_pilot <= 1'b0;
      pilot_held <= start_pilot & ~cal_hold;
    end else if (operand_load) begin
      step <= step + 1'b1;
      if (step == PASS_BITS'(PASSES - 1)) begin
        operand_calibrate <= 1'b0;
        operand_pilot <= operand_calibrate & pilot_held;
      end
    end
  end

  assign operand_load = operand_calibrate | operand_pilot;

  one_pass : assert property (@(posedge clk) disable iff (!rst_n)
    !(operand_calibrate && operand_pilot));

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

  // Operands of the three-multiplier product (a + jb)(u + jv):
  //   k1 = u (a + b), k2 = a (v - u), k3 = b (u + v), real k1 - k3, imaginary k1 + k2.
  // The pilot pass forms e * conj(x) with a = -e_i in k2, so that every x sum fits 11 bits.
  logic signed [11:0] reference_i;
  logic signed [11:0] reference_q;
  logic signed [16:0] next_sum [MULTIPLIERS];
  logic signed [15:0] next_a [MULTIPLIERS];
  logic signed [15:0] next_b [MULTIPLIERS];
  logic signed [9:0]  next_u [MULTIPLIERS];
  logic signed [10:0] next_x2 [MULTIPLIERS];
  logic signed [10:0] next_x3 [MULTIPLIERS];

  assign reference_i = cal_reference[11:0];
  assign reference_q = cal_reference[23:12];

  // One coefficient read serves both passes. A pilot product fetches its coefficient in
  // its combine stage, two cycles after its operands, and no calibration operand is
  // selected in such a cycle at any lane count, so the read follows the product
  // whenever the calibration flag is clear.
  logic                 product_valid;
  logic                 product_is_pilot;
  logic [PASS_BITS-1:0] product_pass;
  logic [PASS_BITS-1:0] read_pass;
  logic [31:0]          read_coefficient [MULTIPLIERS];

  assign read_pass = operand_calibrate ? step : product_pass;

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      logic [2:0] antenna;
      antenna = 3'(MULTIPLIERS * int'(read_pass) + unit);
      read_coefficient[unit] = coefficient[antenna];
    end
  end

  read_shared : assert property (@(posedge clk) disable iff (!rst_n)
    !(operand_calibrate && product_valid && product_is_pilot));

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      logic [2:0] antenna;
      logic signed [11:0] y_i;
      logic signed [11:0] y_q;
      logic signed [15:0] c_i;
      logic signed [15:0] c_q;
      logic signed [9:0] x_i;
      logic signed [9:0] x_q;
      antenna = 3'(MULTIPLIERS * int'(step) + unit);
      y_i = staged[24*antenna +: 12];
      y_q = staged[24*antenna + 12 +: 12];
      c_i = read_coefficient[unit][15:0];
      c_q = read_coefficient[unit][31:16];
      x_i = raw_held[20*antenna +: 10];
      x_q = raw_held[20*antenna + 10 +: 10];
      next_u[unit] = x_i;
      if (operand_pilot) begin
        next_sum[unit] = 17'(13'(reference_i) - 13'(y_i)) + 17'(13'(reference_q) - 13'(y_q));
        next_a[unit] = 16'(13'(y_i) - 13'(reference_i));
        next_b[unit] = 16'(13'(reference_q) - 13'(y_q));
        next_x2[unit] = 11'(x_i) + 11'(x_q);
        next_x3[unit] = 11'(x_i) - 11'(x_q);
      end else begin
        next_sum[unit] = 17'(c_i) + 17'(c_q);
        next_a[unit] = c_i;
        next_b[unit] = c_q;
        next_x2[unit] = 11'(x_q) - 11'(x_i);
        next_x3[unit] = 11'(x_i) + 11'(x_q);
      end
    end
  end

  logic signed [16:0]   operand_sum [MULTIPLIERS];
  logic signed [15:0]   operand_a [MULTIPLIERS];
  logic signed [15:0]   operand_b [MULTIPLIERS];
  logic signed [9:0]    operand_u [MULTIPLIERS];
  logic signed [10:0]   operand_x2 [MULTIPLIERS];
  logic signed [10:0]   operand_x3 [MULTIPLIERS];
  logic                 operand_valid;
  logic                 operand_is_pilot;
  logic [PASS_BITS-1:0] operand_pass_held;
  logic                 operand_clk;

  aoa_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      operand_sum[unit] <= next_sum[unit];
      operand_a[unit] <= next_a[unit];
      operand_b[unit] <= next_b[unit];
      operand_u[unit] <= next_u[unit];
      operand_x2[unit] <= next_x2[unit];
      operand_x3[unit] <= next_x3[unit];
    end
    operand_is_pilot <= operand_pilot;
    operand_pass_held <= step;
  end

  // real products
  logic signed [26:0]   k1 [MULTIPLIERS];
  logic signed [26:0]   k2 [MULTIPLIERS];
  logic signed [26:0]   k3 [MULTIPLIERS];
  logic                 product_clk;

  aoa_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      k1[unit] <= 27'(operand_sum[unit] * operand_u[unit]);
      k2[unit] <= 27'(operand_a[unit] * operand_x2[unit]);
      k3[unit] <= 27'(operand_b[unit] * operand_x3[unit]);
    end
    product_is_pilot <= operand_is_pilot;
    product_pass <= operand_pass_held;
  end

  // Combine and shift. Calibration shifts by 13 and leaves the last rounding step to the
  // next stage, (t + 2^13) >> 14 being ((t >> 13) + 1) >> 1. A pilot product is below
  // 2^22, so its low 23 bits are shifted by CAL_SHIFT.
  logic signed [22:0] next_scaled_i [MULTIPLIERS];
  logic signed [22:0] next_scaled_q [MULTIPLIERS];

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      logic signed [26:0] product_i;
      logic signed [26:0] product_q;
      logic signed [22:0] pilot_i;
      logic signed [22:0] pilot_q;
      product_i = k1[unit] - k3[unit];
      product_q = k1[unit] + k2[unit];
      pilot_i = product_i[22:0];
      pilot_q = product_q[22:0];
      if (product_is_pilot) begin
        next_scaled_i[unit] = pilot_i >>> cal_shift;
        next_scaled_q[unit] = pilot_q >>> cal_shift;
      end else begin
        next_scaled_i[unit] = 23'(product_i >>> 13);
        next_scaled_q[unit] = 23'(product_q >>> 13);
      end
    end
  end

  logic signed [22:0]   scaled_i [MULTIPLIERS];
  logic signed [22:0]   scaled_q [MULTIPLIERS];
  logic [31:0]          scaled_addend [MULTIPLIERS];
  logic                 scaled_valid;
  logic                 scaled_is_pilot;
  logic [PASS_BITS-1:0] scaled_pass;
  logic                 scaled_clk;

  aoa_clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      scaled_i[unit] <= next_scaled_i[unit];
      scaled_q[unit] <= next_scaled_q[unit];
      if (product_is_pilot) begin
        scaled_addend[unit] <= read_coefficient[unit];
      end else begin
        scaled_addend[unit] <= {16'd1, 16'd1};
      end
    end
    scaled_is_pilot <= product_is_pilot;
    scaled_pass <= product_pass;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      product_valid <= operand_valid;
      scaled_valid <= product_valid;
    end
  end

  // Round or update. One adder serves both passes: calibration adds 1 and drops a bit
  // before the clip to +-2047, the pilot update adds the coefficient and clips to 16 bits.
  // The addend is chosen a stage earlier, so the adder sees no pass select.
  logic [23:0] result_sample [MULTIPLIERS];
  logic [31:0] result_coefficient [MULTIPLIERS];

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      logic signed [23:0] addend_i;
      logic signed [23:0] addend_q;
      logic signed [23:0] sum_i;
      logic signed [23:0] sum_q;
      logic signed [22:0] half_i;
      logic signed [22:0] half_q;
      addend_i = 24'($signed(scaled_addend[unit][15:0]));
      addend_q = 24'($signed(scaled_addend[unit][31:16]));
      sum_i = 24'(scaled_i[unit]) + addend_i;
      sum_q = 24'(scaled_q[unit]) + addend_q;
      half_i = sum_i[23:1];
      half_q = sum_q[23:1];
      if (half_i > 23'sd2047) begin
        half_i = 23'sd2047;
      end else if (half_i < -23'sd2047) begin
        half_i = -23'sd2047;
      end
      if (half_q > 23'sd2047) begin
        half_q = 23'sd2047;
      end else if (half_q < -23'sd2047) begin
        half_q = -23'sd2047;
      end
      if (sum_i > 24'sd32767) begin
        sum_i = 24'sd32767;
      end else if (sum_i < -24'sd32768) begin
        sum_i = -24'sd32768;
      end
      if (sum_q > 24'sd32767) begin
        sum_q = 24'sd32767;
      end else if (sum_q < -24'sd32768) begin
        sum_q = -24'sd32768;
      end
      result_sample[unit] = {half_q[11:0], half_i[11:0]};
      result_coefficient[unit] = {sum_q[15:0], sum_i[15:0]};
    end
  end

  // staged samples and coefficients, one gate per antenna
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_antenna
    localparam int UNIT = antenna % MULTIPLIERS;
    localparam int PASS = antenna / MULTIPLIERS;

    logic here;
    logic sample_update;
    logic pilot_update;
    logic host_update;
    logic calibration_read;
    logic host_written;
    logic staged_clk;
    logic coef_clk;

    assign here = scaled_valid & (scaled_pass == PASS_BITS'(PASS));
    assign sample_update = here & ~scaled_is_pilot;
    assign pilot_update = here & scaled_is_pilot & ~host_written;
    assign host_update = coef_write & (coef_index == 3'(antenna));
    assign calibration_read = operand_calibrate & (step == PASS_BITS'(PASS));

    // A pilot's update is computed from the coefficient that calibrated its sample. A host
    // write that lands from that read up to the update keeps the host's value, and the
    // update of this coefficient is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        host_written <= 1'b0;
      end else if (host_update) begin
        host_written <= 1'b1;
      end else if (calibration_read) begin
        host_written <= 1'b0;
      end
    end

    aoa_clock_gate u_staged_gate (
      .clk       (clk),
      .enable    (sample_update),
      .scan_en   (scan_en),
      .gated_clk (staged_clk)
    );

    logic [23:0] sample;
    logic [31:0] value;

    always_ff @(posedge staged_clk) begin
      sample <= result_sample[UNIT];
    end

    assign staged[24*antenna +: 24] = sample;

    // The gate also opens during reset. A simulator whose reset is already low at
    // time zero sees no reset edge, and would otherwise never load the reset value.
    aoa_clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (pilot_update | host_update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    // Coefficients reset to 1.0. A host write wins over a pilot update in the same cycle.
    // The index selects the host's word first, and the write strobe, which arrives late
    // from the register core, selects last.
    logic [31:0] host_value;

    assign host_value = (coef_index == 3'(antenna)) ? coef_wdata : result_coefficient[UNIT];

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'h0000_4000;
      end else if (coef_write) begin
        value <= host_value;
      end else begin
        value <= result_coefficient[UNIT];
      end
    end

    assign coefficient[antenna] = value;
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
