diff -ru a/rtl/dms_pkg.sv b/rtl/dms_pkg.sv
--- a/rtl/dms_pkg.sv
+++ b/rtl/dms_pkg.sv
@@ -12,6 +12,7 @@
   localparam int QUEUE_DEPTH = 128;
   localparam int RESULT_DEPTH = 24;
   localparam int TRACKER_DEPTH = 32;
+  localparam int FILL_LIMIT = 16;            // fill requests outstanding at most
   localparam int FILLS_PER_SLOT = 80;
   localparam int FINE_FILLS = 64;
   localparam int MAX_LEVEL = 14;
@@ -63,7 +64,7 @@
   localparam logic [11:0] REG_LOD_BIAS = 12'h004;
   localparam logic [11:0] REG_FLUSH = 12'h008;
   localparam logic [11:0] REG_STATUS = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h444D_5301;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5302;
 
   // RECODED WEIGHTS
   localparam int WEIGHT_BITS = 12;           // unsigned, units of 1/4096
diff -ru a/rtl/dms_tile_loader.sv b/rtl/dms_tile_loader.sv
--- a/rtl/dms_tile_loader.sv
+++ b/rtl/dms_tile_loader.sv
@@ -165,7 +165,7 @@
   logic out_skid_valid;
   logic [47:0] request_data;
   assign emit = current_valid & current_fetchable & ~out_skid_valid
-                & (inflight < 6'(TRACKER_DEPTH));
+                & (inflight < 6'(FILL_LIMIT));
 
   always_comb begin
     request_data = '0;
