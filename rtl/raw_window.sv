// Raw window: the mirrored 5x5 neighborhood of each first-pass site.
module raw_window (
  input  logic         clk,
  input  logic         rst,

  // SLOT BUS
  input  logic         s_valid,
  input  logic         s_write,
  input  logic [11:0]  s_data,
  input  logic [11:0]  s_col,
  input  logic [11:0]  s_width,
  input  logic         f_valid,
  input  logic [12:0]  f_row,
  input  logic [14:0]  f_rowsel,
  input  logic [1:0]   f_phase,
  input  logic [11:0]  f_t1,

  // STORED ROWS OF THE SLOT COLUMN
  input  logic [47:0]  column_rows,

  // WINDOW
  output logic         win_valid,
  output logic [299:0] win,         // element (dy,dx) at 12*((dy+2)*5+dx+2)
  output logic         win_green,
  output logic [11:0]  win_t1
);

  logic         valid_q;
  logic         shift_q;
  logic [11:0]  pixel_q;
  logic [14:0]  rowsel_q;
  logic         green_q;
  logic [11:0]  t1_q;
  logic         left_first;     // site column 0
  logic         left_second;    // site column 1
  logic         right_second;   // site column W-2
  logic         right_first;    // site column W-1
  logic [59:0]  incoming;
  logic [59:0]  history [4];    // last four columns of the row, newest first
  logic [59:0]  column [5];     // window columns dx = -2..2
  logic [299:0] window;

  // SLOT DECODE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      valid_q <= s_valid & f_valid;
      shift_q <= s_valid & s_write;
    end
  end

  always_ff @(posedge clk) begin
    pixel_q <= s_data;
    rowsel_q <= f_rowsel;
    green_q <= f_row[0] ^ f_phase[1] ^ s_col[0] ^ f_phase[0];
    t1_q <= f_t1;
    left_first <= s_col == 12'd2;
    left_second <= s_col == 12'd3;
    right_second <= s_col == s_width;
    right_first <= s_col == s_width + 12'd1;
  end

  // COLUMN MIRRORING
  // Slots past the last column carry no pixel, so the right edge takes its
  // mirrored columns from the history alone.
  assign incoming = {pixel_q, column_rows};

  always_comb begin
    column[0] = history[3];
    if (left_first) begin
      column[0] = incoming;
    end else if (left_second) begin
      column[0] = history[1];
    end else if (right_first) begin
      column[0] = history[2];
    end

    column[1] = history[2];
    if (left_first) begin
      column[1] = history[0];
    end else if (right_first) begin
      column[1] = history[1];
    end

    column[2] = history[1];
    if (right_first) begin
      column[2] = history[0];
    end

    column[3] = history[0];
    if (right_first) begin
      column[3] = history[1];
    end

    column[4] = incoming;
    if (right_second) begin
      column[4] = history[1];
    end else if (right_first) begin
      column[4] = history[2];
    end
  end

  // ROW SELECTION
  always_comb begin
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        case (rowsel_q[3*dy +: 3])
          3'd0:    window[12*(5*dy+dx) +: 12] = column[dx][11:0];
          3'd1:    window[12*(5*dy+dx) +: 12] = column[dx][23:12];
          3'd2:    window[12*(5*dy+dx) +: 12] = column[dx][35:24];
          3'd3:    window[12*(5*dy+dx) +: 12] = column[dx][47:36];
          default: window[12*(5*dy+dx) +: 12] = column[dx][59:48];
        endcase
      end
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    win <= window;
    win_green <= green_q;
    win_t1 <= t1_q;
    if (shift_q) begin
      history[3] <= history[2];
      history[2] <= history[1];
      history[1] <= history[0];
      history[0] <= incoming;
    end
  end

endmodule
