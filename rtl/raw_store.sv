// Raw line store: four banks holding the four previous rows of every column pair.
module raw_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // SLOT BUS
  input  logic        s_valid,
  input  logic        s_write,
  input  logic [11:0] s_data,
  input  logic [11:0] s_col,
  input  logic        s_line_idle,

  // STORED ROWS OF THE SLOT COLUMN
  output logic [47:0] column_rows,  // row r (0 the oldest) at bits 12r up

  // BIST
  input  logic        bist_mode,
  input  logic        cmd_en,
  input  logic        cmd_we,
  input  logic [7:0]  cmd_addr,
  input  logic        cmd_data,
  input  logic        cmd_check,
  input  logic        cmd_expect,
  input  logic        cmd_clear,
  output logic [7:0]  fail
);

  logic        pixel_slot;
  logic        pair_write;
  logic        idle_read;
  logic [1:0]  read_bank;
  logic [7:0]  pair_address;
  logic [7:0]  bank0_address;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [11:0] pixel_even;
  logic [3:0]  column_bank;
  logic        column_odd;
  logic [47:0] bank_rows [4];

  // ACCESS SCHEDULE
  // Pair 0 is read in idle cycles but never in a cycle that carries a pixel,
  // because that pixel may write the last pair of the line to bank 0.
  // The read at the last column fetches the pair past the line end. It is
  // left ungated to keep the width compare off the macro inputs, and is
  // harmless because that bank holds no pair still to be written back.
  assign pixel_slot = s_valid & s_write;
  assign pair_write = pixel_slot & s_col[0];
  assign idle_read = s_line_idle & ~pixel_slot;
  assign read_bank = s_col[2:1] + 2'd1;
  assign pair_address = s_col[10:3];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = pair_write & (read_bank == bank[1:0]);
      bank_write[bank] = pair_write & (s_col[2:1] == bank[1:0]);
    end
    bank_read[0] = bank_read[0] | idle_read;
  end

  // Only a read in bank 0 crosses into the next address.
  always_comb begin
    bank0_address = pair_address;
    if (idle_read) begin
      bank0_address = 8'd0;
    end else if (bank_read[0]) begin
      bank0_address = pair_address + 8'd1;
    end
  end

  // NEWEST ROW
  always_ff @(posedge clk) begin
    if (pixel_slot & ~s_col[0]) begin
      pixel_even <= s_data;
    end
  end

  // WINDOW COLUMN SELECT
  always_ff @(posedge clk) begin
    column_odd <= s_col[0];
    for (int bank = 0; bank < 4; bank++) begin
      column_bank[bank] <= s_col[2:1] == bank[1:0];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    raw_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .read          (bank_read[bank]),
      .write         (bank_write[bank]),
      .addr          ((bank == 0) ? bank0_address : pair_address),
      .pixel_even    (pixel_even),
      .pixel_odd     (s_data),
      .column_select (column_bank[bank]),
      .column_odd    (column_odd),
      .column_rows   (bank_rows[bank]),
      .bist_mode     (bist_mode),
      .cmd_en        (cmd_en),
      .cmd_we        (cmd_we),
      .cmd_addr      (cmd_addr),
      .cmd_data      (cmd_data),
      .cmd_check     (cmd_check),
      .cmd_expect    (cmd_expect),
      .cmd_clear     (cmd_clear),
      .fail_wide     (fail[2*bank]),
      .fail_narrow   (fail[2*bank+1])
    );
  end

  assign column_rows = bank_rows[0] | bank_rows[1] | bank_rows[2] | bank_rows[3];

endmodule
