// Normalizing reciprocal of a weight sum, a table seed refined by one Newton step.
module norm_recip (
  input  logic        clk,
  input  logic [15:0] s,
  output logic [16:0] r1,
  output logic [3:0]  n
);

  // TABLES
  function automatic logic [15:0] seed_entry(int j);
    return 16'((64'd1 << 31) / (64'd32768 + 64'(512 * j) + 64'd256));
  endfunction

  // The Newton step needs m * r0 only modulo 2^26, so the j part of m times
  // r0 is kept as a table and only the nine low bits of m are multiplied.
  function automatic logic [25:0] base_entry(int j);
    return 26'((64'd32768 + 64'(512 * j)) * 64'(seed_entry(j)));
  endfunction

  logic [15:0] seed_table [64];
  logic [25:0] base_table [64];

  for (genvar j = 0; j < 64; j++) begin : g_table
    assign seed_table[j] = seed_entry(j);
    assign base_table[j] = base_entry(j);
  end

  // STAGE 1: NORMALIZE AND SEED
  logic [3:0]  lead;
  logic [14:0] mantissa;

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i <= 15; i++) begin
      if (s[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign mantissa = 15'(s << (4'd15 - lead));

  logic [15:0] seed_1;
  logic [25:0] base_1;
  logic [8:0]  fraction_1;
  logic [3:0]  lead_1;

  always_ff @(posedge clk) begin
    seed_1     <= seed_table[mantissa[14:9]];
    base_1     <= base_table[mantissa[14:9]];
    fraction_1 <= mantissa[8:0];
    lead_1     <= lead;
  end

  // STAGE 2: ERROR OF THE SEED
  // t = m * r0 >> 15 lies within 2^16 - 509 .. 2^16 + 505 for every s, so
  // 2^16 - t is recovered exactly from the low 11 bits of t.
  logic [25:0] scaled;
  logic [10:0] error;

  assign scaled = base_1 + 26'(fraction_1 * seed_1);
  assign error  = 11'd0 - scaled[25:15];

  logic [15:0] seed_2;
  logic [10:0] error_2;
  logic [3:0]  lead_2;

  always_ff @(posedge clk) begin
    seed_2  <= seed_1;
    error_2 <= error;
    lead_2  <= lead_1;
  end

  // STAGE 3: NEWTON STEP
  // r0 * (2^17 - t) >> 16 equals (r0 * 2^16 + r0 * (2^16 - t)) >> 16, which
  // keeps the product and the sum in one adder tree.
  logic signed [16:0] seed_signed;
  logic signed [33:0] seed_scaled;
  logic signed [10:0] error_signed;
  logic signed [33:0] refined;

  assign seed_signed  = {1'b0, seed_2};
  assign seed_scaled  = {1'b0, seed_2, 16'd0};
  assign error_signed = error_2;
  assign refined      = seed_scaled + seed_signed * error_signed;

  always_ff @(posedge clk) begin
    r1 <= refined[32:16];
    n  <= lead_2;
  end

endmodule
