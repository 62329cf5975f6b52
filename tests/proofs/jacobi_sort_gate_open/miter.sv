// aoa_jacobi as written and with its sort gate always open, at the block's lane
// count, on the same inputs, with the eigenvector store's reads tied between the copies
module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   max_sweeps,
  input  logic [31:0]  off_threshold,
  input  logic [11:0]  source_threshold,
  input  logic         load_grant,
  input  logic         load_taken,
  input  logic [23:0]  load_count,
  input  logic [4:0]   load_exp,
  input  logic         return_valid,
  input  logic [5:0]   return_entry,
  input  logic [63:0]  return_data,
  input  logic         subspace_ready
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  logic         load_req [2];
  logic [6:0]   load_cell [2];
  logic         cell_loaded [2];
  logic         busy [2];
  logic         subspace_valid [2];
  logic [6:0]   subspace_cell [2];
  logic [1:0]   subspace_sources [2];
  logic [3:0]   subspace_sweeps [2];
  logic [767:0] subspace_vectors [2];
  logic [71:0]  subspace_values [2];
  logic [23:0]  subspace_count [2];
  logic [6:0]   subspace_scale [2];
  logic [15:0]  subspace_cycles [2];

  aoa_jacobi #(
    .NUM_LANES (1)
  ) u_design (
    .clk, .rst_n, .scan_en, .enable, .max_sweeps, .off_threshold, .source_threshold,
    .load_req (load_req[0]), .load_cell (load_cell[0]), .load_grant, .load_taken, .load_count,
    .load_exp, .return_valid, .return_entry, .return_data, .cell_loaded (cell_loaded[0]),
    .busy (busy[0]), .subspace_valid (subspace_valid[0]), .subspace_ready,
    .subspace_cell (subspace_cell[0]), .subspace_sources (subspace_sources[0]),
    .subspace_sweeps (subspace_sweeps[0]), .subspace_vectors (subspace_vectors[0]),
    .subspace_values (subspace_values[0]), .subspace_count (subspace_count[0]),
    .subspace_scale (subspace_scale[0]), .subspace_cycles (subspace_cycles[0])
  );

  aoa_jacobi_mutant #(
    .NUM_LANES (1)
  ) u_mutant (
    .clk, .rst_n, .scan_en, .enable, .max_sweeps, .off_threshold, .source_threshold,
    .load_req (load_req[1]), .load_cell (load_cell[1]), .load_grant, .load_taken, .load_count,
    .load_exp, .return_valid, .return_entry, .return_data, .cell_loaded (cell_loaded[1]),
    .busy (busy[1]), .subspace_valid (subspace_valid[1]), .subspace_ready,
    .subspace_cell (subspace_cell[1]), .subspace_sources (subspace_sources[1]),
    .subspace_sweeps (subspace_sweeps[1]), .subspace_vectors (subspace_vectors[1]),
    .subspace_values (subspace_values[1]), .subspace_count (subspace_count[1]),
    .subspace_scale (subspace_scale[1]), .subspace_cycles (subspace_cycles[1])
  );

  // Both copies of the store see the same accesses, checked below, so they read the same word.
  always_comb begin
    assume (u_design.u_store.u_sram.u_macro.read_value == u_mutant.u_store.u_sram.u_macro.read_value);
    store_access_equal: assert (
      u_design.u_store.u_sram.u_macro.A_MEN == u_mutant.u_store.u_sram.u_macro.A_MEN &&
      u_design.u_store.u_sram.u_macro.A_WEN == u_mutant.u_store.u_sram.u_macro.A_WEN &&
      u_design.u_store.u_sram.u_macro.A_REN == u_mutant.u_store.u_sram.u_macro.A_REN &&
      u_design.u_store.u_sram.u_macro.A_ADDR == u_mutant.u_store.u_sram.u_macro.A_ADDR &&
      u_design.u_store.u_sram.u_macro.A_DIN == u_mutant.u_store.u_sram.u_macro.A_DIN);
  end

  // Where the copies may differ: the sort's input registers, which the mutant loads
  // in every cycle, and the sort's values, indices and smallest value, which also load
  // during a reset. Each is equal wherever it is read. An insert (sort steps 1 to 8)
  // takes the input registers loaded in the step before, the threshold (step 9) takes
  // the smallest value, and the sources, the values offered and the copy's columns
  // take a slot that is valid or counted in sources.
  localparam logic [3:0] SORT = 4'd6;
  localparam logic [3:0] COPY = 4'd7;
  localparam logic [3:0] SLOT_THRESHOLD = 4'd11;

  logic       sorting;
  logic [2:0] slots_filled;
  logic [2:0] slot_equal;

  assign sorting = u_design.state == SORT && u_design.step >= 7'd1;

  // Sort step 1 follows the clear, and each insert fills one more slot.
  always_comb begin
    if (u_design.state == SORT && u_design.step <= 7'd3) begin
      slots_filled = u_design.step == 7'd3 ? 3'b011 : (u_design.step == 7'd2 ? 3'b001 : 3'b000);
    end else begin
      slots_filled = 3'b111;
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign slot_equal[slot] =
      !(u_design.u_sort.top_valid[slot] || u_design.sources > 2'(slot)) ||
      (u_design.u_sort.top_value[slot] == u_mutant.u_sort.top_value[slot] &&
       u_design.u_sort.top_index[slot] == u_mutant.u_sort.top_index[slot]);
  end

  logic input_kept;
  logic smallest_kept;
  logic fill_kept;

  assign input_kept = !sorting || (u_design.sort_value == u_mutant.sort_value &&
                                   u_design.sort_index == u_mutant.sort_index);
  assign smallest_kept = !(sorting || u_design.control.issue_kind == SLOT_THRESHOLD) ||
                         u_design.u_sort.smallest == u_mutant.u_sort.smallest;
  assign fill_kept = !(sorting || u_design.state == COPY) || u_design.u_sort.top_valid == slots_filled;

  // The proof starts in any state in which the argument holds, a reset among them.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (input_kept && smallest_kept && fill_kept && &slot_equal);
    end
    input_equal: assert (input_kept);
    smallest_equal: assert (smallest_kept);
    slots_filled_in_order: assert (fill_kept);
    slots_equal: assert (&slot_equal);
  end

  always_comb begin
    outputs_equal: assert (
      load_req[0] == load_req[1] && load_cell[0] == load_cell[1] &&
      cell_loaded[0] == cell_loaded[1] && busy[0] == busy[1] &&
      subspace_valid[0] == subspace_valid[1] && subspace_cell[0] == subspace_cell[1] &&
      subspace_sources[0] == subspace_sources[1] && subspace_sweeps[0] == subspace_sweeps[1] &&
      subspace_count[0] == subspace_count[1] && subspace_scale[0] == subspace_scale[1] &&
      subspace_cycles[0] == subspace_cycles[1]);
    vectors_equal: assert (subspace_vectors[0] == subspace_vectors[1]);
    values_equal: assert (subspace_values[0] == subspace_values[1]);
  end

endmodule
