diff -ruN a/tb/pls_tb.sv b/tb/pls_tb.sv
--- a/tb/pls_tb.sv
+++ b/tb/pls_tb.sv
@@ -275,6 +275,30 @@
     end
   end
 
+  // the power_up run's start state is set by tb/pls_tb_power_up.sv, which only the project's
+  // own bench compiles; without it the run starts from the simulator's start state
+  bit power_up_watch = 0;
+
+
+  initial begin
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "power_up") begin
+      power_up_watch = 1;
+      l2_ready_in_reset = 1;
+      l2.reset_model();
+      shader.hold_responses = 1;
+    end
+  end
+
+  // no L2 valid in the power_up run, from time zero
+  always @(posedge clk) begin
+    if (power_up_watch && {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid} !== 3'b000) begin
+      power_up_watch = 0;
+      fail($sformatf("m_axi_arvalid %b m_axi_awvalid %b m_axi_wvalid %b after a power-up with no register access",
+                     m_axi_arvalid, m_axi_awvalid, m_axi_wvalid));
+    end
+  end
+
   // reset state of each domain. The core sees its pin five or six edges late, so bit i of the
   // history holds the pin as sampled i edges before the last edge; the register domain counts
   // its own edges.
@@ -2161,6 +2185,21 @@
       read_back(1'b1);
     endtask
 
+    // power-up in the documented order from the start state above, with no register access
+    static task power_up_test();
+      logic [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status !== 32'h0)
+        fail($sformatf("STATUS 0x%08h in the first read after power-up, expected 0", status));
+      cycles(400);
+      reg_read(REG_STATUS, status);
+      if (status !== 32'h0)
+        fail($sformatf("STATUS 0x%08h 400 cycles after power-up, expected 0", status));
+      if (l2_ar_count != 0 || l2_aw_count != 0 || l2_w_beats != 0)
+        fail($sformatf("%0d AR and %0d AW handshakes and %0d W beats after a power-up with no register access",
+                       l2_ar_count, l2_aw_count, l2_w_beats));
+    endtask
+
     // reset entry of the L2 link, and STATUS around the end of a job after a register reset
     static function string entry_point_name(input int point);
       case (point)
@@ -4239,7 +4278,7 @@
     $assertoff(0, dut);
 
     // both resets from time zero; the register reset outlasts the core reset by enough axil_clk edges
-    bench::cycles(10);
+    bench::cycles(test_name == "power_up" ? 6 : 10);
     #(period_ns / 4.0);
     rst_n = 1'b1;
     wait (lite_low_edges >= 6);
@@ -4262,6 +4301,7 @@
       "order": bench::order_test();
       "pitch": bench::pitch_test();
       "pitch_hold": bench::pitch_hold_test();
+      "power_up": bench::power_up_test();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
diff -ruN a/tb/pls_tb_power_up.sv b/tb/pls_tb_power_up.sv
--- a/tb/pls_tb_power_up.sv
+++ b/tb/pls_tb_power_up.sv
@@ -0,0 +1,57 @@
+// a flop's start value, set by force and release as the standard deposits it. The two-state
+// simulator loses the value at a release in the same step, so it takes a plain write.
+`ifdef VERILATOR
+`define deposit(target, value) target = value
+`else
+`define deposit(target, value) begin force target = value; release target; end
+`endif
+
+// start state of the power_up run, which the resets do not reach in time. The core's reset
+// flops and the divider are 0, so axil_clk has no edge before the core is in reset, and the
+// register file holds a TILE_CTRL write that starts a whole-pixel store; every other flop
+// keeps its power-up value. The modules are bound into the RTL's modules, which a netlist
+// does not have.
+bind pls_reset_sync pls_tb_sync_start power_up_state ();
+bind pls_regs pls_tb_core_start power_up_state ();
+
+// reset synchronizers in the power_up run. The core's has taken rst_n, and every other one
+// holds 1, as if axil_rst_n had not reached it.
+module pls_tb_sync_start;
+
+  initial begin
+    string name;
+    string path;
+    path = $sformatf("%m");
+    if ($value$plusargs("test=%s", name) && name == "power_up") begin
+      if (path.substr(0, 22) == "pls_tb.dut.u_core_reset") begin
+        `deposit(pls_reset_sync.stage1, 1'b0);
+        `deposit(pls_reset_sync.stage2, 1'b0);
+      end else begin
+        `deposit(pls_reset_sync.stage1, 1'b1);
+        `deposit(pls_reset_sync.stage2, 1'b1);
+      end
+    end
+  end
+
+endmodule
+
+// core and register file flops in the power_up run, reached from the top of the bench
+module pls_tb_core_start;
+
+  initial begin
+    string name;
+    if ($value$plusargs("test=%s", name) && name == "power_up") begin
+      `deposit(pls_tb.dut.core_rst_early_n, 1'b0);
+      `deposit(pls_tb.dut.core_rst_late_n, 1'b0);
+      `deposit(pls_tb.dut.core_rst_n, 1'b0);
+      `deposit(pls_tb.dut.u_clock_div.divided, 1'b0);
+      `deposit(pls_tb.dut.u_regs.write_open, 1'b1);
+      `deposit(pls_tb.dut.u_regs.write_addr, 8'h0C);
+      `deposit(pls_tb.dut.u_regs.write_data, 32'h00000009);
+      `deposit(pls_tb.dut.u_regs.write_strb, 4'hF);
+      `deposit(pls_tb.dut.u_regs.busy_flag, 1'b0);
+      `deposit(pls_tb.dut.u_lite_cross.busy_held, 1'b0);
+    end
+  end
+
+endmodule
