// Frame timing: pixel input registers, framing checks, slot bus and second-pass context.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  // PIXEL INPUT
  input  logic [11:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // CONFIGURATION AND COMMANDS
  input  logic        cfg_valid,
  input  logic [11:0] cfg_width,
  input  logic [12:0] cfg_height,
  input  logic [1:0]  cfg_phase,
  input  logic [11:0] cfg_t1,
  input  logic [11:0] cfg_t2,
  input  logic        cfg_seq,
  input  logic        flush_pulse,
  input  logic        bist_busy,

  // SLOT BUS
  output logic        s_valid,
  output logic        s_write,
  output logic [11:0] s_data,
  output logic [11:0] s_col,
  output logic        s_line_idle,
  output logic [11:0] s_width,
  output logic        f_valid,
  output logic [12:0] f_row,
  output logic [14:0] f_rowsel,
  output logic [1:0]  f_phase,
  output logic [11:0] f_t1,
  output logic        f_abandon,

  // SECOND-PASS CONTEXT
  output logic        p_slot,
  output logic        p_valid,
  output logic        p_out,
  output logic [11:0] p_col,
  output logic [12:0] p_row,
  output logic [14:0] p_rowsel,
  output logic [1:0]  p_phase,
  output logic [11:0] p_t2,
  output logic        p_sof,
  output logic        p_eol,
  output logic [11:0] p_width,
  output logic        p_abandon,

  // STATUS
  output logic [5:0]  st_err,
  output logic        st_frame_seq,
  output logic        st_pending,
  output logic        st_flushing
);

  localparam int PASS_DELAY = 17;

  // Line select per window row, field dy+2 for row dy: 0..3 are the stored
  // lines (0 the oldest) and 4 is the current line.
  localparam logic [14:0] SEL_PLAIN       = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [14:0] SEL_FIRST       = {3'd4, 3'd3, 3'd2, 3'd3, 3'd4};
  localparam logic [14:0] SEL_SECOND      = {3'd4, 3'd3, 3'd2, 3'd1, 3'd2};
  localparam logic [14:0] SEL_SECOND_LAST = {3'd2, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [14:0] SEL_LAST        = {3'd0, 3'd1, 3'd2, 3'd1, 3'd0};

  // INPUT REGISTERS
  logic        in_valid;
  logic [11:0] in_data;
  logic        in_sof;
  logic        in_eol;
  logic        in_flush;
  logic        bist_now;
  logic        bist_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_flush <= 1'b0;
      bist_now <= 1'b0;
      bist_before <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_flush <= flush_pulse;
      bist_now <= bist_busy;
      bist_before <= bist_now;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
    in_sof <= pix_sof;
    in_eol <= pix_eol;
  end

  // The register block sits far from the west strip, so its set is sampled on
  // the same edge as the pixel, and a start of frame sees the set that was
  // presented in its own cycle.
  logic        in_cfg_valid;
  logic [11:0] in_width;
  logic [14:0] in_width_limit;   // 4 W + 36, for the refusal after an abandon
  logic [12:0] in_height;
  logic [1:0]  in_phase;
  logic [11:0] in_t1;
  logic [11:0] in_t2;
  logic        in_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_cfg_valid <= 1'b0;
    end else begin
      in_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_width <= cfg_width;
    in_width_limit <= {({1'b0, cfg_width} + 13'd9), 2'b00};
    in_height <= cfg_height;
    in_phase <= cfg_phase;
    in_t1 <= cfg_t1;
    in_t2 <= cfg_t2;
    in_seq <= cfg_seq;
  end

  // STATE
  logic        receiving;        // a frame is being received
  logic        flushing;         // flush taken, until its last idle cycle
  logic        flush_first;      // flush taken, first slot not yet sent
  logic        flush_held;       // FLUSH that came while a frame was received
  logic        pending;          // rows of a complete frame wait for a carrier
  logic        carry;            // the running frame or flush carries them
  logic        in_line;          // a line has begun and its end is not seen
  logic        tail_on;          // internal slots of the last line due
  logic [3:0]  gap;              // cycles left of the 8 after an end of line
  logic [11:0] col;
  logic [12:0] raw_row;
  logic        last_row;
  logic [12:0] refuse_timer;
  logic [11:0] refuse_width;     // widest frame abandoned in the open window
  logic [12:0] next_f_row;
  logic [12:0] next_p_row;
  logic        next_last;

  // Configuration sets
  logic [11:0] cur_width;
  logic [11:0] width_last;
  logic [12:0] cur_height;
  logic [1:0]  cur_phase;
  logic [11:0] cur_t1;
  logic [11:0] cur_t2;
  logic        cur_seq;
  logic [12:0] pend_height;
  logic [1:0]  pend_phase;
  logic [11:0] pend_t1;
  logic [11:0] pend_t2;

  // PIXEL CHECKS
  logic pixel;
  logic bist_rise;
  logic flush_error;
  logic blank_error;
  logic open_pixel;
  logic sof_seen;
  logic sof_error;
  logic narrow;
  logic [12:0] refuse_length;
  logic width_error;
  logic start_try;
  logic start;
  logic line_pixel;
  logic at_last;
  logic long_error;
  logic eol_error;
  logic line_pixel_ok;
  logic abandon_frame;
  logic abandon_bist;
  logic abandon;
  logic flush_take;
  logic flush_end;

  always_comb begin
    pixel = in_valid & ~bist_now;
    bist_rise = bist_now & ~bist_before;

    flush_error = pixel & flushing & in_sof;
    blank_error = pixel & ~flushing & (gap != 4'd0);
    open_pixel = pixel & ~flushing & (gap == 4'd0);

    // Start of frame
    refuse_length = {1'b0, cur_width} + 13'd40;
    sof_seen = open_pixel & in_sof & in_cfg_valid;
    sof_error = sof_seen & receiving;
    narrow = (receiving & ({3'b000, cur_width} > in_width_limit))
           | ((refuse_timer != 13'd0) & ({3'b000, refuse_width} > in_width_limit));
    if (pending) begin
      width_error = sof_seen & (in_width != cur_width);
    end else begin
      width_error = sof_seen & narrow;
    end
    start_try = sof_seen & ~width_error;
    start = start_try & ~in_eol;

    // Line position
    line_pixel = open_pixel & ~in_sof & receiving;
    at_last = (col == width_last);
    long_error = line_pixel & at_last & ~in_eol;
    eol_error = (line_pixel & ~at_last & in_eol) | (start_try & in_eol);
    line_pixel_ok = line_pixel & (at_last == in_eol);

    abandon_frame = receiving & (sof_error | blank_error | long_error | eol_error);
    abandon_bist = bist_rise & (receiving | flushing | tail_on);
    abandon = abandon_frame | bist_rise;

    // Flush
    flush_take = (in_flush | flush_held) & pending & ~bist_now & ~sof_seen;
    flush_end = flushing & ~flush_first & ~in_line & (raw_row == 13'd3) & (gap == 4'd1);
  end

  // SLOTS
  logic        flush_slot;
  logic        write_slot;
  logic        tail_slot;
  logic        slot;
  logic [11:0] slot_col;
  logic        line_end;
  logic        frame_done;
  logic        row_start_first;
  logic        row_start_next;
  logic        row_start;
  logic        in_line_new;

  always_comb begin
    flush_slot = flushing & (gap == 4'd0) & ~bist_rise;
    write_slot = start | line_pixel_ok | flush_slot;

    // An abandon cuts the internal slots still due, and the filler takes over.
    tail_slot = tail_on & ~abandon;
    slot = write_slot | tail_slot;
    slot_col = start ? 12'd0 : col;

    line_end = (line_pixel_ok & in_eol) | (flush_slot & at_last);
    frame_done = line_pixel_ok & in_eol & last_row;

    row_start_first = start | (flush_slot & flush_first);
    row_start_next = (line_pixel_ok | (flush_slot & ~flush_first)) & ~in_line;
    row_start = row_start_first | row_start_next;

    if (write_slot) begin
      in_line_new = ~line_end;
    end else if (abandon) begin
      in_line_new = 1'b0;
    end else begin
      in_line_new = in_line;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      flushing <= 1'b0;
      flush_first <= 1'b0;
      flush_held <= 1'b0;
      pending <= 1'b0;
      carry <= 1'b0;
      in_line <= 1'b0;
      tail_on <= 1'b0;
      gap <= 4'd0;
      col <= 12'd0;
      raw_row <= 13'd0;
      last_row <= 1'b0;
      refuse_timer <= 13'd0;
    end else begin
      if (start) begin
        receiving <= 1'b1;
      end else if (abandon | frame_done) begin
        receiving <= 1'b0;
      end

      if (bist_rise | flush_end) begin
        flushing <= 1'b0;
      end else if (flush_take) begin
        flushing <= 1'b1;
      end

      // A FLUSH during reception waits for the end of the frame.
      if (flush_take | abandon) begin
        flush_held <= 1'b0;
      end else if (in_flush & receiving) begin
        flush_held <= 1'b1;
      end

      if (flush_take) begin
        flush_first <= 1'b1;
      end else if (flush_slot | bist_rise) begin
        flush_first <= 1'b0;
      end

      // A start of frame that also ends a line drops the rows it would carry.
      if (bist_rise) begin
        pending <= 1'b0;
      end else if (frame_done) begin
        pending <= 1'b1;
      end else if (start_try | flush_take) begin
        pending <= 1'b0;
      end

      if (start) begin
        carry <= pending;
      end else if (flush_take) begin
        carry <= 1'b1;
      end

      in_line <= in_line_new;

      if (line_end) begin
        tail_on <= 1'b1;
      end else if ((gap == 4'd5) | abandon) begin
        tail_on <= 1'b0;
      end

      if (line_end) begin
        gap <= 4'd8;
      end else if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end

      // Columns W..W+3 of the internal slots follow on from the last pixel.
      if (write_slot) begin
        col <= slot_col + 12'd1;
      end else if (tail_slot) begin
        col <= (gap == 4'd5) ? 12'd0 : col + 12'd1;
      end else if (abandon) begin
        col <= 12'd0;
      end

      if (row_start_first) begin
        raw_row <= 13'd0;
        last_row <= 1'b0;
      end else if (row_start_next) begin
        raw_row <= raw_row + 13'd1;
        last_row <= next_last;
      end

      // An abandon inside an open window keeps the later end and the wider
      // width, because the filler of the wider frame can still be running.
      if (abandon_frame | abandon_bist) begin
        refuse_timer <= (refuse_timer > refuse_length) ? refuse_timer - 13'd1 : refuse_length;
      end else if (refuse_timer != 13'd0) begin
        refuse_timer <= refuse_timer - 13'd1;
      end
    end
  end

  // CONFIGURATION SETS
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_seq <= 1'b0;
    end else if (start) begin
      cur_seq <= in_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_width <= in_width;
      width_last <= in_width - 12'd1;
      cur_height <= in_height;
      cur_phase <= in_phase;
      cur_t1 <= in_t1;
      cur_t2 <= in_t2;
    end

    if ((abandon_frame | abandon_bist) & ((refuse_timer == 13'd0) | (cur_width > refuse_width))) begin
      refuse_width <= cur_width;
    end

    if (frame_done) begin
      pend_height <= cur_height;
      pend_phase <= cur_phase;
      pend_t1 <= cur_t1;
      pend_t2 <= cur_t2;
    end
  end

  // ROW CONTEXT
  // Values for the row after the current one, ready long before it starts.
  always_ff @(posedge clk) begin
    next_f_row <= (raw_row == 13'd0) ? pend_height - 13'd1 : raw_row - 13'd1;
    next_p_row <= (raw_row < 13'd3) ? pend_height + raw_row - 13'd3 : raw_row - 13'd3;
    next_last <= (raw_row + 13'd2 == cur_height);
  end

  // Rows 0-1 (first pass) and 0-3 (second pass) of a frame or flush belong to
  // the frame before, and exist only when its rows were carried.
  logic        carry_new;
  logic        f_exists;
  logic        p_exists;
  logic        out_first_row;
  logic        f_exists_new;
  logic        p_exists_new;
  logic        f_from_pending;
  logic        p_from_pending;
  logic [14:0] f_rowsel_new;
  logic [14:0] p_rowsel_new;

  always_comb begin
    carry_new = start ? pending : carry;
    f_from_pending = row_start_first | (raw_row == 13'd0);
    p_from_pending = row_start_first | (raw_row < 13'd3);

    if (row_start_first) begin
      f_exists_new = carry_new;
      p_exists_new = carry_new;
    end else begin
      f_exists_new = (raw_row == 13'd0) ? carry : ~flushing;
      p_exists_new = (raw_row < 13'd3) ? carry : ~flushing;
    end

    f_rowsel_new = SEL_PLAIN;
    p_rowsel_new = SEL_PLAIN;
    if (row_start_first) begin
      f_rowsel_new = SEL_SECOND_LAST;
    end else begin
      case (raw_row)
        13'd0: f_rowsel_new = SEL_LAST;
        13'd1: begin
          f_rowsel_new = SEL_FIRST;
          p_rowsel_new = SEL_SECOND_LAST;
        end
        13'd2: begin
          f_rowsel_new = SEL_SECOND;
          p_rowsel_new = SEL_LAST;
        end
        13'd3: p_rowsel_new = SEL_FIRST;
        13'd4: p_rowsel_new = SEL_SECOND;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_exists <= 1'b0;
      p_exists <= 1'b0;
      out_first_row <= 1'b0;
    end else if (row_start) begin
      f_exists <= f_exists_new;
      p_exists <= p_exists_new;
      out_first_row <= ~row_start_first & (raw_row == 13'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      f_row <= row_start_first ? pend_height - 13'd2 : next_f_row;
      f_rowsel <= f_rowsel_new;
      f_phase <= f_from_pending ? pend_phase : cur_phase;
      f_t1 <= f_from_pending ? pend_t1 : cur_t1;
    end
  end

  // Second-pass row context, loaded only by rows that can carry a site or an
  // output. Such rows start at least W+8 cycles apart, so the copy at t+18 can
  // be taken from here without a per-slot delay.
  logic [12:0] row_p_row;
  logic [14:0] row_p_rowsel;
  logic [1:0]  row_p_phase;
  logic [11:0] row_p_t2;
  logic [11:0] row_p_width;
  logic        row_working;

  assign row_working = row_start & (f_exists_new | p_exists_new);

  always_ff @(posedge clk) begin
    if (row_working) begin
      row_p_row <= row_start_first ? pend_height - 13'd4 : next_p_row;
      row_p_rowsel <= p_rowsel_new;
      row_p_phase <= p_from_pending ? pend_phase : cur_phase;
      row_p_t2 <= p_from_pending ? pend_t2 : cur_t2;
      row_p_width <= cur_width;
    end
  end

  // SLOT BUS
  logic first_site;
  logic second_site;
  logic second_out;
  logic second_sof;
  logic second_eol;
  logic second_load;

  always_comb begin
    if (write_slot) begin
      first_site = (slot_col[11:1] != 11'd0);
      second_site = (slot_col[11:2] != 10'd0);
    end else begin
      first_site = gap[3] | (gap == 4'd7);
      second_site = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_write <= 1'b0;
      s_line_idle <= 1'b1;
      f_valid <= 1'b0;
      f_abandon <= 1'b0;
      second_out <= 1'b0;
      second_sof <= 1'b0;
      second_eol <= 1'b0;
      second_load <= 1'b0;
      st_err <= 6'd0;
    end else begin
      s_valid <= slot;
      s_write <= write_slot;
      s_line_idle <= ~write_slot & ~in_line_new;
      f_valid <= slot & f_exists & first_site;
      f_abandon <= abandon_frame | abandon_bist;
      second_out <= slot & p_exists & second_site;
      second_sof <= write_slot & p_exists & out_first_row & (slot_col == 12'd4);
      second_eol <= tail_slot & p_exists & (gap == 4'd5);
      second_load <= row_working;
      st_err <= {flush_error, width_error, blank_error, sof_error, long_error, eol_error};
    end
  end

  always_ff @(posedge clk) begin
    s_data <= flush_slot ? 12'd0 : in_data;
    s_col <= slot_col;
  end

  assign s_width = cur_width;

  // SECOND-PASS DELAY
  logic [PASS_DELAY-1:0] lane_slot;
  logic [PASS_DELAY-1:0] lane_valid;
  logic [PASS_DELAY-1:0] lane_out;
  logic [PASS_DELAY-1:0] lane_sof;
  logic [PASS_DELAY-1:0] lane_eol;
  logic [PASS_DELAY-1:0] lane_abandon;
  logic [PASS_DELAY-1:0] lane_load;
  logic [11:0]           lane_col [PASS_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_slot <= '0;
      lane_valid <= '0;
      lane_out <= '0;
      lane_sof <= '0;
      lane_eol <= '0;
      lane_abandon <= '0;
      lane_load <= '0;
    end else begin
      lane_slot <= {lane_slot[PASS_DELAY-2:0], s_valid};
      lane_valid <= {lane_valid[PASS_DELAY-2:0], f_valid};
      lane_out <= {lane_out[PASS_DELAY-2:0], second_out};
      lane_sof <= {lane_sof[PASS_DELAY-2:0], second_sof};
      lane_eol <= {lane_eol[PASS_DELAY-2:0], second_eol};
      lane_abandon <= {lane_abandon[PASS_DELAY-2:0], f_abandon};
      lane_load <= {lane_load[PASS_DELAY-2:0], second_load};
    end
  end

  always_ff @(posedge clk) begin
    lane_col[0] <= s_col;
    for (int stage = 1; stage < PASS_DELAY; stage++) begin
      lane_col[stage] <= lane_col[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load[PASS_DELAY-2]) begin
      p_row <= row_p_row;
      p_rowsel <= row_p_rowsel;
      p_phase <= row_p_phase;
      p_t2 <= row_p_t2;
      p_width <= row_p_width;
    end
  end

  assign p_slot = lane_slot[PASS_DELAY-1];
  assign p_valid = lane_valid[PASS_DELAY-1];
  assign p_out = lane_out[PASS_DELAY-1];
  assign p_col = lane_col[PASS_DELAY-1];
  assign p_sof = lane_sof[PASS_DELAY-1];
  assign p_eol = lane_eol[PASS_DELAY-1];
  assign p_abandon = lane_abandon[PASS_DELAY-1];

  // STATUS
  assign st_frame_seq = cur_seq;
  assign st_pending = pending;
  assign st_flushing = flushing;

endmodule
