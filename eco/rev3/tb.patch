diff --git a/tb/demosaic_tb.sv b/tb/demosaic_tb.sv
index 6e29d38..23a13ed 100644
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
