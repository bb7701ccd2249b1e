--- a/tb/vdiv_tb.sv
+++ b/tb/vdiv_tb.sv
@@ -36,8 +36,8 @@
   localparam int     SCAN_LIMIT      = 16384;
   localparam longint NEVER           = 64'h3fff_ffff_ffff_ffff;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2000_1001;
-  localparam logic [15:0] ID_REVISION  = 16'h0002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3000_1001;
+  localparam logic [15:0] ID_REVISION  = 16'h0003;
 
   // register addresses
   localparam logic [4:0] ADDR_ID            = 5'h00;
