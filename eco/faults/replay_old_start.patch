diff -Nru a/tb/sylhet_bpu_tb.sv b/tb/sylhet_bpu_tb.sv
--- a/tb/sylhet_bpu_tb.sv
+++ b/tb/sylhet_bpu_tb.sv
@@ -1792,9 +1792,9 @@
     for (int pass = 0; pass < 2; pass++) begin
       port_rng_state = 32'h6d2b_79f5;
       reg_write_word(3'd1, pass == 0 ? 32'h3 : 32'hf);
-      rng_state   = start_state;
       replay_pass = pass;
       replay_start();
+      rng_state   = start_state;
 
       // REPLAYED TRAFFIC
       outcome_history = '0;
