// aoa_music_power as written and as mutated, on the same inputs
module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [18:0] norm,
  input  logic [26:0] projection,
  input  logic [24:0] square [3],
  input  logic [23:0] value [3],
  input  logic [23:0] count,
  input  logic signed [6:0] scale
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  localparam logic [3:0] WEIGHTED = 4'd3;

  logic        done [2];
  logic [7:0]  exponent [2];
  logic [15:0] mantissa [2];
  logic [15:0] fit [2];

  aoa_music_power u_design (
    .clk, .rst_n, .scan_en, .start, .norm, .projection, .square, .value, .count, .scale,
    .done (done[0]), .exponent (exponent[0]), .mantissa (mantissa[0]), .fit (fit[0])
  );

  aoa_music_power_mutant u_mutant (
    .clk, .rst_n, .scan_en, .start, .norm, .projection, .square, .value, .count, .scale,
    .done (done[1]), .exponent (exponent[1]), .mantissa (mantissa[1]), .fit (fit[1])
  );

  // Start in any state in which term is 0 outside WEIGHTED, as the reset leaves it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_design.state == WEIGHTED || u_design.term == 2'd0);
    end
    outputs_equal: assert (done[0] == done[1] && exponent[0] == exponent[1] &&
                           mantissa[0] == mantissa[1] && fit[0] == fit[1]);
  end

endmodule
