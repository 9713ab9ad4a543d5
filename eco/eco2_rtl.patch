diff -ru a/rtl/pls_lite_cross.sv b/rtl/pls_lite_cross.sv
--- a/rtl/pls_lite_cross.sv
+++ b/rtl/pls_lite_cross.sv
@@ -9,6 +9,7 @@
   input  logic       job_done,
   input  logic       job_error,
   input  logic [1:0] buf_idle,
+  input  logic       done_seen,
   output logic       busy_held,
   output logic       done_held,
   output logic       error_held,
@@ -43,7 +44,9 @@
 
   // every signal that the register file reads changes on middle edges only, so it is stable
   // across each clk_lite edge, and a pulse in the cycle before a clk_lite edge waits in the
-  // early flop until the next middle edge
+  // early flop until the next middle edge. done stays held until the register file has
+  // taken it, so that a job that ends while the register interface is in reset reads done
+  // once it leaves reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_early <= 1'b0;
@@ -54,7 +57,7 @@
     end else if (lite_middle) begin
       done_early <= 1'b0;
       error_early <= 1'b0;
-      done_held <= done_early | job_done;
+      done_held <= done_early | job_done | (done_held & ~done_seen);
       error_held <= error_early | job_error;
       idle_held <= buf_idle;
     end else begin
diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -44,7 +44,9 @@
   input  logic             done_held,
   input  logic             error_held,
   input  logic [1:0]       idle_held,
-  input  logic             core_ready
+  input  logic             core_ready,
+  // to the core domain, which holds done until it is taken
+  output logic             done_seen
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -59,7 +61,7 @@
   localparam logic [7:0] ADDR_TILE_BASE_HI = 8'h14;
   localparam logic [7:0] ADDR_TILE_PITCH = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5302;
+  localparam logic [31:0] ID_VALUE = 32'h504C5303;
 
   function automatic logic format_good(input logic [3:0] fmt, input logic [1:0] chan);
     logic packed_format;
@@ -108,7 +110,11 @@
   assign write_fire = write_open;
   assign read_fire = read_open;
 
-  assign busy = busy_flag | busy_held;
+  // after a register reset during a job, busy_flag is 0 and busy_held follows the job; busy
+  // also holds through the clk_lite cycle in which done_held is seen, so that STATUS reads busy
+  // until done rises and no read returns neither. In every other case busy_flag is 1 in that
+  // cycle, so the term changes nothing else.
+  assign busy = busy_flag | busy_held | done_held;
 
   // accesses are decoded from the copies taken when the readies open, since the master holds
   // address and data until the handshake; the pins then only reach a register
@@ -247,6 +253,8 @@
     end
   end
 
+  assign done_seen = done_flag;
+
   // read channel, ready open for one cycle once an address is offered
   assign read_index = read_addr[5:2];
 
diff -ru a/rtl/pls_top.sv b/rtl/pls_top.sv
--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -80,6 +80,11 @@
   logic              core_rst_early_n;
   logic              core_rst_late_n;
   logic              core_rst_n;
+  logic              l2_open;
+  logic              done_seen;
+  logic              l2_arvalid;
+  logic              l2_awvalid;
+  logic              l2_wvalid;
   logic [3:0]        part_rst_n;
   logic              lite_rst_n;
 
@@ -172,6 +177,16 @@
     part_rst_n <= {4{core_rst_late_n}};
   end
 
+  // L2 link reset entry. rst_n is the link's ARESETn, so the three valids are low from the
+  // cycle in which the pin falls, and stay low after it rises until the core's registers
+  // hold their reset values. The synchronizer's first stage may be metastable and is left
+  // out; the pin covers it at the fall and the second stage at the rise. The second stage
+  // and the late register overlap for any pulse that the synchronizer takes at two edges.
+  assign l2_open = rst_n & core_rst_sync_n & core_rst_late_n;
+  assign m_axi_arvalid = l2_arvalid & l2_open;
+  assign m_axi_awvalid = l2_awvalid & l2_open;
+  assign m_axi_wvalid = l2_wvalid & l2_open;
+
   // register-interface clock and reset
   pls_clock_div u_clock_div (
     .clk(clk),
@@ -229,7 +244,8 @@
     .done_held(done_held),
     .error_held(error_held),
     .idle_held(idle_held),
-    .core_ready(core_ready)
+    .core_ready(core_ready),
+    .done_seen(done_seen)
   );
 
   pls_lite_cross u_lite_cross (
@@ -243,6 +259,7 @@
     .job_done(job_done),
     .job_error(job_error),
     .buf_idle(buf_idle),
+    .done_seen(done_seen),
     .busy_held(busy_held),
     .done_held(done_held),
     .error_held(error_held),
@@ -389,7 +406,7 @@
     .tile_write(tile_write),
     .tile_buf(tile_buf),
     .tile_mask(tile_mask),
-    .m_axi_arvalid(m_axi_arvalid),
+    .m_axi_arvalid(l2_arvalid),
     .m_axi_arready(m_axi_arready),
     .m_axi_arid(m_axi_arid),
     .m_axi_araddr(m_axi_araddr),
@@ -402,14 +419,14 @@
     .m_axi_rdata(m_axi_rdata),
     .m_axi_rresp(m_axi_rresp),
     .m_axi_rlast(m_axi_rlast),
-    .m_axi_awvalid(m_axi_awvalid),
+    .m_axi_awvalid(l2_awvalid),
     .m_axi_awready(m_axi_awready),
     .m_axi_awid(m_axi_awid),
     .m_axi_awaddr(m_axi_awaddr),
     .m_axi_awlen(m_axi_awlen),
     .m_axi_awsize(m_axi_awsize),
     .m_axi_awburst(m_axi_awburst),
-    .m_axi_wvalid(m_axi_wvalid),
+    .m_axi_wvalid(l2_wvalid),
     .m_axi_wready(m_axi_wready),
     .m_axi_wdata(m_axi_wdata),
     .m_axi_wstrb(m_axi_wstrb),
