// Shift of a random pattern through every scan chain of the stitched netlist.
`timescale 1ps/1ps

module scan_shift_sim;

  localparam int CHAINS = 12;
  localparam int CHAIN_MAX = 1100;         // longest chain allowed
  localparam int COMPARED = 300;           // bits compared behind the longest chain
  localparam int CYCLES = CHAIN_MAX + COMPARED;
  localparam int HALF_PERIOD = 2500;       // 200 MHz shift clock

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  demosaic u_demosaic (.*);

  // The tester drives both clock pins from the shift clock.
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  assign reg_clk = clk;

  // EXPECTED CHAINS
  // The stitch report gives each chain's flop count, and +flops the number
  // of flip-flops in the netlist.
  int expected [CHAINS];
  int netlist_flops;

  task automatic read_expected();
    string report;
    string line;
    string clock;
    int file;
    int index;
    int count;

    foreach (expected[c]) expected[c] = -1;
    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "scan_shift_sim: no +chains=FILE");
    end
    if (!$value$plusargs("flops=%d", netlist_flops)) begin
      $fatal(1, "scan_shift_sim: no +flops=N");
    end
    file = $fopen(report, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_sim: cannot read %s", report);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d clock %s flops %d", index, clock, count) == 3 && index >= 0 && index < CHAINS) begin
        expected[index] = count;
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  // Every flop is an SDF with QN alone, so a chain of L flops passes the bit
  // sent L edges earlier, inverted when L is odd.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    int faults;
    int total;

    read_expected();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // LENGTH OF EACH CHAIN
    // The length is the first delay at which every bit after the chain has
    // filled matches. A chain that passes no pattern has none.
    faults = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;

      length = 0;
      for (int delay = 1; delay <= CHAIN_MAX && length == 0; delay++) begin
        bit match;

        match = 1'b1;
        for (int cycle = delay - 1; cycle < CYCLES && match; cycle++) begin
          match = seen[cycle][chain] === (sent[cycle - delay + 1][chain] ^ delay[0]);
        end
        if (match) begin
          length = delay;
        end
      end

      unknown = 0;
      for (int cycle = CHAIN_MAX; cycle < CYCLES; cycle++) begin
        unknown += $isunknown(seen[cycle][chain]);
      end

      total += length;
      if (length == 0) begin
        faults++;
        $display("scan_shift_sim: chain %0d passes no pattern (%0d of the last %0d bits unknown), %0d flops stitched",
                 chain, unknown, COMPARED, expected[chain]);
      end else if (length != expected[chain]) begin
        faults++;
        $display("scan_shift_sim: chain %0d is %0d flops long, %0d stitched", chain, length, expected[chain]);
      end else begin
        $display("scan_shift_sim: chain %0d is %0d flops long", chain, length);
      end
    end

    if (total != netlist_flops) begin
      faults++;
      $display("scan_shift_sim: the chains hold %0d flops, the netlist %0d", total, netlist_flops);
    end

    if (faults > 0) begin
      $error("scan_shift_sim: FAIL, %0d faults", faults);
    end else begin
      $display("scan_shift_sim: PASS, %0d chains hold all %0d flops", CHAINS, netlist_flops);
    end
    $finish;
  end

endmodule
