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

  // Covariance banks: 0 to 3 are 1024x64 with 8 words a cell, 4 is 512x64 with 4.
  // Entry e is read in frame cycle e. The map keeps each bank's reads at least three
  // cycles apart and puts bank 4 on every ninth cycle. A word is the entry's rank in
  // its bank. Entries above 35 belong to no bank.
  localparam int COV_BANKS = 5;
  localparam logic [2:0] NO_BANK = 3'd7;

  function automatic logic [5:0] entry_place(input logic [5:0] entry);
    logic [5:0] place;
    case (entry)
      6'd0: place = {3'd4, 3'd0};
      6'd1: place = {3'd1, 3'd0};
      6'd2: place = {3'd2, 3'd0};
      6'd3: place = {3'd0, 3'd0};
      6'd4: place = {3'd1, 3'd1};
      6'd5: place = {3'd3, 3'd0};
      6'd6: place = {3'd0, 3'd1};
      6'd7: place = {3'd2, 3'd1};
      6'd8: place = {3'd3, 3'd1};
      6'd9: place = {3'd4, 3'd1};
      6'd10: place = {3'd1, 3'd2};
      6'd11: place = {3'd3, 3'd2};
      6'd12: place = {3'd0, 3'd2};
      6'd13: place = {3'd1, 3'd3};
      6'd14: place = {3'd2, 3'd2};
      6'd15: place = {3'd0, 3'd3};
      6'd16: place = {3'd3, 3'd3};
      6'd17: place = {3'd2, 3'd3};
      6'd18: place = {3'd4, 3'd2};
      6'd19: place = {3'd1, 3'd4};
      6'd20: place = {3'd2, 3'd4};
      6'd21: place = {3'd0, 3'd4};
      6'd22: place = {3'd1, 3'd5};
      6'd23: place = {3'd3, 3'd4};
      6'd24: place = {3'd0, 3'd5};
      6'd25: place = {3'd2, 3'd5};
      6'd26: place = {3'd3, 3'd5};
      6'd27: place = {3'd4, 3'd3};
      6'd28: place = {3'd1, 3'd6};
      6'd29: place = {3'd3, 3'd6};
      6'd30: place = {3'd0, 3'd6};
      6'd31: place = {3'd1, 3'd7};
      6'd32: place = {3'd2, 3'd6};
      6'd33: place = {3'd0, 3'd7};
      6'd34: place = {3'd3, 3'd7};
      6'd35: place = {3'd2, 3'd7};
      default: place = {NO_BANK, 3'd0};
    endcase
    return place;
  endfunction

  function automatic logic [2:0] entry_bank(input logic [5:0] entry);
    logic [5:0] place;
    place = entry_place(entry);
    return place[5:3];
  endfunction

  function automatic logic [2:0] entry_word(input logic [5:0] entry);
    logic [5:0] place;
    place = entry_place(entry);
    return place[2:0];
  endfunction

endpackage
