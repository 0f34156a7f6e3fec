diff --git a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
index fcd44ca..ed2dae6 100644
--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -184,8 +184,10 @@ module frame_ctrl (
     pixel = in_valid & ~bist_now;
     bist_rise = bist_now & ~bist_before;
 
+    // The blank check stays on while a flush waits out the blanking of the
+    // frame that it follows, because those cycles still belong to that frame.
     flush_error = pixel & flushing & in_sof;
-    blank_error = pixel & ~flushing & (gap != 4'd0);
+    blank_error = pixel & (~flushing | flush_first) & (gap != 4'd0);
     open_pixel = pixel & ~flushing & (gap == 4'd0);
 
     // Start of frame
@@ -214,7 +216,10 @@ module frame_ctrl (
     abandon = abandon_frame | bist_rise;
 
     // Flush
-    flush_take = (in_flush | flush_held) & pending & ~bist_now & ~sof_seen;
+    // A refused start of frame leaves the rows pending, so a FLUSH in its
+    // cycle is taken. One that is accepted carries the rows, and the FLUSH
+    // waits for the end of that frame.
+    flush_take = (in_flush | flush_held) & pending & ~bist_now & ~start_try;
     flush_end = flushing & ~flush_first & ~in_line & (raw_row == 13'd3) & (gap == 4'd1);
   end
 
@@ -285,10 +290,11 @@ module frame_ctrl (
         flushing <= 1'b1;
       end
 
-      // A FLUSH during reception waits for the end of the frame.
+      // A FLUSH during reception, or in the cycle that starts it, waits for
+      // the end of the frame.
       if (flush_take | abandon) begin
         flush_held <= 1'b0;
-      end else if (in_flush & receiving) begin
+      end else if (in_flush & (receiving | start)) begin
         flush_held <= 1'b1;
       end
 
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index 20c741b..4b215a7 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -42,7 +42,7 @@ module reg_block (
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h07;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D5302;
+  localparam logic [31:0] ID_VALUE = 32'h444D5303;
   localparam logic [11:0] RESET_WIDTH = 12'd1920;
   localparam logic [12:0] RESET_HEIGHT = 13'd1080;
 
