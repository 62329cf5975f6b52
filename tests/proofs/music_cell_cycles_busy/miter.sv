// aoa_music as written and as mutated, on the same inputs, with the manifold banks'
// reads tied between the copies
module miter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          subspace_valid,
  input  logic [6:0]    subspace_cell,
  input  logic [1:0]    subspace_sources,
  input  logic [3:0]    subspace_sweeps,
  input  logic [767:0]  subspace_vectors,
  input  logic [71:0]   subspace_values,
  input  logic [23:0]   subspace_count,
  input  logic signed [6:0] subspace_scale,
  input  logic [15:0]   subspace_cycles,
  input  logic          manifold_write_req,
  input  logic [9:0]    manifold_write_addr,
  input  logic [63:0]   manifold_write_data,
  input  logic          report_ready
);

  // Scan is held off, as in the mutant check.
  logic scan_en;

  assign scan_en = 1'b0;

  logic        subspace_ready [2];
  logic        manifold_write_done [2];
  logic        report_valid [2];
  logic [63:0] report_word [2];
  logic        busy [2];
  logic        cell_finished [2];
  logic [6:0]  finished_cell [2];
  logic [1:0]  finished_sources [2];
  logic [3:0]  finished_sweeps [2];
  logic [31:0] finished_cycles [2];

  aoa_music u_design (
    .clk, .rst_n, .scan_en, .subspace_valid, .subspace_ready (subspace_ready[0]), .subspace_cell,
    .subspace_sources, .subspace_sweeps, .subspace_vectors, .subspace_values, .subspace_count,
    .subspace_scale, .subspace_cycles, .manifold_write_req, .manifold_write_addr,
    .manifold_write_data, .manifold_write_done (manifold_write_done[0]),
    .report_valid (report_valid[0]), .report_ready, .report_word (report_word[0]),
    .busy (busy[0]), .cell_finished (cell_finished[0]), .finished_cell (finished_cell[0]),
    .finished_sources (finished_sources[0]), .finished_sweeps (finished_sweeps[0]),
    .finished_cycles (finished_cycles[0])
  );

  aoa_music_mutant u_mutant (
    .clk, .rst_n, .scan_en, .subspace_valid, .subspace_ready (subspace_ready[1]), .subspace_cell,
    .subspace_sources, .subspace_sweeps, .subspace_vectors, .subspace_values, .subspace_count,
    .subspace_scale, .subspace_cycles, .manifold_write_req, .manifold_write_addr,
    .manifold_write_data, .manifold_write_done (manifold_write_done[1]),
    .report_valid (report_valid[1]), .report_ready, .report_word (report_word[1]),
    .busy (busy[1]), .cell_finished (cell_finished[1]), .finished_cell (finished_cell[1]),
    .finished_sources (finished_sources[1]), .finished_sweeps (finished_sweeps[1]),
    .finished_cycles (finished_cycles[1])
  );

  // Both copies of a bank see the same accesses, checked below, so they read the same word.
  always_comb begin
    assume (u_design.u_manifold_a.u_macro.read_value == u_mutant.u_manifold_a.u_macro.read_value);
    assume (u_design.u_manifold_b.u_macro.read_value == u_mutant.u_manifold_b.u_macro.read_value);
    bank_a_access_equal: assert (
      u_design.u_manifold_a.u_macro.A_MEN == u_mutant.u_manifold_a.u_macro.A_MEN &&
      u_design.u_manifold_a.u_macro.A_WEN == u_mutant.u_manifold_a.u_macro.A_WEN &&
      u_design.u_manifold_a.u_macro.A_REN == u_mutant.u_manifold_a.u_macro.A_REN &&
      u_design.u_manifold_a.u_macro.A_ADDR == u_mutant.u_manifold_a.u_macro.A_ADDR &&
      u_design.u_manifold_a.u_macro.A_DIN == u_mutant.u_manifold_a.u_macro.A_DIN);
    bank_b_access_equal: assert (
      u_design.u_manifold_b.u_macro.A_MEN == u_mutant.u_manifold_b.u_macro.A_MEN &&
      u_design.u_manifold_b.u_macro.A_WEN == u_mutant.u_manifold_b.u_macro.A_WEN &&
      u_design.u_manifold_b.u_macro.A_REN == u_mutant.u_manifold_b.u_macro.A_REN &&
      u_design.u_manifold_b.u_macro.A_ADDR == u_mutant.u_manifold_b.u_macro.A_ADDR &&
      u_design.u_manifold_b.u_macro.A_DIN == u_mutant.u_manifold_b.u_macro.A_DIN);
    outputs_equal: assert (
      subspace_ready[0] == subspace_ready[1] && manifold_write_done[0] == manifold_write_done[1] &&
      report_valid[0] == report_valid[1] && report_word[0] == report_word[1] &&
      busy[0] == busy[1] && cell_finished[0] == cell_finished[1] &&
      finished_cell[0] == finished_cell[1] && finished_sources[0] == finished_sources[1] &&
      finished_sweeps[0] == finished_sweeps[1]);
    finished_cycles_equal: assert (finished_cycles[0] == finished_cycles[1]);
  end

endmodule
