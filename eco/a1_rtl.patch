--- a/rtl/dundalk_kpr.sv
+++ b/rtl/dundalk_kpr.sv
@@ -331,7 +331,8 @@
     .scan_en     (scan_en),
     .tile_error  (tile_error),
     .refine      (refine),
-    .kp_written  (kp_push),
+    .kp_written  (kp_release),
+    .kp_valid    (kp_valid),
     .drop_add    (drop_add),
     .thr_contrast(thr_contrast),
     .thr_edge    (thr_edge),
--- a/rtl/kpr_ahb.sv
+++ b/rtl/kpr_ahb.sv
@@ -18,6 +18,7 @@
   input  logic        tile_error,
   input  logic        refine,
   input  logic        kp_written,
+  input  logic        kp_valid,
   input  logic [1:0]  drop_add,
   output logic [15:0] thr_contrast,
   output logic [15:0] thr_edge,
@@ -59,6 +60,7 @@
   logic        tile_error_q;
   logic        tile_error_next;
   logic        refine_hclk;
+  logic        kp_valid_hclk;
   logic        push_busy;
   logic        status_busy;
   logic [2:0]  drops_waiting_q;
@@ -221,6 +223,13 @@
     .q    (refine_hclk)
   );
 
+  kpr_sync u_kp_valid_sync (
+    .clk  (hclk),
+    .rst_n(hresetn),
+    .d    (kp_valid),
+    .q    (kp_valid_hclk)
+  );
+
   // counters
   kpr_counter_sync u_keypoint_counter (
     .clk       (clk),
@@ -257,10 +266,10 @@
 
   always_comb begin
     case (word)
-      WORD_ID: read_data = 32'h4b505231;
+      WORD_ID: read_data = 32'h4b505232;
       WORD_CONTRAST: read_data = {16'd0, contrast_next};
       WORD_EDGE: read_data = {16'd0, edge_next};
-      WORD_STATUS: read_data = {28'd0, ~core_rst_hclk_n, status_busy, refine_hclk, tile_error_next};
+      WORD_STATUS: read_data = {27'd0, kp_valid_hclk & core_rst_hclk_n, ~core_rst_hclk_n, status_busy, refine_hclk, tile_error_next};
       WORD_KEYPOINTS: read_data = {16'd0, keypoint_count};
       WORD_DROPS: read_data = {16'd0, drop_count};
       default: read_data = 32'd0;
