--- a/rtl/top/lpm_rst_bridge.sv
+++ b/rtl/top/lpm_rst_bridge.sv
@@ -1,6 +1,7 @@
 module lpm_rst_bridge (
   input  logic clk,
   input  logic rst_pin_n,
+  input  logic far_pin_n,
   input  logic test_mode,
   input  logic flush_done,
   output logic side_rst_n,
@@ -8,6 +9,8 @@
 );
 
   logic released;
+  logic far_rst_n;
+  logic far_seen;
 
   reset_sync u_sync (
     .clk        (clk),
@@ -16,10 +19,26 @@
     .rst_sync_n (side_rst_n)
   );
 
-  // a flush started later by the far side must not reset this domain, so
-  // the release holds once this domain's own flush has finished
+  // the far domain's pin, seen here so that a reset that overlaps this one ends with it
+  reset_sync u_far_sync (
+    .clk        (clk),
+    .rst_pin_n  (far_pin_n),
+    .test_mode  (test_mode),
+    .rst_sync_n (far_rst_n)
+  );
+
+  // The far pin must read high for two cycles before a release. A far reset of the minimum length can
+  // rise here in the same cycle as its flush request arrives, when both synchronizers resolve at their
+  // worst, and the request must be seen first.
+  always_ff @(posedge clk) begin
+    far_seen <= far_rst_n;
+  end
+
+  // a flush started by the far side after this domain has left its reset must not reset it again, so the
+  // release holds once it is taken; it is taken only with the far pin seen high, so that a far reset that
+  // began while this one was held keeps both held until both flushes end
   always_ff @(posedge clk) begin
-    released <= side_rst_n & (released | flush_done);
+    released <= side_rst_n & (released | (flush_done & far_rst_n & far_seen));
   end
 
   assign rst_n = side_rst_n & released;
--- a/rtl/top/lpm_top.sv
+++ b/rtl/top/lpm_top.sv
@@ -132,6 +132,7 @@
   lpm_rst_bridge u_rst_core (
     .clk        (clk_core),
     .rst_pin_n  (rst_core_n),
+    .far_pin_n  (rst_mgmt_n),
     .test_mode  (test_mode),
     .flush_done (cfg_rd_flush_done & res_wr_flush_done),
     .side_rst_n (core_side_rst_n),
@@ -141,6 +142,7 @@
   lpm_rst_bridge u_rst_mgmt (
     .clk        (clk_mgmt),
     .rst_pin_n  (rst_mgmt_n),
+    .far_pin_n  (rst_core_n),
     .test_mode  (test_mode),
     .flush_done (cfg_wr_flush_done & res_rd_flush_done),
     .side_rst_n (mgmt_side_rst_n),
