--- a/tb/demosaic_tb.sv
+++ b/tb/demosaic_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
   localparam logic [7:0] ADDR_BIST_STATUS  = 8'h07;
 
-  localparam logic [31:0] ID_VALUE       = 32'h444D_5301;
+  localparam logic [31:0] ID_VALUE       = 32'h444D_5302;
   localparam logic [31:0] CONTROL_COMMIT = 32'h0000_0100;
   localparam logic [31:0] CONTROL_FLUSH  = 32'h0000_0200;
   localparam logic [31:0] BIST_START     = 32'h0000_0001;
@@ -46,11 +46,13 @@
 
   // SPECIFIED TIMING
   localparam int LATENCY          = 36;
-  localparam int RESET_CYCLES     = 24;     // rst_n minimum, clk cycles
+  localparam int RESET_CYCLES     = 8;      // rst_n minimum, clk cycles
   localparam int REG_RESET_CYCLES = 4;      // reg_rst_n minimum, reg_clk cycles
   localparam int COMMIT_SETTLE    = 32;     // clk cycles after the COMMIT acknowledge
-  localparam int CAPTURE_IGNORED  = 12;     // clk cycles after rst_n rises
-  localparam int CAPTURE_ACCEPTED = 32;
+  localparam int CAPTURE_IGNORED  = 32;     // clk cycles after rst_n rises
+  localparam int CAPTURE_ACCEPTED = 52;
+  localparam int REG_CAPTURE_ACCEPTED = 32; // clk cycles after reg_rst_n rises
+  localparam int HELD_RESET_END   = 22;     // clk cycles from rst_n rising to the earliest end of the held reset
   localparam int STATUS_LAG       = 16;     // reg_clk cycles
   localparam int STATUS_KEEP      = 72;     // clk cycles from a framing event to rst_n falling
   localparam int BIST_LIMIT       = 2700;   // clk cycles from START to done
@@ -926,6 +928,7 @@
   time    reset_rise_time = 0;
   longint reset_rise_cycle = 0;
   time    reg_reset_rise_time = 0;
+  longint reg_reset_rise_cycle = 0;
 
   task automatic core_reset(input int cycles = RESET_CYCLES);
     @(negedge clk);
@@ -1506,7 +1509,7 @@
     note("start of frame in each cycle around the first capture after rst_n");
     configure(8);
     settle_commit();
-    for (int m = 8; m <= 34; m++) begin
+    for (int m = 8; m <= CAPTURE_ACCEPTED + 2; m++) begin
       core_reset();
       sof_refused = m < CAPTURE_IGNORED;
       drive_idle(m);
@@ -1664,7 +1667,7 @@
           core_reset();
         end
       join
-      acted = ack_time > reset_rise_time;
+      acted = ack_time > reset_rise_time + HELD_RESET_END * clk_period;
       outcomes[acted]++;
       reg_wait(STATUS_LAG + 8);
       reg_expect(ADDR_BIST_STATUS, acted ? 32'h1 : 32'h0);
@@ -1768,6 +1771,8 @@
     settle_commit();
     send_frame(13);
     flush_all();
+
+    test_held_reset();
     check_flags("resets");
   endtask
 
@@ -2278,6 +2283,7 @@
         #(reg_rise - $time);
         reg_rst_n = 1'b1;
         reg_reset_rise_time = $time;
+        reg_reset_rise_cycle = cycle;
       end
       forever begin
         @(negedge clk);
@@ -2294,7 +2300,10 @@
     forget_frames();
     judge = 1'b1;
 
-    sof_edge = cycle + 32;
+    sof_edge = reset_rise_cycle + CAPTURE_ACCEPTED;
+    if (reg_reset_rise_cycle + REG_CAPTURE_ACCEPTED > sof_edge) begin
+      sof_edge = reg_reset_rise_cycle + REG_CAPTURE_ACCEPTED;
+    end
     threshold = random_word() & 32'h0FFF_0FFF;
     fork
       begin
@@ -2467,6 +2476,280 @@
     check_flags("status_reset");
   endtask
 
+  // HELD CORE RESET
+  // rst_n may change at any time, so these cases place it anywhere in the reg_clk period. It
+  // is kept 5 ps clear of the rising edges of clk, so that every simulator gives the
+  // synchronizer the same sample, and it stays low for exactly RESET_CYCLES periods.
+  localparam int KIND_START  = 0;
+  localparam int KIND_FLUSH  = 1;
+  localparam int KIND_COMMIT = 2;
+  localparam int KIND_STATUS = 3;
+  localparam int STEP_PS     = 530;         // rst_n position step, not a divisor of REG_PERIOD
+
+  time    clk_rise_time = 0;
+  string  kind_names [4] = '{"START", "FLUSH", "COMMIT", "status"};
+  int     held_outcomes [4][2];
+
+  always @(posedge clk) begin
+    clk_rise_time = $time;
+  end
+
+  // The clock changes at a rising edge, so the low phase after it already has the new period.
+  task automatic set_clk_period(input int period);
+    @(posedge clk);
+    clk_period = period;
+    @(negedge clk);
+    @(negedge clk);
+  endtask
+
+  task automatic reset_pulse_at(input time fall, input bit with_reg_reset);
+    time reg_fall;
+    if (fall > $time) begin
+      #(fall - $time);
+    end
+    while ($time - clk_rise_time < 5 || clk_rise_time + clk_period - $time < 5) begin
+      #7;
+    end
+    fork
+      begin
+        rst_n = 1'b0;
+        reset_fall_time = $time;
+        judge = 1'b0;
+        forget_frames();
+        #(RESET_CYCLES * clk_period);
+        rst_n = 1'b1;
+        reset_rise_time = $time;
+        reset_rise_cycle = cycle;
+        forget_frames();
+        judge = 1'b1;
+      end
+      if (with_reg_reset) begin
+        reg_fall = clear_of_reg_edge($time);
+        #(reg_fall - $time);
+        reg_rst_n = 1'b0;
+        #(REG_RESET_CYCLES * REG_PERIOD);
+        reg_rst_n = 1'b1;
+        reg_reset_rise_time = $time;
+        reg_reset_rise_cycle = cycle;
+        commit_seq = 1'b0;
+      end
+    join
+  endtask
+
+  // The first start of frame that every outcome of the resets must accept.
+  function automatic longint capture_edge(input bit with_reg_reset);
+    longint edge_count;
+    edge_count = reset_rise_cycle + CAPTURE_ACCEPTED;
+    if (with_reg_reset && reg_reset_rise_cycle + REG_CAPTURE_ACCEPTED > edge_count) begin
+      edge_count = reg_reset_rise_cycle + REG_CAPTURE_ACCEPTED;
+    end
+    if (commit_cycle + COMMIT_SETTLE > edge_count) begin
+      edge_count = commit_cycle + COMMIT_SETTLE;
+    end
+    return edge_count + 2;
+  endfunction
+
+  // An 8-cycle rst_n, alone or with reg_rst_n, position ps after the request of a START, FLUSH
+  // or COMMIT is raised, or after a reg_clk edge in mid-traffic (the status transfer). Random
+  // pixels and register writes come first. A START or FLUSH acknowledged before the held
+  // reset can have ended is withdrawn, and the next frame must go through with the set in force.
+  task automatic held_reset_trial(input int kind, input int position, input bit with_reg_reset,
+                                  input int set_before, input int set_after);
+    longint      fall;
+    int          expected_frame;
+    bit          acted;
+    logic [31:0] value;
+    int          errors_before;
+    string       where;
+
+    where = $sformatf("%s, rst_n %0d ps after the request%s", kind_names[kind], position,
+                      with_reg_reset ? " with reg_rst_n" : "");
+
+    judge = 1'b0;
+    forget_frames();
+    random_traffic(100);
+    configure(set_before);
+    settle_commit();
+    if (kind == KIND_FLUSH) begin
+      send_frame(set_before);
+    end else if (kind == KIND_COMMIT) begin
+      stage(set_after);
+    end
+    expected_frame = kind == KIND_COMMIT ? set_after : set_before;
+
+    errors_before = error_count;
+    @(negedge reg_clk);
+    fall = longint'($time) + 3 * REG_PERIOD + position;
+    fork
+      begin
+        reg_wait(3);
+        case (kind)
+          KIND_START: reg_write(ADDR_BIST_CONTROL, BIST_START, 1'b1, 1'b1);
+          KIND_FLUSH: reg_write(ADDR_CONTROL, frame_phase[set_before] | CONTROL_FLUSH, 1'b1, 1'b1);
+          KIND_COMMIT: begin
+            reg_write(ADDR_CONTROL, frame_phase[set_after] | CONTROL_COMMIT, 1'b1, 1'b1);
+            commit_cycle = ack_cycle;
+            commit_seq = ~commit_seq;
+          end
+          default: begin
+            while (longint'($time) < fall + RESET_CYCLES * clk_period) begin
+              @(negedge clk);
+              pix_valid = random_below(4) != 0;
+              pix_data = random_word();
+              pix_sof = random_below(64) == 0;
+              pix_eol = random_below(32) == 0;
+            end
+          end
+        endcase
+      end
+      reset_pulse_at(fall, with_reg_reset);
+    join
+    acted = kind == KIND_START && ack_time > reset_rise_time + HELD_RESET_END * clk_period;
+
+    // The register domain sees the core reset from 16 ns after rst_n falls until after the
+    // held reset ends, 24 ns after the fall at the earliest.
+    if (kind == KIND_STATUS && !with_reg_reset) begin
+      wait_clk_time(reset_fall_time + 4 * REG_PERIOD);
+      @(negedge reg_clk);
+      reg_read(position % 2 == 0 ? ADDR_STATUS : ADDR_BIST_STATUS, value, 1'b1);
+      if (value & (position % 2 == 0 ? (32'h7 << CONFIG_VALID) : 32'hFFFF_0007)) begin
+        report_error($sformatf("%s: %s reads %08h in the held reset", where,
+                               position % 2 == 0 ? "STATUS" : "BIST_STATUS", value));
+      end
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+        report_error("mbist_done or mbist_fail high in the held reset");
+      end
+    end
+
+    wait_clk_time(reset_rise_time + HELD_RESET_END * clk_period);
+    reg_wait(STATUS_LAG + 12);
+    reg_read(ADDR_BIST_STATUS, value);
+    if (value !== (acted ? 32'h1 : 32'h0)) begin
+      report_error($sformatf("%s: BIST_STATUS %08h, expected %08h", where, value, acted ? 32'h1 : 32'h0));
+    end
+    reg_read(ADDR_STATUS, value);
+    if ((value & (32'h7 << CONFIG_VALID)) !== (32'h1 << CONFIG_VALID)) begin
+      report_error($sformatf("%s: STATUS %08h after the reset", where, value));
+    end
+    reg_write(ADDR_STATUS, FLAG_MASK);
+    expected_flags = '0;
+    held_outcomes[kind][acted]++;
+    if (acted) begin
+      sof_refused = 1'b1;
+      bist_finish();
+    end
+
+    if (with_reg_reset) begin
+      reg_expect(ADDR_WIDTH, 32'd1920);
+      reg_expect(ADDR_HEIGHT, 32'd1080);
+      configure(expected_frame);
+    end
+    drive_until(capture_edge(with_reg_reset));
+    if (kind == KIND_FLUSH) begin
+      send_frame(expected_frame);
+      drive_idle(LATENCY + 24);
+    end else begin
+      send_frame(expected_frame, 0, ERR_NONE, 0, 0, 6);
+      drive_idle(LATENCY + 8);
+    end
+    if (error_count > errors_before) begin
+      report_error($sformatf("%s: trial failed", where));
+    end
+  endtask
+
+  // START, FLUSH or COMMIT raised at the given falling edge of reg_clk after rst_n rises. FLUSH
+  // and START wait for the held reset to end, and the FLUSH finds the rows of the frame before
+  // the reset gone. COMMIT is performed at once, and the first frame runs with its set.
+  task automatic write_after_reset(input int kind, input int edge_count, input int set_before,
+                                   input int set_after);
+    configure(set_before);
+    settle_commit();
+    if (kind == KIND_FLUSH) begin
+      send_frame(set_before);
+    end else if (kind == KIND_COMMIT) begin
+      stage(set_after);
+    end
+    core_reset();
+    reg_wait(edge_count);
+    case (kind)
+      KIND_START: reg_write(ADDR_BIST_CONTROL, BIST_START, 1'b1);
+      KIND_FLUSH: reg_write(ADDR_CONTROL, frame_phase[set_before] | CONTROL_FLUSH, 1'b1);
+      default: begin
+        reg_write(ADDR_CONTROL, frame_phase[set_after] | CONTROL_COMMIT, 1'b1);
+        commit_cycle = ack_cycle;
+        commit_seq = ~commit_seq;
+        if (ack_wait > 8) begin
+          report_error($sformatf("COMMIT written at edge %0d after rst_n held back for %0d edges",
+                                 edge_count, ack_wait));
+        end
+      end
+    endcase
+    if (kind != KIND_COMMIT && ack_time <= reset_rise_time + HELD_RESET_END * clk_period) begin
+      report_error($sformatf("%s written at edge %0d after rst_n acknowledged %0d ps after it, in the held reset",
+                             kind_names[kind], edge_count, ack_time - reset_rise_time));
+    end
+    if (kind == KIND_START) begin
+      sof_refused = 1'b1;
+      bist_finish();
+      reg_wait(2);
+      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
+        report_error($sformatf("START written at edge %0d after rst_n: mbist_done %b mbist_fail %b after the run",
+                               edge_count, mbist_done, mbist_fail));
+      end
+    end else if (kind == KIND_FLUSH) begin
+      drive_idle(LATENCY + 24);
+      reg_wait(STATUS_LAG + 4);
+      reg_expect(ADDR_STATUS, 32'h1 << CONFIG_VALID, 32'h7 << CONFIG_VALID);
+    end
+    drive_until(capture_edge(1'b0));
+    send_frame(kind == KIND_COMMIT ? set_after : set_before, 0, ERR_NONE, 0, 0, 6);
+    drive_idle(LATENCY + 8);
+  endtask
+
+  task automatic test_held_reset();
+    int periods [2];
+    int trial;
+    int first;
+    int last;
+    periods[0] = clk_period;
+    periods[1] = clk_period == 889 ? 800 : 889;
+    held_outcomes = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
+    watchdog_cycles = cycle + 2000000;
+    trial = 0;
+    foreach (periods[p]) begin
+      set_clk_period(periods[p]);
+
+      note($sformatf("clk %0d ps: a frame after the shortest rst_n", clk_period));
+      core_reset();
+      run_frame(0);
+      flush_all();
+
+      note($sformatf("clk %0d ps: rst_n of %0d cycles in each reg_clk phase of each transfer",
+                     clk_period, RESET_CYCLES));
+      for (int kind = KIND_START; kind <= KIND_STATUS; kind++) begin
+        first = kind == KIND_START || kind == KIND_FLUSH ? -10000 : -2000;
+        last = kind == KIND_COMMIT ? 30000 : kind == KIND_STATUS ? 18000 : 14000;
+        for (int position = first; position < last; position += STEP_PS) begin
+          held_reset_trial(kind, position, trial % 2 == 1, 10 + trial % 2, 11 - trial % 2);
+          trial++;
+        end
+      end
+
+      note($sformatf("clk %0d ps: START, FLUSH and COMMIT in each reg_clk cycle of the held reset",
+                     clk_period));
+      for (int kind = KIND_START; kind <= KIND_COMMIT; kind++) begin
+        for (int edge_count = 0; edge_count <= 8; edge_count++) begin
+          write_after_reset(kind, edge_count, 12 + edge_count % 2, 13 - edge_count % 2);
+        end
+      end
+    end
+    set_clk_period(periods[0]);
+    $display("held reset: START withdrawn %0d times, held back %0d times; FLUSH %0d, COMMIT %0d, status %0d trials",
+             held_outcomes[KIND_START][0], held_outcomes[KIND_START][1], held_outcomes[KIND_FLUSH][0],
+             held_outcomes[KIND_COMMIT][0], held_outcomes[KIND_STATUS][0]);
+    core_reset();
+  endtask
+
   // MAIN
   initial begin
     logic [31:0] seed;
