// Four-state power-up reset of the top, with every control output checked for X and Z.
`timescale 1ps/1ps

module reset_x_sim #(
  parameter int CORE_RESET_CYCLES = 24,    // shortest rst_n
  parameter logic [31:0] ID_VALUE = 32'h444D5301
);

  localparam int CLK_HIGH = 444;
  localparam int CLK_LOW = 445;
  localparam int REG_CLK_HALF = 2000;
  localparam int REG_CLK_START = 1300;     // keeps the two clocks' edges apart
  localparam int REG_RESET_CYCLES = 4;     // shortest reg_rst_n

  // Edges after a pin falls from which each output must be known.
  localparam int MARKERS_KNOWN_EDGE = 5;   // clk
  localparam int ACK_KNOWN_EDGE = 4;       // reg_clk
  localparam int BIST_KNOWN_EDGE = 5;      // reg_clk

  localparam int RUN_REG_CYCLES = 64;

  logic        clk;
  logic        rst_n;
  logic [11:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic [35:0] rgb_data;
  logic        rgb_valid;
  logic        rgb_sof;
  logic        rgb_eol;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  demosaic u_demosaic (.*);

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

  // EDGE COUNTS SINCE THE PINS FELL
  int clk_edges = 0;
  int reg_clk_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge reg_clk) reg_clk_edges <= reg_clk_edges + 1;

  // CHECKS
  // Every output is sampled at both edges of both clocks, so a value that is
  // unknown for part of a cycle is seen too.
  int faults = 0;
  int samples = 0;

  task automatic check(string name, logic [11:0] value, int width, bit armed);
    if (armed) begin
      samples++;
      if ($isunknown(value)) begin
        faults++;
        if (faults <= 20) begin
          $display("reset_x_sim: %s is %s at %0t ps (clk edge %0d, reg_clk edge %0d)", name,
                   width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $time, clk_edges, reg_clk_edges);
        end
      end
    end
  endtask

  always @(clk or reg_clk) begin
    check("rgb_valid", 12'(rgb_valid), 1, clk_edges >= MARKERS_KNOWN_EDGE);
    check("rgb_sof", 12'(rgb_sof), 1, clk_edges >= MARKERS_KNOWN_EDGE);
    check("rgb_eol", 12'(rgb_eol), 1, clk_edges >= MARKERS_KNOWN_EDGE);
    check("reg_ack", 12'(reg_ack), 1, reg_clk_edges >= ACK_KNOWN_EDGE);
    check("mbist_done", 12'(mbist_done), 1, reg_clk_edges >= BIST_KNOWN_EDGE);
    check("mbist_fail", 12'(mbist_fail), 1, reg_clk_edges >= BIST_KNOWN_EDGE);
    check("scan_out", scan_out, 12, 1'b1);
  end

  // STIMULUS
  // Both pins fall at power-up and are held for their shortest lengths. A
  // read of ID after the release moves reg_ack through a whole handshake.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n && reg_rst_n);
    repeat (16) @(posedge reg_clk);
    reg_addr <= 8'h00;
    reg_req <= 1'b1;
    @(posedge reg_clk iff reg_ack === 1'b1);
    if (reg_rdata !== ID_VALUE) begin
      faults++;
      $display("reset_x_sim: ID reads %h", reg_rdata);
    end
    reg_req <= 1'b0;
    @(posedge reg_clk iff reg_ack === 1'b0);

    repeat (RUN_REG_CYCLES) @(posedge reg_clk);
    if (faults > 0) begin
      $error("reset_x_sim: FAIL, %0d unknown samples of %0d", faults, samples);
    end else begin
      $display("reset_x_sim: PASS, %0d samples known after reset", samples);
    end
    $finish;
  end

  initial begin
    #1us;
    $error("reset_x_sim: FAIL, the run did not end (reg_ack %b)", reg_ack);
    $finish;
  end

endmodule
