// Second pass of one site: both color differences refined with weights from the green plane.
module refine (
  input  logic                clk,
  input  logic                rst,

  // WINDOW AND CONTEXT (t+20)
  input  logic [25*12-1:0]    w_green,
  input  logic [25*13-1:0]    w_diff,
  input  logic                w_out,
  input  logic [12:0]         w_row,
  input  logic [1:0]          w_phase,
  input  logic [11:0]         w_t2,
  input  logic                w_sof,
  input  logic                w_eol,
  input  logic [11:0]         w_width,
  input  logic                w_abandon,

  // RESULT (t+31)
  output logic [11:0]         rf_green,
  output logic signed [12:0]  rf_own,
  output logic signed [12:0]  rf_other,
  output logic [11:0]         rf_code,     // own, encoded, for the write-back
  output logic                rf_out,
  output logic                rf_red_row,
  output logic                rf_sof,
  output logic                rf_eol,
  output logic [11:0]         rf_width,
  output logic                rf_abandon
);

  localparam int DEPTH = 11;

  // WINDOW ACCESS
  // Arrays indexed by direction below run N, S, E, W.
  function automatic int index(int dy, int dx);
    return 5 * (dy + 2) + (dx + 2);
  endfunction

  function automatic logic [11:0] green_at(int dy, int dx);
    return w_green[12*index(dy, dx) +: 12];
  endfunction

  function automatic logic signed [12:0] diff_at(int dy, int dx);
    return w_diff[13*index(dy, dx) +: 13];
  endfunction

  function automatic logic [11:0] distance(logic [11:0] a, logic [11:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // CONTEXT
  logic        out_q [DEPTH];
  logic        abandon_q [DEPTH];
  logic        red_row_q [DEPTH];
  logic        sof_q [DEPTH];
  logic        eol_q [DEPTH];
  logic [11:0] width_q [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        out_q[i] <= 1'b0;
        abandon_q[i] <= 1'b0;
      end
    end else begin
      out_q[0] <= w_out;
      abandon_q[0] <= w_abandon;
      for (int i = 1; i < DEPTH; i++) begin
        out_q[i] <= out_q[i-1];
        abandon_q[i] <= abandon_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    red_row_q[0] <= w_row[0] == w_phase[1];
    sof_q[0] <= w_sof;
    eol_q[0] <= w_eol;
    width_q[0] <= w_width;
    for (int i = 1; i < DEPTH; i++) begin
      red_row_q[i] <= red_row_q[i-1];
      sof_q[i] <= sof_q[i-1];
      eol_q[i] <= eol_q[i-1];
      width_q[i] <= width_q[i-1];
    end
  end

  // STAGE 1 (t+21): GREEN DISTANCES AND NEIGHBOR DIFFERENCES
  logic [11:0]        near_1 [4];
  logic [11:0]        far_1 [4];
  logic signed [12:0] own_1 [4];
  logic signed [12:0] other_1 [4];
  logic signed [12:0] center_diff_1;
  logic [11:0]        center_green_1;
  logic [11:0]        t2_1;
  logic signed [13:0] other_east;
  logic signed [13:0] other_west;

  always_comb begin
    other_east = diff_at(-1, 1) + diff_at(1, 1);
    other_west = diff_at(-1, -1) + diff_at(1, -1);
  end

  always_ff @(posedge clk) begin
    near_1[0] <= distance(green_at(0, 0), green_at(-1, 0));
    near_1[1] <= distance(green_at(0, 0), green_at(1, 0));
    near_1[2] <= distance(green_at(0, 0), green_at(0, 1));
    near_1[3] <= distance(green_at(0, 0), green_at(0, -1));
    far_1[0] <= distance(green_at(0, 0), green_at(-2, 0));
    far_1[1] <= distance(green_at(0, 0), green_at(2, 0));
    far_1[2] <= distance(green_at(0, 0), green_at(0, 2));
    far_1[3] <= distance(green_at(0, 0), green_at(0, -2));
    own_1[0] <= diff_at(-2, 0);
    own_1[1] <= diff_at(2, 0);
    own_1[2] <= diff_at(0, 1);
    own_1[3] <= diff_at(0, -1);
    other_1[0] <= diff_at(-1, 0);
    other_1[1] <= diff_at(1, 0);
    other_1[2] <= other_east[13:1];
    other_1[3] <= other_west[13:1];
    center_diff_1 <= diff_at(0, 0);
    center_green_1 <= green_at(0, 0);
    t2_1 <= w_t2;
  end

  // STAGE 2 (t+22): ENERGY OVER THRESHOLD
  // The offset of 8 is added before the comparison, so the energy sum, the
  // threshold and the offset form one three-input addition.
  logic signed [14:0] excess [4];
  logic [13:0]        excess_2 [4];
  logic signed [12:0] own_2 [4];
  logic signed [12:0] other_2 [4];
  logic signed [12:0] center_diff_2;
  logic [11:0]        center_green_2;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      excess[u] = 15'(near_1[u]) + 15'(far_1[u]) - 15'(t2_1) + 15'sd8;
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      excess_2[u] <= (excess[u] > 15'sd8) ? excess[u][13:0] : 14'd8;
    end
    own_2 <= own_1;
    other_2 <= other_1;
    center_diff_2 <= center_diff_1;
    center_green_2 <= center_green_1;
  end

  // STAGE 3 (t+23): WEIGHTS
  logic [12:0]        weight [4];
  logic [12:0]        weight_3 [4];
  logic signed [12:0] own_3 [4];
  logic signed [12:0] other_3 [4];
  logic signed [12:0] center_diff_3;
  logic [11:0]        center_green_3;

  for (genvar u = 0; u < 4; u++) begin : g_weight
    weight_recip u_recip (
      .x (excess_2[u]),
      .w (weight[u])
    );
  end

  always_ff @(posedge clk) begin
    weight_3 <= weight;
    own_3 <= own_2;
    other_3 <= other_2;
    center_diff_3 <= center_diff_2;
    center_green_3 <= center_green_2;
  end

  // STAGE 4 (t+24): WEIGHT SUM AND PARTIAL PRODUCTS
  // Each product is split at bit 7 of the difference, low part unsigned and
  // high part signed, and the halves are added in the next stage.
  logic [15:0]        weight_sum_4;
  logic [19:0]        own_low_4 [4];
  logic signed [19:0] own_high_4 [4];
  logic [19:0]        other_low_4 [4];
  logic signed [19:0] other_high_4 [4];
  logic signed [12:0] center_diff_4;
  logic [11:0]        center_green_4;

  always_ff @(posedge clk) begin
    weight_sum_4 <= 16'(weight_3[0]) + 16'(weight_3[1]) + 16'(weight_3[2]) + 16'(weight_3[3]);
    for (int u = 0; u < 4; u++) begin
      own_low_4[u] <= weight_3[u] * own_3[u][6:0];
      own_high_4[u] <= $signed({1'b0, weight_3[u]}) * $signed(own_3[u][12:7]);
      other_low_4[u] <= weight_3[u] * other_3[u][6:0];
      other_high_4[u] <= $signed({1'b0, weight_3[u]}) * $signed(other_3[u][12:7]);
    end
    center_diff_4 <= center_diff_3;
    center_green_4 <= center_green_3;
  end

  // NORMALIZING RECIPROCAL (t+25 to t+27)
  logic [16:0] reciprocal_7;
  logic [3:0]  lead_7;

  norm_recip u_norm (
    .clk (clk),
    .s   (weight_sum_4),
    .r1  (reciprocal_7),
    .n   (lead_7)
  );

  // STAGE 5 (t+25): PRODUCTS
  logic signed [25:0] own_product_5 [4];
  logic signed [25:0] other_product_5 [4];
  logic signed [12:0] center_diff_5;
  logic [11:0]        center_green_5;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      own_product_5[u] <= $signed({6'd0, own_low_4[u]}) + (26'(own_high_4[u]) <<< 7);
      other_product_5[u] <= $signed({6'd0, other_low_4[u]}) + (26'(other_high_4[u]) <<< 7);
    end
    center_diff_5 <= center_diff_4;
    center_green_5 <= center_green_4;
  end

  // STAGES 6 AND 7 (t+26, t+27): SUMS
  // The sums take two stages because the reciprocal is not ready before t+27.
  logic signed [26:0] own_pair_6 [2];
  logic signed [26:0] other_pair_6 [2];
  logic signed [12:0] center_diff_6;
  logic [11:0]        center_green_6;

  always_ff @(posedge clk) begin
    own_pair_6[0] <= 27'(own_product_5[0]) + 27'(own_product_5[1]);
    own_pair_6[1] <= 27'(own_product_5[2]) + 27'(own_product_5[3]);
    other_pair_6[0] <= 27'(other_product_5[0]) + 27'(other_product_5[1]);
    other_pair_6[1] <= 27'(other_product_5[2]) + 27'(other_product_5[3]);
    center_diff_6 <= center_diff_5;
    center_green_6 <= center_green_5;
  end

  logic signed [27:0] own_sum_7;
  logic signed [27:0] other_sum_7;
  logic signed [12:0] center_diff_7;
  logic [11:0]        center_green_7;

  always_ff @(posedge clk) begin
    own_sum_7 <= 28'(own_pair_6[0]) + 28'(own_pair_6[1]);
    other_sum_7 <= 28'(other_pair_6[0]) + 28'(other_pair_6[1]);
    center_diff_7 <= center_diff_6;
    center_green_7 <= center_green_6;
  end

  // STAGES 8 AND 9 (t+28, t+29): DIVISION BY THE WEIGHT SUM
  // The reciprocal is split at bit 9. The rounding term 2^(15+n) joins the
  // final addition.
  logic signed [37:0] own_low_8;
  logic signed [36:0] own_high_8;
  logic signed [37:0] other_low_8;
  logic signed [36:0] other_high_8;
  logic [3:0]         lead_8;
  logic signed [12:0] center_diff_8;
  logic [11:0]        center_green_8;

  always_ff @(posedge clk) begin
    own_low_8 <= own_sum_7 * $signed({1'b0, reciprocal_7[8:0]});
    own_high_8 <= own_sum_7 * $signed({1'b0, reciprocal_7[16:9]});
    other_low_8 <= other_sum_7 * $signed({1'b0, reciprocal_7[8:0]});
    other_high_8 <= other_sum_7 * $signed({1'b0, reciprocal_7[16:9]});
    lead_8 <= lead_7;
    center_diff_8 <= center_diff_7;
    center_green_8 <= center_green_7;
  end

  logic signed [45:0] rounding;
  logic signed [45:0] own_scaled_9;
  logic signed [45:0] other_scaled_9;
  logic [3:0]         lead_9;
  logic signed [12:0] center_diff_9;
  logic [11:0]        center_green_9;

  assign rounding = 46'sd1 <<< (5'd15 + 5'(lead_8));

  always_ff @(posedge clk) begin
    own_scaled_9 <= 46'(own_low_8) + (46'(own_high_8) <<< 9) + rounding;
    other_scaled_9 <= 46'(other_low_8) + (46'(other_high_8) <<< 9) + rounding;
    lead_9 <= lead_8;
    center_diff_9 <= center_diff_8;
    center_green_9 <= center_green_8;
  end

  // STAGE 10 (t+30): SHIFT, CLIP, OWN AVERAGE
  function automatic logic signed [12:0] clip_difference(logic signed [45:0] value);
    if (value > 46'sd4095) begin
      return 13'sd4095;
    end
    if (value < -46'sd4095) begin
      return -13'sd4095;
    end
    return value[12:0];
  endfunction

  logic signed [45:0] own_quotient;
  logic signed [45:0] other_quotient;
  logic signed [13:0] own_total_10;
  logic signed [12:0] other_10;
  logic [11:0]        center_green_10;

  assign own_quotient   = own_scaled_9 >>> (5'd16 + 5'(lead_9));
  assign other_quotient = other_scaled_9 >>> (5'd16 + 5'(lead_9));

  always_ff @(posedge clk) begin
    own_total_10 <= 14'(center_diff_9) + 14'(clip_difference(own_quotient));
    other_10 <= clip_difference(other_quotient);
    center_green_10 <= center_green_9;
  end

  // STAGE 11 (t+31): OWN DIFFERENCE AND ITS CODE
  // Magnitudes from 1024 up are coded in steps of 3. The division by 3 is a
  // multiply by 2731 / 2^13, exact for the 3,072 values it sees.
  logic signed [12:0] own;
  logic               own_negative;
  logic [11:0]        own_magnitude;
  logic [11:0]        beyond;
  logic [10:0]        code_magnitude;

  assign own            = own_total_10[13:1];
  assign own_negative   = own[12];
  assign own_magnitude  = own_negative ? ~own[11:0] : own[11:0];
  assign beyond         = own_magnitude - 12'd1024;
  assign code_magnitude = own_magnitude[11:10] == 2'b00 ? own_magnitude[10:0]
                                                          : 11'd1024 + 11'((24'(beyond) * 24'd2731) >> 13);

  always_ff @(posedge clk) begin
    rf_own <= own;
    rf_code <= own_negative ? ~{1'b0, code_magnitude} : {1'b0, code_magnitude};
    rf_other <= other_10;
    rf_green <= center_green_10;
  end

  assign rf_out     = out_q[DEPTH-1];
  assign rf_abandon = abandon_q[DEPTH-1];
  assign rf_red_row = red_row_q[DEPTH-1];
  assign rf_sof     = sof_q[DEPTH-1];
  assign rf_eol     = eol_q[DEPTH-1];
  assign rf_width   = width_q[DEPTH-1];

endmodule
