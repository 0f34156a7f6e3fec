// One bank of the raw line store, with its BIST collar and capture registers.
module raw_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,    // opens the capture clock gates

  // FUNCTIONAL ACCESS
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [11:0] pixel_even,   // newest row, column 2k
  input  logic [11:0] pixel_odd,    // newest row, column 2k+1

  // COLUMN TOWARD THE WINDOW
  input  logic        column_select,
  input  logic        column_odd,
  output logic [47:0] column_rows,  // zero unless column_select

  // BIST
  input  logic        bist_mode,
  input  logic        cmd_en,
  input  logic        cmd_we,
  input  logic [7:0]  cmd_addr,
  input  logic        cmd_data,
  input  logic        cmd_check,
  input  logic        cmd_expect,
  input  logic        cmd_clear,
  output logic        fail_wide,
  output logic        fail_narrow
);

  logic        m_ce_wide;
  logic        m_we_wide;
  logic [7:0]  m_addr_wide;
  logic [63:0] m_wd_wide;
  logic        m_ce_narrow;
  logic        m_we_narrow;
  logic [7:0]  m_addr_narrow;
  logic [31:0] m_wd_narrow;
  logic [63:0] rdata_wide;
  logic [31:0] rdata_narrow;
  logic        read_wide;
  logic        read_narrow;
  logic [63:0] capture_wide;
  logic [31:0] capture_narrow;
  logic [95:0] word;
  logic [95:0] shifted;

  // WRITE-BACK WORD
  assign word = {capture_narrow, capture_wide};
  assign shifted = {pixel_odd, pixel_even, word[95:24]};

  // BIST COLLAR
  mbist_collar #(
    .WIDTH_A (64),
    .WIDTH_B (32)
  ) u_collar (
    .clk        (clk),
    .rst        (rst),
    .bist_mode  (bist_mode),
    .cmd_en     (cmd_en),
    .cmd_we     (cmd_we),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .cmd_clear  (cmd_clear),
    .f_ce_a     (read | write),
    .f_we_a     (write),
    .f_addr_a   (addr),
    .f_wd_a     (shifted[63:0]),
    .f_ce_b     (read | write),
    .f_we_b     (write),
    .f_addr_b   (addr),
    .f_wd_b     (shifted[95:64]),
    .m_ce_a     (m_ce_wide),
    .m_we_a     (m_we_wide),
    .m_addr_a   (m_addr_wide),
    .m_wd_a     (m_wd_wide),
    .m_ce_b     (m_ce_narrow),
    .m_we_b     (m_we_narrow),
    .m_addr_b   (m_addr_narrow),
    .m_wd_b     (m_wd_narrow),
    .cap_a      (capture_wide),
    .cap_b      (capture_narrow),
    .fail_a     (fail_wide),
    .fail_b     (fail_narrow)
  );

  // MACROS
  sram_256x64 u_ram_wide (
    .clk   (clk),
    .ce    (m_ce_wide),
    .we    (m_we_wide),
    .addr  (m_addr_wide),
    .wdata (m_wd_wide),
    .rdata (rdata_wide)
  );

  sram_256x32 u_ram_narrow (
    .clk   (clk),
    .ce    (m_ce_narrow),
    .we    (m_we_narrow),
    .addr  (m_addr_narrow),
    .wdata (m_wd_narrow),
    .rdata (rdata_narrow)
  );

  // CAPTURE
  // The read flags are taken at the macro pins, after the collar mux, so
  // BIST reads load the same registers that the comparison looks at.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_wide <= 1'b0;
      read_narrow <= 1'b0;
    end else begin
      read_wide <= m_ce_wide & ~m_we_wide;
      read_narrow <= m_ce_narrow & ~m_we_narrow;
    end
  end

  // The capture registers load the macro outputs with nothing between them.
  // Their enable is therefore a clock gate each, not a hold mux at D.
  logic gclk_wide;
  logic gclk_narrow;

  clock_gate u_gate_wide (
    .clk         (clk),
    .enable      (read_wide),
    .test_enable (test_mode),
    .gclk        (gclk_wide)
  );

  clock_gate u_gate_narrow (
    .clk         (clk),
    .enable      (read_narrow),
    .test_enable (test_mode),
    .gclk        (gclk_narrow)
  );

  always_ff @(posedge gclk_wide) begin
    capture_wide <= rdata_wide;
  end

  always_ff @(posedge gclk_narrow) begin
    capture_narrow <= rdata_narrow;
  end

  // COLUMN SELECT
  always_comb begin
    column_rows = '0;
    if (column_select) begin
      for (int row = 0; row < 4; row++) begin
        column_rows[12*row +: 12] = column_odd ? word[24*row + 12 +: 12] : word[24*row +: 12];
      end
    end
  end

endmodule
