Fault for the mode 3 clear window of test mode (clear_sweep after a core reset in mode 3): the hold
comes from a mode 3 flag decoded beside the core copy of CTRL, and that flag is also cleared by the
core reset, which leaves the core copy itself alone. After a core reset in mode 3 nothing is held
until CTRL is written again. Without "|| core_rst" the flag would equal length_mode == 3.
Applied with patch -p1 on a copy of build/metal/src (make metal-faults).

diff -Nru a/rtl/bpu_regs.sv b/rtl/bpu_regs.sv
--- a/rtl/bpu_regs.sv
+++ b/rtl/bpu_regs.sv
@@ -18,6 +18,7 @@
   output logic                    predict_enable,
   output logic                    train_enable,
   output logic [1:0]              length_mode,
+  output logic                    hold_mode,
   input  logic                    sweep_busy,
   input  logic                    long_mode,
   input  logic [THETA_BITS-1:0]   theta,
@@ -247,6 +248,13 @@
     if (core_start && cross_kind == KIND_READ)
       hold <= core_data;
 
+  // Mode 3 decoded once, beside the core copy of CTRL.
+  always_ff @(posedge clk)
+    if (core_cfg_rst || core_rst)
+      hold_mode <= 1'b0;
+    else if (core_start && cross_kind == KIND_CTRL)
+      hold_mode <= cross_value[3:2] == 2'd3;
+
   assign predict_enable = core_ctrl[0];
   assign train_enable   = core_ctrl[1];
   assign length_mode    = core_ctrl[3:2];
diff -Nru a/rtl/sylhet_bpu.sv b/rtl/sylhet_bpu.sv
--- a/rtl/sylhet_bpu.sv
+++ b/rtl/sylhet_bpu.sv
@@ -77,6 +77,7 @@
   logic                  predict_enable;
   logic                  train_enable;
   logic [1:0]            length_mode;
+  logic                  hold_mode;
   logic                  long_mode;
   logic                  sweep_busy;
   logic [THETA_BITS-1:0] theta;
@@ -325,7 +326,7 @@
     .cond       (s4_cond),
     .guess      (s4_guess),
     .guess_only (s4_guess_only),
-    .hold_weak  (length_mode == 2'd3),
+    .hold_weak  (hold_mode),
     .direction  (s4_direction),
     .weak_slots (s4_weak),
     .taken      (s4_taken),
@@ -453,6 +454,7 @@
     .predict_enable   (predict_enable),
     .train_enable     (train_enable),
     .length_mode      (length_mode),
+    .hold_mode        (hold_mode),
     .sweep_busy       (sweep_busy),
     .long_mode        (long_mode),
     .theta            (theta),
