Fault for the slot matrix of test mode (check_states): slot 1's hold also takes the slot's own
direction, so a weak not-taken slot 1 is answered as predicted in mode 3 instead of with its guess.
Slot 0 and weak taken slots are held as specified, so the cleared tables of the clear window (every
slot weak taken) and the trainings of the slot states (guess 00) answer as revision 2.
Applied with patch -p1 on a copy of build/metal/src (make metal-faults).

diff -Nru a/rtl/bpu_sum.sv b/rtl/bpu_sum.sv
--- a/rtl/bpu_sum.sv
+++ b/rtl/bpu_sum.sv
@@ -134,7 +134,7 @@
   logic [1:0] pred;
 
   assign answer[0] = hold_weak & weak_slots[0] ? guess[0] : direction[0];
-  assign answer[1] = hold_weak & weak_slots[1] ? guess[1] : direction[1];
+  assign answer[1] = hold_weak & weak_slots[1] & direction[1] ? guess[1] : direction[1];
 
   assign pred[0] = ~guess_only & cond[0] ? answer[0] : guess[0];
   assign pred[1] = ~guess_only & cond[1] ? answer[1] : guess[1];
