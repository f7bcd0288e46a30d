deliberate test bug: the transmit reads the descriptor bank for every exhausted head again, as release 1.1 did.
Applies to the patched copy (make eco1); the empty_polls window of +test=fanout256 +seed=4 must fail on it.

--- a/build/eco1/rtl/mre_transmit.sv
+++ b/build/eco1/rtl/mre_transmit.sv
@@ -217,7 +217,7 @@
   // stage's interface register, so the lookup runs beside the head read.
   assign nonempty_head_interface = head_interface;
   assign descriptor_read_valid = head_valid && entry_exhausted;
-  assign descriptor_read_memory = nonempty_head;
+  assign descriptor_read_memory = 1'b1;
   assign descriptor_read_descriptor = entry_descriptor;
 
   always_ff @(posedge clk) begin
