diff -ru a/constraints/pls_top_capture.sdc b/constraints/pls_top_capture.sdc
--- a/constraints/pls_top_capture.sdc
+++ b/constraints/pls_top_capture.sdc
@@ -39,5 +39,6 @@
 set_output_delay {*}$tester -max 3000 $test_outputs
 set_output_delay {*}$tester -min 0 $test_outputs
 
-# rst_n reaches the three L2 valids through two gates, a port-to-port path inside the
-# tester budgets above
+# rst_n reaches the three L2 valids and the shader port's ready and response valid through
+# gates, port-to-port paths inside the tester budgets above. test_mode holds the register
+# link's readies and valids low, so axil_rst_n reaches only its synchronizer here.
diff -ru a/constraints/pls_top_func.sdc b/constraints/pls_top_func.sdc
--- a/constraints/pls_top_func.sdc
+++ b/constraints/pls_top_func.sdc
@@ -84,3 +84,13 @@
 # leaves 145 ps inside.
 set_max_delay 615 -ignore_clock_latency -from [get_ports rst_n] \
   -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid}]
+
+# rst_n also gates the shader port's ready and response valid, by the same rule and the same
+# 300 ps launch; the core takes them with its 330 ps, which leaves 285 ps inside
+set_max_delay 615 -ignore_clock_latency -from [get_ports rst_n] \
+  -to [get_ports {sh_req_ready sh_rsp_valid}]
+
+# axil_rst_n gates the register link's readies and valids, and the bound of one core period
+# above holds that path too. The master takes the outputs with the link's 850 ps at the next
+# rising edge of axil_clk, so 93 ps remain inside, and a reset launched on axil_clk may reach
+# the pin up to 915 ps after the edge.
diff -ru a/constraints/pls_top_shift.sdc b/constraints/pls_top_shift.sdc
--- a/constraints/pls_top_shift.sdc
+++ b/constraints/pls_top_shift.sdc
@@ -38,5 +38,6 @@
 set_output_delay {*}$tester -max 3000 $test_outputs
 set_output_delay {*}$tester -min 0 $test_outputs
 
-# rst_n reaches the three L2 valids through two gates, a port-to-port path inside the
-# tester budgets above
+# rst_n reaches the three L2 valids and the shader port's ready and response valid through
+# gates, port-to-port paths inside the tester budgets above. test_mode holds the register
+# link's readies and valids low, so axil_rst_n reaches only its synchronizer here.
