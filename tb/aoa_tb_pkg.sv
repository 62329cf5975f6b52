// Register map, report fields and the exact calibration and covariance arithmetic
`timescale 1ns/1ps

package aoa_tb_pkg;

  // sizes
  localparam int ANTENNAS = 8;
  localparam int ENTRIES = 36;
  localparam int CELLS = 128;
  localparam int BEARINGS = 512;
  localparam int MANIFOLD_WORDS = 1024;
  localparam int COUNT_MAX = (1 << 24) - 1;

  // register addresses
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h001;
  localparam logic [11:0] REG_CONFIG        = 12'h002;
  localparam logic [11:0] REG_CTRL          = 12'h003;
  localparam logic [11:0] REG_MIN_COUNT     = 12'h004;
  localparam logic [11:0] REG_SWEEPS        = 12'h005;
  localparam logic [11:0] REG_OFF_THRESHOLD = 12'h006;
  localparam logic [11:0] REG_SRC_THRESHOLD = 12'h007;
  localparam logic [11:0] REG_CAL_REFERENCE = 12'h008;
  localparam logic [11:0] REG_CAL_SHIFT     = 12'h009;
  localparam logic [11:0] REG_CAL_COEF      = 12'h010;
  localparam logic [11:0] REG_MAN_ADDR      = 12'h020;
  localparam logic [11:0] REG_MAN_DATA_LO   = 12'h021;
  localparam logic [11:0] REG_MAN_DATA_HI   = 12'h022;
  localparam logic [11:0] REG_COV_SELECT    = 12'h030;
  localparam logic [11:0] REG_COV_I         = 12'h031;
  localparam logic [11:0] REG_COV_Q         = 12'h032;
  localparam logic [11:0] REG_TABLE_SELECT  = 12'h033;
  localparam logic [11:0] REG_TABLE_DATA    = 12'h034;
  localparam logic [11:0] REG_SNAP_COUNT    = 12'h040;
  localparam logic [11:0] REG_REPORT_COUNT  = 12'h041;
  localparam logic [11:0] REG_CELL_COUNT    = 12'h042;
  localparam logic [11:0] REG_CELL_CYCLES   = 12'h043;
  localparam logic [11:0] REG_CELL_RESULT   = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h414F_4101;

  // STATUS and CTRL bits
  localparam int STATUS_MANIFOLD_VALID = 2;
  localparam int STATUS_ENGINE_BUSY = 3;
  localparam int STATUS_SEARCH_BUSY = 4;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_MANIFOLD_VALID = 32'h2;
  localparam logic [31:0] CTRL_CAL_HOLD = 32'h4;

  // report word fields
  function automatic int report_cell(logic [63:0] word);
    return int'(word[63:57]);
  endfunction

  function automatic int report_bearing(logic [63:0] word);
    return int'(word[56:48]);
  endfunction

  function automatic int report_sources(logic [63:0] word);
    return int'(word[47:46]);
  endfunction

  function automatic int report_rank(logic [63:0] word);
    return int'(word[45:44]);
  endfunction

  function automatic int report_sweeps(logic [63:0] word);
    return int'(word[43:40]);
  endfunction

  function automatic int report_power_exponent(logic [63:0] word);
    return int'(word[39:32]);
  endfunction

  function automatic int report_power_mantissa(logic [63:0] word);
    return int'(word[31:16]);
  endfunction

  function automatic int report_fit(logic [63:0] word);
    return int'(word[15:0]);
  endfunction

  // power in squared calibrated LSB per antenna and snapshot
  function automatic real report_power(logic [63:0] word);
    return real'(report_power_mantissa(word)) * (2.0 ** (report_power_exponent(word) - 142));
  endfunction

  function automatic string report_text(logic [63:0] word);
    return $sformatf("%016h (cell %0d bearing %0d sources %0d rank %0d sweeps %0d power %0d*2^(%0d-142) fit %0d)",
                     word, report_cell(word), report_bearing(word), report_sources(word),
                     report_rank(word), report_sweeps(word), report_power_mantissa(word),
                     report_power_exponent(word), report_fit(word));
  endfunction

  // bearing distance on the wrapping index circle
  function automatic int bearing_distance(int first, int second);
    int distance;
    distance = (first - second) % BEARINGS;
    if (distance < 0) distance += BEARINGS;
    if (distance > BEARINGS / 2) distance = BEARINGS - distance;
    return distance;
  endfunction

  // upper triangle, row by row
  function automatic int entry_row(int entry);
    int remaining;
    remaining = entry;
    for (int row = 0; row < ANTENNAS; row++) begin
      if (remaining < ANTENNAS - row) return row;
      remaining -= ANTENNAS - row;
    end
    return -1;
  endfunction

  function automatic int entry_column(int entry);
    int remaining;
    remaining = entry;
    for (int row = 0; row < ANTENNAS; row++) begin
      if (remaining < ANTENNAS - row) return row + remaining;
      remaining -= ANTENNAS - row;
    end
    return -1;
  endfunction

  // round to nearest, ties up: (v + 2^(k-1)) >>> k
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clip(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // calibrated snapshot: antenna k at [24k+11:24k] (I) and [24k+23:24k+12] (Q)
  typedef logic [ANTENNAS*24-1:0] calibrated_t;
  typedef logic [ANTENNAS*32-1:0] coefficients_t;

  function automatic longint raw_i(logic [159:0] raw, int antenna);
    logic signed [9:0] value;
    value = raw[20*antenna +: 10];
    return longint'(value);
  endfunction

  function automatic longint raw_q(logic [159:0] raw, int antenna);
    logic signed [9:0] value;
    value = raw[20*antenna+10 +: 10];
    return longint'(value);
  endfunction

  function automatic longint coef_i(coefficients_t coefs, int antenna);
    logic signed [15:0] value;
    value = coefs[32*antenna +: 16];
    return longint'(value);
  endfunction

  function automatic longint coef_q(coefficients_t coefs, int antenna);
    logic signed [15:0] value;
    value = coefs[32*antenna+16 +: 16];
    return longint'(value);
  endfunction

  function automatic longint cal_i(calibrated_t y, int antenna);
    logic signed [11:0] value;
    value = y[24*antenna +: 12];
    return longint'(value);
  endfunction

  function automatic longint cal_q(calibrated_t y, int antenna);
    logic signed [11:0] value;
    value = y[24*antenna+12 +: 12];
    return longint'(value);
  endfunction

  function automatic calibrated_t calibrate(coefficients_t coefs, logic [159:0] raw);
    calibrated_t y;
    longint product_i;
    longint product_q;
    longint value_i;
    longint value_q;
    for (int k = 0; k < ANTENNAS; k++) begin
      product_i = coef_i(coefs, k) * raw_i(raw, k) - coef_q(coefs, k) * raw_q(raw, k);
      product_q = coef_i(coefs, k) * raw_q(raw, k) + coef_q(coefs, k) * raw_i(raw, k);
      value_i = clip((product_i + 64'sd8192) >>> 14, -2047, 2047);
      value_q = clip((product_q + 64'sd8192) >>> 14, -2047, 2047);
      y[24*k +: 12] = 12'(value_i);
      y[24*k+12 +: 12] = 12'(value_q);
    end
    return y;
  endfunction

  // first-order loop of a pilot snapshot
  function automatic coefficients_t pilot_update(coefficients_t coefs, logic [159:0] raw,
                                                 logic [31:0] reference, int shift);
    coefficients_t updated;
    calibrated_t y;
    logic signed [11:0] reference_i;
    logic signed [11:0] reference_q;
    longint error_i;
    longint error_q;
    longint delta_i;
    longint delta_q;
    y = calibrate(coefs, raw);
    reference_i = reference[11:0];
    reference_q = reference[27:16];
    for (int k = 0; k < ANTENNAS; k++) begin
      error_i = longint'(reference_i) - cal_i(y, k);
      error_q = longint'(reference_q) - cal_q(y, k);
      delta_i = (error_i * raw_i(raw, k) + error_q * raw_q(raw, k)) >>> shift;
      delta_q = (error_q * raw_i(raw, k) - error_i * raw_q(raw, k)) >>> shift;
      updated[32*k +: 16] = 16'(clip(coef_i(coefs, k) + delta_i, -32768, 32767));
      updated[32*k+16 +: 16] = 16'(clip(coef_q(coefs, k) + delta_q, -32768, 32767));
    end
    return updated;
  endfunction

  function automatic coefficients_t unit_coefficients();
    coefficients_t coefs;
    for (int k = 0; k < ANTENNAS; k++) coefs[32*k +: 32] = 32'h0000_4000;
    return coefs;
  endfunction

  // one cell's covariance window, as the interface page defines it
  class Window;
    int acc_i[ENTRIES];
    int acc_q[ENTRIES];
    int count;
    int exponent;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (acc_i[e]) begin
        acc_i[e] = 0;
        acc_q[e] = 0;
      end
      count = 0;
      exponent = 0;
    endfunction

    // halving before the add when n >= 256 << s, and a saturated count halved with the sums
    function void add(calibrated_t y);
      longint product_i;
      longint product_q;
      int row;
      int column;
      int shift;
      bit saturated;
      bit halve;
      saturated = count == COUNT_MAX;
      halve = count != 0 && !saturated && longint'(count) >= (longint'(256) << exponent);
      shift = halve ? exponent + 1 : exponent;
      for (int e = 0; e < ENTRIES; e++) begin
        row = entry_row(e);
        column = entry_column(e);
        product_i = cal_i(y, row) * cal_i(y, column) + cal_q(y, row) * cal_q(y, column);
        product_q = cal_q(y, row) * cal_i(y, column) - cal_i(y, row) * cal_q(y, column);
        if (count == 0) begin
          acc_i[e] = int'(product_i);
          acc_q[e] = int'(product_q);
        end else if (halve || saturated) begin
          acc_i[e] = int'(round_shift(longint'(acc_i[e]), 1) + round_shift(product_i, shift));
          acc_q[e] = int'(round_shift(longint'(acc_q[e]), 1) + round_shift(product_q, shift));
        end else begin
          acc_i[e] = int'(longint'(acc_i[e]) + round_shift(product_i, shift));
          acc_q[e] = int'(longint'(acc_q[e]) + round_shift(product_q, shift));
        end
      end
      if (count == 0) exponent = 0;
      else exponent = shift;
      count = saturated ? COUNT_MAX / 2 + 1 : count + 1;
    endfunction

    function logic [31:0] table_word();
      return {3'b000, 5'(exponent), 24'(count)};
    endfunction
  endclass

endpackage
