// Covariance lane: one product y_row * conj(y_col) per cycle, scaled by the window exponent.
// The operands are selected and pre-added one cycle ahead of the slot bus, so that the
// three multipliers start from registers.
module aoa_mac_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select_valid,
  input  logic [7:0]   row,
  input  logic [7:0]   col,
  input  logic         valid,
  input  logic [4:0]   shift,
  input  logic [191:0] samples,
  output logic [47:0]  product
);

  // operand select and pre-add
  // The row and column come one-hot from registers, so each select is a plain AND-OR.
  logic signed [11:0] row_i;
  logic signed [11:0] row_q;
  logic signed [11:0] col_i;
  logic signed [11:0] col_q;

  always_comb begin
    row_i = '0;
    row_q = '0;
    col_i = '0;
    col_q = '0;
    for (int antenna = 0; antenna < 8; antenna++) begin
      row_i = row_i | ({12{row[antenna]}} & samples[24*antenna +: 12]);
      row_q = row_q | ({12{row[antenna]}} & samples[24*antenna + 12 +: 12]);
      col_i = col_i | ({12{col[antenna]}} & samples[24*antenna +: 12]);
      col_q = col_q | ({12{col[antenna]}} & samples[24*antenna + 12 +: 12]);
    end
  end

  // With (a + jb) = y_row and (u + jv) = conj(y_col):
  //   k1 = u (a + b), k2 = a (v - u), k3 = b (u + v), real k1 - k3, imaginary k1 + k2.
  logic signed [11:0] operand_u;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic signed [12:0] operand_sum;
  logic signed [12:0] operand_x2;
  logic signed [12:0] operand_x3;
  logic               select_clk;

  aoa_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    operand_u <= col_i;
    operand_a <= row_i;
    operand_b <= row_q;
    operand_sum <= 13'(row_i) + 13'(row_q);
    operand_x2 <= -13'(col_q) - 13'(col_i);
    operand_x3 <= 13'(col_i) - 13'(col_q);
  end

  // real products
  logic signed [23:0] k1;
  logic signed [23:0] k2;
  logic signed [23:0] k3;
  logic [4:0]         shift_held;
  logic               stage_valid;
  logic               first_clk;

  aoa_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    k1 <= 24'(operand_u * operand_sum);
    k2 <= 24'(operand_a * operand_x2);
    k3 <= 24'(operand_b * operand_x3);
    shift_held <= shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  // sum, shift and round
  // The product is rounded to nearest with ties up, (p + 2^(s-1)) >>> s. We shift 2p
  // instead, so the same increment and one-bit shift also serve s = 0.
  logic signed [24:0] doubled_i;
  logic signed [24:0] doubled_q;
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;
  logic               second_clk;

  assign doubled_i = {k1 - k3, 1'b0};
  assign doubled_q = {k1 + k2, 1'b0};
  assign scaled_i = doubled_i >>> shift_held;
  assign scaled_q = doubled_q >>> shift_held;
  assign rounded_i = scaled_i + 25'sd1;
  assign rounded_q = scaled_q + 25'sd1;

  aoa_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  assign product = {product_q, product_i};

  always_ff @(posedge second_clk) begin
    product_i <= 24'(rounded_i >>> 1);
    product_q <= 24'(rounded_q >>> 1);
  end

endmodule
