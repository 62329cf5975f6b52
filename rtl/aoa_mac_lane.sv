// Covariance lane: one product y_row * conj(y_col) per cycle, shifted by the window exponent
module aoa_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [2:0]  row,
  input  logic [2:0]  col,
  input  logic [4:0]  shift,
  input  logic [191:0] samples,
  output logic [47:0] product
);

  logic signed [11:0] row_i;
  logic signed [11:0] row_q;
  logic signed [11:0] col_i;
  logic signed [11:0] col_q;

  logic signed [23:0] real_real;
  logic signed [23:0] imag_imag;
  logic signed [23:0] imag_real;
  logic signed [23:0] real_imag;
  logic [4:0]         shift_held;
  logic               stage_valid;

  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic               first_clk;
  logic               second_clk;

  // operand select
  assign row_i = samples[24*row +: 12];
  assign row_q = samples[24*row + 12 +: 12];
  assign col_i = samples[24*col +: 12];
  assign col_q = samples[24*col + 12 +: 12];

  // partial products
  aoa_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    real_real <= row_i * col_i;
    imag_imag <= row_q * col_q;
    imag_real <= row_q * col_i;
    real_imag <= row_i * col_q;
    shift_held <= shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  // sum and shift
  aoa_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  assign product = {product_q, product_i};

  always_ff @(posedge second_clk) begin
    product_i <= (real_real + imag_imag) >>> shift_held;
    product_q <= (imag_real - real_imag) >>> shift_held;
  end

endmodule
