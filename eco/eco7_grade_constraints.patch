--- a/constraints/pls_top_func.sdc
+++ b/constraints/pls_top_func.sdc
@@ -103,3 +103,8 @@
 # The path to the synchronizer is a path of the link's clock as well, with a period to spare.
 set_input_delay {*}$lite -max 600 [get_ports axil_rst_n]
 set_input_delay {*}$lite -min 0 [get_ports axil_rst_n]
+
+# the register file's second reset synchronizer takes axil_rst_n on clk, as the core's takes
+# rst_n, so that path has the same bound of one core period
+set_max_delay 892 -ignore_clock_latency -from [get_ports axil_rst_n] \
+  -to [get_pins -hierarchical u_lite_early_reset?stage1*/D]
