diff -Nru a/tb/sylhet_bpu_tb.sv b/tb/sylhet_bpu_tb.sv
--- a/tb/sylhet_bpu_tb.sv
+++ b/tb/sylhet_bpu_tb.sv
@@ -1795,6 +1795,8 @@
       rng_state   = start_state;
       replay_pass = pass;
       replay_start();
+      if (pass == 1)
+        @(posedge clk);
 
       // REPLAYED TRAFFIC
       outcome_history = '0;
