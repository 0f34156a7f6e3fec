// Directional-weighting Bayer demosaic engine, top level.
module demosaic #(
  parameter int DIRECTIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL INPUT (west)
  input  logic [11:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // RGB OUTPUT (east)
  output logic [35:0] rgb_data,
  output logic        rgb_valid,
  output logic        rgb_sof,
  output logic        rgb_eol,

  // REGISTER PORT (north)
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST (south)
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESET SYNCHRONIZERS
  // Both pins are asynchronous; release and assertion reach the logic two
  // edges later, and every register resets synchronously.
  logic rst_n_sync;
  logic reg_rst_n_sync;
  logic rst;
  logic reg_rst;

  sync_bit u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  sync_bit u_reg_rst_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign reg_rst = ~reg_rst_n_sync;

  // REGISTER PORT
  logic        cfg_valid;
  logic [11:0] cfg_width;
  logic [12:0] cfg_height;
  logic [1:0]  cfg_phase;
  logic [11:0] cfg_t1;
  logic [11:0] cfg_t2;
  logic        cfg_seq;
  logic        flush_pulse;
  logic        bist_start_pulse;
  logic [5:0]  st_err;
  logic        st_frame_seq;
  logic        st_pending;
  logic        st_flushing;
  logic        bist_busy;
  logic        bist_done;
  logic [15:0] bist_fail;

  reg_block u_reg_block (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .clk              (clk),
    .rst              (rst),
    .cfg_valid        (cfg_valid),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_phase        (cfg_phase),
    .cfg_t1           (cfg_t1),
    .cfg_t2           (cfg_t2),
    .cfg_seq          (cfg_seq),
    .flush_pulse      (flush_pulse),
    .bist_start_pulse (bist_start_pulse),
    .st_err           (st_err),
    .st_frame_seq     (st_frame_seq),
    .st_pending       (st_pending),
    .st_flushing      (st_flushing),
    .st_bist_busy     (bist_busy),
    .st_bist_done     (bist_done),
    .st_bist_fail     (bist_fail)
  );

  // FRAME TIMING
  logic        s_valid;
  logic        s_write;
  logic [11:0] s_data;
  logic [11:0] s_col;
  logic        s_line_idle;
  logic [11:0] s_width;
  logic        f_valid;
  logic [12:0] f_row;
  logic [14:0] f_rowsel;
  logic [1:0]  f_phase;
  logic [11:0] f_t1;
  logic        f_abandon;
  logic        p_slot;
  logic        p_valid;
  logic        p_out;
  logic [11:0] p_col;
  logic [12:0] p_row;
  logic [14:0] p_rowsel;
  logic [1:0]  p_phase;
  logic [11:0] p_t2;
  logic        p_sof;
  logic        p_eol;
  logic [11:0] p_width;
  logic        p_abandon;

  frame_ctrl u_frame_ctrl (
    .clk          (clk),
    .rst          (rst),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .cfg_valid    (cfg_valid),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_phase    (cfg_phase),
    .cfg_t1       (cfg_t1),
    .cfg_t2       (cfg_t2),
    .cfg_seq      (cfg_seq),
    .flush_pulse  (flush_pulse),
    .bist_busy    (bist_busy),
    .s_valid      (s_valid),
    .s_write      (s_write),
    .s_data       (s_data),
    .s_col        (s_col),
    .s_line_idle  (s_line_idle),
    .s_width      (s_width),
    .f_valid      (f_valid),
    .f_row        (f_row),
    .f_rowsel     (f_rowsel),
    .f_phase      (f_phase),
    .f_t1         (f_t1),
    .f_abandon    (f_abandon),
    .p_slot       (p_slot),
    .p_valid      (p_valid),
    .p_out        (p_out),
    .p_col        (p_col),
    .p_row        (p_row),
    .p_rowsel     (p_rowsel),
    .p_phase      (p_phase),
    .p_t2         (p_t2),
    .p_sof        (p_sof),
    .p_eol        (p_eol),
    .p_width      (p_width),
    .p_abandon    (p_abandon),
    .st_err       (st_err),
    .st_frame_seq (st_frame_seq),
    .st_pending   (st_pending),
    .st_flushing  (st_flushing)
  );

  // MEMORY BIST CONTROLLER
  logic       bist_mode;
  logic       cmd_en;
  logic       cmd_we;
  logic [7:0] cmd_addr;
  logic       cmd_data;
  logic       cmd_check;
  logic       cmd_expect;
  logic       cmd_clear;
  logic [7:0] raw_fail;
  logic [7:0] cd_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .start      (bist_start_pulse),
    .macro_fail ({cd_fail, raw_fail}),
    .bist_mode  (bist_mode),
    .cmd_en     (cmd_en),
    .cmd_we     (cmd_we),
    .cmd_addr   (cmd_addr),
    .cmd_data   (cmd_data),
    .cmd_check  (cmd_check),
    .cmd_expect (cmd_expect),
    .cmd_clear  (cmd_clear),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // RAW STORE AND WINDOW
  logic [47:0]  raw_rows;
  logic         win_valid;
  logic [299:0] win;
  logic         win_green;
  logic [11:0]  win_t1;

  raw_store u_raw_store (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .s_valid     (s_valid),
    .s_write     (s_write),
    .s_data      (s_data),
    .s_col       (s_col),
    .s_line_idle (s_line_idle),
    .column_rows (raw_rows),
    .bist_mode   (bist_mode),
    .cmd_en      (cmd_en),
    .cmd_we      (cmd_we),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_check   (cmd_check),
    .cmd_expect  (cmd_expect),
    .cmd_clear   (cmd_clear),
    .fail        (raw_fail)
  );

  raw_window u_raw_window (
    .clk         (clk),
    .rst         (rst),
    .s_valid     (s_valid),
    .s_write     (s_write),
    .s_data      (s_data),
    .s_col       (s_col),
    .s_width     (s_width),
    .f_valid     (f_valid),
    .f_row       (f_row),
    .f_rowsel    (f_rowsel),
    .f_phase     (f_phase),
    .f_t1        (f_t1),
    .column_rows (raw_rows),
    .win_valid   (win_valid),
    .win         (win),
    .win_green   (win_green),
    .win_t1      (win_t1)
  );

  // FIRST PASS
  logic [11:0] fp_green;
  logic [11:0] fp_code;

  green_normalize #(
    .DIRECTIONS (DIRECTIONS)
  ) u_first_pass (
    .clk       (clk),
    .win       (win),
    .win_green (win_green),
    .t1        (win_t1),
    .fp_green  (fp_green),
    .fp_code   (fp_code)
  );

  // COLOR-DIFFERENCE STORE AND WINDOW
  logic [95:0]         cd_rows;
  logic [11:0]         rf_code;
  logic [25*12-1:0]    w_green;
  logic [25*13-1:0]    w_diff;
  logic                w_out;
  logic [12:0]         w_row;
  logic [1:0]          w_phase;
  logic [11:0]         w_t2;
  logic                w_sof;
  logic                w_eol;
  logic [11:0]         w_width;
  logic                w_abandon;

  cd_store u_cd_store (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .p_slot      (p_slot),
    .p_out       (p_out),
    .p_col       (p_col),
    .p_width     (p_width),
    .p_abandon   (p_abandon),
    .fp_green    (fp_green),
    .fp_code     (fp_code),
    .wb_code     (rf_code),
    .column_rows (cd_rows),
    .bist_mode   (bist_mode),
    .cmd_en      (cmd_en),
    .cmd_we      (cmd_we),
    .cmd_addr    (cmd_addr),
    .cmd_data    (cmd_data),
    .cmd_check   (cmd_check),
    .cmd_expect  (cmd_expect),
    .cmd_clear   (cmd_clear),
    .bist_fail   (cd_fail)
  );

  cd_window u_cd_window (
    .clk         (clk),
    .rst         (rst),
    .p_slot      (p_slot),
    .p_out       (p_out),
    .p_col       (p_col),
    .p_row       (p_row),
    .p_rowsel    (p_rowsel),
    .p_phase     (p_phase),
    .p_t2        (p_t2),
    .p_sof       (p_sof),
    .p_eol       (p_eol),
    .p_width     (p_width),
    .p_abandon   (p_abandon),
    .fp_green    (fp_green),
    .fp_code     (fp_code),
    .column_rows (cd_rows),
    .w_green     (w_green),
    .w_diff      (w_diff),
    .w_out       (w_out),
    .w_row       (w_row),
    .w_phase     (w_phase),
    .w_t2        (w_t2),
    .w_sof       (w_sof),
    .w_eol       (w_eol),
    .w_width     (w_width),
    .w_abandon   (w_abandon)
  );

  // SECOND PASS
  logic [11:0]        rf_green;
  logic signed [12:0] rf_own;
  logic signed [12:0] rf_other;
  logic               rf_out;
  logic               rf_red_row;
  logic               rf_sof;
  logic               rf_eol;
  logic [11:0]        rf_width;
  logic               rf_abandon;

  refine u_refine (
    .clk        (clk),
    .rst        (rst),
    .w_green    (w_green),
    .w_diff     (w_diff),
    .w_out      (w_out),
    .w_row      (w_row),
    .w_phase    (w_phase),
    .w_t2       (w_t2),
    .w_sof      (w_sof),
    .w_eol      (w_eol),
    .w_width    (w_width),
    .w_abandon  (w_abandon),
    .rf_green   (rf_green),
    .rf_own     (rf_own),
    .rf_other   (rf_other),
    .rf_code    (rf_code),
    .rf_out     (rf_out),
    .rf_red_row (rf_red_row),
    .rf_sof     (rf_sof),
    .rf_eol     (rf_eol),
    .rf_width   (rf_width),
    .rf_abandon (rf_abandon)
  );

  // RGB REBUILD
  logic [35:0] rebuilt_data;
  logic        rebuilt_valid;
  logic        rebuilt_sof;
  logic        rebuilt_eol;

  rgb_rebuild u_rgb_rebuild (
    .clk        (clk),
    .rst        (rst),
    .rf_green   (rf_green),
    .rf_own     (rf_own),
    .rf_other   (rf_other),
    .rf_out     (rf_out),
    .rf_red_row (rf_red_row),
    .rf_sof     (rf_sof),
    .rf_eol     (rf_eol),
    .rf_width   (rf_width),
    .rf_abandon (rf_abandon),
    .rgb_data   (rebuilt_data),
    .rgb_valid  (rebuilt_valid),
    .rgb_sof    (rebuilt_sof),
    .rgb_eol    (rebuilt_eol)
  );

  // TRANSPORT TO THE EAST EDGE
  // Three register stages carry the output across the second-pass region to
  // the east edge, where the last stage is the port register.
  localparam int TRANSPORT = 3;

  logic [35:0] transport_data  [TRANSPORT];
  logic        transport_valid [TRANSPORT];
  logic        transport_sof   [TRANSPORT];
  logic        transport_eol   [TRANSPORT];

  always_ff @(posedge clk) begin
    transport_data[0] <= rebuilt_data;
    for (int stage = 1; stage < TRANSPORT; stage++) begin
      transport_data[stage] <= transport_data[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < TRANSPORT; stage++) begin
        transport_valid[stage] <= 1'b0;
        transport_sof[stage] <= 1'b0;
        transport_eol[stage] <= 1'b0;
      end
    end else begin
      transport_valid[0] <= rebuilt_valid;
      transport_sof[0] <= rebuilt_sof;
      transport_eol[0] <= rebuilt_eol;
      for (int stage = 1; stage < TRANSPORT; stage++) begin
        transport_valid[stage] <= transport_valid[stage-1];
        transport_sof[stage] <= transport_sof[stage-1];
        transport_eol[stage] <= transport_eol[stage-1];
      end
    end
  end

  assign rgb_data = transport_data[TRANSPORT-1];
  assign rgb_valid = transport_valid[TRANSPORT-1];
  assign rgb_sof = transport_sof[TRANSPORT-1];
  assign rgb_eol = transport_eol[TRANSPORT-1];

  // SCAN
  // Chains are stitched after placement, and each chain output is then gated
  // by test_mode. Until then the outputs are held low.
  assign scan_out = '0;

endmodule
