diff -ru a/tb/pls_tb.sv b/tb/pls_tb.sv
--- a/tb/pls_tb.sv
+++ b/tb/pls_tb.sv
@@ -20,7 +20,6 @@
   localparam int SLVERR = 2;
   localparam int DECERR = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5301;
   localparam logic [31:0] DESC_MASK = 32'h80000F3F;
   localparam logic [31:0] STATUS_MASK = 32'h0003000F;
 
@@ -401,7 +400,7 @@
     logic [3:0]  fmt;
     logic [1:0]  chan;
     logic [39:0] base;
-    logic [15:0] pitch;
+    logic [19:0] pitch;
   } job_t;
 
   logic [7:0]      surface_expected [logic [39:0]];
@@ -417,6 +416,56 @@
 
   logic [31:0] saved_registers [32];
 
+  // Beats of a job on the L2 port, each against the surface beat that the model gives: a
+  // store's data, and every address read or written exactly once. Write data is matched to
+  // its burst in order, since the master may offer a beat before its address is taken.
+  bit           beat_check = 0;
+  bit           beat_store = 0;
+  logic [127:0] beat_expected [logic [39:0]];
+  int           beat_seen [logic [39:0]];
+  logic [47:0]  beat_bursts [$];
+  logic [127:0] beat_data [$];
+  int           beat_index = 0;
+  int           beat_wrong = 0;
+
+  function automatic void beat_take(input logic [39:0] address, input logic [127:0] data);
+    string text;
+    text = "";
+    checks++;
+    if (!beat_expected.exists(address))
+      text = "lies outside the surface";
+    else if (beat_seen.exists(address))
+      text = "was already moved";
+    else if (beat_store && data !== beat_expected[address])
+      text = $sformatf("carries 0x%032h, expected 0x%032h", data, beat_expected[address]);
+    beat_seen[address] = beat_seen.exists(address) ? beat_seen[address] + 1 : 1;
+    if (text != "") begin
+      beat_wrong++;
+      if (beat_wrong <= 3)
+        fail($sformatf("%s beat at 0x%010h %s", beat_store ? "store" : "load", address, text));
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (beat_check) begin
+      if (m_axi_awvalid && m_axi_awready)
+        beat_bursts.push_back({m_axi_awaddr, m_axi_awlen});
+      if (m_axi_wvalid && m_axi_wready)
+        beat_data.push_back(m_axi_wdata);
+      if (m_axi_arvalid && m_axi_arready)
+        for (int i = 0; i <= int'(m_axi_arlen); i++)
+          beat_take(m_axi_araddr + 40'(16 * i), 0);
+      while (beat_bursts.size() > 0 && beat_data.size() > 0) begin
+        beat_take(beat_bursts[0][47:8] + 40'(16 * beat_index), beat_data.pop_front());
+        beat_index++;
+        if (beat_index > int'(beat_bursts[0][7:0])) begin
+          void'(beat_bursts.pop_front());
+          beat_index = 0;
+        end
+      end
+    end
+  end
+
   // the bench procedures are static methods of a class so that the simulator builds each once,
   // rather than copying its body into every caller
   class bench;
@@ -613,7 +662,7 @@
     endfunction
 
     static function logic [39:0] pixel_address(input job_t job, input int x, input int y);
-      return job.base + 40'(y) * 40'(job.pitch) + 40'(x * job_bpp(job));
+      return surface_address(job.base, job.pitch, x, y, job_bpp(job));
     endfunction
 
     static function job_t make_job(input bit load, input bit buffer, input bit whole, input int variable,
@@ -627,7 +676,7 @@
       job.fmt = fmt;
       job.chan = chan;
       job.base = base;
-      job.pitch = 16'(pitch);
+      job.pitch = 20'(pitch);
       return job;
     endfunction
 
@@ -683,7 +732,7 @@
     static task tile_registers(input job_t job);
       reg_write(REG_TILE_BASE_LO, job.base[31:0]);
       reg_write(REG_TILE_BASE_HI, {24'd0, job.base[39:32]});
-      reg_write(REG_TILE_PITCH, {16'd0, job.pitch});
+      reg_write(REG_TILE_PITCH, {12'd0, job.pitch});
     endtask
 
     static task tile_start(input job_t job, input int expect_response = OKAY);
@@ -775,9 +824,9 @@
       job.chan = surface.chan;
       bpp = job_bpp(job);
       row = 32 * bpp;
-      job.pitch = 16'(row + 16 * int'(random_below(4)));
+      job.pitch = 20'(row + 16 * int'(random_below(4)));
       if (job.pitch == 0)
-        job.pitch = 16'(row);
+        job.pitch = 20'(row);
       job.base = {1'b0, random64()} & 40'h7F_FFFF_FFF0;
       return job;
     endfunction
@@ -787,7 +836,7 @@
       bpp = job_bpp(job);
       for (int y = 0; y < 32; y++)
         for (int x = 0; x < 32 * bpp; x++)
-          l2_poke(job.base + 40'(y) * 40'(job.pitch) + 40'(x), 8'(random_below(256)));
+          l2_poke(surface_address(job.base, job.pitch, x, y, 1), 8'(random_below(256)));
     endtask
 
     // sustained workload: throughput, latency and the tile rate, and the power activity
@@ -2089,6 +2138,161 @@
       read_back(1'b0);
     endtask
 
+    // TILE_PITCH bits 19:4
+    static function void beat_arm(input job_t job);
+      logic [39:0] address;
+      logic [39:0] beat;
+      logic [127:0] word;
+      int bpp;
+      bpp = job_bpp(job);
+      beat_expected.delete();
+      beat_seen.delete();
+      beat_bursts.delete();
+      beat_data.delete();
+      beat_index = 0;
+      beat_wrong = 0;
+      beat_store = !job.load;
+      for (int y = 0; y < 32; y++) begin
+        for (int x = 0; x < 32; x++) begin
+          for (int i = 0; i < bpp; i++) begin
+            address = pixel_address(job, x, y) + 40'(i);
+            beat = {address[39:4], 4'h0};
+            word = beat_expected.exists(beat) ? beat_expected[beat] : 0;
+            if (!job.load)
+              word[8*int'(address[3:0]) +: 8] = surface_expected[address];
+            beat_expected[beat] = word;
+          end
+        end
+      end
+      if (beat_expected.size() != 64 * bpp)
+        fail($sformatf("bench: the surface at pitch 0x%05h has %0d beats, expected %0d", job.pitch,
+                       beat_expected.size(), 64 * bpp));
+      beat_check = 1;
+    endfunction
+
+    static task beat_close();
+      int missing;
+      cycles(4);
+      beat_check = 0;
+      if (beat_bursts.size() != 0 || beat_data.size() != 0)
+        fail($sformatf("%0d write bursts and %0d data beats of the job left unmatched", beat_bursts.size(),
+                       beat_data.size()));
+      missing = 0;
+      foreach (beat_expected[address]) begin
+        checks++;
+        if (!beat_seen.exists(address)) begin
+          missing++;
+          if (missing <= 3)
+            fail($sformatf("%s beat at 0x%010h never moved", beat_store ? "store" : "load", address));
+        end
+      end
+      if (missing > 3)
+        fail($sformatf("%0d surface beats never moved", missing));
+      if (beat_wrong > 3)
+        fail($sformatf("%0d beats wrong in all", beat_wrong));
+    endtask
+
+    static task beat_run(input job_t job);
+      tile_registers(job);
+      tile_start(job);
+      beat_arm(job);
+      tile_finish(job);
+      beat_close();
+      if (job.load)
+        read_back(job.buffer);
+    endtask
+
+    static task pitch_expect(input logic [31:0] word);
+      reg_write(REG_TILE_PITCH, word);
+      reg_expect(REG_TILE_PITCH, word & TILE_PITCH_FIELD);
+    endtask
+
+    static function void address_expect(input job_t job, input int x, input int y, input logic [39:0] expected);
+      checks++;
+      if (pixel_address(job, x, y) !== expected)
+        fail($sformatf("bench reference: pixel %0d,%0d at base 0x%010h pitch 0x%05h lies at 0x%010h, expected 0x%010h",
+                       x, y, job.base, job.pitch, pixel_address(job, x, y), expected));
+    endfunction
+
+    static task pitch_test();
+      job_t job;
+      logic [31:0] status;
+      logic [39:0] base;
+      int pitches [3] = '{32'h10000, 122880, 32'hFFFF0};
+
+      raw_variable();
+      set_descriptor(1, make_descriptor(FMT_UNORM8, CHAN_4, 4'd4, 1'b1));
+      set_descriptor(2, make_descriptor(FMT_FLOAT16, CHAN_4, 4'd8, 1'b1));
+      fill_buffer(1'b1);
+      fill_buffer(1'b0);
+
+      // identity, reset value and the stored bits
+      reg_expect(REG_ID, ID_VALUE);
+      reg_expect(REG_TILE_PITCH, 0);
+      pitch_expect(32'hFFFFFFFF);
+      for (int b = 0; b < 32; b++) begin
+        pitch_expect(32'd1 << b);
+        pitch_expect(~(32'd1 << b));
+      end
+      pitch_expect(0);
+
+      // whole-pixel and variable stores and loads of buffer 1 at each pitch
+      for (int k = 0; k < 3; k++) begin
+        base = 40'h02_0000_0000 + 40'(k) * 40'h1000_0000;
+        l2_ready_percent = k == 1 ? 60 : 100;
+        l2_valid_percent = k == 1 ? 70 : 100;
+        beat_run(make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, base, pitches[k]));
+        beat_run(make_job(1'b0, 1'b1, 1'b0, 1, FMT_FLOAT16, CHAN_4, base + 40'h0400_0000, pitches[k]));
+        job = make_job(1'b1, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, base + 40'h0800_0000, pitches[k]);
+        surface_fill(job);
+        beat_run(job);
+        job = make_job(1'b1, 1'b1, 1'b0, 2, FMT_UNORM8, CHAN_4, base + 40'h0C00_0000, pitches[k]);
+        surface_fill(job);
+        beat_run(job);
+      end
+
+      // a write while busy is refused, and both the register and the running job keep the pitch
+      l2_ready_percent = 15;
+      l2_valid_percent = 30;
+      job = make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, 40'h03_0000_0000, 32'h10000);
+      tile_registers(job);
+      tile_start(job);
+      beat_arm(job);
+      reg_write(REG_TILE_PITCH, 32'hFFFFFFFF, SLVERR);
+      reg_write(REG_TILE_PITCH, 32'h000E0000, SLVERR);
+      reg_read(REG_STATUS, status);
+      if (!status[0])
+        fail($sformatf("STATUS 0x%08h during a slowed store, expected busy", status));
+      reg_expect(REG_TILE_PITCH, 32'h00010000);
+      tile_finish(job);
+      beat_close();
+      l2_ready_percent = 100;
+      l2_valid_percent = 100;
+      reg_expect(REG_TILE_PITCH, 32'h00010000);
+      pitch_expect(32'h000A5A50);
+
+      // rows that pass 2^40 go on at address 0; at this base row 16 is split across the wrap
+      job = make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, 40'hFF_FF00_0000, 32'hFFFF0);
+      address_expect(job, 0, 16, 40'hFF_FFFF_FF00);
+      address_expect(job, 16, 16, 40'h00_0000_0000);
+      address_expect(job, 0, 31, 40'h00_00EF_FE10);
+      beat_run(job);
+      for (int i = 0; i < 16; i++) begin
+        checks++;
+        if (l2_peek(40'(i)) !== pixel_data[1][16 * 32 + 16][8*i +: 8]) begin
+          fail($sformatf("byte %0d of pixel 16,16 is not at address %0d after the wrap", i, i));
+          break;
+        end
+      end
+      job = make_job(1'b1, 1'b1, 1'b0, 2, FMT_FLOAT16, CHAN_4, 40'hFF_FF00_0080, 32'hFFFF0);
+      surface_fill(job);
+      beat_run(job);
+      job = make_job(1'b0, 1'b1, 1'b0, 1, FMT_UNORM8, CHAN_4, 40'hFF_FFF8_0000, 32'h10000);
+      address_expect(job, 0, 8, 40'h00_0000_0000);
+      beat_run(job);
+      read_back(1'b0);
+    endtask
+
   endclass
 
   // run
@@ -2126,6 +2330,7 @@
       "errors": bench::errors_test();
       "mapping": bench::mapping_test();
       "order": bench::order_test();
+      "pitch": bench::pitch_test();
       default: fail($sformatf("no test named %s", test_name));
     endcase
 
diff -ru a/tb/pls_top_smoke_tb.sv b/tb/pls_top_smoke_tb.sv
--- a/tb/pls_top_smoke_tb.sv
+++ b/tb/pls_top_smoke_tb.sv
@@ -584,7 +584,7 @@
     resets_done = 1'b1;
 
     // register file
-    expect_read(8'h00, 32'h504C5301, 2'b00, "ID");
+    expect_read(8'h00, 32'h504C5302, 2'b00, "ID");
     expect_read(8'h08, 32'h0000_0000, 2'b00, "STATUS after reset");
     set_desc(0, 1'b1, FMT_FLOAT32, CHAN_4, 4'd0);
     set_desc(1, 1'b1, FMT_UINT32, CHAN_2, 4'd8);
@@ -607,9 +607,9 @@
     expect_write(8'h10, 32'h1234_5678, 2'b00, "TILE_BASE_LO");
     expect_read(8'h10, 32'h1234_5670, 2'b00, "TILE_BASE_LO read back");
     expect_write(8'h18, 32'hFFFF_FFFF, 2'b00, "TILE_PITCH");
-    expect_read(8'h18, 32'h0000_FFF0, 2'b00, "TILE_PITCH read back");
+    expect_read(8'h18, 32'h000F_FFF0, 2'b00, "TILE_PITCH read back");
     expect_write(8'h00, 32'h1, 2'b00, "write to ID ignored");
-    expect_read(8'h00, 32'h504C5301, 2'b00, "ID after write");
+    expect_read(8'h00, 32'h504C5302, 2'b00, "ID after write");
 
     // every pixel that is read later is written first, since storage starts unknown
     for (int q = 0; q < 16; q++)
@@ -686,9 +686,9 @@
     wait_status(32'h0000_000F, 32'h0000_0006);
     for (int q = 5; q <= 9; q += 4)
       for (int l = 0; l < 4; l++)
-        check(l2_memory.exists(36'h123_4567 + 36'(4095 * (2 * (q >> 4) + (l >> 1)))
+        check(l2_memory.exists(36'h123_4567 + 36'(65535 * (2 * (q >> 4) + (l >> 1)))
                                + 36'(2 * (q & 15) + (l & 1)))
-              && l2_memory[36'h123_4567 + 36'(4095 * (2 * (q >> 4) + (l >> 1))) + 36'(2 * (q & 15) + (l & 1))]
+              && l2_memory[36'h123_4567 + 36'(65535 * (2 * (q >> 4) + (l >> 1))) + 36'(2 * (q & 15) + (l & 1))]
                  == model_pixel[1][q][l],
               $sformatf("stored pixel of quad %0d lane %0d", q, l));
 
