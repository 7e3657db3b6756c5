Fault for the mode 0 against mode 3 replay of test random (seed 1): a weak slot resolved in mode 3
is not counted in MISPREDICTS, as if a held slot's miss were not the predictor's. The hold reaches
the event counter only: the answers, the tables, theta and the monitor are as in revision 2.
Applied with patch -p1 on a copy of build/metal/src (make metal-faults).

diff -Nru a/rtl/bpu_train.sv b/rtl/bpu_train.sv
--- a/rtl/bpu_train.sv
+++ b/rtl/bpu_train.sv
@@ -204,7 +204,7 @@
       event_mispredict <= '0;
     end else begin
       event_train      <= processed;
-      event_mispredict <= mispredict & {2{processed}};
+      event_mispredict <= mispredict & ~({2{length_mode == 2'd3}} & field_weak) & {2{processed}};
     end
   end
 
