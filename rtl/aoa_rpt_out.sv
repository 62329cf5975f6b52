// Report stream output register with a one-word skid register behind it.
// rpt_ready reaches only the rpt_valid and sent flops: the output register is
// loaded only while it is empty, so a word taken on the port leaves one cycle
// without a word on offer. in_ready is the inverse of the skid flag, and a word
// that arrives while the receiver stalls is parked, never lost.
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
  logic        take;

  assign in_ready = ~skid_valid;
  assign take     = in_valid & ~skid_valid;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid  <= 1'b0;
      skid_valid <= 1'b0;
      sent       <= 1'b0;
    end else begin
      sent <= rpt_valid & rpt_ready;
      if (rpt_valid) begin
        rpt_valid  <= ~rpt_ready;
        skid_valid <= skid_valid | take;
      end else begin
        rpt_valid  <= skid_valid | take;
        skid_valid <= 1'b0;
      end
    end
  end

  // words
  logic output_load;
  logic skid_load;
  logic words_load;
  logic words_clk;

  assign output_load = ~rpt_valid & (skid_valid | take);
  assign skid_load   = rpt_valid & take;
  assign words_load  = in_valid | skid_valid;

  aoa_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (words_load),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (output_load) begin
      rpt_data <= skid_valid ? skid_word : in_word;
    end
    if (skid_load) begin
      skid_word <= in_word;
    end
  end

  // A word on offer or parked is never replaced before it moves on.
  offered_word_held: assert property (@(posedge clk) disable iff (!rst_n) !(rpt_valid && output_load))
  else $error("report word on offer replaced");

  parked_word_held: assert property (@(posedge clk) disable iff (!rst_n) !(skid_valid && skid_load))
  else $error("parked report word replaced");

endmodule
