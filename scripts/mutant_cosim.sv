// The patched RTL against a mutant copy of itself under one random stimulus, every output compared in every cycle.
`timescale 1ps/1ps

module mutant_cosim;

  localparam int CLK_HIGH = 444;
  localparam int CLK_LOW = 445;
  localparam int REG_CLK_HALF = 2000;
  localparam int REG_CLK_START = 1300;
  localparam int CORE_RESET_MIN = 8;        // shortest rst_n from revision 2 on, clk cycles
  localparam int REG_RESET_MIN = 4;         // shortest reg_rst_n, reg_clk cycles
  localparam int ACK_LIMIT = 20000;         // reg_clk cycles a host waits for reg_ack
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 1000000;

  // Register addresses and fields
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_WIDTH = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
  localparam int COMMIT_BIT = 8;
  localparam int FLUSH_BIT = 9;

  // Frame faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY_EOL = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_SOF = 3;
  localparam int FAULT_CUT = 4;
  localparam int FAULT_BLANK = 5;
  localparam int FAULT_WIDTH = 6;

  longint cycle_limit;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic [11:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;

  logic [35:0] original_rgb_data;
  logic        original_rgb_valid;
  logic        original_rgb_sof;
  logic        original_rgb_eol;
  logic        original_reg_ack;
  logic [31:0] original_reg_rdata;
  logic [11:0] original_scan_out;
  logic        original_mbist_done;
  logic        original_mbist_fail;

  logic [35:0] mutant_rgb_data;
  logic        mutant_rgb_valid;
  logic        mutant_rgb_sof;
  logic        mutant_rgb_eol;
  logic        mutant_reg_ack;
  logic [31:0] mutant_reg_rdata;
  logic [11:0] mutant_scan_out;
  logic        mutant_mbist_done;
  logic        mutant_mbist_fail;

  demosaic u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .rgb_data   (original_rgb_data),
    .rgb_valid  (original_rgb_valid),
    .rgb_sof    (original_rgb_sof),
    .rgb_eol    (original_rgb_eol),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (original_reg_ack),
    .reg_rdata  (original_reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out),
    .mbist_done (original_mbist_done),
    .mbist_fail (original_mbist_fail)
  );

  demosaic_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .rgb_data   (mutant_rgb_data),
    .rgb_valid  (mutant_rgb_valid),
    .rgb_sof    (mutant_rgb_sof),
    .rgb_eol    (mutant_rgb_eol),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (mutant_reg_ack),
    .reg_rdata  (mutant_reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out),
    .mbist_done (mutant_mbist_done),
    .mbist_fail (mutant_mbist_fail)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #REG_CLK_START;
    forever begin
      reg_clk = 1'b1;
      #REG_CLK_HALF reg_clk = 1'b0;
      #REG_CLK_HALF;
    end
  end

  // COMPARISON
  // Every output of both copies is sampled in the middle of every cycle of
  // both clocks and compared in four states, so an unknown that only one
  // copy shows is a difference too.
  logic [85:0] original_outputs;
  logic [85:0] mutant_outputs;
  longint      clk_cycles = 0;
  longint      samples = 0;
  longint      differences = 0;
  longint      first_difference = -1;
  int          output_differences [9];
  string       output_names [9] = '{"rgb_data", "rgb_valid", "rgb_sof", "rgb_eol", "reg_ack",
                                    "reg_rdata", "scan_out", "mbist_done", "mbist_fail"};

  assign original_outputs = {original_rgb_data, original_rgb_valid, original_rgb_sof, original_rgb_eol,
                             original_reg_ack, original_reg_rdata, original_scan_out,
                             original_mbist_done, original_mbist_fail};
  assign mutant_outputs = {mutant_rgb_data, mutant_rgb_valid, mutant_rgb_sof, mutant_rgb_eol,
                           mutant_reg_ack, mutant_reg_rdata, mutant_scan_out,
                           mutant_mbist_done, mutant_mbist_fail};

  task automatic compare(string clock_name);
    samples++;
    if (original_outputs !== mutant_outputs) begin
      differences++;
      if (first_difference < 0) begin
        first_difference = clk_cycles;
      end
      for (int index = 0; index < 9; index++) begin
        logic [85:0] mask;
        case (index)
          0: mask = {36'hFFFFFFFFF, 50'd0};
          1: mask = 86'd1 << 49;
          2: mask = 86'd1 << 48;
          3: mask = 86'd1 << 47;
          4: mask = 86'd1 << 46;
          5: mask = {40'd0, 32'hFFFFFFFF, 14'd0};
          6: mask = {72'd0, 12'hFFF, 2'd0};
          7: mask = 86'd2;
          default: mask = 86'd1;
        endcase
        if ((original_outputs & mask) !== (mutant_outputs & mask)) begin
          output_differences[index]++;
        end
      end
      if (differences <= REPORT_LIMIT) begin
        $display("mutant_cosim: difference at %0t ps, clk cycle %0d (%s): original %h, mutant %h",
                 $time, clk_cycles, clock_name, original_outputs, mutant_outputs);
      end
    end
  endtask

  always @(negedge clk) begin
    compare("clk");
  end

  always @(negedge reg_clk) begin
    compare("reg_clk");
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // ACTIVITY OF THE ORIGINAL
  // A run in which the outputs stay unknown would compare equal throughout,
  // so the known output pixels and the unknown samples are counted too.
  // reg_rdata is left out of that count, because it is unknown until the
  // first read.
  localparam logic [85:0] READ_DATA_MASK = {40'd0, 32'hFFFFFFFF, 14'd0};

  longint output_pixels = 0;
  longint output_frames = 0;
  longint unknown_samples = 0;
  longint bist_done_count = 0;
  bit     powered_up = 1'b0;
  logic   done_before = 1'b0;

  always @(negedge clk) begin
    if (powered_up && $isunknown(original_outputs & ~READ_DATA_MASK)) begin
      unknown_samples++;
    end
    if (original_rgb_valid === 1'b1 && !$isunknown(original_rgb_data)) begin
      output_pixels++;
    end
    if (original_rgb_sof === 1'b1) begin
      output_frames++;
    end
  end

  always @(negedge reg_clk) begin
    if (powered_up && $isunknown(original_outputs & ~READ_DATA_MASK)) begin
      unknown_samples++;
    end
    if (original_mbist_done === 1'b1 && done_before !== 1'b1) begin
      bist_done_count++;
    end
    done_before = original_mbist_done;
  end

  // SITES OF THE SURVIVORS
  // Cycles in which the registers at the survivors' sites differ between the
  // copies show that a mutant was active where no output shows it.
  longint capture_differences = 0;
  longint enable_differences = 0;

  always @(negedge clk) begin
    if ({u_original.u_raw_store.g_bank[3].u_bank.capture_wide, u_original.u_raw_store.g_bank[3].u_bank.capture_narrow}
        !== {u_mutant.u_raw_store.g_bank[3].u_bank.capture_wide, u_mutant.u_raw_store.g_bank[3].u_bank.capture_narrow}) begin
      capture_differences++;
    end
    if (u_original.u_raw_store.g_bank[0].u_bank.u_collar.en_q !== u_mutant.u_raw_store.g_bank[0].u_bank.u_collar.en_q) begin
      enable_differences++;
    end
  end

  // SHARED STATE OF THE STIMULUS
  int frame_width = 0;                 // committed set that frames use; 0 while none is known
  int frame_height = 0;
  int register_resets = 0;
  int core_resets = 0;
  int core_resets_in_bist = 0;
  int frames = 0;
  int faulty_frames = 0;
  int accesses = 0;
  int commits = 0;
  int flushes = 0;
  int bist_starts = 0;
  int widths_seen [4];                 // frames by W mod 8 / 2
  event bist_started;

  function automatic int pick_width();
    int choice;
    choice = $urandom_range(99);
    if (choice < 55) begin
      return 2 * $urandom_range(64, 200);
    end else if (choice < 85) begin
      return 2 * $urandom_range(200, 512);
    end else if (choice < 95) begin
      return 2 * $urandom_range(512, 1024);
    end
    return 2048 - 2 * $urandom_range(3);
  endfunction

  function automatic int pick_height();
    int choice;
    choice = $urandom_range(99);
    if (choice < 70) begin
      return $urandom_range(8, 14);
    end else if (choice < 95) begin
      return $urandom_range(15, 40);
    end
    return $urandom_range(41, 120);
  endfunction

  // RESETS
  // Both pins fall at power-up. Later resets come at random times, at random
  // points of the clock period, alone or overlapping, often at their
  // shortest lengths.
  task automatic core_reset();
    int length;
    length = ($urandom_range(2) == 0) ? CORE_RESET_MIN : $urandom_range(CORE_RESET_MIN, 60);
    @(posedge clk);
    #($urandom_range(CLK_HIGH + CLK_LOW - 1));
    rst_n = 1'b0;
    if (u_original.bist_busy === 1'b1) begin
      core_resets_in_bist++;
    end
    repeat (length) @(posedge clk);
    #($urandom_range(CLK_HIGH + CLK_LOW - 1));
    rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic register_reset();
    int length;
    length = ($urandom_range(2) == 0) ? REG_RESET_MIN : $urandom_range(REG_RESET_MIN, 12);
    @(posedge reg_clk);
    #($urandom_range(2 * REG_CLK_HALF - 1));
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #($urandom_range(2 * REG_CLK_HALF - 1));
    reg_rst_n = 1'b1;
    register_resets++;
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      begin
        repeat ($urandom_range(CORE_RESET_MIN, 30)) @(posedge clk);
        #($urandom_range(CLK_HIGH + CLK_LOW - 1));
        rst_n = 1'b1;
      end
      begin
        repeat ($urandom_range(REG_RESET_MIN, 8)) @(posedge reg_clk);
        #($urandom_range(2 * REG_CLK_HALF - 1));
        reg_rst_n = 1'b1;
      end
    join

    repeat (200) @(posedge clk);
    powered_up = 1'b1;

    // One reset in three waits for a START and falls inside the run.
    forever begin
      if ($urandom_range(2) == 0) begin
        @(bist_started);
        repeat ($urandom_range(3000)) @(posedge clk);
      end else begin
        repeat ($urandom_range(100000, 900000)) @(posedge clk);
      end
      case ($urandom_range(3))
        0, 1: core_reset();
        2: register_reset();
        default: begin
          fork
            core_reset();
            begin
              repeat ($urandom_range(30)) @(posedge clk);
              register_reset();
            end
          join
        end
      endcase
    end
  end

  // REGISTER HOST
  // The host follows the original's reg_ack, so both copies see the same
  // requests. A held-back access is waited for, and one that is never
  // acknowledged is withdrawn after ACK_LIMIT cycles.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    int waited;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (original_reg_ack !== 1'b1 && waited < ACK_LIMIT);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (original_reg_ack !== 1'b0 && waited < ACK_LIMIT);
    reg_we <= $urandom_range(1);
    reg_addr <= $urandom();
    reg_wdata <= $urandom();
    accesses++;
  endtask

  task automatic commit_set(bit with_flush);
    int width;
    int height;
    bit valid;
    logic [31:0] control;
    width = pick_width();
    height = pick_height();
    valid = 1'b1;
    if ($urandom_range(19) == 0) begin
      valid = 1'b0;
      case ($urandom_range(2))
        0: width = width | 1;
        1: width = 2 * $urandom_range(63);
        default: height = $urandom_range(7);
      endcase
    end
    access(1'b1, ADDR_WIDTH, ($urandom() & 32'hFFFFF000) | 32'(width));
    access(1'b1, ADDR_HEIGHT, 32'(height));
    access(1'b1, ADDR_THRESHOLD, {4'd0, 12'($urandom()), 4'd0, 12'($urandom())});
    control = 32'($urandom_range(3));
    control[COMMIT_BIT] = 1'b1;
    control[FLUSH_BIT] = with_flush;
    access(1'b1, ADDR_CONTROL, control);
    commits++;
    if (valid) begin
      repeat (20) @(posedge reg_clk);
      frame_width = width;
      frame_height = height;
    end
  endtask

  initial begin
    int seen_resets;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait (reg_rst_n === 1'b1);
    repeat (4) @(posedge reg_clk);
    commit_set(1'b0);
    seen_resets = register_resets;

    forever begin
      repeat ($urandom_range(300)) @(posedge reg_clk);

      // A register reset returns the set to 1920 by 1080, so frames wait
      // for the host's next COMMIT.
      if (register_resets != seen_resets || reg_rst_n !== 1'b1) begin
        frame_width = 0;
        wait (reg_rst_n === 1'b1);
        seen_resets = register_resets;
        commit_set($urandom_range(1));
        continue;
      end

      case ($urandom_range(999)) inside
        [0:29]:    commit_set($urandom_range(2) != 0);
        [30:59]:   begin
                     access(1'b1, ADDR_CONTROL, {22'd0, 1'b1, 7'd0, 2'($urandom_range(3))});
                     flushes++;
                   end
        [60:62]:   begin
                     access(1'b1, ADDR_BIST_CONTROL, 32'd1);
                     bist_starts++;
                     -> bist_started;
                   end
        [63:69]:   access(1'b1, ADDR_BIST_CONTROL, $urandom() & 32'hFFFFFFFE);
        [70:149]:  access(1'b1, ADDR_STATUS, $urandom());
        [150:199]: access(1'b1, ADDR_THRESHOLD, $urandom());
        [200:219]: access(1'b1, 8'($urandom_range(8, 255)), $urandom());
        [220:229]: access(1'b1, 8'h00, $urandom());
        [230:239]: access(1'b1, 8'h07, $urandom());
        [240:249]: access(1'b1, ADDR_CONTROL, $urandom() & 32'hFFFFFCFF);
        [250:899]: access(1'b0, 8'($urandom_range(7)), $urandom());
        default:   access(1'b0, 8'($urandom()), $urandom());
      endcase
    end
  end

  // PIXEL SOURCE
  // Frames use the host's committed set. Some are sent with random gaps in
  // pix_valid and one in five carries a framing fault.
  int pattern;
  int noise;

  function automatic logic [11:0] pixel_value(int row, int column);
    case (pattern)
      0: return 12'($urandom());
      1: return 12'(row * 37 + column * 11 + $urandom_range(noise));
      2: return 12'(((row + column) % 2 == 0) ? 4095 - $urandom_range(noise) : $urandom_range(noise));
      default: return 12'(2048 + $urandom_range(noise));
    endcase
  endfunction

  task automatic idle(int count);
    repeat (count) begin
      @(posedge clk);
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      pix_data <= 12'($urandom());
    end
  endtask

  task automatic pixel(logic [11:0] data, bit sof, bit eol);
    @(posedge clk);
    pix_valid <= 1'b1;
    pix_sof <= sof;
    pix_eol <= eol;
    pix_data <= data;
  endtask

  task automatic send_frame(int width, int height);
    int fault;
    int fault_row;
    int fault_column;
    int gap_percent;
    fault = ($urandom_range(4) == 0) ? $urandom_range(1, 6) : FAULT_NONE;
    fault_row = $urandom_range(height - 1);
    fault_column = $urandom_range(width - 1);
    gap_percent = ($urandom_range(2) == 0) ? $urandom_range(1, 30) : 0;
    pattern = $urandom_range(3);
    noise = (1 << $urandom_range(12)) - 1;
    if (fault == FAULT_WIDTH) begin
      width = (width > 128 && $urandom_range(1)) ? width - 2 * $urandom_range(1, 8) : width + 2 * $urandom_range(1, 8);
    end
    frames++;
    widths_seen[(width % 8) / 2]++;
    if (fault != FAULT_NONE) begin
      faulty_frames++;
    end

    for (int row = 0; row < height; row++) begin
      int blank;
      for (int column = 0; column < width; column++) begin
        bit at_fault;
        at_fault = (row == fault_row) && (column == fault_column);
        if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
          idle($urandom_range(1, 4));
        end
        if (at_fault && fault == FAULT_CUT) begin
          return;
        end
        if (at_fault && fault == FAULT_EARLY_EOL && column != width - 1) begin
          pixel(pixel_value(row, column), row == 0 && column == 0, 1'b1);
          break;
        end
        if (at_fault && fault == FAULT_SOF && !(row == 0 && column == 0)) begin
          pixel(pixel_value(row, column), 1'b1, column == width - 1);
          continue;
        end
        if (column == width - 1 && row == fault_row && fault == FAULT_LONG) begin
          pixel(pixel_value(row, column), row == 0 && column == 0, 1'b0);
          repeat ($urandom_range(0, 3)) begin
            pixel(pixel_value(row, column), 1'b0, 1'b0);
          end
          pixel(pixel_value(row, column), 1'b0, 1'b1);
          break;
        end
        pixel(pixel_value(row, column), row == 0 && column == 0, column == width - 1);
      end
      blank = 8 + (($urandom_range(3) == 0) ? $urandom_range(40) : 0);
      if (fault == FAULT_BLANK && row == fault_row) begin
        blank = $urandom_range(7);
      end
      idle(blank);
    end
  endtask

  initial begin
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_data = '0;
    wait (rst_n === 1'b1);
    forever begin
      if (frame_width == 0) begin
        idle(100);
      end else begin
        send_frame(frame_width, frame_height);
        idle(($urandom_range(3) == 0) ? $urandom_range(0, 6000) : $urandom_range(0, 40));
      end
    end
  end

  // RUN LENGTH AND SUMMARY
  initial begin
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 10000000;
    end
    $display("mutant_cosim: %0d clk cycles", cycle_limit);
    for (longint done = 0; done < cycle_limit; done += PROGRESS_CYCLES) begin
      repeat (cycle_limit - done < PROGRESS_CYCLES ? cycle_limit - done : PROGRESS_CYCLES) @(posedge clk);
      $display("mutant_cosim: cycle %0d, %0d frames, %0d differences", clk_cycles, frames, differences);
    end
    $display("mutant_cosim: %0d frames (%0d with a framing fault; W mod 8 = 0, 2, 4, 6: %0d, %0d, %0d, %0d)",
             frames, faulty_frames, widths_seen[0], widths_seen[1], widths_seen[2], widths_seen[3]);
    $display("mutant_cosim: %0d register accesses, %0d COMMITs, %0d FLUSHes, %0d STARTs, %0d core resets (%0d in a BIST run), %0d register resets",
             accesses, commits, flushes, bist_starts, core_resets, core_resets_in_bist, register_resets);
    $display("mutant_cosim: original sent %0d known RGB pixels in %0d output frames, finished %0d BIST runs, %0d unknown output samples after power-up",
             output_pixels, output_frames, bist_done_count, unknown_samples);
    $display("mutant_cosim: raw bank 3 capture differs in %0d cycles, raw bank 0 collar en_q in %0d cycles",
             capture_differences, enable_differences);
    for (int index = 0; index < 9; index++) begin
      if (output_differences[index] != 0) begin
        $display("mutant_cosim: %s differs in %0d samples", output_names[index], output_differences[index]);
      end
    end
    $display("mutant_cosim: RESULT %0d differences in %0d samples over %0d clk cycles%s",
             differences, samples, cycle_limit,
             first_difference < 0 ? "" : $sformatf(", the first at cycle %0d", first_difference));
    $finish;
  end

endmodule
