// Two-flop synchronizer for one bit that crosses into the clock domain of clk.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage feeds only the second, with no logic between them, so
  // the first stage has a whole period to settle.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
