diff -ruN a/rtl/vdiv_regs_core.v b/rtl/vdiv_regs_core.v
--- a/rtl/vdiv_regs_core.v	2026-12-21 10:55:17.834597859 +0000
+++ b/rtl/vdiv_regs_core.v	2026-12-21 10:55:18.050873595 +0000
@@ -25,7 +25,8 @@
     input  wire        issued,
     input  wire        opnd_valid,
     input  wire        beat_accept,
-    input  wire        group_done
+    input  wire        group_done,
+    input  wire        wb_stall
 );
 
     `include "vdiv_params.vh"
@@ -40,10 +41,11 @@
     localparam [4:0] ADDR_BEATS_DROPPED = 5'h04;
     localparam [4:0] ADDR_GROUPS_DONE   = 5'h05;
     localparam [4:0] ADDR_BIST_RESULT   = 5'h06;
+    localparam [4:0] ADDR_WB_STALLS     = 5'h07;
 
     localparam [3:0]  DIVIDER_COUNT = NUM_DIVIDERS;
     localparam [3:0]  LANE_COUNT    = NUM_LANES;
-    localparam [15:0] VERSION       = 16'h0001;
+    localparam [15:0] VERSION       = 16'h0002;
 
     // ------------------------------------------------------------------------
     // Request crossing
@@ -99,6 +101,7 @@
     reg [31:0] issued_count;
     reg [31:0] dropped_count;
     reg [31:0] groups_count;
+    reg [31:0] stall_count;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -139,6 +142,16 @@
         end
     end
 
+    always @(posedge clk) begin
+        if (rst) begin
+            stall_count <= 32'd0;
+        end else if (write && req_addr == ADDR_WB_STALLS) begin
+            stall_count <= 32'd0;
+        end else if (wb_stall) begin
+            stall_count <= stall_count + 32'd1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
@@ -160,6 +173,7 @@
             ADDR_BEATS_DROPPED: read_data = dropped_count;
             ADDR_GROUPS_DONE:   read_data = groups_count;
             ADDR_BIST_RESULT:   read_data = {bist_fail, 6'd0, bist_pass, bist_done};
+            ADDR_WB_STALLS:     read_data = stall_count;
             default:            read_data = 32'd0;
         endcase
     end
diff -ruN a/rtl/vdiv_tap.v b/rtl/vdiv_tap.v
--- a/rtl/vdiv_tap.v	2026-12-21 10:55:17.835090112 +0000
+++ b/rtl/vdiv_tap.v	2026-12-21 10:55:18.051105810 +0000
@@ -39,7 +39,7 @@
     localparam [3:0] BIST_RUN    = 4'b0011;
     localparam [3:0] BIST_STATUS = 4'b0100;
 
-    localparam [31:0] IDCODE_VALUE = 32'h00001001;
+    localparam [31:0] IDCODE_VALUE = 32'h10001001;
 
     // ------------------------------------------------------------------------
     // Controller
diff -ruN a/rtl/vdiv_top.v b/rtl/vdiv_top.v
--- a/rtl/vdiv_top.v	2026-12-21 10:55:17.835247287 +0000
+++ b/rtl/vdiv_top.v	2026-12-21 10:55:18.048553424 +0000
@@ -167,6 +167,8 @@
     // Writeback buffer and wake-up
     // ------------------------------------------------------------------------
 
+    wire wb_stall;
+
     vdiv_wb_buffer u_wb_buffer (
         .clk          (clk),
         .rst          (core_rst),
@@ -186,7 +188,8 @@
         .wake_tag     (wake_tag),
         .wake_group   (wake_group),
         .retire_valid (retire_valid),
-        .retire_last  (retire_last)
+        .retire_last  (retire_last),
+        .wb_stall     (wb_stall)
     );
 
     // ------------------------------------------------------------------------
@@ -243,7 +246,8 @@
         .issued       (desc_valid),
         .opnd_valid   (opnd_valid),
         .beat_accept  (opnd_accept[0]),
-        .group_done   (retire_valid)
+        .group_done   (retire_valid),
+        .wb_stall     (wb_stall)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/vdiv_wb_buffer.v b/rtl/vdiv_wb_buffer.v
--- a/rtl/vdiv_wb_buffer.v	2026-12-21 10:55:17.835420091 +0000
+++ b/rtl/vdiv_wb_buffer.v	2026-12-21 10:55:18.047281229 +0000
@@ -25,7 +25,9 @@
     output reg  [2:0]   wake_group,
 
     output reg          retire_valid,
-    output reg          retire_last
+    output reg          retire_last,
+
+    output reg          wb_stall
 );
 
     localparam DEPTH = 6;
@@ -151,4 +153,17 @@
         retire_last <= head_last;
     end
 
+    // ------------------------------------------------------------------------
+    // Writeback stall
+    // ------------------------------------------------------------------------
+
+    // Registered beside the head, so that wb_gnt gains one flop load only
+    always @(posedge clk) begin
+        if (rst) begin
+            wb_stall <= 1'b0;
+        end else begin
+            wb_stall <= full[0] & ~wb_gnt;
+        end
+    end
+
 endmodule
