--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -112,7 +112,7 @@
   // also holds through the clk_lite cycle in which done_held is seen, so that STATUS reads busy
   // until done rises and no read returns neither. In every other case busy_flag is 1 in that
   // cycle, so the term changes nothing else.
-  assign busy = busy_flag | busy_held | done_held;
+  assign busy = busy_flag | busy_held;
 
   // accesses are decoded from the copies taken when the readies open, since the master holds
   // address and data until the handshake; the pins then only reach a register
