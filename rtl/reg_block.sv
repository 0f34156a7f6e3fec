// Register port, register file and the handshakes between reg_clk and clk.
module reg_block (
  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        mbist_done,
  output logic        mbist_fail,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic [11:0] cfg_width,
  output logic [12:0] cfg_height,
  output logic [1:0]  cfg_phase,
  output logic [11:0] cfg_t1,
  output logic [11:0] cfg_t2,
  output logic        cfg_seq,
  output logic        flush_pulse,
  output logic        bist_start_pulse,
  input  logic [5:0]  st_err,
  input  logic        st_frame_seq,
  input  logic        st_pending,
  input  logic        st_flushing,
  input  logic        st_bist_busy,
  input  logic        st_bist_done,
  input  logic [15:0] st_bist_fail
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_WIDTH = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h444D5301;
  localparam logic [11:0] RESET_WIDTH = 12'd1920;
  localparam logic [12:0] RESET_HEIGHT = 13'd1080;

  // Status word fields, from bit 0 up
  localparam int WORD_BITS = 29;
  localparam int WORD_ECHO = 0;
  localparam int WORD_FAIL = 1;
  localparam int WORD_DONE = 17;
  localparam int WORD_BUSY = 18;
  localparam int WORD_CONFIG_VALID = 19;
  localparam int WORD_FLUSHING = 20;
  localparam int WORD_PENDING = 21;
  localparam int WORD_FRAME_SEQ = 22;
  localparam int WORD_ERR = 23;

  // =====================================================================
  // REGISTER DOMAIN
  // =====================================================================

  // PORT REGISTERS
  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    req_q <= reg_req;
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // CROSSINGS INTO REG_CLK
  logic core_reset;               // synchronized copy of the core reset
  logic cfg_ack_q;
  logic cfg_ack_sync;
  logic flush_ack_q;
  logic flush_ack_sync;
  logic bist_ack_q;
  logic bist_ack_sync;
  logic status_req_q;
  logic status_req_sync;

  sync_bit u_core_reset_sync (.clk(reg_clk), .d(rst), .q(core_reset));
  sync_bit u_cfg_ack_sync (.clk(reg_clk), .d(cfg_ack_q), .q(cfg_ack_sync));
  sync_bit u_flush_ack_sync (.clk(reg_clk), .d(flush_ack_q), .q(flush_ack_sync));
  sync_bit u_bist_ack_sync (.clk(reg_clk), .d(bist_ack_q), .q(bist_ack_sync));
  sync_bit u_status_req_sync (.clk(reg_clk), .d(status_req_q), .q(status_req_sync));

  // ACCESS DECODE
  logic ack_q;
  logic cfg_req_q;
  logic flush_req_q;
  logic bist_req_q;
  logic seq_known_q;

  logic write_control;
  logic write_status;
  logic write_bist;
  logic commit_write;
  logic flush_write;
  logic start_write;
  logic hold_back;
  logic access;

  assign write_control = we_q && addr_q == ADDR_CONTROL;
  assign write_status = we_q && addr_q == ADDR_STATUS;
  assign write_bist = we_q && addr_q == ADDR_BIST_CONTROL;
  assign commit_write = write_control && wdata_q[8];
  assign flush_write = write_control && wdata_q[9];
  assign start_write = write_bist && wdata_q[0];

  assign hold_back = (commit_write && cfg_req_q)
                  || (flush_write && (core_reset || flush_req_q || flush_ack_sync))
                  || (write_bist && core_reset)
                  || (start_write && (!seq_known_q || bist_req_q || bist_ack_sync));

  assign access = req_q && !ack_q && !hold_back;

  // HANDSHAKE WITH THE HOST
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_q) begin
      ack_q <= 1'b0;
    end
  end

  // STAGING REGISTERS
  logic [1:0]  phase_q;
  logic [11:0] width_q;
  logic [12:0] height_q;
  logic [11:0] t1_q;
  logic [11:0] t2_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      phase_q <= 2'd0;
      width_q <= RESET_WIDTH;
      height_q <= RESET_HEIGHT;
      t1_q <= 12'd0;
      t2_q <= 12'd0;
    end else if (access && we_q) begin
      if (addr_q == ADDR_CONTROL) begin
        phase_q <= wdata_q[1:0];
      end
      if (addr_q == ADDR_WIDTH) begin
        width_q <= wdata_q[11:0];
      end
      if (addr_q == ADDR_HEIGHT) begin
        height_q <= wdata_q[12:0];
      end
      if (addr_q == ADDR_THRESHOLD) begin
        t1_q <= wdata_q[11:0];
        t2_q <= wdata_q[27:16];
      end
    end
  end

  // COMMIT
  // The phase written together with COMMIT belongs to the committed set.
  logic        set_valid;
  logic [1:0]  hold_phase_q;
  logic [11:0] hold_width_q;
  logic [12:0] hold_height_q;
  logic [11:0] hold_t1_q;
  logic [11:0] hold_t2_q;
  logic        hold_seq_q;
  logic        commit_error_q;

  assign set_valid = !width_q[0]
                  && width_q >= 12'd128
                  && width_q <= 12'd2048
                  && height_q >= 13'd8;

  // The holding register must not change while a request is up, so the
  // reset returns it to the reset set only once the request has fallen.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      if (!cfg_req_q) begin
        hold_phase_q <= 2'd0;
        hold_width_q <= RESET_WIDTH;
        hold_height_q <= RESET_HEIGHT;
        hold_t1_q <= 12'd0;
        hold_t2_q <= 12'd0;
        hold_seq_q <= 1'b0;
      end
    end else if (access && commit_write && set_valid) begin
      hold_phase_q <= wdata_q[1:0];
      hold_width_q <= width_q;
      hold_height_q <= height_q;
      hold_t1_q <= t1_q;
      hold_t2_q <= t2_q;
      hold_seq_q <= !hold_seq_q;
    end
  end

  // CONFIGURATION REQUEST
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      cfg_req_q <= 1'b0;
    end else if (!cfg_req_q && !cfg_ack_sync) begin
      cfg_req_q <= 1'b1;
    end else if (cfg_req_q && cfg_ack_sync) begin
      cfg_req_q <= 1'b0;
    end
  end

  // FLUSH REQUEST
  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset) begin
      flush_req_q <= 1'b0;
    end else if (access && flush_write) begin
      flush_req_q <= 1'b1;
    end else if (flush_ack_sync) begin
      flush_req_q <= 1'b0;
    end
  end

  // BIST START REQUEST
  logic bist_seq_q;               // sequence bit of the current start
  logic next_seq_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset) begin
      bist_req_q <= 1'b0;
    end else if (access && start_write) begin
      bist_req_q <= 1'b1;
    end else if (bist_ack_sync) begin
      bist_req_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access && start_write) begin
      bist_seq_q <= next_seq_q;
    end
  end

  // STATUS CAPTURE
  // The acknowledge is held high in reset, so a word that the core raised
  // before the reset ended is never taken.
  logic                 status_ack_q;
  logic                 status_take;
  logic [WORD_BITS-1:0] status_word_q;
  logic [WORD_BITS-1:0] status_hold_q;
  logic                 word_new_q;
  logic                 word_clean_q;   // taken while the core was out of reset

  assign status_take = status_req_sync && !status_ack_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      status_ack_q <= 1'b1;
      word_new_q <= 1'b0;
      word_clean_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
      word_new_q <= status_take;
      word_clean_q <= status_take && !core_reset;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_take) begin
      status_word_q <= status_hold_q;
    end
  end

  logic        word_echo;
  logic [15:0] word_fail;
  logic        word_done;
  logic        word_busy;
  logic        word_fresh;

  assign word_echo = status_word_q[WORD_ECHO];
  assign word_fail = status_word_q[WORD_FAIL +: 16];
  assign word_done = status_word_q[WORD_DONE];
  assign word_busy = status_word_q[WORD_BUSY];
  assign word_fresh = word_new_q && word_clean_q && !core_reset;

  // STATUS FIELDS
  logic [5:0] err_q;
  logic       frame_seq_q;
  logic       config_valid_q;
  logic       pending_q;
  logic       flushing_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      err_q <= 6'd0;
    end else begin
      err_q <= (err_q & ~((access && write_status) ? wdata_q[5:0] : 6'd0))
             | (word_new_q ? status_word_q[WORD_ERR +: 6] : 6'd0);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      commit_error_q <= 1'b0;
    end else if (access && commit_write && !set_valid) begin
      commit_error_q <= 1'b1;
    end else if (access && write_status && wdata_q[6]) begin
      commit_error_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset) begin
      frame_seq_q <= 1'b0;
      config_valid_q <= 1'b0;
      pending_q <= 1'b0;
      flushing_q <= 1'b0;
    end else if (word_fresh) begin
      frame_seq_q <= status_word_q[WORD_FRAME_SEQ];
      config_valid_q <= status_word_q[WORD_CONFIG_VALID];
      pending_q <= status_word_q[WORD_PENDING];
      flushing_q <= status_word_q[WORD_FLUSHING];
    end
  end

  // BIST STATUS
  // After a reset of either domain the next start's bit is the inverse of
  // the bit echoed in the first fresh word, so no word of an earlier run can
  // match it. START is held back until that word has arrived.
  logic        busy_q;
  logic        done_q;
  logic        run_q;
  logic [15:0] macro_fail_q;
  logic        fail_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || core_reset) begin
      seq_known_q <= 1'b0;
      run_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      macro_fail_q <= 16'd0;
      fail_q <= 1'b0;
    end else if (access && start_write) begin
      next_seq_q <= !next_seq_q;
      run_q <= 1'b1;
      busy_q <= 1'b1;
      done_q <= 1'b0;
      macro_fail_q <= 16'd0;
      fail_q <= 1'b0;
    end else if (word_fresh) begin
      if (!seq_known_q) begin
        seq_known_q <= 1'b1;
        next_seq_q <= !word_echo;
      end else if (run_q && word_echo == bist_seq_q) begin
        busy_q <= word_busy;
        done_q <= word_done;
        macro_fail_q <= word_fail;
        fail_q <= |word_fail;
      end
    end
  end

  assign mbist_done = done_q;
  assign mbist_fail = fail_q;

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value[1:0] = phase_q;
      ADDR_WIDTH: read_value[11:0] = width_q;
      ADDR_HEIGHT: read_value[12:0] = height_q;
      ADDR_THRESHOLD: read_value = {4'd0, t2_q, 4'd0, t1_q};
      ADDR_STATUS: read_value = {19'd0, flushing_q, pending_q, config_valid_q, hold_seq_q,
                                 frame_seq_q, 1'b0, commit_error_q, err_q};
      ADDR_BIST_STATUS: read_value = {macro_fail_q, 13'd0, fail_q, done_q, busy_q};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (access && !we_q) begin
      rdata_q <= read_value;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // =====================================================================
  // CORE DOMAIN
  // =====================================================================

  // CROSSINGS INTO CLK
  logic cfg_req_sync;
  logic flush_req_sync;
  logic bist_req_sync;
  logic status_ack_sync;

  sync_bit u_cfg_req_sync (.clk(clk), .d(cfg_req_q), .q(cfg_req_sync));
  sync_bit u_flush_req_sync (.clk(clk), .d(flush_req_q), .q(flush_req_sync));
  sync_bit u_bist_req_sync (.clk(clk), .d(bist_req_q), .q(bist_req_sync));
  sync_bit u_status_ack_sync (.clk(clk), .d(status_ack_q), .q(status_ack_sync));

  // REQUEST EDGES
  // Each acknowledge is held high in reset and then follows its request, so
  // only a request that rises after the reset is acted on.
  logic cfg_take;
  logic flush_take;
  logic bist_take;

  assign cfg_take = cfg_req_sync && !cfg_ack_q && !rst;
  assign flush_take = flush_req_sync && !flush_ack_q && !rst;
  assign bist_take = bist_req_sync && !bist_ack_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_q <= 1'b1;
      flush_ack_q <= 1'b1;
      bist_ack_q <= 1'b1;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      flush_ack_q <= flush_req_sync;
      bist_ack_q <= bist_req_sync;
    end
  end

  // CONFIGURATION CAPTURE
  logic cfg_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_width <= hold_width_q;
      cfg_height <= hold_height_q;
      cfg_phase <= hold_phase_q;
      cfg_t1 <= hold_t1_q;
      cfg_t2 <= hold_t2_q;
      cfg_seq <= hold_seq_q;
    end
  end

  assign cfg_valid = cfg_valid_q;

  // COMMAND PULSES
  // The echo changes on the edge at which the controller sees the start, so
  // no status word pairs the new bit with the previous run's state.
  logic flush_pulse_q;
  logic bist_pulse_q;
  logic start_seq_q;
  logic echo_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pulse_q <= 1'b0;
      bist_pulse_q <= 1'b0;
      echo_q <= 1'b0;
    end else begin
      flush_pulse_q <= flush_take;
      bist_pulse_q <= bist_take;
      if (bist_pulse_q) begin
        echo_q <= start_seq_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_take) begin
      start_seq_q <= bist_seq_q;
    end
  end

  assign flush_pulse = flush_pulse_q;
  assign bist_start_pulse = bist_pulse_q;

  // STATUS SEND
  // Error events are gathered between words, and the events of the cycle
  // that loads a word go into that word.
  logic       status_load;
  logic [5:0] err_gather_q;

  assign status_load = !status_req_q && !status_ack_sync && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req_q <= 1'b0;
    end else if (status_load) begin
      status_req_q <= 1'b1;
    end else if (status_req_q && status_ack_sync) begin
      status_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || status_load) begin
      err_gather_q <= 6'd0;
    end else begin
      err_gather_q <= err_gather_q | st_err;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_hold_q[WORD_ERR +: 6] <= err_gather_q | st_err;
      status_hold_q[WORD_FRAME_SEQ] <= st_frame_seq;
      status_hold_q[WORD_PENDING] <= st_pending;
      status_hold_q[WORD_FLUSHING] <= st_flushing;
      status_hold_q[WORD_CONFIG_VALID] <= cfg_valid_q;
      status_hold_q[WORD_BUSY] <= st_bist_busy;
      status_hold_q[WORD_DONE] <= st_bist_done;
      status_hold_q[WORD_FAIL +: 16] <= st_bist_fail;
      status_hold_q[WORD_ECHO] <= echo_q;
    end
  end

endmodule
