// March C- controller that drives the collars of all 16 macros in parallel.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,
  input  logic [15:0] macro_fail,

  // COMMAND BUS
  output logic        bist_mode,
  output logic        cmd_en,
  output logic        cmd_we,
  output logic [7:0]  cmd_addr,
  output logic        cmd_data,
  output logic        cmd_check,
  output logic        cmd_expect,
  output logic        cmd_clear,

  // STATUS
  output logic        bist_busy,
  output logic        bist_done,
  output logic [15:0] bist_fail
);

  // CLOCK GATE
  logic busy_q;
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy_q | start | rst),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // MARCH ELEMENTS
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  logic       running_q;
  logic [2:0] element_q;
  logic [7:0] count_q;
  logic       second_q;           // write half of a read-write element
  logic [2:0] drain_q;
  logic [5:0] settle_q;           // cycles left before the first command
  logic       done_q;
  logic [15:0] fail_q;

  logic single;
  logic last_op;
  logic down;
  logic read_value;

  assign single = (element_q == 3'd0) || (element_q == 3'd5);
  assign last_op = single || second_q;
  assign down = (element_q == 3'd3) || (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);

  // SEQUENCE
  always_ff @(posedge gclk) begin
    if (rst) begin
      running_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      drain_q <= 3'd0;
      settle_q <= 6'd0;
      bist_mode <= 1'b0;
    end else if (start) begin
      running_q <= 1'b0;
      busy_q <= 1'b1;
      done_q <= 1'b0;
      drain_q <= 3'd0;
      settle_q <= 6'd48;
      bist_mode <= 1'b0;
    end else if (settle_q != 6'd0) begin
      // Slots already in the pixel pipeline use the stores for up to 36
      // cycles after the frame is abandoned, so the March waits for them.
      settle_q <= settle_q - 6'd1;
      if (settle_q == 6'd1) begin
        running_q <= 1'b1;
        bist_mode <= 1'b1;
      end
    end else if (running_q) begin
      if (last_op && count_q == 8'd255 && element_q == 3'd5) begin
        running_q <= 1'b0;
        drain_q <= 3'd5;
      end
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
      if (drain_q == 3'd1) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
        bist_mode <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      element_q <= 3'd0;
      count_q <= 8'd0;
      second_q <= 1'b0;
    end else if (running_q) begin
      if (!last_op) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        count_q <= count_q + 8'd1;
        if (count_q == 8'd255) begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge gclk) begin
    if (rst) begin
      cmd_en <= 1'b0;
      cmd_check <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_en <= running_q && !start;
      cmd_check <= running_q && !start && element_q != 3'd0 && !second_q;
      cmd_clear <= start;
    end
  end

  always_ff @(posedge gclk) begin
    cmd_we <= (element_q == 3'd0) || second_q;
    cmd_addr <= down ? ~count_q : count_q;
    cmd_data <= second_q ? !read_value : 1'b0;
    cmd_expect <= read_value;
  end

  // FAIL GATHERING
  // The flags settle four edges after the last command, so DONE is held back
  // by the drain count until this register has taken their final value.
  always_ff @(posedge gclk) begin
    if (rst || start) begin
      fail_q <= 16'd0;
    end else begin
      fail_q <= macro_fail;
    end
  end

  assign bist_busy = busy_q;
  assign bist_done = done_q;
  assign bist_fail = done_q ? fail_q : 16'd0;

endmodule
