// Jacobi engine whose return entry is free while its lane's return_valid is low
// The accumulator's proof compares return_entry only with return_valid, and this
// copy, read with FREE=1 against one with FREE=0, shows that no register or
// output of the engine depends on it in the other cycles. Neither proof covers a
// core reset in mid-run, because the bank read register's gate has no reset term
// and keeps a word that the reference replaces and nothing reads before the next
// load, so the locked testbench's reset runs stand in for that case.
module jacobi_return #(
  parameter int NUM_LANES = 2,
  parameter bit FREE = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic [3:0]                   max_sweeps,
  input  logic [31:0]                  off_threshold,
  input  logic [11:0]                  source_threshold,

  output logic                         load_req,
  output logic [6:0]                   load_cell,
  input  logic                         load_grant,
  input  logic                         load_taken,
  input  logic [23:0]                  load_count,
  input  logic [4:0]                   load_exp,
  input  logic [NUM_LANES-1:0]         return_valid,
  input  logic [NUM_LANES*6-1:0]       return_entry,
  input  logic [NUM_LANES*6-1:0]       return_entry_free,
  input  logic [NUM_LANES*64-1:0]      return_data,

  output logic                         cell_loaded,
  output logic                         busy,

  output logic                         subspace_valid,
  input  logic                         subspace_ready,
  output logic [6:0]                   subspace_cell,
  output logic [1:0]                   subspace_sources,
  output logic [3:0]                   subspace_sweeps,
  output logic [767:0]                 subspace_vectors,
  output logic [71:0]                  subspace_values,
  output logic [23:0]                  subspace_count,
  output logic signed [6:0]            subspace_scale,
  output logic [15:0]                  subspace_cycles
);

  logic [NUM_LANES*6-1:0] entry;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      entry[lane*6 +: 6] = FREE && !return_valid[lane] ? return_entry_free[lane*6 +: 6] :
                                                         return_entry[lane*6 +: 6];
    end
  end

  aoa_jacobi #(
    .NUM_LANES (NUM_LANES)
  ) u_jacobi (
    .return_entry (entry),
    .*
  );

endmodule
