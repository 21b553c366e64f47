diff -ru a/tb/dms_tb.sv b/tb/dms_tb.sv
--- a/tb/dms_tb.sv
+++ b/tb/dms_tb.sv
@@ -8,7 +8,8 @@
   localparam int MARK_LATENCY = 2;
   localparam int PRINT_LIMIT = 12;
   localparam int HANG_CYCLES = 40000;
-  localparam int OUTSTANDING_LIMIT = 32;
+  localparam int OUTSTANDING_LIMIT = 16;     // fill requests that the responder holds
+  localparam logic [31:0] ID_EXPECTED = 32'h444D_5302;  // release 2.4
   localparam int STATUS_LAG = SNAPSHOT_LAG;  // pclk cycles
   localparam int PHASE_BINS = 24;
   localparam int FREE_TAG = 250;             // above the tags that take_tag gives
@@ -215,6 +216,10 @@
   bit orphan_request;
   bit orphan_presented;
   int outstanding_peak;
+  int fill_peak;                             // most outstanding since a test cleared it
+  bit fill_limit_checked;
+  int fill_opened[int];                      // edge of a patch's first request, by patch
+  int fill_closed[int];                      // edge of its last response
   int stopping[$];                           // patches whose old sequence is stopping
   int old_transfer;                          // patch of an old request transferred at this edge
   bit fill_ready_at_edge;
@@ -317,6 +322,8 @@
     orphan_request = 1'b0;
     orphan_presented = 1'b0;
     outstanding_peak = 0;
+    fill_peak = 0;
+    fill_limit_checked = !$test$plusargs("fill_limit_off");
     old_transfer = -1;
     fill_ready_at_edge = 1'b0;
     cover_stops = 0;
@@ -471,6 +478,7 @@
         p.fill_requested = 1;
         p.fill_answered = 0;
         p.seq_mixed = 1'b0;
+        fill_opened[p.number] = cycle;
         pass = p.fill_sequences;
         return p.number;
       end
@@ -507,6 +515,7 @@
     p.fill_answered++;
     if (p.fill_answered == FILLS_PER_SLOT) begin
       p.data_gen = p.seq_mixed ? -1 : p.seq_gen;
+      fill_closed[p.number] = cycle;
       p.refill_pending = 1'b0;
       foreach (fill_seq[k]) begin
         if (fill_seq[k] == p.number) begin
@@ -749,9 +758,6 @@
     if (verbose_fills) begin
       note($sformatf("fill request %012h", fill_req_data));
     end
-    if (owed.size() >= OUTSTANDING_LIMIT) begin
-      fail($sformatf("fill request with %0d already outstanding", owed.size()));
-    end
     if (crosses_map_edge(fill_req_data)) begin
       cover_edge_fills++;
     end
@@ -763,9 +769,21 @@
     end
     entry.due = cycle + dms_stimulus::pick(latency_low, latency_high);
     owed.push_back(entry);
+  endfunction
+
+  // Counted once both transfers of the edge are in, so that a response taken
+  // at the edge of a request frees its place.
+  function automatic void count_outstanding();
     if (owed.size() > outstanding_peak) begin
       outstanding_peak = owed.size();
     end
+    if (owed.size() > fill_peak) begin
+      fill_peak = owed.size();
+    end
+    if (fill_limit_checked && owed.size() > OUTSTANDING_LIMIT) begin
+      fail($sformatf("%0d fill requests outstanding, more than the %0d that the responder holds", owed.size(),
+                     OUTSTANDING_LIMIT));
+    end
   endfunction
 
   function automatic void fill_response();
@@ -796,6 +814,7 @@
 
   function automatic void edge_sample();
     bit moved;
+    bit requested;
     cycle++;
     clk_edge_time = $realtime;
     track_status();
@@ -838,7 +857,8 @@
       desc_taken = 1'b1;
       moved = 1'b1;
     end
-    if (fill_req_valid && fill_req_ready) begin
+    requested = fill_req_valid && fill_req_ready;
+    if (requested) begin
       fill_request();
       moved = 1'b1;
     end
@@ -847,6 +867,9 @@
       response_taken = 1'b1;
       moved = 1'b1;
     end
+    if (requested) begin
+      count_outstanding();
+    end
     stop_edges();
     fill_ready_at_edge = fill_req_ready;
     if (res_valid) begin
@@ -2013,8 +2036,9 @@
 
     // access in the first pclk cycle after the reset
     apb_access(1'b0, REG_ID, 32'h0, 2);
-    if (apb_rdata != ID_VALUE || apb_error) begin
-      fail($sformatf("first APB read after the APB reset: %08h pslverr %0d", apb_rdata, apb_error));
+    if (apb_rdata != ID_EXPECTED || apb_error) begin
+      fail($sformatf("first APB read after the APB reset: %08h pslverr %0d, expected ID %08h", apb_rdata, apb_error,
+                     ID_EXPECTED));
     end
     apb_read(REG_LOD_BIAS, value);
     if (value != 32'h0) begin
@@ -2395,6 +2419,10 @@
     end
     wait_cycles(200);
     $display("fill requests outstanding with the responses held: %0d", owed.size());
+    if (owed.size() < OUTSTANDING_LIMIT) begin
+      fail($sformatf("fill requests stopped at %0d outstanding with the responses held, below the limit of %0d",
+                     owed.size(), OUTSTANDING_LIMIT));
+    end
     response_hold = 1'b0;
     fill_ready_mode = 0;
     wait_cycles(400);
@@ -2436,8 +2464,8 @@
 
     // ID, reset values, read-only writes
     apb_read(REG_ID, value);
-    if (value != ID_VALUE) begin
-      fail($sformatf("ID reads %08h", value));
+    if (value != ID_EXPECTED) begin
+      fail($sformatf("ID reads %08h, expected %08h", value, ID_EXPECTED));
     end
     apb_read(REG_LOD_BIAS, value);
     if (value != 32'h0) begin
@@ -2451,8 +2479,8 @@
     apb_write(REG_ID, 32'hFFFF_FFFF);
     status_write(32'hFFFF_FFFF, 0);
     apb_read(REG_ID, value);
-    if (value != ID_VALUE) begin
-      fail($sformatf("ID reads %08h after a write", value));
+    if (value != ID_EXPECTED) begin
+      fail($sformatf("ID reads %08h after a write, expected %08h", value, ID_EXPECTED));
     end
     check_status(STATUS_ALL, "after a STATUS write");
     flush(6'h00, 1'b0);
@@ -2547,8 +2575,8 @@
       fail($sformatf("FLUSH read with a mask on apb_pwdata: %08h pslverr %0d", apb_rdata, apb_error));
     end
     apb_read(REG_ID, value);
-    if (value != ID_VALUE) begin
-      fail($sformatf("ID reads %08h after a FLUSH read", value));
+    if (value != ID_EXPECTED) begin
+      fail($sformatf("ID reads %08h after a FLUSH read, expected %08h", value, ID_EXPECTED));
     end
     res_ready_mode = 0;
     wait_cycles(100);
@@ -2667,11 +2695,12 @@
     wait_drained();
     check_status(STATUS_ALL, "after the lost patches");
 
-    // retired while FILLING; the slot's old responses arrive later
+    // retired while FILLING with the whole limit outstanding; the slot's old
+    // responses arrive later
     response_hold = 1'b1;
     number = enqueue_patch(dms_stimulus::random_patch(take_tag(), 0, 4, 16, -1, 1'b0), none, 0);
     wait_desc_done(number + 1);
-    while (model.patches[number].fill_requested < 20) begin
+    for (int k = 0; k < 400 && owed.size() < OUTSTANDING_LIMIT; k++) begin
       @(posedge clk);
     end
     void'(send_patch(0, 4, 16, 6, 80, 1'b0));
@@ -2925,6 +2954,66 @@
     check_status(STATUS_ALL, "after the burst");
   endtask
 
+  // FILL LIMIT
+
+  // A response transfers at the edge after the cycle that it is due, so a
+  // latency of R cycles from request to response is due R - 1 cycles after
+  // the request.
+  function automatic void fixed_latency(input int cycles);
+    latency_low = cycles - 1;
+    latency_high = cycles - 1;
+  endfunction
+
+  // One patch filled with no other fill in flight, its vertices sent once it
+  // is resident. Returns the edges from its first request to its last
+  // response and the most requests outstanding in between.
+  task automatic timed_fill(input int latency, output int span, output int peak);
+    dms_patch_spec s;
+    logic [127:0] vertices[$];
+    logic [127:0] none[$];
+    int number;
+    wait_drained();
+    wait_fills_idle();
+    fixed_latency(latency);
+    fill_peak = 0;
+    s = dms_stimulus::random_patch(take_tag(), 0, 4, 16, -1, 1'b0);
+    dms_stimulus::patch_vertices(s, 8, 100, vertices);
+    number = enqueue_patch(s, none, 0);
+    wait_desc_done(number + 1);
+    wait_filled(number);
+    span = fill_closed[number] - fill_opened[number];
+    peak = fill_peak;
+    $display("FIGURE fill_time_r%0d_cycles %0d", latency, span);
+    $display("fill_limit: latency %0d cycles, %0d fill requests outstanding at most", latency, peak);
+    enqueue_list(vertices, 0);
+    wait_drained();
+  endtask
+
+  task automatic test_fill_limit();
+    int span;
+    int peak;
+
+    // one slot at a time, the responder always ready
+    fill_ready_mode = 1;
+    response_idle_percent = 0;
+    timed_fill(10, span, peak);
+    timed_fill(30, span, peak);
+    if (peak < OUTSTANDING_LIMIT) begin
+      fail($sformatf("at most %0d fill requests outstanding at a latency of 30 cycles, below the limit of %0d",
+                     peak, OUTSTANDING_LIMIT));
+    end
+
+    // slots back to back at the same latency, with back-pressure
+    fill_ready_mode = 0;
+    response_idle_percent = 10;
+    stream_patches(6, 0, 4, 16, 6, 80);
+    wait_drained();
+    wait_fills_idle();
+    latency_low = 4;
+    latency_high = 30;
+    check_status(STATUS_ALL, "after the fills at the limit");
+  endtask
+
   // STATUS FLAG HELPERS
 
   // Drains the traffic, writes a bias of 0 and resets the core for longer
@@ -3750,7 +3839,7 @@
   // A run may name several tests, separated by commas, which then follow
   // one another in that order.
 
-  string test_names[18] = '{"workload", "shared_edge", "slot_churn", "core_reset", "apb_reset", "malformed", "flush", "backpressure", "apb_regs", "lost_patches", "reset_stream", "bias_stream", "fill_burst", "status_phase", "status_race", "status_reset", "status_traffic", "status_hold"};
+  string test_names[19] = '{"workload", "shared_edge", "slot_churn", "core_reset", "apb_reset", "malformed", "flush", "backpressure", "apb_regs", "lost_patches", "reset_stream", "bias_stream", "fill_burst", "status_phase", "status_race", "status_reset", "status_traffic", "status_hold", "fill_limit"};
   string run_list[$];
   int run_turn = -1;
   bit started = 1'b0;
@@ -4005,5 +4094,16 @@
       next_turn();
     end
   end
+
+  initial begin
+    int turn;
+    wait (started);
+    turn = turn_of("fill_limit");
+    if (turn >= 0) begin
+      wait (run_turn == turn);
+      test_fill_limit();
+      next_turn();
+    end
+  end
 
 endmodule
