// Jacobi matrix: the 36 upper-triangle entries in flops, one read and one write port.
// Each entry sits behind its own clock gate and takes its data from one of
// NUM_LANES buses, so a load can write a whole lane group in one cycle without a
// per-entry multiplexer. Outside a load every bus carries the write port.
module aoa_jacobi_matrix #(
  parameter int NUM_LANES = 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          loading,
  input  logic [NUM_LANES-1:0]          lane_valid,
  input  logic [NUM_LANES-1:0][5:0]     lane_entry,
  input  logic [NUM_LANES-1:0][47:0]    lane_data,
  input  logic                          write_enable,
  input  logic [5:0]                    write_entry,
  input  logic [47:0]                   write_data,
  input  logic [5:0]                    read_entry,
  output logic [47:0]                   read_data,
  output logic [35:0][47:0]             entries
);

  function automatic logic is_diagonal(input int entry);
    return entry == 0 || entry == 8 || entry == 15 || entry == 21 || entry == 26 ||
           entry == 30 || entry == 33 || entry == 35;
  endfunction

  // buses
  // Entry e arrives on lane e mod NUM_LANES, which the loader asserts, so bus g
  // takes lane g during a load.
  logic [NUM_LANES-1:0][47:0] bus;

  always_comb begin
    for (int group = 0; group < NUM_LANES; group++) begin
      bus[group] = loading ? lane_data[group] : write_data;
    end
  end

  // entries
  for (genvar entry = 0; entry < 36; entry++) begin : g_entry
    localparam int LANE = entry % NUM_LANES;

    logic load_hit;
    logic entry_clk;

    assign load_hit = lane_valid[LANE] && lane_entry[LANE] == 6'(entry);

    aoa_clock_gate u_gate (
      .clk      (clk),
      .enable   (load_hit | (write_enable && write_entry == 6'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    if (is_diagonal(entry)) begin : g_diagonal
      logic [23:0] real_part;

      always_ff @(posedge entry_clk) begin
        real_part <= bus[LANE][23:0];
      end

      assign entries[entry] = {24'd0, real_part};
    end else begin : g_off_diagonal
      logic [47:0] value;

      always_ff @(posedge entry_clk) begin
        value <= bus[LANE];
      end

      assign entries[entry] = value;
    end
  end

  // Read port over all 64 codes of the index, the 28 past the last entry reading zero
  logic [63:0][47:0] readable;

  assign readable = {{28{48'd0}}, entries};
  assign read_data = readable[read_entry];

endmodule
