// Color-difference line store: four banks of column-pair words with read-modify-write through hold entries.
module cd_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // SECOND-PASS CONTEXT AND FIRST-PASS ROW (t+18)
  input  logic        p_slot,
  input  logic        p_out,
  input  logic [11:0] p_col,
  input  logic [11:0] p_width,
  input  logic        p_abandon,
  input  logic [11:0] fp_green,
  input  logic [11:0] fp_code,

  // REFINED CENTER CODE (t+31)
  input  logic [11:0] wb_code,

  // STORED ROWS OF THE SLOT COLUMN (t+19)
  output logic [95:0] column_rows,    // rows r-2..r+1, 24 bits each, green above code

  // BIST
  input  logic        bist_mode,
  input  logic        cmd_en,
  input  logic        cmd_we,
  input  logic [7:0]  cmd_addr,
  input  logic        cmd_data,
  input  logic        cmd_check,
  input  logic        cmd_expect,
  input  logic        cmd_clear,
  output logic [7:0]  bist_fail       // bank b: bit 2b the 128-bit macro, bit 2b+1 the 64-bit one
);

  localparam int DELAY = 13;          // t+18 to t+31

  logic clear;

  assign clear = p_abandon | bist_mode;

  // READ ONE PAIR AHEAD
  // Pair k is read at the slot whose first-pass column is 2k-1, so that its
  // capture is loaded before column 2k enters the window.
  logic       read;
  logic [1:0] read_bank;
  logic [7:0] read_addr;

  assign read      = p_slot & p_col[0] & (p_col < p_width);
  assign read_bank = p_col[2:1];
  assign read_addr = p_col[10:3];

  // FIRST-PASS ROW
  // Registered once before it reaches the entries, which only delays the
  // allocation of each pair by a cycle.
  logic        fresh;
  logic [11:0] fresh_col;
  logic [3:0]  fresh_1;
  logic        fresh_odd_1;
  logic [7:0]  fresh_addr_1;
  logic [23:0] fresh_entry_1;

  assign fresh_col = p_col - 12'd2;
  assign fresh     = p_slot & (p_col >= 12'd2) & (fresh_col < p_width);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      fresh_1 <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fresh_1[b] <= fresh & (fresh_col[2:1] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh_odd_1 <= fresh_col[0];
    fresh_addr_1 <= fresh_col[10:3];
    fresh_entry_1 <= {fp_green, fp_code};
  end

  // REFINED EVENTS
  // Output column c = p_col - 4 comes back from the second pass 13 cycles
  // later. The line is cleared on an abandon, so results of the old frame
  // never reach an entry of the new one.
  logic [11:0] output_col;
  logic        output_slot;
  logic        event_valid [DELAY-1];
  logic        event_use [DELAY];
  logic [1:0]  event_bank [DELAY-1];
  logic        event_odd [DELAY];
  logic [3:0]  event_select;          // last stage, decoded by bank

  assign output_col  = p_col - 12'd4;
  assign output_slot = p_slot & (p_col >= 12'd4) & (output_col < p_width);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      for (int i = 0; i < DELAY - 1; i++) begin
        event_valid[i] <= 1'b0;
      end
    end else begin
      event_valid[0] <= output_slot;
      for (int i = 1; i < DELAY - 1; i++) begin
        event_valid[i] <= event_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      event_select <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        event_select[b] <= event_valid[DELAY-2] & (event_bank[DELAY-2] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    event_use[0] <= p_out;
    event_bank[0] <= output_col[2:1];
    event_odd[0] <= output_col[0];
    for (int i = 1; i < DELAY - 1; i++) begin
      event_bank[i] <= event_bank[i-1];
    end
    for (int i = 1; i < DELAY; i++) begin
      event_use[i] <= event_use[i-1];
      event_odd[i] <= event_odd[i-1];
    end
  end

  // WINDOW COLUMN SELECT
  logic [1:0] column_bank;

  always_ff @(posedge clk) begin
    column_bank <= fresh_col[2:1];
  end

  // BANKS
  logic [95:0] bank_rows [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cd_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .clear         (clear),
      .read          (read & (read_bank == 2'(b))),
      .read_addr     (read_addr),
      .fresh         (fresh_1[b]),
      .fresh_odd     (fresh_odd_1),
      .fresh_addr    (fresh_addr_1),
      .fresh_entry   (fresh_entry_1),
      .refined       (event_select[b]),
      .refined_odd   (event_odd[DELAY-1]),
      .refined_use   (event_use[DELAY-1]),
      .refined_code  (wb_code),
      .column_select (column_bank == 2'(b)),
      .column_odd    (fresh_odd_1),
      .column_rows   (bank_rows[b]),
      .bist_mode     (bist_mode),
      .cmd_en        (cmd_en),
      .cmd_we        (cmd_we),
      .cmd_addr      (cmd_addr),
      .cmd_data      (cmd_data),
      .cmd_check     (cmd_check),
      .cmd_expect    (cmd_expect),
      .cmd_clear     (cmd_clear),
      .fail_wide     (bist_fail[2*b]),
      .fail_narrow   (bist_fail[2*b+1])
    );
  end

  assign column_rows = bank_rows[0] | bank_rows[1] | bank_rows[2] | bank_rows[3];

endmodule
