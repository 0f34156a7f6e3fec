// Memory BIST collar of one bank: local command flops, the test muxes at both macros and their fail flags.
module mbist_collar #(
  parameter int WIDTH_A = 64,
  parameter int WIDTH_B = 32
) (
  input  logic               clk,
  input  logic               rst,

  // BIST COMMAND
  input  logic               bist_mode,
  input  logic               cmd_en,
  input  logic               cmd_we,
  input  logic [7:0]         cmd_addr,
  input  logic               cmd_data,
  input  logic               cmd_check,
  input  logic               cmd_expect,
  input  logic               cmd_clear,

  // FUNCTIONAL ACCESS
  input  logic               f_ce_a,
  input  logic               f_we_a,
  input  logic [7:0]         f_addr_a,
  input  logic [WIDTH_A-1:0] f_wd_a,
  input  logic               f_ce_b,
  input  logic               f_we_b,
  input  logic [7:0]         f_addr_b,
  input  logic [WIDTH_B-1:0] f_wd_b,

  // MACRO INPUTS
  output logic               m_ce_a,
  output logic               m_we_a,
  output logic [7:0]         m_addr_a,
  output logic [WIDTH_A-1:0] m_wd_a,
  output logic               m_ce_b,
  output logic               m_we_b,
  output logic [7:0]         m_addr_b,
  output logic [WIDTH_B-1:0] m_wd_b,

  // COMPARISON
  input  logic [WIDTH_A-1:0] cap_a,
  input  logic [WIDTH_B-1:0] cap_b,
  output logic               fail_a,
  output logic               fail_b
);

  // LOCAL COMMAND FLOPS
  logic       mode_q;             // select of every test mux, 1 in BIST
  logic       en_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       check_q;
  logic       expect_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= 1'b0;
      en_q <= 1'b0;
      check_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mode_q <= bist_mode;
      en_q <= cmd_en;
      check_q <= cmd_en & cmd_check;
      clear_q <= cmd_clear;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= cmd_we;
    addr_q <= cmd_addr;
    data_q <= cmd_data;
    expect_q <= cmd_expect;
  end

  // TEST MUXES
  logic mode_n;

  assign mode_n = ~mode_q;

  test_mux u_mux_ce_a (.func_in(f_ce_a), .test_in(en_q), .select(mode_q), .select_n(mode_n), .mux_out(m_ce_a));
  test_mux u_mux_we_a (.func_in(f_we_a), .test_in(we_q), .select(mode_q), .select_n(mode_n), .mux_out(m_we_a));
  test_mux u_mux_ce_b (.func_in(f_ce_b), .test_in(en_q), .select(mode_q), .select_n(mode_n), .mux_out(m_ce_b));
  test_mux u_mux_we_b (.func_in(f_we_b), .test_in(we_q), .select(mode_q), .select_n(mode_n), .mux_out(m_we_b));

  for (genvar i = 0; i < 8; i++) begin : g_addr
    test_mux u_mux_a (.func_in(f_addr_a[i]), .test_in(addr_q[i]), .select(mode_q), .select_n(mode_n), .mux_out(m_addr_a[i]));
    test_mux u_mux_b (.func_in(f_addr_b[i]), .test_in(addr_q[i]), .select(mode_q), .select_n(mode_n), .mux_out(m_addr_b[i]));
  end

  for (genvar i = 0; i < WIDTH_A; i++) begin : g_wd_a
    test_mux u_mux (.func_in(f_wd_a[i]), .test_in(data_q), .select(mode_q), .select_n(mode_n), .mux_out(m_wd_a[i]));
  end

  for (genvar i = 0; i < WIDTH_B; i++) begin : g_wd_b
    test_mux u_mux (.func_in(f_wd_b[i]), .test_in(data_q), .select(mode_q), .select_n(mode_n), .mux_out(m_wd_b[i]));
  end

  // CHECK ALIGNMENT
  // The macro samples the command one edge after these flops and the
  // capture register loads one edge later, so the check bit is delayed twice.
  // A clear also drops the checks in flight, because a restart must not let
  // the previous run set a flag after the clear.
  logic check_macro_q;
  logic check_capture_q;
  logic expect_macro_q;
  logic expect_capture_q;

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      check_macro_q <= 1'b0;
      check_capture_q <= 1'b0;
    end else begin
      check_macro_q <= check_q;
      check_capture_q <= check_macro_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_macro_q <= expect_q;
    expect_capture_q <= expect_macro_q;
  end

  // FAIL FLAGS
  logic mismatch_a;
  logic mismatch_b;
  logic fail_a_q;
  logic fail_b_q;

  assign mismatch_a = cap_a != {WIDTH_A{expect_capture_q}};
  assign mismatch_b = cap_b != {WIDTH_B{expect_capture_q}};

  always_ff @(posedge clk) begin
    if (rst || clear_q) begin
      fail_a_q <= 1'b0;
      fail_b_q <= 1'b0;
    end else if (check_capture_q) begin
      fail_a_q <= fail_a_q | mismatch_a;
      fail_b_q <= fail_b_q | mismatch_b;
    end
  end

  assign fail_a = fail_a_q;
  assign fail_b = fail_b_q;

endmodule
