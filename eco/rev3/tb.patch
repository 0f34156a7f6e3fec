diff --git a/tb/demosaic_tb.sv b/tb/demosaic_tb.sv
index 6e29d38..4faee9a 100644
--- a/tb/demosaic_tb.sv
+++ b/tb/demosaic_tb.sv
@@ -19,7 +19,7 @@ module demosaic_tb #(
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
   localparam logic [7:0] ADDR_BIST_STATUS  = 8'h07;
 
-  localparam logic [31:0] ID_VALUE       = 32'h444D_5302;
+  localparam logic [31:0] ID_VALUE       = 32'h444D_5303;
   localparam logic [31:0] CONTROL_COMMIT = 32'h0000_0100;
   localparam logic [31:0] CONTROL_FLUSH  = 32'h0000_0200;
   localparam logic [31:0] BIST_START     = 32'h0000_0001;
@@ -430,6 +430,17 @@ module demosaic_tb #(
     expected_q = kept;
   endfunction
 
+  // A flush that did not start is reported once, and all its rows are dropped.
+  function automatic void drop_flush();
+    expected_t kept[$];
+    foreach (expected_q[i]) begin
+      if (expected_q[i].slot_edge >= 0) begin
+        kept.push_back(expected_q[i]);
+      end
+    end
+    expected_q = kept;
+  endfunction
+
   // The first pixel of an optional frame decides: present, the frame was taken; absent, refused.
   function automatic void refuse_optional();
     drop_optional();
@@ -513,8 +524,8 @@ module demosaic_tb #(
               void'(expected_q.pop_front());
             end
           end else if (head.slot_edge < 0 && cycle > flush_deadline + LATENCY + head.offset) begin
-            report_error("flush did not start");
-            void'(expected_q.pop_front());
+            report_error($sformatf("flush did not start by edge %0d", flush_deadline));
+            drop_flush();
           end
         end
       end else begin
@@ -801,9 +812,26 @@ module demosaic_tb #(
   // FLUSH
   int flush_frame = -1;
 
+  // The four rows pending from frame f, timed from the first slot of the flush.
+  function automatic void expect_flush(input int f);
+    expected_t item;
+    flush_base = -1;
+    for (int k = 0; k < 4; k++) begin
+      for (int column = 0; column < frame_width[f]; column++) begin
+        item.slot_edge = -1;
+        item.offset = k * (frame_width[f] + 8) + column + 4;
+        item.data = expected_rgb(f, frame_height[f] - 4 + k, column);
+        item.sof = 1'b0;
+        item.eol = column == frame_width[f] - 1;
+        item.filler = 1'b0;
+        item.optional = 1'b0;
+        expected_q.push_back(item);
+      end
+    end
+  endfunction
+
   task automatic flush(input bit with_commit = 1'b0, input int commit_frame = 0,
                        input bit frame_running = 1'b0, input bit immediate = 1'b0);
-    expected_t item;
     if (pend_frame >= 0 || frame_running) begin
       flush_frame = frame_running ? rx_frame : pend_frame;
     end else begin
@@ -823,19 +851,7 @@ module demosaic_tb #(
       end
     end
     if (flush_frame >= 0) begin
-      flush_base = -1;
-      for (int k = 0; k < 4; k++) begin
-        for (int column = 0; column < frame_width[flush_frame]; column++) begin
-          item.slot_edge = -1;
-          item.offset = k * (frame_width[flush_frame] + 8) + column + 4;
-          item.data = expected_rgb(flush_frame, frame_height[flush_frame] - 4 + k, column);
-          item.sof = 1'b0;
-          item.eol = column == frame_width[flush_frame] - 1;
-          item.filler = 1'b0;
-          item.optional = 1'b0;
-          expected_q.push_back(item);
-        end
-      end
+      expect_flush(flush_frame);
       flush_deadline = frame_running ? eol_edge + 4 + 2 * LATENCY : ack_cycle + 8;
       flushing = 1'b1;
       pend_frame = -1;
@@ -1285,6 +1301,8 @@ module demosaic_tb #(
     flush_all();
     check_flags("end");
 
+    test_blank_before_flush();
+
     load_case("chain");
     note("chain of abandons: 2048, 504 and a refused 128-wide start of frame");
     abandon_chain(1'b0);
@@ -1348,6 +1366,8 @@ module demosaic_tb #(
     send_frame(0);
     flush_all();
     check_flags("start of frame early in a row");
+
+    test_flush_against_sof();
   endtask
 
   int sets_taken [2] = '{0, 0};
@@ -2750,6 +2770,302 @@ module demosaic_tb #(
     core_reset();
   endtask
 
+  // FLUSH AGAINST A START OF FRAME
+  // The acknowledging reg_clk edge is kept PHASE_MARGIN ps clear of every clk edge, so that the
+  // edges counted after it are the same in every simulator.
+  localparam int PHASE_MARGIN   = 20;       // ps
+  localparam int AGAINST_PHASES = 6;
+
+  int against_outcomes [2][7][2];           // [same width][edge after the acknowledge][after the command]
+
+  function automatic longint reg_rise_after(input longint moment);
+    return REG_OFFSET + ((moment - REG_OFFSET) / REG_PERIOD + 1) * REG_PERIOD;
+  endfunction
+
+  // The first clk edge from first_edge on that the next rising edge of reg_clk follows within the
+  // given part of the clk period. Both periods are whole ps, so every phase that the clocks take
+  // comes within REG_PERIOD clk edges. At 800 ps they keep one phase, since the reg_clk period is
+  // five clk periods, and the first edge clear of the margin is taken instead.
+  function automatic longint edge_before_reg_rise(input longint first_edge, input int part, input int parts);
+    longint edge_start;
+    longint offset;
+    longint fallback;
+    int     span;
+    span = (clk_period - 2 * PHASE_MARGIN) / parts;
+    fallback = -1;
+    for (longint edge_number = first_edge; edge_number < first_edge + REG_PERIOD; edge_number++) begin
+      edge_start = longint'(edge_time(edge_number));
+      offset = reg_rise_after(edge_start) - edge_start;
+      if (offset >= PHASE_MARGIN + part * span && offset < PHASE_MARGIN + (part + 1) * span) begin
+        return edge_number;
+      end
+      if (fallback < 0 && offset >= PHASE_MARGIN && offset < clk_period - PHASE_MARGIN) begin
+        fallback = edge_number;
+      end
+    end
+    return fallback;
+  endfunction
+
+  function automatic int frame_of_width(input int width, input int index);
+    int found [$];
+    for (int f = 0; f < frame_count; f++) begin
+      if (frame_width[f] == width) begin
+        found.push_back(f);
+      end
+    end
+    return found.size() > 0 ? found[index % found.size()] : -1;
+  endfunction
+
+  // Frame a is pending and the set of b is in the core when FLUSH is written, and the start of frame
+  // of b is sampled at the edge_index-th clk edge after the acknowledge. The rows of a leave once in
+  // every outcome, carried by b from its start of frame or flushed from the acknowledge on, at the
+  // same slots, so they are expected as flush rows. Whether b came before the command is then told
+  // by the rows of b at the same width and by the flags at another.
+  task automatic flush_against_sof(input int a, input int b, input int edge_index, input int part,
+                                   input int parts);
+    bit          same_width;
+    bit          after;
+    longint      ack_edge;
+    longint      ack_predicted;
+    longint      request;
+    longint      sof_edge;
+    logic [31:0] value;
+    logic [31:0] flags;
+    string       where;
+    int          errors_before;
+
+    errors_before = error_count;
+    same_width = frame_width[a] == frame_width[b];
+    configure(a);
+    settle_commit();
+    send_frame(a);
+    configure(b);
+    settle_commit();
+    reg_expect(ADDR_STATUS, 32'h1 << PENDING, (32'h1 << PENDING) | (32'h1 << FLUSHING));
+
+    ack_edge = edge_before_reg_rise(cycle + 12, part, parts);
+    ack_predicted = reg_rise_after(longint'(edge_time(ack_edge)));
+    request = ack_predicted - REG_PERIOD - REG_PERIOD / 2;
+    sof_edge = ack_edge + edge_index;
+    where = $sformatf("start of frame at e%0d after the FLUSH acknowledge (%0d ps after a clk edge), W %0d after W %0d",
+                      edge_index, ack_predicted - longint'(edge_time(ack_edge)), frame_width[b], frame_width[a]);
+
+    // Expected rows
+    pend_frame = -1;
+    expect_flush(a);
+    flush_earliest = ack_edge + 1;
+    flush_deadline = edge_at_or_before(ack_predicted + TAKE_PS) + 1;
+    if (same_width) begin
+      optional_frame = b;
+      if (sof_edge > flush_deadline) begin
+        flush_deadline = sof_edge;
+      end
+    end
+
+    fork
+      begin
+        while ($time < request) begin
+          @(negedge reg_clk);
+        end
+        reg_write(ADDR_CONTROL, frame_phase[b] | CONTROL_FLUSH, 1'b1, 1'b1);
+      end
+      begin
+        drive_until(sof_edge - 1);
+        if (cycle + 2 != sof_edge) begin
+          report_error($sformatf("bench: %s sampled at edge %0d, not %0d", where, cycle + 2, sof_edge));
+        end
+        sof_refused = !same_width;
+        send_frame(b);
+        sof_refused = 1'b0;
+      end
+    join
+    if (ack_time != ack_predicted) begin
+      report_error($sformatf("bench: %s: FLUSH acknowledged at %0d ps, not %0d", where, ack_time, ack_predicted));
+    end
+
+    // Outcome of the same width
+    after = 1'b0;
+    if (same_width) begin
+      if (optional_frame >= 0) begin
+        report_error($sformatf("%s: b left undecided", where));
+        optional_frame = -1;
+      end
+      after = pend_frame != b;
+      if (!after) begin
+        if (flush_base != sof_edge) begin
+          report_error($sformatf("%s: rows of a carried from edge %0d", where, flush_base));
+        end
+        expect_flush(b);
+        flush_earliest = eol_edge + 9;
+        flush_deadline = eol_edge + 9;
+        flushing = 1'b1;
+        pend_frame = -1;
+      end
+    end
+    wait_output_done();
+    flush_earliest = 0;
+
+    // Flags and state
+    reg_wait(STATUS_LAG + 4);
+    reg_read(ADDR_STATUS, value);
+    flags = value & FLAG_MASK;
+    if (!same_width) begin
+      after = flags[FLAG_FLUSH];
+      if (flags !== (32'h1 << FLAG_WIDTH) && flags !== (32'h1 << FLAG_FLUSH)) begin
+        report_error($sformatf("%s: STATUS flags %02h, expected WIDTH or FLUSH alone", where, flags));
+      end else if (after ? flush_base > sof_edge : flush_base < sof_edge) begin
+        report_error($sformatf("%s: %s flag with the flush of a from edge %0d", where,
+                               after ? "FLUSH" : "WIDTH", flush_base));
+      end
+    end else if (flags !== (after ? 32'h1 << FLAG_FLUSH : 32'h0)) begin
+      report_error($sformatf("%s: STATUS flags %02h with b %s", where, flags, after ? "refused" : "taken"));
+    end
+    if ((value & ((32'h1 << PENDING) | (32'h1 << FLUSHING))) !== 32'h0) begin
+      report_error($sformatf("%s: STATUS %08h after the flush", where, value));
+    end
+    if (edge_index <= 3 && after || edge_index >= 6 && !after) begin
+      report_error($sformatf("%s: start of frame taken %s the command", where, after ? "after" : "before"));
+    end
+    if (edge_index == 4 || edge_index == 5) begin
+      $display("%s: %s the command", where, after ? "after" : "before");
+    end
+    against_outcomes[same_width][edge_index][after]++;
+    if (flags != 0) begin
+      reg_write(ADDR_STATUS, flags);
+    end
+    expected_flags = '0;
+    if (error_count > errors_before) begin
+      report_error($sformatf("%s: case failed", where));
+    end
+  endtask
+
+  // Frame a of each trial has the width that the trial before refused, so it must be taken with
+  // no FLUSH in between.
+  task automatic test_flush_against_sof();
+    int home;
+    int other;
+    int swap;
+    int trial;
+    watchdog_cycles = cycle + 1000000;
+    home = frame_width[0];
+    other = home;
+    for (int f = 0; f < frame_count && other == home; f++) begin
+      other = frame_width[f];
+    end
+
+    note($sformatf("FLUSH against a start of frame at edges 1 to 6 after the acknowledge, W %0d and %0d",
+                   home, other));
+    trial = 0;
+    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
+      for (int part = 0; part < AGAINST_PHASES; part++) begin
+        flush_against_sof(frame_of_width(home, trial), frame_of_width(home, trial + 1), edge_index, part,
+                          AGAINST_PHASES);
+        flush_against_sof(frame_of_width(home, trial + 2), frame_of_width(other, trial), edge_index, part,
+                          AGAINST_PHASES);
+        swap = home;
+        home = other;
+        other = swap;
+        trial++;
+      end
+    end
+    run_frame(frame_of_width(home, trial));
+    flush_all();
+    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
+      $display("start of frame at e%0d after the FLUSH acknowledge: same width before %0d after %0d, other width before %0d after %0d",
+               edge_index, against_outcomes[1][edge_index][0], against_outcomes[1][edge_index][1],
+               against_outcomes[0][edge_index][0], against_outcomes[0][edge_index][1]);
+    end
+    check_flags("FLUSH against a start of frame");
+  endtask
+
+  // BLANK WHILE A FLUSH WAITS
+  // A pixel k edges after the last end of line of frame f, with a FLUSH armed in the third row, or
+  // one acknowledged so that its third edge samples that end of line. The second reaches the core
+  // after the frame and before a pixel at k >= 3. Either FLUSH is taken within the blanking, so the
+  // flush starts at the ninth edge after the end of line, and a pixel before it is a blank error
+  // that leaves the frame complete.
+  task automatic blank_before_flush(input int f, input int k, input bit armed, input int part,
+                                    input int parts);
+    longint length;
+    longint sof_edge;
+    longint ack_edge;
+    longint ack_predicted;
+    longint request;
+    longint event_edge;
+    string  where;
+    int     errors_before;
+
+    errors_before = error_count;
+    where = $sformatf("pixel %0d edges after the last end of line, FLUSH %s", k,
+                      armed ? "in the third row" : "after the frame");
+    configure(f);
+    settle_commit();
+    length = (frame_height[f] - 1) * (frame_width[f] + 8) + frame_width[f] - 1;
+    if (armed) begin
+      sof_edge = cycle + 4;
+    end else begin
+      ack_edge = edge_before_reg_rise(cycle + length + 4, part, parts);
+      ack_predicted = reg_rise_after(longint'(edge_time(ack_edge)));
+      request = ack_predicted - REG_PERIOD - REG_PERIOD / 2;
+      sof_edge = ack_edge + 3 - length;
+    end
+
+    fork
+      begin
+        drive_until(sof_edge - 1);
+        send_frame(f, 0, ERR_BLANK, frame_height[f] - 1, k);
+        for (int j = k - 1; j < 4; j++) begin
+          issue_slot(f, frame_height[f] - 1, frame_width[f] + j, eol_edge + 1 + j);
+        end
+        drive_pixel(random_word(), 1'b0, 1'b0, event_edge);
+      end
+      if (armed) begin
+        while (cycle + 1 < sof_edge + 2 * (frame_width[f] + 8) + 20) begin
+          @(negedge clk);
+        end
+        reg_write(ADDR_CONTROL, frame_phase[f] | CONTROL_FLUSH, 1'b1);
+      end else begin
+        while ($time < request) begin
+          @(negedge reg_clk);
+        end
+        reg_write(ADDR_CONTROL, frame_phase[f] | CONTROL_FLUSH, 1'b1, 1'b1);
+      end
+    join
+    if (eol_edge != sof_edge + length || event_edge != eol_edge + k
+        || !armed && ack_time != ack_predicted) begin
+      report_error($sformatf("bench: %s: end of line at %0d, pixel at %0d, FLUSH acknowledged at %0d ps",
+                             where, eol_edge, event_edge, ack_time));
+    end
+
+    if (k <= 8) begin
+      expected_flags[FLAG_BLANK] = 1'b1;
+    end
+    expect_flush(f);
+    flush_earliest = eol_edge + 9;
+    flush_deadline = eol_edge + 9;
+    flushing = 1'b1;
+    pend_frame = -1;
+    wait_output_done();
+    flush_earliest = 0;
+    check_flags(where);
+    reg_expect(ADDR_STATUS, 0, (32'h1 << PENDING) | (32'h1 << FLUSHING));
+    if (error_count > errors_before) begin
+      report_error($sformatf("%s: case failed", where));
+    end
+  endtask
+
+  task automatic test_blank_before_flush();
+    watchdog_cycles = cycle + 100000;
+    note("pixel 1 to 9 edges after the last end of line, FLUSH armed in the third row");
+    for (int k = 1; k <= 9; k++) begin
+      blank_before_flush(k % 4, k, 1'b1, 0, 1);
+    end
+    note("pixel 1 to 9 edges after the last end of line, FLUSH reaching the core after the frame");
+    for (int k = 1; k <= 9; k++) begin
+      blank_before_flush(k % 4, k, 1'b0, k % 4, 4);
+    end
+  endtask
+
   // MAIN
   initial begin
     logic [31:0] seed;
