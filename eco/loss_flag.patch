Loss flag of a DECISION record refused in the cycle of a packet event: the event carries it,
and no flag stays pending. Applied by make eco-rtl to the copy under build/eco.

--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -167,15 +167,16 @@
   end
 
   // Flag the first record queued after a loss
-  // A decision record committed in the same cycle goes first and takes the flag.
-  assign event_loss = loss & ~decision_commit;
+  // A decision record committed in the same cycle goes first and takes the flag. A decision
+  // record refused in the cycle of a packet event gives its flag to that event.
+  assign event_loss = (loss & ~decision_commit) | decision_refuse;
   assign event_first = {event_word[31:29], event_loss, event_word[27:0]};
 
   always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
     if (!core_rst_n_sync) begin
       loss <= 1'b0;
     end else begin
-      loss <= (loss & ~decision_commit & ~event_push) | event_lost | decision_refuse;
+      loss <= (loss & ~decision_commit & ~event_push) | event_lost | (decision_refuse & ~event_push);
     end
   end
 
