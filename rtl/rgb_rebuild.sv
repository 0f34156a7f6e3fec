// RGB from green and the two refined color differences, with filler for an abandoned row.
module rgb_rebuild (
  input  logic                clk,
  input  logic                rst,

  // SECOND-PASS RESULT (t+31)
  input  logic [11:0]         rf_green,
  input  logic signed [12:0]  rf_own,
  input  logic signed [12:0]  rf_other,
  input  logic                rf_out,
  input  logic                rf_red_row,
  input  logic                rf_sof,
  input  logic                rf_eol,
  input  logic [11:0]         rf_width,
  input  logic                rf_abandon,

  // PIXEL (t+33)
  output logic [35:0]         rgb_data,     // R in bits 35:24
  output logic                rgb_valid,
  output logic                rgb_sof,
  output logic                rgb_eol
);

  function automatic logic [11:0] clip_pixel(logic signed [13:0] value);
    if (value < 14'sd0) begin
      return 12'd0;
    end
    if (value > 14'sd4095) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  // STAGE 1 (t+32): REBUILD AND CLIP
  logic signed [12:0] red_diff;
  logic signed [12:0] blue_diff;
  logic signed [13:0] green_signed;
  logic [11:0]        red_1;
  logic [11:0]        green_1;
  logic [11:0]        blue_1;
  logic               out_1;
  logic               abandon_1;
  logic               sof_1;
  logic               eol_1;
  logic [11:0]        width_1;

  assign red_diff     = rf_red_row ? rf_own : rf_other;
  assign blue_diff    = rf_red_row ? rf_other : rf_own;
  assign green_signed = {2'b00, rf_green};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_1 <= 1'b0;
      abandon_1 <= 1'b0;
    end else begin
      out_1 <= rf_out;
      abandon_1 <= rf_abandon;
    end
  end

  always_ff @(posedge clk) begin
    red_1 <= clip_pixel(green_signed + 14'(red_diff));
    green_1 <= rf_green;
    blue_1 <= clip_pixel(green_signed + 14'(blue_diff));
    sof_1 <= rf_sof;
    eol_1 <= rf_eol;
    width_1 <= rf_width;
  end

  // ROW TRACKING
  // A row that has begun is finished with filler pixels when the frame is
  // abandoned, so that color correction always sees whole rows.
  logic        row_open;
  logic        filling;
  logic [11:0] next_col;
  logic [11:0] row_width;
  logic        fill_now;
  logic        fill_last;

  assign fill_now  = filling | (abandon_1 & row_open);
  assign fill_last = next_col == row_width - 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
      filling <= 1'b0;
      next_col <= 12'd0;
    end else if (out_1) begin
      row_open <= ~eol_1;
      next_col <= eol_1 ? 12'd0 : next_col + 12'd1;
    end else if (fill_now) begin
      row_open <= ~fill_last;
      filling <= ~fill_last;
      next_col <= fill_last ? 12'd0 : next_col + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_1) begin
      row_width <= width_1;
    end
  end

  // STAGE 2 (t+33): OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rgb_valid <= 1'b0;
      rgb_sof <= 1'b0;
      rgb_eol <= 1'b0;
    end else begin
      rgb_valid <= out_1 | fill_now;
      rgb_sof <= out_1 & sof_1;
      rgb_eol <= out_1 ? eol_1 : fill_now & fill_last;
    end
  end

  always_ff @(posedge clk) begin
    rgb_data <= out_1 ? {red_1, green_1, blue_1} : 36'd0;
  end

endmodule
