// Column of every entry code, from the package and from its mutated copy
module miter (
  input logic [5:0] entry
);

  always_comb begin
    column_equal: assert (aoa_pkg::entry_col(entry) == aoa_pkg_mutant::entry_col(entry));
  end

endmodule
