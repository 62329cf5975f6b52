// Signed 24x16 products in two stages, the coefficient split into bytes
module aoa_jacobi_multiplier #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [LANES-1:0][23:0] data,
  input  logic [LANES-1:0][15:0] coef,
  output logic [LANES-1:0][39:0] product
);

  logic                   partial_valid;
  logic                   partial_clk;
  logic                   product_clk;
  logic [LANES-1:0][31:0] low;
  logic [LANES-1:0][31:0] high;

  aoa_clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(partial_clk)
  );

  aoa_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (partial_valid),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
  end

  // partial products
  always_ff @(posedge partial_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      low[lane]  <= 32'($signed(data[lane]) * $signed({24'd0, coef[lane][7:0]}));
      high[lane] <= 32'($signed(data[lane]) * $signed({{24{coef[lane][15]}}, coef[lane][15:8]}));
    end
  end

  // sum
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product[lane] <= {high[lane], 8'd0} + {{8{low[lane][31]}}, low[lane]};
    end
  end

endmodule
