// Peak finder of the search: local maxima of P/N and the three largest of them.
// P and N of each position are cut to 12-bit mantissas with the position of their
// leading one, and every position gets an eight-cycle window on one 12 x 12
// multiplier, which forms four cross-product pairs: the position against the one
// before it, and the one before it against each stored peak. A bearing is a local
// maximum when it rose above its predecessor and its successor did not rise above
// it. It is then inserted into the sorted peak list in the third cycle of the next
// window.
module aoa_music_peaks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // scan
  input  logic        clear,
  input  logic        position_done,
  input  logic [26:0] projection,
  input  logic [18:0] norm,
  output logic        scan_done,

  // peaks, largest first
  output logic [2:0]  peak_valid,
  output logic [8:0]  peak_bearing [3]
);

  localparam int LAST_POSITION = 514;

  // An operand is a mantissa with its leading one at bit 11 and the position of
  // that one in the exact value, so that it stands for mantissa * 2^(lead - 11).
  typedef struct packed {
    logic [11:0] projection_mantissa;
    logic [4:0]  projection_lead;
    logic [11:0] norm_mantissa;
    logic [4:0]  norm_lead;
  } ratio_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [16:0] normalize_projection(input logic [26:0] value);
    logic [4:0]  lead;
    logic [26:0] shifted;
    lead = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        lead = 5'(i);
      end
    end
    shifted = value << (5'd26 - lead);
    return {lead, shifted[26:15]};
  endfunction

  function automatic logic [16:0] normalize_norm(input logic [18:0] value);
    logic [4:0]  lead;
    logic [18:0] shifted;
    lead = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (value[i]) begin
        lead = 5'(i);
      end
    end
    shifted = value << (5'd18 - lead);
    return {lead, shifted[18:7]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The scan reads positions 0 to 514, and position p holds bearing p mod 512, so
  // that bearing 0 meets both its neighbours and the last decision has a window.
  logic [9:0]  position;
  logic [2:0]  slot;
  logic        running;
  ratio_t      peak_ratio [3];
  ratio_t      ratio_in;
  ratio_t      ratio_current;
  ratio_t      ratio_previous;
  ratio_t      ratio_candidate;

  // Only the projection half of one and the norm half of the other are used.
  /* verilator lint_off UNUSEDSIGNAL */
  ratio_t      operand_projection_from;
  ratio_t      operand_norm_from;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] operand_projection;
  logic [11:0] operand_norm;
  logic [5:0]  operand_lead;
  logic        operand_valid;
  logic [2:0]  operand_slot;
  logic        operand_below;
  logic [23:0] product;
  logic [5:0]  product_lead;
  logic        product_valid;
  logic [2:0]  product_slot;
  logic        product_below;
  logic [23:0] product_first;
  logic [5:0]  product_first_lead;

  logic [1:0]  rising;
  logic [2:0]  better;
  logic [8:0]  candidate_bearing;
  logic [8:0]  window_bearing;
  logic [8:0]  pair_bearing;
  logic [1:0]  pair;
  logic        bearing_below;
  logic        decide;
  logic        is_maximum;
  logic        insert;

  logic        peaks_load;
  logic        peaks_clk;
  logic        history_clk;
  logic        multiply_clk;
  logic        peak_clk;

  // control gate
  assign peaks_load = clear | position_done | running | operand_valid | product_valid | ~rst_n;

  aoa_clock_gate u_peaks_gate (
    .clk       (clk),
    .enable    (peaks_load),
    .scan_en   (scan_en),
    .gated_clk (peaks_clk)
  );

  // window counters
  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 10'd0;
      slot     <= 3'd0;
      running  <= 1'b0;
    end else if (clear) begin
      position <= 10'd0;
      slot     <= 3'd0;
      running  <= 1'b0;
    end else if (position_done) begin
      position <= position + 10'd1;
      slot     <= 3'd0;
      running  <= 1'b1;
    end else if (running) begin
      slot <= slot + 3'd1;
      if (slot == 3'd7) begin
        running <= 1'b0;
      end
    end
  end

  // position history
  assign {ratio_in.projection_lead, ratio_in.projection_mantissa} = normalize_projection(projection);
  assign {ratio_in.norm_lead, ratio_in.norm_mantissa}             = normalize_norm(norm);

  aoa_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (position_done),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    ratio_current   <= ratio_in;
    ratio_previous  <= ratio_current;
    ratio_candidate <= ratio_previous;
  end

  // operands of the window's eight products
  always_comb begin
    case (slot)
      3'd0: begin
        operand_projection_from = ratio_current;
        operand_norm_from       = ratio_previous;
      end
      3'd1: begin
        operand_projection_from = ratio_previous;
        operand_norm_from       = ratio_current;
      end
      3'd2: begin
        operand_projection_from = ratio_previous;
        operand_norm_from       = peak_ratio[0];
      end
      3'd3: begin
        operand_projection_from = peak_ratio[0];
        operand_norm_from       = ratio_previous;
      end
      3'd4: begin
        operand_projection_from = ratio_previous;
        operand_norm_from       = peak_ratio[1];
      end
      3'd5: begin
        operand_projection_from = peak_ratio[1];
        operand_norm_from       = ratio_previous;
      end
      3'd6: begin
        operand_projection_from = ratio_previous;
        operand_norm_from       = peak_ratio[2];
      end
      default: begin
        operand_projection_from = peak_ratio[2];
        operand_norm_from       = ratio_previous;
      end
    endcase
  end

  // The tie-break on bearings travels with the products, because the last pair
  // of a window ends in the next window, when the position has moved on.
  assign window_bearing = 9'(position - 10'd2);
  assign pair           = slot[2:1];
  assign bearing_below  = (pair != 2'd0) && (window_bearing < pair_bearing);

  // pair 0 compares no peak, so its code reads peak 0 unused
  always_comb begin
    case (pair)
      2'd2:    pair_bearing = peak_bearing[1];
      2'd3:    pair_bearing = peak_bearing[2];
      default: pair_bearing = peak_bearing[0];
    endcase
  end

  // multiplier, operands registered ahead of it
  aoa_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (running | operand_valid | product_valid),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    operand_projection <= operand_projection_from.projection_mantissa;
    operand_norm       <= operand_norm_from.norm_mantissa;
    operand_lead       <= 6'(operand_projection_from.projection_lead) + 6'(operand_norm_from.norm_lead);
    product            <= operand_projection * operand_norm;
    product_lead       <= operand_lead;
    if (product_valid && !product_slot[0]) begin
      product_first      <= product;
      product_first_lead <= product_lead;
    end
  end

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_slot  <= 3'd0;
      operand_below <= 1'b0;
      product_valid <= 1'b0;
      product_slot  <= 3'd0;
      product_below <= 1'b0;
    end else begin
      operand_valid <= running;
      operand_slot  <= slot;
      operand_below <= bearing_below;
      product_valid <= operand_valid;
      product_slot  <= operand_slot;
      product_below <= operand_below;
    end
  end

  // Products of nonzero mantissas lie in [2^22, 2^24), so a lead sum that is two
  // or more ahead decides alone, and sums one apart compare with one shift.
  logic signed [6:0] lead_difference;
  logic              near;
  logic [24:0]       aligned_first;
  logic [24:0]       aligned_second;
  logic              first_zero;
  logic              second_zero;
  logic              first_above;
  logic              first_equal;

  assign lead_difference = 7'(product_first_lead) - 7'(product_lead);
  assign near            = (lead_difference >= -7'sd1) && (lead_difference <= 7'sd1);
  assign aligned_first   = (lead_difference == 7'sd1) ? {product_first, 1'b0} : {1'b0, product_first};
  assign aligned_second  = (lead_difference == -7'sd1) ? {product, 1'b0} : {1'b0, product};
  assign first_zero      = (product_first == 24'd0);
  assign second_zero     = (product == 24'd0);
  assign first_above     = ~first_zero & (second_zero | (lead_difference > 7'sd1) |
                                          (near & (aligned_first > aligned_second)));
  assign first_equal     = (first_zero & second_zero) |
                           (~first_zero & ~second_zero & near & (aligned_first == aligned_second));

  // comparison results
  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      rising <= 2'd0;
      better <= 3'd0;
    end else if (clear) begin
      rising <= 2'd0;
      better <= 3'd0;
    end else if (product_valid && product_slot[0]) begin
      if (product_slot[2:1] == 2'd0) begin
        rising <= {rising[0], first_above};
      end else begin
        for (int peak = 0; peak < 3; peak++) begin
          if (product_slot[2:1] == 2'(peak + 1)) begin
            better[peak] <= ~peak_valid[peak] | first_above | (first_equal & product_below);
          end
        end
      end
    end
  end

  // At the decision the candidate is two positions behind the current one.
  assign candidate_bearing = 9'(position - 10'd3);

  // insertion
  assign decide     = running & (slot == 3'd2) & (position >= 10'd4);
  assign is_maximum = rising[1] & ~rising[0];
  assign insert     = decide & is_maximum;
  assign scan_done  = running & (slot == 3'd2) & (position == 10'(LAST_POSITION + 1));

  aoa_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (insert),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (better[0]) begin
      peak_ratio[0]   <= ratio_candidate;
      peak_bearing[0] <= candidate_bearing;
    end
    if (better[0]) begin
      peak_ratio[1]   <= peak_ratio[0];
      peak_bearing[1] <= peak_bearing[0];
    end else if (better[1]) begin
      peak_ratio[1]   <= ratio_candidate;
      peak_bearing[1] <= candidate_bearing;
    end
    if (better[1]) begin
      peak_ratio[2]   <= peak_ratio[1];
      peak_bearing[2] <= peak_bearing[1];
    end else if (better[2]) begin
      peak_ratio[2]   <= ratio_candidate;
      peak_bearing[2] <= candidate_bearing;
    end
  end

  always_ff @(posedge peaks_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 3'd0;
    end else if (clear) begin
      peak_valid <= 3'd0;
    end else if (insert) begin
      peak_valid <= {peak_valid[1:0], 1'b1};
    end
  end

endmodule
