// First pass of one site: weighted green over the directions and the encoded color difference.
module green_normalize #(
  parameter int DIRECTIONS = 8            // 4..8
) (
  input  logic         clk,
  input  logic [299:0] win,               // at t+3
  input  logic         win_green,         // at t+3
  input  logic [11:0]  t1,                // at t+3
  output logic [11:0]  fp_green,          // at t+18
  output logic [11:0]  fp_code            // at t+18
);

  function automatic int site(int dy, int dx);
    return 12 * ((dy + 2) * 5 + dx + 2);
  endfunction

  // THRESHOLD
  // Each direction forms max(e - t1, 0) + 8 as max(e + 8 - t1, 8), so the
  // subtraction of t1 is shared here.
  logic signed [13:0] energy_bias_1;

  always_ff @(posedge clk) begin
    energy_bias_1 <= 14'd8 - 14'(t1);
  end

  // DIRECTION UNITS
  // Registers of stage k load at edge t+3+k. The direction units hold stages
  // 1 to 3.
  logic [11:0] green [DIRECTIONS];
  logic [12:0] weight [DIRECTIONS];

  for (genvar u = 0; u < DIRECTIONS; u++) begin : g_direction
    green_direction #(
      .DIR (u)
    ) u_green_direction (
      .clk         (clk),
      .win         (win),
      .energy_bias (energy_bias_1),
      .green       (green[u]),
      .weight      (weight[u])
    );
  end

  // STAGE 4: PRODUCT HALVES AND WEIGHT SUM
  logic [18:0] product_low_4 [DIRECTIONS];
  logic [18:0] product_high_4 [DIRECTIONS];
  logic [15:0] weight_sum;
  logic [15:0] weight_sum_4;

  always_comb begin
    weight_sum = '0;
    for (int u = 0; u < DIRECTIONS; u++) begin
      weight_sum = weight_sum + 16'(weight[u]);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < DIRECTIONS; u++) begin
      product_low_4[u]  <= 19'(weight[u]) * 19'(green[u][5:0]);
      product_high_4[u] <= 19'(weight[u]) * 19'(green[u][11:6]);
    end
    weight_sum_4 <= weight_sum;
  end

  // STAGE 5: PRODUCTS
  logic [24:0] product_5 [DIRECTIONS];

  always_ff @(posedge clk) begin
    for (int u = 0; u < DIRECTIONS; u++) begin
      product_5[u] <= 25'(product_low_4[u]) + {product_high_4[u], 6'd0};
    end
  end

  // STAGES 5 TO 7: NORMALIZING RECIPROCAL
  logic [16:0] reciprocal_7;
  logic [3:0]  lead_7;

  norm_recip u_norm_recip (
    .clk (clk),
    .s   (weight_sum_4),
    .r1  (reciprocal_7),
    .n   (lead_7)
  );

  // STAGE 6: HALF SUMS
  // Directions 0..3 always exist, 4..7 only for DIRECTIONS above 4.
  logic [26:0] half_sum [2];
  logic [26:0] half_sum_6 [2];

  always_comb begin
    half_sum[0] = '0;
    half_sum[1] = '0;
    for (int u = 0; u < DIRECTIONS; u++) begin
      if (u < 4) begin
        half_sum[0] = half_sum[0] + 27'(product_5[u]);
      end else begin
        half_sum[1] = half_sum[1] + 27'(product_5[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    half_sum_6 <= half_sum;
  end

  // STAGE 7: WEIGHTED SUM
  logic [27:0] green_sum_7;

  always_ff @(posedge clk) begin
    green_sum_7 <= 28'(half_sum_6[0]) + 28'(half_sum_6[1]);
  end

  // STAGE 8: QUOTIENT PRODUCT HALVES
  logic [36:0] quotient_low_8;
  logic [35:0] quotient_high_8;
  logic [3:0]  lead_8;

  always_ff @(posedge clk) begin
    quotient_low_8  <= 37'(green_sum_7) * 37'(reciprocal_7[8:0]);
    quotient_high_8 <= 36'(green_sum_7) * 36'(reciprocal_7[16:9]);
    lead_8          <= lead_7;
  end

  // STAGE 9: ROUNDED PRODUCT
  logic [45:0] rounded_9;
  logic [3:0]  lead_9;

  always_ff @(posedge clk) begin
    rounded_9 <= 46'(quotient_low_8) + {1'b0, quotient_high_8, 9'd0} + (46'd1 << (5'd15 + 5'(lead_8)));
    lead_9    <= lead_8;
  end

  // STAGE 10: SHIFT AND CLIP
  logic [29:0] quotient;
  logic [11:0] normalized_10;

  assign quotient = 30'(rounded_9 >> (5'd16 + 5'(lead_9)));

  always_ff @(posedge clk) begin
    if (quotient[29:12] != '0) begin
      normalized_10 <= 12'd4095;
    end else begin
      normalized_10 <= quotient[11:0];
    end
  end

  // GREEN-SITE DIFFERENCE
  // Formed over stages 1 to 3, then delayed to meet the weighted green.
  logic [12:0] left_pair_1;               // P(0,-2) + P(-1,-1)
  logic [12:0] left_center_1;             // P(1,-1) + c
  logic [12:0] right_pair_1;              // P(0,2) + P(-1,1)
  logic [12:0] right_center_1;            // P(1,1) + c
  logic [12:0] neighbor_sum_1;            // P(0,-1) + P(0,1)

  always_ff @(posedge clk) begin
    left_pair_1    <= 13'(win[site(0, -2) +: 12]) + 13'(win[site(-1, -1) +: 12]);
    left_center_1  <= 13'(win[site(1, -1) +: 12]) + 13'(win[site(0, 0) +: 12]);
    right_pair_1   <= 13'(win[site(0, 2) +: 12]) + 13'(win[site(-1, 1) +: 12]);
    right_center_1 <= 13'(win[site(1, 1) +: 12]) + 13'(win[site(0, 0) +: 12]);
    neighbor_sum_1 <= 13'(win[site(0, -1) +: 12]) + 13'(win[site(0, 1) +: 12]);
  end

  logic [13:0] left_sum;
  logic [13:0] right_sum;
  logic [11:0] left_green_2;
  logic [11:0] right_green_2;
  logic [12:0] neighbor_sum_2;

  assign left_sum  = 14'(left_pair_1) + 14'(left_center_1) + 14'd2;
  assign right_sum = 14'(right_pair_1) + 14'(right_center_1) + 14'd2;

  always_ff @(posedge clk) begin
    left_green_2   <= left_sum[13:2];
    right_green_2  <= right_sum[13:2];
    neighbor_sum_2 <= neighbor_sum_1;
  end

  logic signed [13:0] green_site_total;
  logic signed [12:0] green_site_difference_3;

  assign green_site_total = 14'(neighbor_sum_2) - 14'(left_green_2) - 14'(right_green_2);

  always_ff @(posedge clk) begin
    green_site_difference_3 <= 13'(green_site_total >>> 1);
  end

  // SITE DELAYS
  localparam int CENTER_STAGES = 10;
  localparam int DIFFERENCE_STAGES = 7;

  logic [11:0]        center_delay [CENTER_STAGES];
  logic               green_site_delay [CENTER_STAGES];
  logic signed [12:0] difference_delay [DIFFERENCE_STAGES];

  always_ff @(posedge clk) begin
    center_delay[0]     <= win[site(0, 0) +: 12];
    green_site_delay[0] <= win_green;
    for (int i = 1; i < CENTER_STAGES; i++) begin
      center_delay[i]     <= center_delay[i-1];
      green_site_delay[i] <= green_site_delay[i-1];
    end
    difference_delay[0] <= green_site_difference_3;
    for (int i = 1; i < DIFFERENCE_STAGES; i++) begin
      difference_delay[i] <= difference_delay[i-1];
    end
  end

  // STAGE 11: DIFFERENCE AND GREEN
  logic [11:0]        center_10;
  logic               green_site_10;
  logic signed [12:0] difference_11;
  logic [11:0]        green_11;

  assign center_10     = center_delay[CENTER_STAGES-1];
  assign green_site_10 = green_site_delay[CENTER_STAGES-1];

  always_ff @(posedge clk) begin
    if (green_site_10) begin
      difference_11 <= difference_delay[DIFFERENCE_STAGES-1];
      green_11      <= center_10;
    end else begin
      difference_11 <= {1'b0, center_10} - {1'b0, normalized_10};
      green_11      <= normalized_10;
    end
  end

  // STAGE 12: CODE MAGNITUDE
  // A negative difference v is coded as the complement of the code of ~v,
  // so only the positive branch of the code needs the division by 3.
  logic        negative_12;
  logic [11:0] magnitude_12;
  logic [11:0] green_12;

  always_ff @(posedge clk) begin
    negative_12  <= difference_11[12];
    magnitude_12 <= difference_11[12] ? ~difference_11[11:0] : difference_11[11:0];
    green_12     <= green_11;
  end

  // STAGE 13: COMPANDING
  // floor(y / 3) equals y * 2731 >> 13 for every y below 3072.
  logic [11:0] above;
  logic [23:0] third;
  logic        negative_13;
  logic [11:0] code_magnitude_13;
  logic [11:0] green_13;

  assign above = magnitude_12 - 12'd1024;
  assign third = 24'(above) * 24'd2731;

  always_ff @(posedge clk) begin
    negative_13 <= negative_12;
    if (magnitude_12[11:10] != 2'b00) begin
      code_magnitude_13 <= 12'd1024 + 12'(third[23:13]);
    end else begin
      code_magnitude_13 <= magnitude_12;
    end
    green_13 <= green_12;
  end

  // STAGE 14: CODE
  logic [11:0] code_14;
  logic [11:0] green_14;

  always_ff @(posedge clk) begin
    code_14  <= negative_13 ? ~code_magnitude_13 : code_magnitude_13;
    green_14 <= green_13;
  end

  // STAGE 15: OUTPUT
  always_ff @(posedge clk) begin
    fp_code  <= code_14;
    fp_green <= green_14;
  end

endmodule
