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
@@ -335,6 +335,19 @@
   longint stall_zero_low   = 0;
   longint stall_zero_high  = 0;
 
+  // WB_STALLS ledger since the last exactly known restart
+  longint stall_anchor     = 0;
+  longint stall_anchor_cyc = 0;
+  longint stall_read_sum   = 0;
+
+  // WB_STALLS accesses of the run
+  int     stall_reads        = 0;
+  int     stall_reads_paired = 0;
+  int     stall_reads_held   = 0;
+  int     stall_reads_cut    = 0;
+  int     stall_clears       = 0;
+  int     stall_exact_checks = 0;
+
   longint results_done   = 0;
   longint transfers_done = 0;
   longint stale_tails    = 0;
@@ -390,6 +403,7 @@
   bit     same_cycle_due        = 1'b0;
   int     traffic_gnt_mode      = GNT_ALWAYS;
   int     traffic_gnt_pct       = 100;
+  int     grant_hold            = -1;
 
   // scripted micro-ops
   logic [1:0] script_op    [SCRIPT_MAX];
@@ -619,6 +633,13 @@
     end
   endfunction
 
+  // Only called with both bounds equal.
+  function automatic void anchor_stalls();
+    stall_anchor     = stall_zero_low;
+    stall_anchor_cyc = cyc;
+    stall_read_sum   = 0;
+  endfunction
+
   function automatic void count_stall();
     if (wb_valid === 1'b1 && wb_gnt !== 1'b1) begin
       stall_count++;
@@ -648,6 +669,7 @@
     end
     // stalls up to edge r+2 are lost with the count
     restart_stalls(stall_count, stall_count);
+    anchor_stalls();
     bist_watch     = bist_mode_model;
     bist_hold_from = cyc;
     bist_idle_seen = 1'b0;
@@ -1132,8 +1154,9 @@
     end
   endfunction
 
+  // grant_hold overrides the traffic's pattern during WB_STALLS checks
   function automatic void drive_grant();
-    case (traffic_gnt_mode)
+    case ((grant_hold >= 0) ? grant_hold : traffic_gnt_mode)
       GNT_ALWAYS: wb_gnt = 1'b1;
       GNT_RANDOM: wb_gnt = rand_pct(traffic_gnt_pct);
       default:    wb_gnt = 1'b0;
@@ -1173,7 +1196,8 @@
   longint      ack_event_high    [3];
   longint      edge_event_high   [3];
   longint      request_stalls    = 0;
-  longint      request_cut       = 0;
+  bit          request_follows   = 1'b0;
+  bit          last_stalls_read  = 1'b0;
   longint      ack_stalls        = 0;
   longint      edge_stalls       = 0;
   int          window_min_slots  = 0;
@@ -1272,7 +1296,8 @@
       request_event_low[k] = event_at(k, cyc - COUNTER_LAG);
     end
     request_stalls   = stalls_at(cyc - COUNTER_LAG);
-    request_cut      = stalls_at(cyc - COUNTER_LAG + 1);
+    request_follows  = last_stalls_read && !write && address == ADDR_WB_STALLS;
+    last_stalls_read = !write && address == ADDR_WB_STALLS;
     status_min_slots = slots_in_use;
     status_max_slots = slots_in_use;
     status_min_uops  = uops_in_flight;
@@ -1375,20 +1400,63 @@
     base_high[k] = ack_event_high[k];
   endtask
 
-  // A read returns WB_STALLS as it was in one clk cycle from the request to
-  // reg_ack. That value holds every stall up to three edges before the request
-  // and none after the acknowledge, less those before the restart.
-  function automatic void judge_stalls(input logic [31:0] data);
+  function automatic string range_text(input longint low, input longint high);
+    if (low == high) begin
+      return $sformatf("%0d", low);
+    end
+    return $sformatf("%0d to %0d", low, high);
+  endfunction
+
+  function automatic void take_stalls_window();
+    stall_zero_low   = request_stalls;
+    stall_zero_high  = ack_stalls;
+    stall_anchor     = request_stalls;
+    stall_anchor_cyc = cyc;
+    stall_read_sum   = 0;
+  endfunction
+
+  // Every access to WB_STALLS restarts it at a count of port stalls between
+  // those up to three edges before the request and those up to reg_ack. A
+  // read returns the stalls since the previous restart, so the previous
+  // restart moved by the value read must fall in that window, which then
+  // bounds the new restart.
+  function automatic void judge_stalls(input logic [31:0] data, input string when = "");
     longint low;
     longint high;
+    longint next_low;
+    longint next_high;
     low  = request_stalls - stall_zero_high;
     high = ack_stalls - stall_zero_low;
     if (low < 0) begin
       low = 0;
     end
-    if (longint'(data) < low || longint'(data) > high) begin
-      fail($sformatf("WB_STALLS read %0d, expected %0d to %0d", data, low, high));
+    stall_reads++;
+    if (request_follows) begin
+      stall_reads_paired++;
+    end
+    if (longint'(data) >= low && longint'(data) <= high) begin
+      next_low  = stall_zero_low + longint'(data);
+      next_high = stall_zero_high + longint'(data);
+      stall_zero_low  = (next_low > request_stalls) ? next_low : request_stalls;
+      stall_zero_high = (next_high < ack_stalls) ? next_high : ack_stalls;
+      stall_read_sum += longint'(data);
+      return;
+    end
+
+    // With no stall in the window the read closes the ledger exactly.
+    if (request_stalls == ack_stalls) begin
+      fail({$sformatf("WB_STALLS read %0d%s, expected %s: ", data, (when == "") ? "" : {" ", when},
+                      range_text(low, high)),
+            $sformatf("%0d stalls at the port since edge %0d, %0d returned by the reads between, %s lost to clears and cuts",
+                      ack_stalls - stall_anchor, stall_anchor_cyc, stall_read_sum,
+                      range_text(stall_zero_low - stall_anchor - stall_read_sum,
+                                 stall_zero_high - stall_anchor - stall_read_sum))});
+    end else begin
+      fail($sformatf("WB_STALLS read %0d, expected %s", data, range_text(low, high)));
     end
+
+    // Later reads are judged from this read's own window.
+    take_stalls_window();
   endfunction
 
   task automatic check_stalls();
@@ -1397,14 +1465,72 @@
     judge_stalls(data);
   endtask
 
-  // A write acts at an edge after its request, and the count may lag that
-  // edge by three cycles, so the restart lies between the stalls up to two
-  // edges before the request and those up to the acknowledge.
+  // A write restarts the count in the same window as a read, and the stalls
+  // before the restart are lost.
   task automatic clear_stalls();
     reg_write(ADDR_WB_STALLS, 32'(rand64()));
-    restart_stalls(request_cut, ack_stalls);
+    restart_stalls(request_stalls, ack_stalls);
+    stall_clears++;
+  endtask
+
+  // The grant is held high from before the window, so that no stall falls in
+  // it and the restart is known exactly.
+  task automatic check_stalls_quiet(input string when);
+    logic [31:0] data;
+    grant_hold = GNT_ALWAYS;
+    tick(COUNTER_LAG + 1);
+    reg_read(ADDR_WB_STALLS, data);
+    grant_hold = -1;
+    if (request_stalls != ack_stalls) begin
+      fail($sformatf("bench: a writeback stall fell in the window of the WB_STALLS read %s", when));
+    end
+    judge_stalls(data, when);
+    stall_exact_checks++;
+    anchor_stalls();
+  endtask
+
+  task automatic clear_stalls_quiet();
+    grant_hold = GNT_ALWAYS;
+    tick(COUNTER_LAG + 1);
+    clear_stalls();
+    grant_hold = -1;
+    if (request_stalls != ack_stalls) begin
+      fail("bench: a writeback stall fell in the window of a quiet WB_STALLS clear");
+    end
+    anchor_stalls();
+  endtask
+
+  // The grant is held low until a group waits and then for the counter lag,
+  // so that every read is served, and clears, in a stall cycle.
+  task automatic check_stalls_held(input int reads);
+    int waited;
+    grant_hold = GNT_LOW;
+    tick();
+    waited = 0;
+    while (wb_valid !== 1'b1 && waited < 1000) begin
+      tick();
+      waited++;
+    end
+    if (wb_valid !== 1'b1) begin
+      fail("no group waited for the grant, so WB_STALLS could not be read in stall cycles");
+    end else begin
+      tick(COUNTER_LAG);
+      repeat (reads) begin
+        check_stalls();
+        stall_reads_held++;
+      end
+    end
+    grant_hold = -1;
   endtask
 
+  // A read that reg_rst_n cuts off may or may not have been served. If it
+  // was, its count is lost and the restart falls before the acknowledge of
+  // the next request, since requests are served in order.
+  function automatic void cut_stalls_read();
+    restart_stalls(stall_zero_low, ack_stalls);
+    stall_reads_cut++;
+  endfunction
+
   // No group can wait in the first cycles after a core reset, so a read that
   // waited through the reset returns the reset value.
   task automatic check_stalls_cleared(input string when);
@@ -1412,6 +1538,23 @@
     reg_read(ADDR_WB_STALLS, data, 400);
     if (data !== 32'd0) begin
       fail($sformatf("WB_STALLS read %0d after %s, expected the reset value 0", data, when));
+      take_stalls_window();
+    end else begin
+      judge_stalls(data);
+    end
+  endtask
+
+  // The reads, the counts lost to clears and the final count account for
+  // every stall at the port.
+  task automatic check_stalls_final();
+    stop_traffic();
+    wait_idle(3000, "before the final WB_STALLS read");
+    check_stalls_quiet("at the end of the run");
+    note({$sformatf("WB_STALLS: %0d stalls, %0d reads (%0d back to back, %0d in stall cycles), ", stall_count,
+                    stall_reads, stall_reads_paired, stall_reads_held),
+          $sformatf("%0d cut reads, %0d clears, %0d exact checks", stall_reads_cut, stall_clears, stall_exact_checks)});
+    if (stall_reads_paired == 0 || stall_reads_held == 0 || stall_clears == 0) begin
+      fail("WB_STALLS was not read back to back, read in a stall cycle and cleared by a write in this run");
     end
   endtask
 
@@ -2109,19 +2252,39 @@
       end
 
       // the register port stays busy alongside the traffic
-      while (running) begin
-        case (rand_below(7))
-          0:       check_status(0);
-          1:       check_counter(CNT_ISSUED);
-          2:       check_counter(CNT_DROPPED);
-          3:       check_counter(CNT_DONE);
-          4:       check_stalls();
-          5:       clear_stalls();
-          default: clear_counter(rand_below(3));
-        endcase
+      begin
+        check_stalls_held(2);
+        check_stalls_quiet("after reads in stall cycles");
+        clear_stalls_quiet();
+        check_stalls_held(1);
+        while (running) begin
+          case (rand_below(11))
+            0:       check_status(0);
+            1:       check_counter(CNT_ISSUED);
+            2:       check_counter(CNT_DROPPED);
+            3:       check_counter(CNT_DONE);
+            4:       check_stalls();
+            5:       clear_stalls();
+            6:       begin
+              check_stalls();
+              check_stalls();
+            end
+            7:       begin
+              if (traffic_issued < traffic_issue_limit) begin
+                check_stalls_held(1 + rand_below(2));
+              end
+            end
+            8:       check_stalls_quiet("during the traffic");
+            9:       clear_stalls_quiet();
+            default: clear_counter(rand_below(3));
+          endcase
+        end
       end
     join
-    traffic_bad_pct = 0;
+    traffic_bad_pct  = 0;
+    traffic_gnt_mode = GNT_RANDOM;
+    traffic_gnt_pct  = 60;
+    check_stalls_final();
     finish_run();
   endtask
 
@@ -2319,8 +2482,8 @@
     wait_beats(200, "filling the pool");
     tick(600);
 
-    // WB_STALLS counts every cycle of the wait, and again from a clear
-    check_stalls();
+    // WB_STALLS counts every cycle of the wait, and restarts at each access
+    check_stalls_held(3);
     clear_stalls();
     tick(40);
     check_stalls();
@@ -2342,7 +2505,7 @@
     if (event_low[CNT_DONE] - base_high[CNT_DONE] < NUM_SLOTS / 2) begin
       fail("the clear of GROUPS_DONE was not acknowledged early in the drain burst");
     end
-    check_stalls();
+    check_stalls_quiet("after the drain burst");
 
     // lane 0 slow and the others fast, with the pool full
     traffic_opnd_mode = OPND_SLOW_LANE0;
@@ -2352,23 +2515,25 @@
     wait_beats(200, "filling the pool with a slow lane");
     tick(300);
     expect_reg(ADDR_STATUS, 32'h0010_8001, "STATUS with the pool full and lane 0 slow");
-    check_stalls();
+    check_stalls_held(2);
     traffic_gnt_mode = GNT_RANDOM;
     traffic_gnt_pct  = 80;
     start_traffic(4);
     wait_idle(3000, "draining with a slow lane");
-    check_stalls();
+    check_stalls_quiet("after draining with a slow lane");
 
     // slow and fast elements side by side, so every lane completes out of order
     traffic_opnd_mode = OPND_SPEEDS;
     traffic_gap_pct   = 10;
     start_traffic(24);
     wait_issued(traffic_issue_limit, 3000, "mixed speeds");
+    check_stalls_final();
     finish_run();
   endtask
 
   task automatic test_regport();
     logic [31:0] data;
+    longint      quiet_stalls;
     watchdog_cycles = 12000;
     power_on_reset();
     traffic_defaults();
@@ -2417,6 +2582,7 @@
       check_counter(CNT_DROPPED);
       check_counter(CNT_DONE);
       check_stalls();
+      check_stalls();
     end
 
     // Only 0x07 holds WB_STALLS, which is not 0 by now.
@@ -2459,24 +2625,26 @@
     check_counter(CNT_ISSUED);
     check_counter(CNT_DROPPED);
     check_counter(CNT_DONE);
-    check_stalls();
+    check_stalls_quiet("once the traffic has stopped");
     if (event_low[CNT_DROPPED] - base_high[CNT_DROPPED] < 10) begin
       fail("too few unexpected beats were presented to test BEATS_DROPPED");
     end
-    if (stall_count - stall_zero_high < 10) begin
+    if (stall_count < 10) begin
       fail("too few writeback stalls were seen to test WB_STALLS");
     end
 
-    // A clear on a quiet unit has one restart point, so the stalls that
-    // follow it are counted exactly.
-    clear_stalls();
+    // A clear on a quiet unit has one restart point, so the accesses that
+    // follow it are checked exactly.
+    clear_stalls_quiet();
     check_stalls();
-    start_traffic(8);
-    wait_issued(traffic_issue_limit, 400, "stalls after a quiet clear");
-    wait_idle(3000, "stalls after a quiet clear");
-    tick(20);
-    check_stalls();
-    if (stall_count == stall_zero_high) begin
+    quiet_stalls = stall_count;
+    start_traffic(40);
+    check_stalls_held(2);
+    clear_stalls_quiet();
+    check_stalls_held(2);
+    wait_issued(traffic_issue_limit, 1000, "stalls after a quiet clear");
+    check_stalls_final();
+    if (stall_count == quiet_stalls) begin
       fail("no writeback stall after the quiet clear of WB_STALLS");
     end
     note($sformatf("longest register request: %0d reg_clk cycles", reg_latency_max));
@@ -2754,6 +2922,7 @@
 
   task automatic test_reset();
     logic [31:0] data;
+    bit          cut_answered;
     longint      kept;
     longint      old_beats;
     longint      discarded;
@@ -2915,15 +3084,20 @@
       fail($sformatf("first request after reg_rst_n read %h, expected ID", data));
     end
 
-    // reg_rst_n at several points of a request, each followed at once by a new one
+    // reg_rst_n at several points of a WB_STALLS read, each followed at once
+    // by a new request. A read answered before the cut is judged as usual.
     for (int delay = 0; delay < 6; delay++) begin
-      reg_begin(1'b0, ADDR_STATUS, 32'd0);
+      reg_begin(1'b0, ADDR_WB_STALLS, 32'd0);
       repeat (delay) @(negedge reg_clk);
       #(0.7);
       reg_rst_n = 1'b0;
       @(negedge reg_clk);
       reg_req      = 1'b0;
       request_open = 1'b0;
+      cut_answered = ack_seen;
+      if (cut_answered) begin
+        judge_stalls(ack_data);
+      end
       repeat (delay % 3) @(negedge reg_clk);
       reg_rst_n     = 1'b1;
       reg_we        = 1'b0;
@@ -2933,6 +3107,9 @@
       request_open  = 1'b1;
       ack_seen      = 1'b0;
       reg_finish(data, 40);
+      if (!cut_answered) begin
+        cut_stalls_read();
+      end
       if (data !== 32'h1) begin
         fail($sformatf("CTRL read %h after reg_rst_n %0d cycles into a request, expected 1", data, delay));
       end
@@ -2951,7 +3128,12 @@
     tick(50);
     check_counter(CNT_DONE);
     check_status(0);
-    check_stalls();
+    check_stalls_quiet("after the cut reads");
+
+    // reads in stall cycles and a clear, checked exactly once the traffic stops
+    check_stalls_held(2);
+    clear_stalls_quiet();
+    check_stalls_held(1);
 
     // trst_n alone during traffic
     pulse_trst();
@@ -2961,6 +3143,7 @@
     // a BIST request made during a core reset runs once the reset ends
     stop_traffic();
     wait_idle(3000, "before BIST across a core reset");
+    check_stalls_quiet("before BIST across a core reset");
     set_bist_mode(1'b1, 0);
     tick(8);
     check_status(2'b01);
@@ -2991,6 +3174,7 @@
     set_bist_mode(1'b0, 1);
     start_traffic(10);
     wait_issued(traffic_issue_limit, 2000, "traffic after the resets");
+    check_stalls_final();
     finish_run();
   endtask
 
