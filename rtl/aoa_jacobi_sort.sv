// Three largest eigenvalues with their indices, and the smallest, by insertion
module aoa_jacobi_sort (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             insert,
  input  logic [23:0]      value,
  input  logic [2:0]       index,
  output logic [2:0][23:0] top_value,
  output logic [2:0][2:0]  top_index,
  output logic [23:0]      smallest
);

  logic       sort_clk;
  logic [2:0] top_valid;
  logic [2:0] beats;

  // open during reset, as for the calibration coefficients
  aoa_clock_gate u_gate (
    .clk      (clk),
    .enable   (clear | insert | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(sort_clk)
  );

  // A later value moves up only when strictly larger, so ties keep index order.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      beats[slot] = !top_valid[slot] || value > top_value[slot];
    end
  end

  always_ff @(posedge sort_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_valid <= 3'b000;
    end else if (clear) begin
      top_valid <= 3'b000;
    end else begin
      top_valid <= {top_valid[1:0], 1'b1};
    end
  end

  always_ff @(posedge sort_clk) begin
    if (clear) begin
      smallest <= 24'hFFFFFF;
    end else begin
      if (value < smallest) begin
        smallest <= value;
      end

      if (beats[0]) begin
        top_value[0] <= value;
        top_index[0] <= index;
      end

      if (beats[0]) begin
        top_value[1] <= top_value[0];
        top_index[1] <= top_index[0];
      end else if (beats[1]) begin
        top_value[1] <= value;
        top_index[1] <= index;
      end

      if (beats[0] || beats[1]) begin
        top_value[2] <= top_value[1];
        top_index[2] <= top_index[1];
      end else if (beats[2]) begin
        top_value[2] <= value;
        top_index[2] <= index;
      end
    end
  end

endmodule
