--- a/rtl/vdiv_regs_core.v
+++ b/rtl/vdiv_regs_core.v
@@ -45,7 +45,7 @@
 
     localparam [3:0]  DIVIDER_COUNT = NUM_DIVIDERS;
     localparam [3:0]  LANE_COUNT    = NUM_LANES;
-    localparam [15:0] VERSION       = 16'h0002;
+    localparam [15:0] VERSION       = 16'h0003;
 
     // ------------------------------------------------------------------------
     // Request crossing
@@ -112,6 +112,7 @@
     end
 
     // A write clears a counter and wins over a count in the same cycle.
+    // WB_STALLS below is the exception.
     always @(posedge clk) begin
         if (rst) begin
             issued_count <= 32'd0;
@@ -142,11 +143,14 @@
         end
     end
 
+    // Any access to WB_STALLS clears it: a read returns the count and
+    // restarts it. A stall registered in the clearing cycle is the first
+    // count of the new interval, so no stall is lost or counted twice.
     always @(posedge clk) begin
         if (rst) begin
             stall_count <= 32'd0;
-        end else if (write && req_addr == ADDR_WB_STALLS) begin
-            stall_count <= 32'd0;
+        end else if (serve && req_addr == ADDR_WB_STALLS) begin
+            stall_count <= {31'd0, wb_stall};
         end else if (wb_stall) begin
             stall_count <= stall_count + 32'd1;
         end
--- a/rtl/vdiv_tap.v
+++ b/rtl/vdiv_tap.v
@@ -39,7 +39,7 @@
     localparam [3:0] BIST_RUN    = 4'b0011;
     localparam [3:0] BIST_STATUS = 4'b0100;
 
-    localparam [31:0] IDCODE_VALUE = 32'h20001001;
+    localparam [31:0] IDCODE_VALUE = 32'h30001001;
 
     // ------------------------------------------------------------------------
     // Controller
