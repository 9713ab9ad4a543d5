diff -ru a/tb/pls_tb.sv b/tb/pls_tb.sv
--- a/tb/pls_tb.sv
+++ b/tb/pls_tb.sv
@@ -20,7 +20,6 @@
   localparam int SLVERR = 2;
   localparam int DECERR = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5301;
   localparam logic [31:0] DESC_MASK = 32'h80000F3F;
   localparam logic [31:0] STATUS_MASK = 32'h0003000F;
 
@@ -720,7 +719,7 @@
     logic [3:0]  fmt;
     logic [1:0]  chan;
     logic [39:0] base;
-    logic [15:0] pitch;
+    logic [19:0] pitch;
   } job_t;
 
   logic [7:0]      surface_expected [logic [39:0]];
@@ -750,6 +749,56 @@
 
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
@@ -946,7 +995,7 @@
     endfunction
 
     static function logic [39:0] pixel_address(input job_t job, input int x, input int y);
-      return job.base + 40'(y) * 40'(job.pitch) + 40'(x * job_bpp(job));
+      return surface_address(job.base, job.pitch, x, y, job_bpp(job));
     endfunction
 
     static function job_t make_job(input bit load, input bit buffer, input bit whole, input int variable,
@@ -960,7 +1009,7 @@
       job.fmt = fmt;
       job.chan = chan;
       job.base = base;
-      job.pitch = 16'(pitch);
+      job.pitch = 20'(pitch);
       return job;
     endfunction
 
@@ -1016,7 +1065,7 @@
     static task tile_registers(input job_t job);
       reg_write(REG_TILE_BASE_LO, job.base[31:0]);
       reg_write(REG_TILE_BASE_HI, {24'd0, job.base[39:32]});
-      reg_write(REG_TILE_PITCH, {16'd0, job.pitch});
+      reg_write(REG_TILE_PITCH, {12'd0, job.pitch});
     endtask
 
     static task tile_start(input job_t job, input int expect_response = OKAY);
@@ -1108,9 +1157,9 @@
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
@@ -1120,7 +1169,7 @@
       bpp = job_bpp(job);
       for (int y = 0; y < 32; y++)
         for (int x = 0; x < 32 * bpp; x++)
-          l2_poke(job.base + 40'(y) * 40'(job.pitch) + 40'(x), 8'(random_below(256)));
+          l2_poke(surface_address(job.base, job.pitch, x, y, 1), 8'(random_below(256)));
     endtask
 
     // sustained workload: throughput, latency and the tile rate, and the power activity
@@ -1840,7 +1889,7 @@
     endtask
 
     static task compare_registers(input int changed);
-      logic [31:0] masks [7] = '{32'h0, 32'h1, 32'h0, 32'h3FFE, 32'hFFFFFFF0, 32'hFF, 32'hFFF0};
+      logic [31:0] masks [7] = '{32'h0, 32'h1, 32'h0, 32'h3FFE, 32'hFFFFFFF0, 32'hFF, 32'hFFFF0};
       for (int r = 1; r < 7; r++)
         if (r != 2)
           reg_expect(8'(4 * r), saved_registers[r], masks[r]);
@@ -2050,7 +2099,7 @@
       reg_expect(REG_TILE_CTRL, 0, 32'h3FFF);
       reg_expect(REG_TILE_BASE_LO, 0);
       reg_expect(REG_TILE_BASE_HI, 0, 32'hFF);
-      reg_expect(REG_TILE_PITCH, 0, 32'hFFFF);
+      reg_expect(REG_TILE_PITCH, 0);
       for (int v = 0; v < 15; v++)
         reg_expect(REG_DESC + 8'(4 * v), 0, DESC_MASK);
 
@@ -3653,6 +3702,379 @@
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
+
+      // the 1.0 carry into address bit 16 and the new one meet in the step to row 1
+      job = make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, 40'h00_000E_FFF0, 32'h10010);
+      address_expect(job, 0, 1, 40'h00_0010_0000);
+      beat_run(job);
+      job.load = 1'b1;
+      surface_fill(job);
+      beat_run(job);
+      job = make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, 40'h00_0001_0000, 32'hFFFF0);
+      address_expect(job, 0, 1, 40'h00_0010_FFF0);
+      beat_run(job);
+      job.load = 1'b1;
+      surface_fill(job);
+      beat_run(job);
+      read_back(1'b1);
+    endtask
+
+    // a register reset during a job: TILE_PITCH reads 0 after it, and the job goes on at its own pitch
+    static task pitch_lite_reset(input bit load, input logic [39:0] base);
+      job_t job;
+      logic [31:0] status;
+      int moved;
+      l2_ready_percent = 30;
+      l2_valid_percent = 50;
+      job = make_job(load, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, base, 32'hFFFF0);
+      if (load)
+        surface_fill(job);
+      tile_registers(job);
+      tile_start(job);
+      beat_arm(job);
+      wait ((load ? l2_r_beats : l2_w_beats) >= 3 * 32 || cycle > job_start_edge + 40000);
+      moved = load ? l2_r_beats : l2_w_beats;
+      if (moved < 3 * 32)
+        fail($sformatf("the %s moved %0d beats before the register reset, expected three rows", load ? "load" : "store",
+                       moved));
+      lite_reset_pulse(8, 1'b0);
+      shader.pause = 0;
+      reg_expect(REG_TILE_PITCH, 0);
+
+      // a write is refused exactly while STATUS shows busy
+      reg_read(REG_STATUS, status);
+      reg_write(REG_TILE_PITCH, 32'h000FFFF0, status[0] ? SLVERR : OKAY);
+      reg_expect(REG_TILE_PITCH, status[0] ? 32'h0 : 32'h000FFFF0);
+
+      if (load)
+        wait (l2_r_beats >= 1024 || cycle > job_start_edge + 60000);
+      else
+        wait (l2_w_beats >= 1024 && l2_b_count == l2_aw_count || cycle > job_start_edge + 60000);
+
+      // After the register reset only the core's copy of busy is left, and it falls one
+      // clk_lite cycle before done rises, so one read in that cycle may see neither.
+      tile_wait(status);
+      if (status[3:0] == 4'b0000)
+        reg_read(REG_STATUS, status);
+      if (status[3:0] !== 4'b0010)
+        fail($sformatf("STATUS 0x%08h after a %s that ran through a register reset, expected done", status,
+                       load ? "load" : "store"));
+      if (load)
+        apply_load(job);
+      else
+        check_store(job);
+      beat_close();
+      l2_ready_percent = 100;
+      l2_valid_percent = 100;
+      raw_variable();
+      if (load)
+        read_back(1'b1);
+    endtask
+
+    // A short store at pitch 0x10000 with one register access a given number of clk_lite edges
+    // after its start: a TILE_PITCH write of 0x30000, or a STATUS read.
+    static task pitch_access_at(input int offset, input bit write, output int response, output logic [31:0] status);
+      job_t job;
+      longint unsigned start_edges;
+      job = make_job(1'b0, 1'b1, 1'b0, 1, FMT_UNORM8, CHAN_1, 40'h05_0000_0000, 32'h10000);
+      tile_registers(job);
+      tile_start(job);
+      beat_arm(job);
+      start_edges = lite.lite_edges;
+      wait (lite.lite_edges >= start_edges + longint'(offset));
+      status = 0;
+      if (write) begin
+        start_write(REG_TILE_PITCH, 32'h00030000);
+        finish_write(response);
+      end else begin
+        lite.read(REG_STATUS, status, response);
+      end
+      tile_finish(job);
+      beat_close();
+    endtask
+
+    // the write is taken exactly when it changes the pitch, and the next job steps by what TILE_PITCH reads
+    static task pitch_write_at(input int offset, output int response);
+      job_t job;
+      logic [31:0] status;
+      logic [31:0] value;
+      pitch_access_at(offset, 1'b1, response, status);
+      reg_read(REG_TILE_PITCH, value);
+      checks++;
+      if (response == OKAY ? value != 32'h00030000 : response != SLVERR || value != 32'h00010000)
+        fail($sformatf("TILE_PITCH write of 0x00030000 %0d clk_lite edges after a start: response %0d, then reads 0x%08h",
+                       offset, response, value));
+      job = make_job(1'b0, 1'b1, 1'b0, 1, FMT_UNORM8, CHAN_1, 40'h05_4000_0000, int'(value));
+      reg_write(REG_TILE_BASE_LO, job.base[31:0]);
+      reg_write(REG_TILE_BASE_HI, {24'd0, job.base[39:32]});
+      tile_start(job);
+      beat_arm(job);
+      tile_finish(job);
+      beat_close();
+    endtask
+
+    static task pitch_write_sweep();
+      job_t job;
+      int response;
+      int offset;
+      int refused;
+      int first_taken;
+      int taken;
+      int first;
+      int responses [$];
+      logic [31:0] status;
+      longint unsigned start_edges;
+
+      // first writes back to back through one store, to find roughly where busy falls
+      job = make_job(1'b0, 1'b1, 1'b0, 1, FMT_UNORM8, CHAN_1, 40'h05_0000_0000, 32'h10000);
+      tile_registers(job);
+      tile_start(job);
+      beat_arm(job);
+      start_edges = lite.lite_edges;
+      refused = -1;
+      do begin
+        offset = int'(lite.lite_edges - start_edges);
+        start_write(REG_TILE_PITCH, 32'h00030000);
+        finish_write(response);
+        if (response == SLVERR)
+          refused = offset;
+      end while (response == SLVERR && offset < 20000);
+      tile_finish(job);
+      beat_close();
+      if (response != OKAY || refused < 8) begin
+        fail($sformatf("bench: TILE_PITCH writes through a store: response %0d at edge %0d, last refused at %0d",
+                       response, offset, refused));
+        return;
+      end
+
+      // then a job for each edge from a little before that point, until four writes in a row are taken
+      first = refused - 4;
+      first_taken = -1;
+      taken = 0;
+      for (int k = first; k < refused + 24 && taken < 4; k++) begin
+        pitch_write_at(k, response);
+        responses.push_back(response);
+        if (response == OKAY) begin
+          if (first_taken < 0)
+            first_taken = k;
+          taken++;
+        end else if (first_taken >= 0) begin
+          fail($sformatf("TILE_PITCH write %0d clk_lite edges after a start refused, one at %0d was taken", k,
+                         first_taken));
+        end
+      end
+      checks++;
+      if (first_taken < first + 3 || taken < 4) begin
+        fail($sformatf("bench: TILE_PITCH writes from edge %0d on: %0d taken from edge %0d, %s", first, taken,
+                       first_taken, "expected three refused and four taken around the end of the job"));
+        return;
+      end
+
+      // a STATUS read at the same edges must show busy exactly where the write was refused
+      for (int k = first; k < first + responses.size(); k++) begin
+        pitch_access_at(k, 1'b0, response, status);
+        checks++;
+        if (response != OKAY || status[0] != (responses[k - first] == SLVERR))
+          fail($sformatf("%0d clk_lite edges after a start a STATUS read gives 0x%08h (response %0d), %s %0d", k,
+                         status, response, "and a TILE_PITCH write the response", responses[k - first]));
+      end
+      $display("pitch write sweep: refused up to %0d clk_lite edges after the start, taken from %0d",
+               first_taken - 1, first_taken);
+    endtask
+
+    // TILE_PITCH through the reset of one domain alone and around the end of a job. A core reset
+    // keeps the pitch for the next job, and a register reset clears it, also while a job runs.
+    static task pitch_hold_test();
+      job_t job;
+      logic [31:0] value;
+
+      raw_variable();
+      set_descriptor(1, make_descriptor(FMT_UNORM8, CHAN_4, 4'd4, 1'b1));
+      fill_buffer(1'b1);
+      fill_buffer(1'b0);
+
+      pitch_expect(32'h000F0000);
+      value = descriptor_word(make_descriptor(FMT_UINT8, CHAN_2, 4'd6, 1'b1));
+      core_reset_pulse(6, value);
+      reg_expect(REG_TILE_PITCH, 32'h000F0000);
+      fill_buffer(1'b1);
+      fill_buffer(1'b0);
+      job = make_job(1'b0, 1'b1, 1'b1, RAW, FMT_UINT32, CHAN_4, 40'h04_0000_0000, 32'hF0000);
+      reg_write(REG_TILE_BASE_LO, job.base[31:0]);
+      reg_write(REG_TILE_BASE_HI, {24'd0, job.base[39:32]});
+      tile_start(job);
+      beat_arm(job);
+      tile_finish(job);
+      beat_close();
+
+      pitch_expect(32'h000F0000);
+      lite_reset_pulse(5, 1'b0);
+      shader.pause = 0;
+      reg_expect(REG_TILE_PITCH, 0);
+      raw_variable();
+
+      pitch_lite_reset(1'b0, 40'h04_4000_0000);
+      pitch_lite_reset(1'b1, 40'h04_8000_0000);
+
+      set_descriptor(1, make_descriptor(FMT_UNORM8, CHAN_4, 4'd4, 1'b1));
+      fill_buffer(1'b1);
+      pitch_write_sweep();
+      read_back(1'b0);
+    endtask
+
   endclass
 
   // run
@@ -3692,6 +4114,8 @@
       "errors": bench::errors_test();
       "mapping": bench::mapping_test();
       "order": bench::order_test();
+      "pitch": bench::pitch_test();
+      "pitch_hold": bench::pitch_hold_test();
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
 
