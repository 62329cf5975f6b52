// aoa_jacobi as written and as mutated, at the block's lane count, on the same
// inputs, with the eigenvector store's reads tied between the copies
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

  // Where the copies may differ: the multiplier's partial and product registers, the
  // sum and the stage flags. Each pipeline register is equal whenever the design's
  // stage holds an issue, and a stage that only the mutant takes for valid carries
  // kind 0. The radius load (rotation step 17) and the threshold compare (last sort
  // step) read the sum and a product directly, in the cycle in which the gain and
  // the threshold slots reach them.
  localparam logic [3:0] ROTATE = 4'd4;
  localparam logic [3:0] SORT = 4'd6;
  localparam logic [3:0] SLOT_GAIN = 4'd1;
  localparam logic [3:0] SLOT_THRESHOLD = 4'd11;

  logic [3:0] stage_holds;
  logic       pipeline_kept;
  logic       schedule_kept;
  logic       operand_kept;
  logic       flags_cover;

  // The mutant's flags are set wherever the design's are.
  assign flags_cover = (!u_design.tag_valid[1] || (u_mutant.tag_valid[1] &&
                                                   u_mutant.u_multiplier.partial_valid)) &&
                       (!u_design.tag_valid[2] || u_mutant.tag_valid[2]) &&
                       (!u_design.tag_valid[3] || u_mutant.tag_valid[3]);

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      stage_holds[stage] = !u_mutant.tag_valid[stage] || u_design.tag_valid[stage] ||
                           u_design.tag_kind[stage] == 4'd0;
    end
    pipeline_kept =
      u_design.control == u_design.decode_step(u_design.state, u_design.step, u_design.p,
        u_design.q, u_design.previous_p, u_design.previous_q, u_design.first_rotation) &&
      (u_design.control.issue_valid || u_design.control.issue_kind == 4'd0) &&
      u_design.u_multiplier.partial_valid == u_design.tag_valid[1] &&
      (!u_design.tag_valid[1] || (u_design.u_multiplier.low == u_mutant.u_multiplier.low &&
                                  u_design.u_multiplier.high == u_mutant.u_multiplier.high)) &&
      (!u_design.tag_valid[2] || u_design.product == u_mutant.product) &&
      (!u_design.tag_valid[3] || u_design.total == u_mutant.total) &&
      stage_holds[3:1] == 3'b111 && flags_cover;
    schedule_kept = 1'b1;
    for (int stage = 0; stage < 4; stage++) begin
      if (u_design.state == ROTATE && u_design.step == 7'(14 + stage) &&
          !(u_design.tag_valid[stage] && u_design.tag_kind[stage] == SLOT_GAIN)) begin
        schedule_kept = 1'b0;
      end
      if (stage < 3 && u_design.state == SORT && u_design.step == 7'(10 + stage) &&
          !(u_design.tag_valid[stage] && u_design.tag_kind[stage] == SLOT_THRESHOLD)) begin
        schedule_kept = 1'b0;
      end
    end
    operand_kept = u_design.tag_valid[0] || u_design.tag_kind[0] == 4'd0;
  end

  // The proof starts either in reset, with every register that the reset leaves
  // alone free, or in any state in which the argument holds. After a power-up the
  // operand stage's kind is only emptied by the first reset edge.
  logic started = 1'b0;
  logic reset_start;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_start <= reset_start;
  end

  always_comb begin
    if (!started) begin
      assume (reset_start ? !rst_n : (pipeline_kept && schedule_kept && operand_kept));
    end
    decode_kept: assert (u_design.control == u_design.decode_step(u_design.state,
      u_design.step, u_design.p, u_design.q, u_design.previous_p, u_design.previous_q,
      u_design.first_rotation));
    idle_kind: assert (u_design.control.issue_valid || u_design.control.issue_kind == 4'd0);
    partial_flag: assert (u_design.u_multiplier.partial_valid == u_design.tag_valid[1]);
    if (u_design.tag_valid[1]) begin
      partial_equal: assert (u_design.u_multiplier.low == u_mutant.u_multiplier.low &&
                             u_design.u_multiplier.high == u_mutant.u_multiplier.high);
    end
    if (u_design.tag_valid[2]) begin
      product_equal: assert (u_design.product == u_mutant.product);
    end
    if (u_design.tag_valid[3]) begin
      sum_equal: assert (u_design.total == u_mutant.total);
    end
    empty_stage_kind: assert (stage_holds[3:1] == 3'b111);
    mutant_flags: assert (flags_cover);
    schedule: assert (schedule_kept);
    if (rst_n && (started || !reset_start)) begin
      operand_kind: assert (operand_kept);
    end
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
