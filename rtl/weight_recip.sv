// Direction weight, about 2^16 / x from the leading one of x and a 16-entry table.
module weight_recip (
  input  logic [13:0] x,
  output logic [12:0] w
);

  // TABLE
  // Entry i is floor(2^17 / (16 + i + 0.5)), written with integers only.
  function automatic logic [12:0] table_entry(int i);
    return 13'((2 ** 18) / (33 + 2 * i));
  endfunction

  logic [12:0] table_value [16];

  for (genvar i = 0; i < 16; i++) begin : g_table
    assign table_value[i] = table_entry(i);
  end

  // LEADING ONE
  // For x in 8..15 only three bits follow the leading one, so the index is
  // padded with a zero (i = 2x - 16). Inputs below 8 are out of range.
  logic [3:0] shift;
  logic [3:0] index;

  always_comb begin
    shift = 4'd0;
    index = {x[2:0], 1'b0};
    for (int n = 4; n <= 13; n++) begin
      if (x[n]) begin
        shift = 4'(n - 3);
        index = x[n-1 -: 4];
      end
    end
  end

  // LOOKUP
  assign w = table_value[index] >> shift;

endmodule
