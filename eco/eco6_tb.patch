diff -ru a/tb/pls_tb.sv b/tb/pls_tb.sv
--- a/tb/pls_tb.sv
+++ b/tb/pls_tb.sv
@@ -2120,6 +2120,14 @@
       cycles(200);
       lite_reset_pulse(5, 1'b0);
       shader.pause = 0;
+
+      // a write to ID in the first cycle after the register reset, while the store runs on
+      start_write(REG_ID, 32'h0);
+      finish_write(response);
+      if (response != SLVERR)
+        fail($sformatf("AXI4-Lite write to ID after the register reset: response %0d, expected %0d", response,
+                       SLVERR));
+      check_first_write("register");
       wait (l2_w_beats >= 1024 * 2 / 16 && l2_b_count == l2_aw_count || cycle > job_start_edge + 60000);
       cycles(50);
       check_store(job);
@@ -3384,6 +3392,121 @@
         port_test_mode_case();
     endtask
 
+    // A write to ID and a read of ID offered in the same cycle, with both readies high
+    // throughout. The driver runs one transfer at a time, so the bench drives the port itself.
+    // The readies fall a quarter period after the last falling edge, because the driver's
+    // protocol check at that edge must still see the last response taken.
+    static task id_read_beside_write();
+      bit low_before;
+      bit address_ready;
+      bit data_ready;
+      bit read_ready;
+      bit write_valid;
+      bit read_valid;
+      logic [1:0] write_sample;
+      logic [1:0] read_sample;
+      logic [31:0] data_sample;
+      logic [1:0] write_response;
+      logic [1:0] read_response;
+      logic [31:0] read_value;
+      bit address_taken;
+      bit data_taken;
+      bit read_taken;
+      bit write_answered;
+      bit read_answered;
+      int write_edge;
+      int read_edge;
+      int edges;
+      address_taken = 0;
+      data_taken = 0;
+      read_taken = 0;
+      write_answered = 0;
+      read_answered = 0;
+      write_edge = 0;
+      read_edge = 0;
+      edges = 0;
+      wait (!lite.busy);
+      @(negedge clk);
+      force lite.s_axil_awaddr = REG_ID;
+      force lite.s_axil_wdata = ~ID_VALUE;
+      force lite.s_axil_wstrb = 4'hF;
+      force lite.s_axil_araddr = REG_ID;
+      force lite.s_axil_awvalid = 1'b1;
+      force lite.s_axil_wvalid = 1'b1;
+      force lite.s_axil_arvalid = 1'b1;
+      force lite.s_axil_bready = 1'b1;
+      force lite.s_axil_rready = 1'b1;
+      while (!(write_answered && read_answered) && edges < 64) begin
+        @(posedge clk);
+        low_before = axil_clk === 1'b0;
+        address_ready = s_axil_awready === 1'b1;
+        data_ready = s_axil_wready === 1'b1;
+        read_ready = s_axil_arready === 1'b1;
+        write_valid = s_axil_bvalid === 1'b1;
+        read_valid = s_axil_rvalid === 1'b1;
+        write_sample = s_axil_bresp;
+        read_sample = s_axil_rresp;
+        data_sample = s_axil_rdata;
+        @(negedge clk);
+        if (!low_before || axil_clk !== 1'b1)
+          continue;
+        edges++;
+        if (!address_taken && address_ready) begin
+          address_taken = 1;
+          write_edge = edges;
+          force lite.s_axil_awvalid = 1'b0;
+        end
+        if (!data_taken && data_ready) begin
+          data_taken = 1;
+          force lite.s_axil_wvalid = 1'b0;
+        end
+        if (!read_taken && read_ready) begin
+          read_taken = 1;
+          read_edge = edges;
+          force lite.s_axil_arvalid = 1'b0;
+        end
+        if (!write_answered && write_valid) begin
+          write_answered = 1;
+          write_response = write_sample;
+        end
+        if (!read_answered && read_valid) begin
+          read_answered = 1;
+          read_response = read_sample;
+          read_value = data_sample;
+        end
+      end
+      #(period_ns / 4.0);
+      force lite.s_axil_awvalid = 1'b0;
+      force lite.s_axil_wvalid = 1'b0;
+      force lite.s_axil_arvalid = 1'b0;
+      force lite.s_axil_bready = 1'b0;
+      force lite.s_axil_rready = 1'b0;
+      release lite.s_axil_awaddr;
+      release lite.s_axil_wdata;
+      release lite.s_axil_wstrb;
+      release lite.s_axil_araddr;
+      release lite.s_axil_awvalid;
+      release lite.s_axil_wvalid;
+      release lite.s_axil_arvalid;
+      release lite.s_axil_bready;
+      release lite.s_axil_rready;
+
+      checks += 2;
+      if (!write_answered || !read_answered) begin
+        fail($sformatf("a write to ID and a read of ID offered together: %s after %0d axil_clk edges",
+                       write_answered ? "no R response" : "no B response", edges));
+      end else begin
+        if (write_edge != read_edge)
+          fail($sformatf("bench: the write to ID and the read of ID were taken at edges %0d and %0d, not together",
+                         write_edge, read_edge));
+        if (write_response != 2'(SLVERR))
+          fail($sformatf("write to ID beside a read of ID: response %0d, expected %0d", write_response, SLVERR));
+        if (read_response != 2'(OKAY) || read_value !== ID_VALUE)
+          fail($sformatf("read of ID beside a write to ID: 0x%08h response %0d, expected 0x%08h response %0d",
+                         read_value, read_response, ID_VALUE, OKAY));
+      end
+    endtask
+
     // descriptor, register and L2 errors
     static task refuse_descriptor(input logic [3:0] fmt, input logic [1:0] chan, input logic [3:0] offset);
       logic [31:0] kept;
@@ -3466,11 +3589,15 @@
       reg_write(8'h05, 32'h00000001, DECERR);
       shader.pause = 0;
 
-      // the read-only registers take writes and keep their values
-      reg_write(REG_ID, 32'h0, OKAY);
-      reg_write(REG_STATUS, 32'hFFFFFFFF, OKAY);
+      // writes to the read-only registers are refused and change nothing, whatever their strobe
+      reg_write(REG_ID, 32'h0, SLVERR);
+      reg_write(REG_STATUS, 32'hFFFFFFFF, SLVERR);
+      reg_write(REG_STATUS, 32'h0, SLVERR);
+      reg_write(REG_ID, ~ID_VALUE, SLVERR, 4'h3);
       reg_expect(REG_ID, ID_VALUE);
       reg_expect(REG_STATUS, 0, STATUS_MASK);
+      id_read_beside_write();
+      reg_expect(REG_ID, ID_VALUE);
       hold_shader();
       reg_write(REG_BUF_SEL, 32'h1, SLVERR, 4'h1);
       reg_write(REG_DESC + 8'd4, 32'h80000004, SLVERR, 4'h7);
@@ -3484,16 +3611,36 @@
       if (status[0])
         fail("a tile job started from a write with a partial strobe");
 
+      // a refused write leaves the writes around it alone
+      reg_write(REG_TILE_BASE_LO, 32'h0ABC_DE50);
+      reg_write(REG_STATUS, 32'h1, SLVERR);
+      reg_write(REG_TILE_BASE_HI, 32'h0000_00A5);
+      reg_expect(REG_TILE_BASE_LO, 32'h0ABC_DE50);
+      reg_expect(REG_TILE_BASE_HI, 32'hA5, 32'hFF);
+      hold_shader();
+      reg_write(REG_ID, 32'h1, SLVERR);
+      set_buffer(1'b1);
+      reg_expect(REG_BUF_SEL, 1, 32'h1);
+      for (int q = 0; q < 8; q++) begin
+        send_write(8'(q), 4'hF, RAW, random_data());
+        send_read(8'(q), 4'hF, RAW);
+      end
+      wait_quiet();
+      set_buffer(1'b0);
+
       // writes while a job is busy
       l2_ready_percent = 15;
       l2_valid_percent = 30;
       job = make_job(1'b0, 1'b1, 1'b0, 1, FMT_UINT8, CHAN_4, 40'h00_0600_0100, 128);
       tile_registers(job);
+      reg_write(REG_ID, 32'h0, SLVERR);
       tile_start(job);
       save_registers();
       hold_shader();
       reg_write(REG_BUF_SEL, 32'h1, SLVERR);
       shader.pause = 0;
+      reg_write(REG_STATUS, 32'h0, SLVERR);
+      reg_write(REG_ID, ID_VALUE, SLVERR);
       reg_write(REG_TILE_BASE_LO, 32'h12345670, SLVERR);
       reg_write(REG_TILE_BASE_HI, 32'h00000077, SLVERR);
       reg_write(REG_TILE_PITCH, 32'h00000800, SLVERR);
@@ -3535,6 +3682,8 @@
       l2_write_errors = 1;
       tile_start(job);
       tile_finish(job, 1'b1);
+      reg_write(REG_STATUS, 32'h0, SLVERR);
+      reg_expect(REG_STATUS, 32'h6, 32'hF);
       l2_write_bad_ids = 1;
       tile_start(job);
       tile_finish(job, 1'b1);
diff -ru a/tb/pls_tb_ref.sv b/tb/pls_tb_ref.sv
--- a/tb/pls_tb_ref.sv
+++ b/tb/pls_tb_ref.sv
@@ -574,7 +574,7 @@
   endfunction
 
   // register interface: identity, and the bits of TILE_PITCH that are stored and read back
-  localparam logic [31:0] ID_VALUE = 32'h504C5304;
+  localparam logic [31:0] ID_VALUE = 32'h504C5305;
   localparam logic [31:0] TILE_PITCH_FIELD = 32'h000FFFF0;
 
   // Byte address of surface pixel (x, y). The sum is taken in 40 bits, so a row that
diff -ru a/tb/pls_top_smoke_tb.sv b/tb/pls_top_smoke_tb.sv
--- a/tb/pls_top_smoke_tb.sv
+++ b/tb/pls_top_smoke_tb.sv
@@ -584,7 +584,7 @@
     resets_done = 1'b1;
 
     // register file
-    expect_read(8'h00, 32'h504C5304, 2'b00, "ID");
+    expect_read(8'h00, 32'h504C5305, 2'b00, "ID");
     expect_read(8'h08, 32'h0000_0000, 2'b00, "STATUS after reset");
     set_desc(0, 1'b1, FMT_FLOAT32, CHAN_4, 4'd0);
     set_desc(1, 1'b1, FMT_UINT32, CHAN_2, 4'd8);
@@ -608,8 +608,10 @@
     expect_read(8'h10, 32'h1234_5670, 2'b00, "TILE_BASE_LO read back");
     expect_write(8'h18, 32'hFFFF_FFFF, 2'b00, "TILE_PITCH");
     expect_read(8'h18, 32'h000F_FFF0, 2'b00, "TILE_PITCH read back");
-    expect_write(8'h00, 32'h1, 2'b00, "write to ID ignored");
-    expect_read(8'h00, 32'h504C5304, 2'b00, "ID after write");
+    expect_write(8'h00, 32'h1, 2'b10, "write to ID refused");
+    expect_read(8'h00, 32'h504C5305, 2'b00, "ID after write");
+    expect_write(8'h08, 32'hFFFF_FFFF, 2'b10, "write to STATUS refused");
+    expect_read(8'h08, 32'h0000_0000, 2'b00, "STATUS after write");
 
     // every pixel that is read later is written first, since storage starts unknown
     for (int q = 0; q < 16; q++)
