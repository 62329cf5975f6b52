// aoa_jacobi as written and with shift_left loaded at every sequence clock edge, at the
// block's lane count, on the same inputs, with the eigenvector store's reads tied
// between the copies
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

  // Where the copies may differ: shift_left, which the mutant also loads outside SCALE
  // step 0. Its only reader is the scale result, taken by the hold register from
  // SCALE step 4 and by the matrix writes from step 5, and the trace behind it is
  // frozen in SCALE. So from step 1 on both copies hold the shift of the frozen trace.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] REQUEST = 4'd1;
  localparam logic [3:0] ARRIVE = 4'd2;
  localparam logic [3:0] SCALE = 4'd3;
  localparam logic [3:0] SORT = 4'd6;
  localparam logic [3:0] COPY = 4'd7;
  localparam logic [3:0] OFFER = 4'd8;
  localparam logic [2:0] SOURCE_SCALE = 3'd1;

  logic       scale_read;
  logic [4:0] shift_settled;
  logic       shift_kept;
  logic       decode_kept;
  logic [3:0] stage_clear;
  logic       pipeline_kept;

  assign scale_read = (u_design.state == SCALE && u_design.step != 7'd0) ||
                      (u_design.matrix_write && u_design.matrix_write_source == SOURCE_SCALE);
  assign shift_settled = 5'(-u_design.shift_next);
  assign shift_kept = !scale_read || (u_design.shift_left == shift_settled &&
                                      u_mutant.shift_left == shift_settled);

  // The hold register also loads on a real-part result, which would take the scale
  // result in SCALE step 0, so the multiplier pipeline is shown empty there. The last
  // issue of a cell is the threshold slot of sort step 9, which leaves the pipeline by
  // copy step 1, and the registered selects must match the decode of their step for
  // that. An unused state code would return to IDLE with the pipeline full.
  assign decode_kept = u_design.control == u_design.decode_step(u_design.state,
    u_design.step, u_design.p, u_design.q, u_design.previous_p, u_design.previous_q,
    u_design.first_rotation);

  always_comb begin
    stage_clear = 4'b0000;
    if (u_design.state inside {IDLE, REQUEST, ARRIVE, SCALE, OFFER} ||
        (u_design.state == COPY && u_design.step != 7'd0)) begin
      stage_clear = 4'b1111;
    end else if (u_design.state == COPY) begin
      stage_clear = 4'b0111;
    end else if (u_design.state == SORT && u_design.step == 7'd12) begin
      stage_clear = 4'b0011;
    end else if (u_design.state == SORT && u_design.step == 7'd11) begin
      stage_clear = 4'b0001;
    end
    pipeline_kept = u_design.state <= OFFER;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_clear[stage] && u_design.tag_valid[stage]) begin
        pipeline_kept = 1'b0;
      end
    end
  end

  // The proof starts in any state in which the argument holds, a reset among them.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (shift_kept && decode_kept && pipeline_kept);
    end
    shift_equal: assert (shift_kept);
    decode_equal: assert (decode_kept);
    pipeline_empty: assert (pipeline_kept);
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
