diff -ru a/constraints/pls_top_capture.sdc b/constraints/pls_top_capture.sdc
--- a/constraints/pls_top_capture.sdc
+++ b/constraints/pls_top_capture.sdc
@@ -38,3 +38,6 @@
 set_input_delay {*}$tester -min 0 $test_inputs
 set_output_delay {*}$tester -max 3000 $test_outputs
 set_output_delay {*}$tester -min 0 $test_outputs
+
+# rst_n reaches the three L2 valids through two gates, a port-to-port path inside the
+# tester budgets above
diff -ru a/constraints/pls_top_func.sdc b/constraints/pls_top_func.sdc
--- a/constraints/pls_top_func.sdc
+++ b/constraints/pls_top_func.sdc
@@ -77,3 +77,10 @@
 # a bound of one core period and no hold check
 set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
 set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
+
+# rst_n also gates the three L2 valids, so that they fall with the pin. The GPU's reset
+# controller launches rst_n on clk within 300 ps, and the L2 takes the valids with its own
+# budget, which the bound below loses as output delay: 943 less 28 of uncertainty and 300
+# leaves 145 ps inside.
+set_max_delay 615 -ignore_clock_latency -from [get_ports rst_n] \
+  -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid}]
diff -ru a/constraints/pls_top_shift.sdc b/constraints/pls_top_shift.sdc
--- a/constraints/pls_top_shift.sdc
+++ b/constraints/pls_top_shift.sdc
@@ -37,3 +37,6 @@
 set_input_delay {*}$tester -min 0 $test_inputs
 set_output_delay {*}$tester -max 3000 $test_outputs
 set_output_delay {*}$tester -min 0 $test_outputs
+
+# rst_n reaches the three L2 valids through two gates, a port-to-port path inside the
+# tester budgets above
