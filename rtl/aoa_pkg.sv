// Shared sizes of the angle-of-arrival block
package aoa_pkg;

  localparam int ANTENNAS = 8;

  // covariance store
  localparam int CELL_BITS = 7;
  localparam int COUNT_BITS = 24;
  localparam int EXP_BITS = 5;

  // Jacobi matrix, eigenvectors and search
  localparam int MAT_BITS = 24;
  localparam int VEC_BITS = 16;
  localparam int SOURCES = 3;
  localparam int SCALE_BITS = 7;

  // entry e of the upper triangle, row-major: (0,0) (0,1) .. (0,7) (1,1) .. (7,7)
  function automatic logic [2:0] entry_row(input logic [5:0] entry);
    int remaining;
    logic [2:0] row;
    remaining = int'(entry);
    row = 3'd0;
    for (int r = 0; r < ANTENNAS; r++) begin
      if (remaining >= ANTENNAS - r && row == 3'(r)) begin
        remaining = remaining - (ANTENNAS - r);
        row = 3'(r + 1);
      end
    end
    return row;
  endfunction

  function automatic logic [2:0] entry_col(input logic [5:0] entry);
    int remaining;
    int row;
    remaining = int'(entry);
    row = 0;
    for (int r = 0; r < ANTENNAS; r++) begin
      if (remaining >= ANTENNAS - r && row == r) begin
        remaining = remaining - (ANTENNAS - r);
        row = r + 1;
      end
    end
    return 3'(row + remaining);
  endfunction

endpackage
