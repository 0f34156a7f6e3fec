// One bank of the color-difference store, with its hold entries, BIST collar and capture registers.
module cd_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,    // opens the capture clock gates
  input  logic        clear,          // drop every pair in flight

  // READ OF A PAIR
  input  logic        read,
  input  logic [7:0]  read_addr,

  // FIRST-PASS ROW OF A PAIR
  input  logic        fresh,
  input  logic        fresh_odd,
  input  logic [7:0]  fresh_addr,
  input  logic [23:0] fresh_entry,    // green and code of one column

  // REFINED CENTER ROW OF A PAIR
  input  logic        refined,
  input  logic        refined_odd,    // the odd column also starts the write-back
  input  logic        refined_use,    // the site had an output, so its code replaces the stored one
  input  logic [11:0] refined_code,

  // COLUMN TOWARD THE WINDOW
  input  logic        column_select,
  input  logic        column_odd,
  output logic [95:0] column_rows,    // zero unless column_select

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

  // CAPTURE REGISTERS
  logic         m_ce_wide;
  logic         m_we_wide;
  logic [7:0]   m_addr_wide;
  logic [127:0] m_wd_wide;
  logic         m_ce_narrow;
  logic         m_we_narrow;
  logic [7:0]   m_addr_narrow;
  logic [63:0]  m_wd_narrow;
  logic [127:0] rdata_wide;
  logic [63:0]  rdata_narrow;
  logic         read_wide;
  logic         read_narrow;
  logic [127:0] capture_wide;
  logic [63:0]  capture_narrow;
  logic [191:0] captured;
  logic         captured_live;        // the capture holds a pair not yet copied or written
  logic         copy_pending;

  assign captured = {capture_narrow, capture_wide};

  // HOLD ENTRIES
  // Entries are taken in turn when the even column of a pair arrives and are
  // written back in the same order. Until the next pair of this bank is read
  // and allocated, the newest pair owns the capture and receives the odd
  // column, and the oldest pair receives every refined code, so no event
  // needs an address match.
  logic         entry_ready;          // write-back of the oldest pair started but not granted
  logic [7:0]   entry_addr [2];
  logic         entry_copied [2];
  logic [143:0] entry_old [2];        // stored rows 1..3 of the pair
  logic [47:0]  entry_fresh [2];      // first-pass row, odd column in the upper half
  logic [11:0]  entry_code [2][2];    // refined center codes, by column
  logic         entry_use [2][2];
  logic         allocate_next;
  logic         newest_entry;
  logic         write_entry;

  assign newest_entry = ~allocate_next;

  // WRITE ARBITRATION
  // The write of a pair goes out in the cycle its odd center column is
  // refined unless a read takes the bank, and then in the next one. A read
  // of a bank comes at most every eight cycles, so one retry is enough and
  // a retry never meets the next trigger.
  logic trigger;
  logic write_go;

  assign trigger  = refined & refined_odd;
  assign write_go = ~read & (trigger | entry_ready);

  // WRITE-BACK WORD
  // Oldest row dropped, refined center codes in place, first-pass row added.
  logic [143:0] old_rows;
  logic [11:0]  code_even;
  logic [11:0]  code_odd;
  logic [191:0] shifted;

  assign old_rows = entry_copied[write_entry] ? entry_old[write_entry] : captured[191:48];

  always_comb begin
    code_even = old_rows[59:48];
    if (entry_use[write_entry][0]) begin
      code_even = entry_code[write_entry][0];
    end
    code_odd = old_rows[83:72];
    if (trigger) begin
      if (refined_use) begin
        code_odd = refined_code;
      end
    end else if (entry_use[write_entry][1]) begin
      code_odd = entry_code[write_entry][1];
    end
  end

  assign shifted = {entry_fresh[write_entry],
                    old_rows[143:96],
                    old_rows[95:84], code_odd, old_rows[71:60], code_even,
                    old_rows[47:0]};

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      entry_ready <= 1'b0;
      captured_live <= 1'b0;
      copy_pending <= 1'b0;
      allocate_next <= 1'b0;
      write_entry <= 1'b0;
    end else begin
      copy_pending <= read & captured_live;
      if (read) begin
        captured_live <= 1'b1;
      end

      if (fresh & ~fresh_odd) begin
        allocate_next <= ~allocate_next;
      end

      if (write_go) begin
        entry_ready <= 1'b0;
        write_entry <= ~write_entry;
        if (~entry_copied[write_entry] & ~copy_pending) begin
          captured_live <= 1'b0;
        end
      end else if (trigger) begin
        entry_ready <= 1'b1;
      end
    end
  end

  // ENTRY DATA
  // The capture is copied into its entry only when the next read of the
  // bank replaces it, which keeps two entries enough. The copy is taken at
  // the edge that loads the new read data, so the enable comes from a flop.
  always_ff @(posedge clk) begin
    if (copy_pending) begin
      entry_old[newest_entry] <= captured[191:48];
      entry_copied[newest_entry] <= 1'b1;
    end

    if (fresh & fresh_odd) begin
      entry_fresh[newest_entry][47:24] <= fresh_entry;
    end

    if (refined) begin
      entry_code[write_entry][refined_odd] <= refined_code;
      entry_use[write_entry][refined_odd] <= refined_use;
    end

    if (fresh & ~fresh_odd) begin
      entry_addr[allocate_next] <= fresh_addr;
      entry_copied[allocate_next] <= 1'b0;
      entry_fresh[allocate_next][23:0] <= fresh_entry;
      entry_use[allocate_next][0] <= 1'b0;
      entry_use[allocate_next][1] <= 1'b0;
    end
  end

  // BIST COLLAR
  logic       macro_ce;
  logic [7:0] macro_addr;

  assign macro_ce   = read | write_go;
  assign macro_addr = read ? read_addr : entry_addr[write_entry];

  mbist_collar #(
    .WIDTH_A (128),
    .WIDTH_B (64)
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
    .f_ce_a     (macro_ce),
    .f_we_a     (write_go),
    .f_addr_a   (macro_addr),
    .f_wd_a     (shifted[127:0]),
    .f_ce_b     (macro_ce),
    .f_we_b     (write_go),
    .f_addr_b   (macro_addr),
    .f_wd_b     (shifted[191:128]),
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
  sram_256x128 u_ram_wide (
    .clk   (clk),
    .ce    (m_ce_wide),
    .we    (m_we_wide),
    .addr  (m_addr_wide),
    .wdata (m_wd_wide),
    .rdata (rdata_wide)
  );

  sram_256x64 u_ram_narrow (
    .clk   (clk),
    .ce    (m_ce_narrow),
    .we    (m_we_narrow),
    .addr  (m_addr_narrow),
    .wdata (m_wd_narrow),
    .rdata (rdata_narrow)
  );

  // CAPTURE
  // Read flags are taken at the macro pins, after the collar mux, so BIST
  // reads load the registers that the comparison looks at.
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
        column_rows[24*row +: 24] = column_odd ? captured[48*row + 24 +: 24] : captured[48*row +: 24];
      end
    end
  end

endmodule
