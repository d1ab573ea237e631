Result egress: no pop while the management domain's internal reset is asserted.

The management domain's internal reset ends only in the cycle after both of its FIFO sides have ended their
flushes, and the two handshakes cross through synchronizers of their own, so the result FIFO's read side can
unblock a management cycle or more before the configuration FIFO's write side. In that gap the egress took
its ready from the free output register alone, popped a word that the core had written after its own side
unblocked, and the reset branch of res_valid threw it away. A management reset alone held across the
formation of a result packet then lost the packet's header whenever the configuration FIFO's management-side
flush synchronizer resolved an edge late. The ready now also needs the internal reset released.

The other three users of a crossing FIFO side already hold off while their domain's reset is asserted: the
configuration ingress offers only a registered word that the reset clears, the decoder's ready is a register
that the reset clears, and the result drop unit offers only the formatter's words, whose count the reset
clears. In the first cycle of a reset, before those registers clear, the FIFO side itself is blocked.

--- a/rtl/top/lpm_res_egress.sv
+++ b/rtl/top/lpm_res_egress.sv
@@ -23,7 +23,9 @@
   assign out_free = ~res_valid | res_ready;
   assign load_abort = abort_pending & out_free;
 
-  assign fifo_ready = out_free & ~abort_pending;
+  // the reset blocks pops too, since the result fifo's read side can end its flush a cycle or more before the
+  // configuration fifo's write side while the internal reset holds, and a word popped then would be lost
+  assign fifo_ready = rst_n & out_free & ~abort_pending;
   assign pop = fifo_valid & fifo_ready;
   assign in_packet_next = pop ? ~fifo_data[32] : in_packet;
 
