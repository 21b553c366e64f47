diff -ruN a/rtl/dms.sv b/rtl/dms.sv
--- a/rtl/dms.sv	2026-12-25 09:06:31.972106553 +0000
+++ b/rtl/dms.sv	2026-12-25 09:06:31.975771687 +0000
@@ -72,13 +72,16 @@
   logic flush_req;
   logic [5:0] flush_value;
   logic flush_ack;
+  logic clear_req;
+  logic [3:0] clear_value;
   logic status_toggle;
-  logic [15:0] status_value;
+  logic [16:0] status_value;
   logic status_ack_toggle;
   logic bias_valid;
   logic [3:0] bias;
   logic flush_valid;
   logic [SLOTS-1:0] flush_mask;
+  logic [3:0] status_clear;                  // STATUS bits 5:2
   logic [15:0] status;
 
   dms_apb_regs u_apb_regs (
@@ -99,6 +102,8 @@
     .flush_req(flush_req),
     .flush_mask(flush_value),
     .flush_ack(flush_ack),
+    .clear_req(clear_req),
+    .clear_mask(clear_value),
     .status_toggle(status_toggle),
     .status_value(status_value),
     .status_ack_toggle(status_ack_toggle)
@@ -113,6 +118,8 @@
     .flush_req(flush_req),
     .flush_mask(flush_value),
     .flush_ack(flush_ack),
+    .clear_req(clear_req),
+    .clear_mask(clear_value),
     .status_toggle(status_toggle),
     .status_value(status_value),
     .status_ack_toggle(status_ack_toggle),
@@ -120,6 +127,7 @@
     .bias(bias),
     .flush_valid(flush_valid),
     .flush(flush_mask),
+    .clear(status_clear),
     .status(status)
   );
 
@@ -160,6 +168,7 @@
     .bias_applied(bias_applied),
     .slot_free(slot_free),
     .alloc_valid(alloc_valid),
+    .malformed_clear(status_clear[2]),
     .malformed_seen(malformed_seen),
     .held_valid(held_valid),
     .held_tag(held_tag),
@@ -287,6 +296,7 @@
     .slot_map_base(slot_map_base),
     .slot_map_size(slot_map_size),
     .outstanding_zero(outstanding_zero),
+    .orphan_clear(status_clear[1]),
     .orphan_seen(orphan_seen),
     .fill_req_valid(fill_req_valid_core),
     .fill_req_ready(fill_req_ready),
@@ -339,6 +349,8 @@
   logic [15:0] height;
   logic result_valid;
   logic [R_LOST:0] result_data;
+  logic lost_taken;                          // result transfers carrying these flags
+  logic no_slot_taken;
   logic lost_seen;
   logic no_slot_seen;
 
@@ -387,6 +399,10 @@
     .height(height),
     .result_valid(result_valid),
     .result_data(result_data),
+    .lost_taken(lost_taken),
+    .no_slot_taken(no_slot_taken),
+    .lost_clear(status_clear[0]),
+    .no_slot_clear(status_clear[3]),
     .lost_seen(lost_seen),
     .no_slot_seen(no_slot_seen)
   );
@@ -537,6 +553,9 @@
     .credit_return(credit_return)
   );
 
+  assign lost_taken = res_valid_core & res_ready & res_data[R_LOST];
+  assign no_slot_taken = res_valid_core & res_ready & res_data[R_NO_SLOT];
+
   // STATUS
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
diff -ruN a/rtl/dms_apb_regs.sv b/rtl/dms_apb_regs.sv
--- a/rtl/dms_apb_regs.sv	2026-12-25 09:06:31.972266212 +0000
+++ b/rtl/dms_apb_regs.sv	2026-12-25 09:06:31.976114378 +0000
@@ -23,8 +23,10 @@
   output logic flush_req,
   output logic [5:0] flush_mask,
   input  logic flush_ack,
+  output logic clear_req,
+  output logic [3:0] clear_mask,
   input  logic status_toggle,
-  input  logic [15:0] status_value,
+  input  logic [16:0] status_value,          // bit 16 is the clear request as the core applied it
   output logic status_ack_toggle
 );
 
@@ -59,6 +61,7 @@
   logic access;
   logic ready;
   logic flush_wait;                          // FLUSH write held in its access phase
+  logic clear_wait;                          // STATUS write held in its access phase
   logic select_id;
   logic select_bias;
   logic select_flush;
@@ -66,8 +69,9 @@
   logic mapped;
   logic bias_write;
   logic flush_write;
+  logic clear_write;
 
-  assign start = apb_psel & ~ready & ~flush_wait;
+  assign start = apb_psel & ~ready & ~flush_wait & ~clear_wait;
   assign access = apb_psel & apb_penable;
   assign select_id = apb_paddr == REG_ID;
   assign select_bias = apb_paddr == REG_LOD_BIAS;
@@ -76,13 +80,14 @@
   assign mapped = select_id | select_bias | select_flush | select_status;
   assign bias_write = start & apb_pwrite & select_bias;
   assign flush_write = start & apb_pwrite & select_flush;
+  assign clear_write = start & apb_pwrite & select_status;
 
   // STATUS RECEIVE
   logic status_seen;
   logic status_change;
   logic status_arrived;                      // snapshot loaded at the last edge
   logic snapshot_valid;
-  logic [15:0] snapshot;
+  logic [16:0] snapshot;
 
   assign status_change = status_toggle_sync ^ status_seen;
   assign status_ack_toggle = status_seen;
@@ -223,6 +228,54 @@
     end
   end
 
+  // CLEAR SEND
+  // The snapshot is the acknowledge. The write completes on the first snapshot that
+  // carries its request, so the snapshot read next was taken after the core cleared the
+  // flags. A snapshot that still carries a request, from before the last APB reset say,
+  // holds the next send. As for a flush, the mask is sent only in the access phase.
+  logic clear_sent;
+  logic clear_acknowledged;
+  logic clear_busy;
+  logic clear_send;
+  logic clear_done;
+  logic clear_abort;
+
+  assign clear_acknowledged = snapshot_valid & snapshot[16];
+  assign clear_busy = ~snapshot_valid | clear_req | snapshot[16];
+  assign clear_send = clear_wait & ~clear_sent & ~clear_busy & core_up & access;
+  assign clear_done = clear_wait & clear_sent & clear_acknowledged & core_up;
+  assign clear_abort = clear_wait & ~core_up;
+
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      clear_wait <= 1'b0;
+      clear_sent <= 1'b0;
+      clear_req <= 1'b0;
+    end else begin
+      if (clear_write && core_up) begin
+        clear_wait <= 1'b1;
+      end else if (clear_done || clear_abort) begin
+        clear_wait <= 1'b0;
+      end
+      if (clear_write) begin
+        clear_sent <= 1'b0;
+      end else if (clear_send) begin
+        clear_sent <= 1'b1;
+      end
+      if (clear_send) begin
+        clear_req <= 1'b1;
+      end else if (clear_acknowledged) begin
+        clear_req <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (clear_send) begin
+      clear_mask <= apb_pwdata[5:2];
+    end
+  end
+
   // READ DATA
   logic [15:0] status_read;
   logic [31:0] read_data;
@@ -250,8 +303,8 @@
   logic immediate;
   logic start_error;
 
-  assign immediate = ~(apb_pwrite & select_flush & core_up);
-  assign start_error = ~mapped | (apb_pwrite & select_flush & ~core_up);
+  assign immediate = ~(apb_pwrite & (select_flush | select_status) & core_up);
+  assign start_error = ~mapped | (apb_pwrite & (select_flush | select_status) & ~core_up);
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
@@ -261,8 +314,8 @@
       ready <= immediate;
       apb_pslverr <= start_error;
     end else if (access && !ready) begin
-      ready <= flush_done | flush_abort;
-      apb_pslverr <= flush_abort;
+      ready <= flush_done | flush_abort | clear_done | clear_abort;
+      apb_pslverr <= flush_abort | clear_abort;
     end else begin
       ready <= 1'b0;
       apb_pslverr <= 1'b0;
diff -ruN a/rtl/dms_cdc_core.sv b/rtl/dms_cdc_core.sv
--- a/rtl/dms_cdc_core.sv	2026-12-25 09:06:31.972363554 +0000
+++ b/rtl/dms_cdc_core.sv	2026-12-25 09:06:31.976322558 +0000
@@ -1,4 +1,4 @@
-// Core side of the APB crossing with the bias and flush receivers and the status sender.
+// Core side of the APB crossing with the bias, flush and clear receivers and the status sender.
 module dms_cdc_core (
   input  logic clk,
   input  logic rst_n,
@@ -9,14 +9,17 @@
   input  logic flush_req,
   input  logic [5:0] flush_mask,
   output logic flush_ack,
+  input  logic clear_req,
+  input  logic [3:0] clear_mask,
   output logic status_toggle,
-  output logic [15:0] status_value,
+  output logic [16:0] status_value,
   input  logic status_ack_toggle,
 
   output logic bias_valid,
   output logic [3:0] bias,
   output logic flush_valid,
   output logic [5:0] flush,
+  output logic [3:0] clear,                  // one-cycle clear of STATUS bits 5:2
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0] status                 // bit 0 is always zero
   /* verilator lint_on UNUSEDSIGNAL */
@@ -28,6 +31,7 @@
   logic bias_req_sync;
   logic flush_req_sync;
   logic status_ack_sync;
+  logic clear_req_sync;
 
   dms_cdc_sync #(
     .WIDTH(3)
@@ -38,6 +42,13 @@
     .q({bias_req_sync, flush_req_sync, status_ack_sync})
   );
 
+  dms_cdc_sync u_clear_sync (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(clear_req),
+    .q(clear_req_sync)
+  );
+
   // BIAS RECEIVE
   // A request seen in reset is acknowledged and dropped. The APB side sends the bias again.
   logic bias_seen;
@@ -94,6 +105,32 @@
     end
   end
 
+  // CLEAR RECEIVE
+  // The flags clear one edge after the clear register loads. The applied copy of the
+  // request rises on that edge and reaches the snapshot one edge later, beside the cleared
+  // flags, and the snapshot is the acknowledge. The seen and applied registers follow the
+  // request through a core reset, like the others here.
+  logic clear_seen;
+  logic clear_take;
+  logic clear_applied;
+  logic clear_reported;
+
+  assign clear_take = clear_req_sync & ~clear_seen;
+
+  always_ff @(posedge clk) begin
+    clear_seen <= clear_req_sync;
+    clear_applied <= clear_seen;
+    clear_reported <= clear_applied;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear <= 4'd0;
+    end else begin
+      clear <= clear_take ? clear_mask : 4'd0;
+    end
+  end
+
   // STATUS SEND
   // After a reset the first snapshot waits 31 cycles, longer than three pclk periods, so
   // that a request cut short by the reset has been taken or dropped on the APB side
@@ -121,7 +158,7 @@
 
   always_ff @(posedge clk) begin
     if (status_load) begin
-      status_value <= {status[15:1], bias_needed};
+      status_value <= {clear_reported, status[15:1], bias_needed};
     end
   end
 
diff -ruN a/rtl/dms_desc_in.sv b/rtl/dms_desc_in.sv
--- a/rtl/dms_desc_in.sv	2026-12-25 09:06:31.972533873 +0000
+++ b/rtl/dms_desc_in.sv	2026-12-25 09:06:31.977892238 +0000
@@ -17,6 +17,7 @@
 
   input  logic slot_free,
   output logic alloc_valid,
+  input  logic malformed_clear,
   output logic malformed_seen,
 
   output logic held_valid,
@@ -231,6 +232,11 @@
   );
 
   // ALLOCATION
+  // The flag counts a malformed descriptor from the edge that accepted its last beat, but
+  // is set only when the descriptor takes its slot. A clear in between marks the held
+  // descriptor, which then sets nothing.
+  logic held_cleared;
+
   assign alloc_valid = complete & lod_done & slot_free;
   assign release_held = alloc_valid | drop;
 
@@ -239,6 +245,7 @@
       lod_started <= 1'b0;
       lod_done <= 1'b0;
       malformed_seen <= 1'b0;
+      held_cleared <= 1'b0;
     end else begin
       if (release_held) begin
         lod_started <= 1'b0;
@@ -251,8 +258,15 @@
           lod_done <= 1'b1;
         end
       end
-      if (alloc_valid && entry_malformed) begin
+      if (release_held) begin
+        held_cleared <= 1'b0;
+      end else if (malformed_clear && (complete || (port_valid && port_last))) begin
+        held_cleared <= 1'b1;
+      end
+      if (alloc_valid && entry_malformed && !held_cleared && !malformed_clear) begin
         malformed_seen <= 1'b1;
+      end else if (malformed_clear) begin
+        malformed_seen <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/dms_issue.sv b/rtl/dms_issue.sv
--- a/rtl/dms_issue.sv	2026-12-25 09:06:31.972639691 +0000
+++ b/rtl/dms_issue.sv	2026-12-25 09:06:31.976705365 +0000
@@ -54,6 +54,10 @@
   output logic result_valid,
   output logic [R_LOST:0] result_data,
 
+  input  logic lost_taken,
+  input  logic no_slot_taken,
+  input  logic lost_clear,
+  input  logic no_slot_clear,
   output logic lost_seen,
   output logic no_slot_seen
 );
@@ -182,11 +186,15 @@
       no_slot_seen <= 1'b0;
     end else begin
       credits <= credits - 5'(vertex_go) + 5'(credit_return);
-      if (|retire) begin
+      if (lost_taken) begin
         lost_seen <= 1'b1;
+      end else if (lost_clear) begin
+        lost_seen <= 1'b0;
       end
-      if (vertex_go && !any_match) begin
+      if (no_slot_taken) begin
         no_slot_seen <= 1'b1;
+      end else if (no_slot_clear) begin
+        no_slot_seen <= 1'b0;
       end
     end
   end
diff -ruN a/rtl/dms_tile_loader.sv b/rtl/dms_tile_loader.sv
--- a/rtl/dms_tile_loader.sv	2026-12-25 09:06:31.973069326 +0000
+++ b/rtl/dms_tile_loader.sv	2026-12-25 09:06:31.976909267 +0000
@@ -15,6 +15,7 @@
   input  logic [SLOTS-1:0][11:0] slot_map_base,
   input  logic [SLOTS-1:0][3:0] slot_map_size,
   output logic [SLOTS-1:0] outstanding_zero,
+  input  logic orphan_clear,
   output logic orphan_seen,
 
   output logic fill_req_valid,
@@ -301,6 +302,8 @@
       end
       if (port_valid && port_orphan) begin
         orphan_seen <= 1'b1;
+      end else if (orphan_clear) begin
+        orphan_seen <= 1'b0;
       end
     end
   end
