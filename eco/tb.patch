--- a/tb/vdiv_tb.sv
+++ b/tb/vdiv_tb.sv
@@ -36,7 +36,8 @@
   localparam int     SCAN_LIMIT      = 16384;
   localparam longint NEVER           = 64'h3fff_ffff_ffff_ffff;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1000_1001;
+  localparam logic [15:0] ID_REVISION  = 16'h0002;
 
   // register addresses
   localparam logic [4:0] ADDR_ID            = 5'h00;
@@ -46,6 +47,7 @@
   localparam logic [4:0] ADDR_BEATS_DROPPED = 5'h04;
   localparam logic [4:0] ADDR_GROUPS_DONE   = 5'h05;
   localparam logic [4:0] ADDR_BIST_RESULT   = 5'h06;
+  localparam logic [4:0] ADDR_WB_STALLS     = 5'h07;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE      = 4'b0001;
@@ -326,6 +328,13 @@
   longint base_low      [3];
   longint base_high     [3];
 
+  // stalls at the writeback port, and the counts at which WB_STALLS last
+  // restarted at the earliest and at the latest
+  longint stall_count      = 0;
+  longint stall_history [16];
+  longint stall_zero_low   = 0;
+  longint stall_zero_high  = 0;
+
   longint results_done   = 0;
   longint transfers_done = 0;
   longint stale_tails    = 0;
@@ -593,6 +602,29 @@
     event_high[k]++;
   endfunction
 
+  function automatic longint stalls_at(input longint edge_number);
+    if (edge_number <= 0) begin
+      return 0;
+    end
+    return stall_history[edge_number % 16];
+  endfunction
+
+  // The latest restart rules, so both bounds only move up.
+  function automatic void restart_stalls(input longint low, input longint high);
+    if (low > stall_zero_low) begin
+      stall_zero_low = low;
+    end
+    if (high > stall_zero_high) begin
+      stall_zero_high = high;
+    end
+  endfunction
+
+  function automatic void count_stall();
+    if (wb_valid === 1'b1 && wb_gnt !== 1'b1) begin
+      stall_count++;
+    end
+  endfunction
+
   function automatic void flush_core();
     flushed_seq          = issue_seq;
     expect_seq           = issue_seq;
@@ -614,6 +646,8 @@
       base_low[k]  = event_at(k, reset_low_cyc - COUNTER_LAG);
       base_high[k] = event_high[k];
     end
+    // stalls up to edge r+2 are lost with the count
+    restart_stalls(stall_count, stall_count);
     bist_watch     = bist_mode_model;
     bist_hold_from = cyc;
     bist_idle_seen = 1'b0;
@@ -657,6 +691,8 @@
           for (int k = 0; k < 3; k++) begin
             base_high[k] = event_high[k];
           end
+          // WB_STALLS is held at 0 until here
+          stall_zero_high = stall_count;
         end
       end
       default: reset_phase = RS_RUN;
@@ -923,6 +959,7 @@
     for (int k = 0; k < 3; k++) begin
       event_history[k][cyc % 16] = event_low[k];
     end
+    stall_history[cyc % 16] = stall_count;
     slots_history[cyc % 16] = slots_in_use;
     uops_history[cyc % 16]  = uops_in_flight;
     if (status_window) begin
@@ -943,6 +980,7 @@
       check_issue_ready();
       check_wake();
       check_writeback(transfer);
+      count_stall();
       check_burst(transfer);
       take_beat();
       take_issue();
@@ -1134,6 +1172,10 @@
   longint      request_event_low [3];
   longint      ack_event_high    [3];
   longint      edge_event_high   [3];
+  longint      request_stalls    = 0;
+  longint      request_cut       = 0;
+  longint      ack_stalls        = 0;
+  longint      edge_stalls       = 0;
   int          window_min_slots  = 0;
   int          window_max_slots  = 0;
   int          window_min_uops   = 0;
@@ -1204,6 +1246,7 @@
           for (int k = 0; k < 3; k++) begin
             ack_event_high[k] = edge_event_high[k];
           end
+          ack_stalls = edge_stalls;
         end
       end
       last_ack = (reg_ack === 1'b1);
@@ -1211,6 +1254,7 @@
     for (int k = 0; k < 3; k++) begin
       edge_event_high[k] = event_high[k];
     end
+    edge_stalls = stall_count;
   end
 
   task automatic reg_begin(input logic write, input logic [4:0] address, input logic [31:0] data);
@@ -1227,6 +1271,8 @@
     for (int k = 0; k < 3; k++) begin
       request_event_low[k] = event_at(k, cyc - COUNTER_LAG);
     end
+    request_stalls   = stalls_at(cyc - COUNTER_LAG);
+    request_cut      = stalls_at(cyc - COUNTER_LAG + 1);
     status_min_slots = slots_in_use;
     status_max_slots = slots_in_use;
     status_min_uops  = uops_in_flight;
@@ -1290,9 +1336,9 @@
   task automatic check_id();
     logic [31:0] data;
     reg_read(ADDR_ID, data);
-    if (data[7:4] != 4'd8 || data[15:8] != 8'd0 || data[31:16] != 16'h0001 || data[3:0] < 4'd3 ||
+    if (data[7:4] != 4'd8 || data[15:8] != 8'd0 || data[31:16] != ID_REVISION || data[3:0] < 4'd3 ||
         data[3:0] > 4'd5) begin
-      fail($sformatf("ID read %h: expected version 1, 8 lanes and 3 to 5 dividers", data));
+      fail($sformatf("ID read %h: expected revision %h, 8 lanes and 3 to 5 dividers", data, ID_REVISION));
     end else begin
       num_dividers = int'(data[3:0]);
     end
@@ -1329,6 +1375,46 @@
     base_high[k] = ack_event_high[k];
   endtask
 
+  // A read returns WB_STALLS as it was in one clk cycle from the request to
+  // reg_ack. That value holds every stall up to three edges before the request
+  // and none after the acknowledge, less those before the restart.
+  function automatic void judge_stalls(input logic [31:0] data);
+    longint low;
+    longint high;
+    low  = request_stalls - stall_zero_high;
+    high = ack_stalls - stall_zero_low;
+    if (low < 0) begin
+      low = 0;
+    end
+    if (longint'(data) < low || longint'(data) > high) begin
+      fail($sformatf("WB_STALLS read %0d, expected %0d to %0d", data, low, high));
+    end
+  endfunction
+
+  task automatic check_stalls();
+    logic [31:0] data;
+    reg_read(ADDR_WB_STALLS, data);
+    judge_stalls(data);
+  endtask
+
+  // A write acts at an edge after its request, and the count may lag that
+  // edge by three cycles, so the restart lies between the stalls up to two
+  // edges before the request and those up to the acknowledge.
+  task automatic clear_stalls();
+    reg_write(ADDR_WB_STALLS, 32'(rand64()));
+    restart_stalls(request_cut, ack_stalls);
+  endtask
+
+  // No group can wait in the first cycles after a core reset, so a read that
+  // waited through the reset returns the reset value.
+  task automatic check_stalls_cleared(input string when);
+    logic [31:0] data;
+    reg_read(ADDR_WB_STALLS, data, 400);
+    if (data !== 32'd0) begin
+      fail($sformatf("WB_STALLS read %0d after %s, expected the reset value 0", data, when));
+    end
+  endtask
+
   // bist_bits: -1 leaves the BIST bits unchecked
   task automatic check_status(input int bist_bits);
     logic [31:0] data;
@@ -2024,11 +2110,13 @@
 
       // the register port stays busy alongside the traffic
       while (running) begin
-        case (rand_below(5))
+        case (rand_below(7))
           0:       check_status(0);
           1:       check_counter(CNT_ISSUED);
           2:       check_counter(CNT_DROPPED);
           3:       check_counter(CNT_DONE);
+          4:       check_stalls();
+          5:       clear_stalls();
           default: clear_counter(rand_below(3));
         endcase
       end
@@ -2231,6 +2319,12 @@
     wait_beats(200, "filling the pool");
     tick(600);
 
+    // WB_STALLS counts every cycle of the wait, and again from a clear
+    check_stalls();
+    clear_stalls();
+    tick(40);
+    check_stalls();
+
     // GROUPS_DONE is cleared while the pool drains one group a cycle
     burst_armed = 1'b1;
     burst_left  = NUM_SLOTS;
@@ -2248,6 +2342,7 @@
     if (event_low[CNT_DONE] - base_high[CNT_DONE] < NUM_SLOTS / 2) begin
       fail("the clear of GROUPS_DONE was not acknowledged early in the drain burst");
     end
+    check_stalls();
 
     // lane 0 slow and the others fast, with the pool full
     traffic_opnd_mode = OPND_SLOW_LANE0;
@@ -2257,10 +2352,12 @@
     wait_beats(200, "filling the pool with a slow lane");
     tick(300);
     expect_reg(ADDR_STATUS, 32'h0010_8001, "STATUS with the pool full and lane 0 slow");
+    check_stalls();
     traffic_gnt_mode = GNT_RANDOM;
     traffic_gnt_pct  = 80;
     start_traffic(4);
     wait_idle(3000, "draining with a slow lane");
+    check_stalls();
 
     // slow and fast elements side by side, so every lane completes out of order
     traffic_opnd_mode = OPND_SPEEDS;
@@ -2284,6 +2381,7 @@
     check_counter(CNT_ISSUED);
     check_counter(CNT_DROPPED);
     check_counter(CNT_DONE);
+    check_stalls();
 
     // read-only and unlisted addresses
     reg_read(ADDR_ID, data);
@@ -2293,7 +2391,7 @@
     expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
     reg_write(ADDR_BIST_RESULT, 32'hffff_ffff);
     expect_reg(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT after a write");
-    for (int address = 7; address < 32; address = address + 8) begin
+    for (int address = 8; address < 32; address = address + 7) begin
       reg_write(5'(address), 32'hffff_ffff);
       expect_reg(5'(address), 32'h0, "unlisted address");
     end
@@ -2318,14 +2416,21 @@
       check_counter(CNT_ISSUED);
       check_counter(CNT_DROPPED);
       check_counter(CNT_DONE);
+      check_stalls();
     end
+
+    // Only 0x07 holds WB_STALLS, which is not 0 by now.
+    expect_reg(5'h0f, 32'h0, "unlisted address during traffic");
+    expect_reg(5'h17, 32'h0, "unlisted address during traffic");
     clear_counter(CNT_ISSUED);
     clear_counter(CNT_DROPPED);
     clear_counter(CNT_DONE);
+    clear_stalls();
     tick(50);
     check_counter(CNT_ISSUED);
     check_counter(CNT_DROPPED);
     check_counter(CNT_DONE);
+    check_stalls();
 
     // CTRL.enable stops acceptance only
     reg_write(ADDR_CTRL, 32'h0);
@@ -2354,9 +2459,26 @@
     check_counter(CNT_ISSUED);
     check_counter(CNT_DROPPED);
     check_counter(CNT_DONE);
+    check_stalls();
     if (event_low[CNT_DROPPED] - base_high[CNT_DROPPED] < 10) begin
       fail("too few unexpected beats were presented to test BEATS_DROPPED");
     end
+    if (stall_count - stall_zero_high < 10) begin
+      fail("too few writeback stalls were seen to test WB_STALLS");
+    end
+
+    // A clear on a quiet unit has one restart point, so the stalls that
+    // follow it are counted exactly.
+    clear_stalls();
+    check_stalls();
+    start_traffic(8);
+    wait_issued(traffic_issue_limit, 400, "stalls after a quiet clear");
+    wait_idle(3000, "stalls after a quiet clear");
+    tick(20);
+    check_stalls();
+    if (stall_count == stall_zero_high) begin
+      fail("no writeback stall after the quiet clear of WB_STALLS");
+    end
     note($sformatf("longest register request: %0d reg_clk cycles", reg_latency_max));
     finish_run();
   endtask
@@ -2638,26 +2760,39 @@
     watchdog_cycles = 30000;
     power_on_reset();
     traffic_defaults();
+    check_stalls_cleared("the power-on reset");
     traffic_issue_pct = 70;
     traffic_gap_pct   = 20;
     traffic_gnt_mode  = GNT_RANDOM;
     traffic_gnt_pct   = 60;
     start_traffic(1000000);
     tick(300);
+    check_stalls();
+
+    // rst_n mid-traffic, beats straddling it, and an issue in the first cycle.
+    // The WB_STALLS reads across the core resets start at edge r+3, once the
+    // reset holds the unit, so that they wait for its end.
 
-    // rst_n mid-traffic, beats straddling it, and an issue in the first cycle
     traffic_straddle  = 1'b1;
     traffic_issue_pct = 100;
     @(negedge clk);
     #(0.2);
     rst_n = 1'b0;
-    tick(12);
-    @(negedge clk);
-    #(0.3);
-    rst_n = 1'b1;
-    traffic_gap_pct = 0;
-    wait_ready(8, "after the core reset");
-    tick(6);
+    fork
+      begin
+        tick(4);
+        check_stalls_cleared("the first core reset");
+      end
+      begin
+        tick(12);
+        @(negedge clk);
+        #(0.3);
+        rst_n = 1'b1;
+        traffic_gap_pct = 0;
+        wait_ready(8, "after the core reset");
+        tick(6);
+      end
+    join
     if (new_accepts == 0 || uop_issue_cyc[flushed_seq % RING] != first_new_accept_cyc) begin
       fail("no micro-op accepted in the first cycle after the core reset");
     end
@@ -2669,6 +2804,7 @@
     tick(200);
     check_counter(CNT_ISSUED);
     check_counter(CNT_DONE);
+    check_stalls();
 
     // old beats after the reset are dropped and counted, and a request waits
     stop_traffic();
@@ -2693,6 +2829,7 @@
         if (ack_cyc <= reset_high_cyc) begin
           fail("a register request was answered during core reset");
         end
+        check_stalls_cleared("the second core reset");
       end
       begin
         tick(20);
@@ -2733,16 +2870,24 @@
     wait_issued(traffic_issue_limit, 100, "micro-ops before the third reset");
     @(negedge clk);
     rst_n = 1'b0;
-    tick(8);
-    @(negedge clk);
-    rst_n = 1'b1;
-    wait_ready(8, "after the third core reset");
-    discarded         = beats_discarded;
-    traffic_vl_mode   = VL_RANDOM;
-    traffic_force_tag = int'(uop_tag[drive_seq % RING]);
-    traffic_beats_on  = 1'b1;
-    start_traffic(1000000);
-    tick(100);
+    fork
+      begin
+        tick(4);
+        check_stalls_cleared("the third core reset");
+      end
+      begin
+        tick(8);
+        @(negedge clk);
+        rst_n = 1'b1;
+        wait_ready(8, "after the third core reset");
+        discarded         = beats_discarded;
+        traffic_vl_mode   = VL_RANDOM;
+        traffic_force_tag = int'(uop_tag[drive_seq % RING]);
+        traffic_beats_on  = 1'b1;
+        start_traffic(1000000);
+        tick(100);
+      end
+    join
     if (beats_discarded == discarded) begin
       fail("no beat from before the third core reset was still due at the first new issue");
     end
@@ -2766,7 +2911,7 @@
     request_open  = 1'b1;
     ack_seen      = 1'b0;
     reg_finish(data, 40);
-    if (data[31:16] !== 16'h0001 || data[7:4] !== 4'd8) begin
+    if (data[31:16] !== ID_REVISION || data[7:4] !== 4'd8) begin
       fail($sformatf("first request after reg_rst_n read %h, expected ID", data));
     end
 
@@ -2806,6 +2951,7 @@
     tick(50);
     check_counter(CNT_DONE);
     check_status(0);
+    check_stalls();
 
     // trst_n alone during traffic
     pulse_trst();
@@ -2820,12 +2966,20 @@
     check_status(2'b01);
     @(negedge clk);
     rst_n = 1'b0;
-    tick(8);
-    set_bist_mode(1'b0, 1);
-    set_bist_mode(1'b1, 0);
-    @(negedge clk);
-    rst_n = 1'b1;
-    tick(30);
+    fork
+      begin
+        tick(4);
+        check_stalls_cleared("the core reset during BIST");
+      end
+      begin
+        tick(8);
+        set_bist_mode(1'b0, 1);
+        set_bist_mode(1'b1, 0);
+        @(negedge clk);
+        rst_n = 1'b1;
+        tick(30);
+      end
+    join
     check_status(2'b01);
     wait_ready(BIST_MAX_CYCLES, "BIST requested during a core reset");
     expect_reg(ADDR_BIST_RESULT, 32'h3, "BIST_RESULT of a run requested during a core reset");
@@ -2923,6 +3077,7 @@
     for (int i = 0; i < 16; i++) begin
       slots_history[i] = 0;
       uops_history[i]  = 0;
+      stall_history[i] = 0;
     end
     for (int i = 0; i < RING; i++) begin
       uop_issue_cyc[i]   = 0;
