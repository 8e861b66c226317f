--- a/rtl/rru_replay_ctrl.sv
+++ b/rtl/rru_replay_ctrl.sv
@@ -233,7 +233,19 @@
   assign reject = request_check & ~accept;
 
   // choose restart or lower
-  assign restart = accept;
+  logic [4:0] lower_left;
+  logic       request_later;
+  logic       request_at_end;
+  logic       lower;
+
+  // An accepted request is never younger than the end point, so any accepted request other than
+  // the end point itself is older and may lower it. A flush reads no batch and always restarts.
+  assign lower_left = word_gap(request_word, bank_word(replay_word_q, request_bank));
+  assign request_later = lower_left < batches_left_q;
+  assign request_at_end = (request_bank == end_bank_q) & (request_limit == end_limit_q)
+                        & (lower_left == batches_left_q - 5'd1);
+  assign lower = accept & ~request_flush & addressing_q & request_later & ~request_at_end;
+  assign restart = accept & ~lower;
 
   // accept the allocation
   logic [2:0] alloc_count;
@@ -337,6 +349,9 @@
     if (restart) begin
       batches_left_d = request_left;
     end
+    if (lower) begin
+      batches_left_d = lower_left;
+    end
   end
 
   // mask the banks of a batch and put them in age order
