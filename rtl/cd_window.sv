// Second-pass 5x5 window of green and decoded color difference, mirrored at the edges.
module cd_window (
  input  logic                clk,
  input  logic                rst,

  // SECOND-PASS CONTEXT AND FIRST-PASS ROW (t+18)
  input  logic                p_slot,
  input  logic                p_out,
  input  logic [11:0]         p_col,
  input  logic [12:0]         p_row,
  input  logic [14:0]         p_rowsel,
  input  logic [1:0]          p_phase,
  input  logic [11:0]         p_t2,
  input  logic                p_sof,
  input  logic                p_eol,
  input  logic [11:0]         p_width,
  input  logic                p_abandon,
  input  logic [11:0]         fp_green,
  input  logic [11:0]         fp_code,

  // STORED ROWS OF THE SLOT COLUMN (t+19)
  input  logic [95:0]         column_rows,

  // WINDOW AND CONTEXT (t+20)
  output logic [25*12-1:0]    w_green,
  output logic [25*13-1:0]    w_diff,
  output logic                w_out,
  output logic [12:0]         w_row,
  output logic [1:0]          w_phase,
  output logic [11:0]         w_t2,
  output logic                w_sof,
  output logic                w_eol,
  output logic [11:0]         w_width,
  output logic                w_abandon
);

  // STAGE 1: SLOT DECODE AND FIRST-PASS ROW
  logic               shift_1;
  logic               left_1;          // output column 0
  logic               right_inner_1;   // output column W-2
  logic               right_outer_1;   // output column W-1
  logic [14:0]        rowsel_1;
  logic [11:0]        fresh_green_1;
  logic signed [12:0] fresh_diff_1;
  logic signed [12:0] fresh_diff;
  logic               out_1;
  logic               abandon_1;
  logic [12:0]        row_1;
  logic [1:0]         phase_1;
  logic [11:0]        t2_1;
  logic               sof_1;
  logic               eol_1;
  logic [11:0]        width_1;

  cd_decode u_decode_fresh (
    .code  (fp_code),
    .value (fresh_diff)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_1 <= 1'b0;
      out_1 <= 1'b0;
      abandon_1 <= 1'b0;
    end else begin
      shift_1 <= p_slot & (p_col >= 12'd2);
      out_1 <= p_out;
      abandon_1 <= p_abandon;
    end
  end

  always_ff @(posedge clk) begin
    left_1 <= p_col == 12'd4;
    right_inner_1 <= p_col == p_width + 12'd2;
    right_outer_1 <= p_col == p_width + 12'd3;
    rowsel_1 <= p_rowsel;
    fresh_green_1 <= fp_green;
    fresh_diff_1 <= fresh_diff;
    row_1 <= p_row;
    phase_1 <= p_phase;
    t2_1 <= p_t2;
    sof_1 <= p_sof;
    eol_1 <= p_eol;
    width_1 <= p_width;
  end

  // NEW COLUMN
  // Field dy of rowsel picks one of the four stored rows or the current
  // first-pass row, which is how rows beyond the frame are mirrored.
  logic [11:0]        stored_green [4];
  logic signed [12:0] stored_diff [4];
  logic [11:0]        new_green [5];
  logic signed [12:0] new_diff [5];

  for (genvar r = 0; r < 4; r++) begin : g_stored
    assign stored_green[r] = column_rows[24*r + 12 +: 12];

    cd_decode u_decode_stored (
      .code  (column_rows[24*r +: 12]),
      .value (stored_diff[r])
    );
  end

  always_comb begin
    for (int dy = 0; dy < 5; dy++) begin
      if (rowsel_1[3*dy +: 3] == 3'd4) begin
        new_green[dy] = fresh_green_1;
        new_diff[dy] = fresh_diff_1;
      end else begin
        new_green[dy] = stored_green[rowsel_1[3*dy +: 2]];
        new_diff[dy] = stored_diff[rowsel_1[3*dy +: 2]];
      end
    end
  end

  // STAGE 2: WINDOW
  // Columns are mirrored from the window's own registers. At output column 0
  // the window before the shift holds columns 0 and 1 at dx = 1 and 2.
  logic [11:0]        green [5][5];
  logic signed [12:0] diff [5][5];

  always_ff @(posedge clk) begin
    if (shift_1) begin
      for (int dy = 0; dy < 5; dy++) begin
        for (int dx = 0; dx < 4; dx++) begin
          green[dy][dx] <= green[dy][dx+1];
          diff[dy][dx] <= diff[dy][dx+1];
        end
        green[dy][4] <= new_green[dy];
        diff[dy][4] <= new_diff[dy];

        if (left_1) begin
          green[dy][0] <= new_green[dy];
          diff[dy][0] <= new_diff[dy];
          green[dy][1] <= green[dy][4];
          diff[dy][1] <= diff[dy][4];
          green[dy][2] <= green[dy][3];
          diff[dy][2] <= diff[dy][3];
          green[dy][3] <= green[dy][4];
          diff[dy][3] <= diff[dy][4];
        end

        if (right_inner_1) begin
          green[dy][4] <= green[dy][3];
          diff[dy][4] <= diff[dy][3];
        end

        if (right_outer_1) begin
          green[dy][4] <= green[dy][1];
          diff[dy][4] <= diff[dy][1];
        end
      end
    end
  end

  for (genvar dy = 0; dy < 5; dy++) begin : g_pack_row
    for (genvar dx = 0; dx < 5; dx++) begin : g_pack_col
      assign w_green[12*(5*dy + dx) +: 12] = green[dy][dx];
      assign w_diff[13*(5*dy + dx) +: 13] = diff[dy][dx];
    end
  end

  // CONTEXT
  always_ff @(posedge clk) begin
    if (rst) begin
      w_out <= 1'b0;
      w_abandon <= 1'b0;
    end else begin
      w_out <= out_1;
      w_abandon <= abandon_1;
    end
  end

  always_ff @(posedge clk) begin
    w_row <= row_1;
    w_phase <= phase_1;
    w_t2 <= t2_1;
    w_sof <= sof_1;
    w_eol <= eol_1;
    w_width <= width_1;
  end

endmodule
