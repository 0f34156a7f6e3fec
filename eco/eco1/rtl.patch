diff --git a/design.json b/design.json
index c33bfc1..77027af 100644
--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "demosaic",
   "files": [
     "rtl/sync_bit.sv",
+    "rtl/reset_hold.sv",
     "rtl/clock_gate.sv",
     "rtl/sram_256x32.sv",
     "rtl/sram_256x64.sv",
diff --git a/rtl/demosaic.sv b/rtl/demosaic.sv
index 0bab6d1..e7332d3 100644
--- a/rtl/demosaic.sv
+++ b/rtl/demosaic.sv
@@ -56,7 +56,15 @@ module demosaic #(
     .q   (reg_rst_n_sync)
   );
 
-  assign rst = ~rst_n_sync;
+  // The core reset is held after the pin's release, long enough for the
+  // register domain to see it and withdraw its requests before the core
+  // leaves reset, however short the pulse on rst_n.
+  reset_hold u_rst_hold (
+    .clk     (clk),
+    .rst_in  (~rst_n_sync),
+    .rst_out (rst)
+  );
+
   assign reg_rst = ~reg_rst_n_sync;
 
   // REGISTER PORT
diff --git a/rtl/reg_block.sv b/rtl/reg_block.sv
index c9b3b1e..20c741b 100644
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -42,7 +42,7 @@ module reg_block (
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h06;
   localparam logic [7:0] ADDR_BIST_STATUS = 8'h07;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D5301;
+  localparam logic [31:0] ID_VALUE = 32'h444D5302;
   localparam logic [11:0] RESET_WIDTH = 12'd1920;
   localparam logic [12:0] RESET_HEIGHT = 13'd1080;
 
diff --git a/rtl/reset_hold.sv b/rtl/reset_hold.sv
new file mode 100644
index 0000000..e28ddf3
--- /dev/null
+++ b/rtl/reset_hold.sv
@@ -0,0 +1,36 @@
+// Holds the core reset for 20 clk cycles after the synchronized rst_n is released.
+module reset_hold (
+  input  logic clk,
+  input  logic rst_in,   // synchronized core reset
+  output logic rst_out   // held core reset
+);
+
+  // The count is a linear-feedback shift register (XNOR of bits 4 and 1),
+  // which needs one XOR gate in place of an incrementer, so that it can be
+  // made from the spare cells beside the synchronizer. From the clear it
+  // reaches 5'b10100 after 19 edges, for the first time.
+  localparam logic [4:0] LAST = 5'b10100;
+
+  logic [4:0] count_q;
+  logic       hold_n_q;   // low while the reset is held
+
+  always_ff @(posedge clk) begin
+    if (rst_in) begin
+      count_q <= '0;
+    end else begin
+      count_q <= {count_q[3:0], ~(count_q[4] ^ count_q[1])};
+    end
+  end
+
+  // Bits 4, 1 and 0 alone mark LAST among the states before it.
+  always_ff @(posedge clk) begin
+    if (rst_in) begin
+      hold_n_q <= 1'b0;
+    end else if (count_q[4] && !count_q[1] && !count_q[0]) begin
+      hold_n_q <= 1'b1;
+    end
+  end
+
+  assign rst_out = ~hold_n_q;
+
+endmodule
