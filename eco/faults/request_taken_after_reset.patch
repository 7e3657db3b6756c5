Fault for the crossing testbench: the core side takes the request as soon as its configuration reset
ends, without first seeing the request low. After a configuration reset of one cfg_clk cycle during a
CTRL write, a request synchronizer that passes the fall one clk edge after the reset synchronizer's
lets the cut write land after the default.
Applied with patch -p1 on a copy of build/metal/src (make crossing-bad).

diff -Nru a/rtl/bpu_regs.sv b/rtl/bpu_regs.sv
--- a/rtl/bpu_regs.sv
+++ b/rtl/bpu_regs.sv
@@ -214,27 +214,13 @@
     .q   (core_request)
   );
 
-  // Request after a configuration reset
-  // A reset of one cfg_clk cycle drops cross_request at the edge at which cfg_rst falls, and the two
-  // synchronizers can pass those falls on different clk edges. After core_cfg_rst the core side
-  // therefore takes no request until it has seen the request low, so a transfer that the reset cut
-  // short is never taken late. With clk at least a ninth of cfg_clk the wait ends before the
-  // request of the defaults arrives.
-  logic core_wait;
-  logic core_take;
-
-  always_ff @(posedge clk)
-    core_wait <= core_cfg_rst || (core_wait && core_request);
-
-  assign core_take = core_request && !core_wait;
-
   // Handshake
   // The core reset leaves this side alone, so a transfer taken before it completes. The
   // synchronized configuration reset clears the acknowledge and holds off new transfers.
-  assign core_start = core_take && !core_ack && !core_rst && !core_cfg_rst;
+  assign core_start = core_request && !core_ack && !core_rst && !core_cfg_rst;
 
   always_ff @(posedge clk)
-    core_ack <= core_take && !core_cfg_rst && (core_ack || !core_rst);
+    core_ack <= core_request && !core_cfg_rst && (core_ack || !core_rst);
 
   // Qualified capture
   // The payload and hold registers cross without synchronizers. Each is stable for at least
