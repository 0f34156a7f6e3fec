// Test multiplexer of one macro input bit, kept as a single library cell.
module test_mux (
  input  logic func_in,
  input  logic test_in,
  input  logic select,                // 1 in BIST
  input  logic select_n,              // complement of select, from the same flop
  output logic mux_out
);

  // The kit has no 2:1 multiplexer cell. AND-OR with both polarities of the
  // select is one cell, so the functional path gains exactly one stage.
  AO22x1_ASAP7_75t_L u_mux (
    .A1 (func_in),
    .A2 (select_n),
    .B1 (test_in),
    .B2 (select),
    .Y  (mux_out)
  );

endmodule
