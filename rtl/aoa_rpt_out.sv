// Report stream output register with a one-word skid buffer.
// in_ready is the inverse of the skid flag, so rpt_ready reaches only flops and
// a word that arrives in the cycle the receiver stalls is parked, never lost.
module aoa_rpt_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_word,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        sent
);

  logic        skid_valid;
  logic [63:0] skid_word;
  logic        output_free;
  logic        take;

  assign in_ready    = ~skid_valid;
  assign take        = in_valid & ~skid_valid;
  assign output_free = ~rpt_valid | rpt_ready;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      skid_valid <= 1'b0;
      sent       <= 1'b0;
    end else begin
      sent <= rpt_valid & rpt_ready;
      if (output_free) begin
        rpt_valid  <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // words
  logic words_load;
  logic words_clk;

  assign words_load = in_valid | skid_valid;

  aoa_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (words_load),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (output_free && skid_valid) begin
      rpt_data <= skid_word;
    end else if (output_free && take) begin
      rpt_data <= in_word;
    end
  end

  always_ff @(posedge words_clk) begin
    if (!output_free && take) begin
      skid_word <= in_word;
    end
  end

endmodule
