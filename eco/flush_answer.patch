Crossing FIFOs: a flush request raised while the far acknowledge of the last one is still high takes the other
phase.

A side that had dropped its flush request and was reset again before the far acknowledge of that request had
dropped raised its request at once, and the old acknowledge answered it. The side then ended its flush while
the far side was still answering the new request, so its domain could leave its reset with the far side's
acknowledge, or the far side's view of the request, still raised. Each request now carries a phase, and the
far side returns the phase of the request that it acknowledges. A request raised while the far acknowledge is
seen high takes the other phase than that acknowledge's, and only an acknowledge of its own phase answers it,
so a request drop that the far side never saw also ends in an answer. A request raised with the far
acknowledge low takes phase 0. The phase changes only on the edge that raises the request. Both phases cross
in two more bits of each flush synchronizer.

--- a/rtl/top/lpm_async_fifo.sv
+++ b/rtl/top/lpm_async_fifo.sv
@@ -28,28 +28,36 @@
   logic                wr_blocked;
   logic                wr_clear;
   logic                wr_req;
+  logic                wr_phase;
   logic                wr_ack;
+  logic                wr_ack_phase;
   logic [PTR_BITS-1:0] wr_bin;
   logic [PTR_BITS-1:0] wr_bin_next;
   logic [PTR_BITS-1:0] wr_gray;
   logic [PTR_BITS-1:0] wr_gray_next;
   logic [PTR_BITS-1:0] rd_gray_at_wr;
   logic                rd_req_at_wr;
+  logic                rd_phase_at_wr;
   logic                rd_ack_at_wr;
+  logic                rd_ack_phase_at_wr;
 
   logic                rd_take;
   logic                rd_empty;
   logic                rd_blocked;
   logic                rd_clear;
   logic                rd_req;
+  logic                rd_phase;
   logic                rd_ack;
+  logic                rd_ack_phase;
   logic [PTR_BITS-1:0] rd_bin;
   logic [PTR_BITS-1:0] rd_bin_next;
   logic [PTR_BITS-1:0] rd_gray;
   logic [PTR_BITS-1:0] rd_gray_next;
   logic [PTR_BITS-1:0] wr_gray_at_rd;
   logic                wr_req_at_rd;
+  logic                wr_phase_at_rd;
   logic                wr_ack_at_rd;
+  logic                wr_ack_phase_at_rd;
 
   // write side crossings
   sync_cell #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
@@ -58,23 +66,27 @@
     .data_out (rd_gray_at_wr)
   );
 
-  sync_cell #(.WIDTH(2)) u_rd_flush_sync (
+  sync_cell #(.WIDTH(4)) u_rd_flush_sync (
     .clk      (wr_clk),
-    .data_in  ({rd_req, rd_ack}),
-    .data_out ({rd_req_at_wr, rd_ack_at_wr})
+    .data_in  ({rd_ack_phase, rd_phase, rd_req, rd_ack}),
+    .data_out ({rd_ack_phase_at_wr, rd_phase_at_wr, rd_req_at_wr, rd_ack_at_wr})
   );
 
   lpm_fifo_flush u_wr_flush (
-    .clk          (wr_clk),
-    .side_rst_n   (wr_side_rst_n),
-    .far_req      (rd_req_at_wr),
-    .far_ack      (rd_ack_at_wr),
-    .far_ptr_zero (rd_gray_at_wr == '0),
-    .req          (wr_req),
-    .ack          (wr_ack),
-    .clear        (wr_clear),
-    .blocked      (wr_blocked),
-    .far_reset    (wr_far_reset)
+    .clk           (wr_clk),
+    .side_rst_n    (wr_side_rst_n),
+    .far_req       (rd_req_at_wr),
+    .far_phase     (rd_phase_at_wr),
+    .far_ack       (rd_ack_at_wr),
+    .far_ack_phase (rd_ack_phase_at_wr),
+    .far_ptr_zero  (rd_gray_at_wr == '0),
+    .req           (wr_req),
+    .phase         (wr_phase),
+    .ack           (wr_ack),
+    .ack_phase     (wr_ack_phase),
+    .clear         (wr_clear),
+    .blocked       (wr_blocked),
+    .far_reset     (wr_far_reset)
   );
 
   // write pointer and full flag
@@ -110,23 +122,27 @@
     .data_out (wr_gray_at_rd)
   );
 
-  sync_cell #(.WIDTH(2)) u_wr_flush_sync (
+  sync_cell #(.WIDTH(4)) u_wr_flush_sync (
     .clk      (rd_clk),
-    .data_in  ({wr_req, wr_ack}),
-    .data_out ({wr_req_at_rd, wr_ack_at_rd})
+    .data_in  ({wr_ack_phase, wr_phase, wr_req, wr_ack}),
+    .data_out ({wr_ack_phase_at_rd, wr_phase_at_rd, wr_req_at_rd, wr_ack_at_rd})
   );
 
   lpm_fifo_flush u_rd_flush (
-    .clk          (rd_clk),
-    .side_rst_n   (rd_side_rst_n),
-    .far_req      (wr_req_at_rd),
-    .far_ack      (wr_ack_at_rd),
-    .far_ptr_zero (wr_gray_at_rd == '0),
-    .req          (rd_req),
-    .ack          (rd_ack),
-    .clear        (rd_clear),
-    .blocked      (rd_blocked),
-    .far_reset    (rd_far_reset)
+    .clk           (rd_clk),
+    .side_rst_n    (rd_side_rst_n),
+    .far_req       (wr_req_at_rd),
+    .far_phase     (wr_phase_at_rd),
+    .far_ack       (wr_ack_at_rd),
+    .far_ack_phase (wr_ack_phase_at_rd),
+    .far_ptr_zero  (wr_gray_at_rd == '0),
+    .req           (rd_req),
+    .phase         (rd_phase),
+    .ack           (rd_ack),
+    .ack_phase     (rd_ack_phase),
+    .clear         (rd_clear),
+    .blocked       (rd_blocked),
+    .far_reset     (rd_far_reset)
   );
 
   // read pointer and empty flag
--- a/rtl/top/lpm_fifo_flush.sv
+++ b/rtl/top/lpm_fifo_flush.sv
@@ -2,18 +2,29 @@
   input  logic clk,
   input  logic side_rst_n,
   input  logic far_req,
+  input  logic far_phase,
   input  logic far_ack,
+  input  logic far_ack_phase,
   input  logic far_ptr_zero,
   output logic req,
+  output logic phase,
   output logic ack,
+  output logic ack_phase,
   output logic clear,
   output logic blocked,
   output logic far_reset
 );
 
+  logic answered;
   logic acked;
   logic far_req_seen;
 
+  // A request raised while the far acknowledge of the last one is still high would be answered by that
+  // acknowledge at once, so the new request takes the other phase, and only an acknowledge of its own phase
+  // answers it. A request raised with the far acknowledge low takes phase 0. The phase changes only on the
+  // edge that raises the request, so that the far side cannot see a new phase before an earlier drop.
+  assign answered = req & far_ack & (far_ack_phase == phase);
+
   // own request
   always_ff @(posedge clk) begin
     if (!side_rst_n) begin
@@ -24,17 +35,32 @@
   end
 
   always_ff @(posedge clk) begin
-    acked <= req & far_ack;
+    if (side_rst_n || req) begin
+      phase <= phase;
+    end else if (far_ack) begin
+      phase <= ~far_ack_phase;
+    end else begin
+      phase <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    acked <= answered;
   end
 
-  // answer to the far request, held until the far pointer reads zero here,
-  // so that the far side cannot move its pointer while the cleared value is
-  // still crossing
+  // answer to the far request, with its phase, held until the far pointer reads zero here, so that the far
+  // side cannot move its pointer while the cleared value is still crossing
   always_ff @(posedge clk) begin
     ack <= far_req | (ack & ~far_ptr_zero);
   end
 
-  assign clear = far_req | (req & far_ack);
+  always_ff @(posedge clk) begin
+    if (far_req) begin
+      ack_phase <= far_phase;
+    end
+  end
+
+  assign clear = far_req | answered;
   assign blocked = ~side_rst_n | req | ack | far_req | far_ack;
 
   // far reset notice
