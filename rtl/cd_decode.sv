// Color-difference code to its 13-bit signed value.
module cd_decode (
  input  logic        [11:0] code,
  output logic signed [12:0] value
);

  // Codes beyond +-1024 stand for steps of 3. The negative half is the
  // one's complement of the positive half, so one magnitude path serves both.
  logic        negative;
  logic [10:0] magnitude;
  logic [11:0] expanded;

  assign negative  = code[11];
  assign magnitude = negative ? ~code[10:0] : code[10:0];
  assign expanded  = magnitude[10] ? 12'(3 * magnitude - 2047) : {1'b0, magnitude};
  assign value     = negative ? ~{1'b0, expanded} : {1'b0, expanded};

endmodule
