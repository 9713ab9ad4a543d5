diff -ru a/rtl/pls_axi_master.sv b/rtl/pls_axi_master.sv
--- a/rtl/pls_axi_master.sv
+++ b/rtl/pls_axi_master.sv
@@ -4,7 +4,7 @@
   input  logic         scan_en,
   input  logic         start,
   input  logic [39:4]  base,
-  input  logic [15:4]  pitch,
+  input  logic [19:4]  pitch,
   input  logic         go,
   input  logic         running,
   input  logic         busy,
@@ -53,7 +53,7 @@
   logic [35:0]  burst_address;
   logic [3:0]   burst_length;
   logic [35:0]  next_row;
-  logic [11:0]  row_pitch;
+  logic [15:0]  row_pitch;
   logic [5:0]   row_left;
   logic [5:0]   rows_left;
   logic         pending;
@@ -152,7 +152,9 @@
       next_row <= base;
       row_pitch <= pitch;
     end else begin
-      next_row <= next_row + {24'd0, row_pitch};
+      // row addresses wrap at 2^40, as burst addresses do: an address past
+      // 2^40 - 1 goes on at address 0
+      next_row <= next_row + {20'd0, row_pitch};
     end
   end
 
diff -ru a/rtl/pls_regs.sv b/rtl/pls_regs.sv
--- a/rtl/pls_regs.sv
+++ b/rtl/pls_regs.sv
@@ -38,7 +38,7 @@
   output logic [3:0]       job_surf_fmt,
   output logic [1:0]       job_surf_chan,
   output logic [39:4]      job_base,
-  output logic [15:4]      job_pitch,
+  output logic [19:4]      job_pitch,
   // from the core domain, stable across every clk_lite edge
   input  logic             busy_held,
   input  logic             done_held,
@@ -59,7 +59,7 @@
   localparam logic [7:0] ADDR_TILE_BASE_HI = 8'h14;
   localparam logic [7:0] ADDR_TILE_PITCH = 8'h18;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C5301;
+  localparam logic [31:0] ID_VALUE = 32'h504C5302;
 
   function automatic logic format_good(input logic [3:0] fmt, input logic [1:0] chan);
     logic packed_format;
@@ -194,7 +194,7 @@
       buf_sel <= 1'b0;
       tile_ctrl <= 13'h0000;
       job_base <= 36'h0;
-      job_pitch <= 12'h000;
+      job_pitch <= 16'h0000;
       desc_fmt <= '0;
       desc_chan <= '0;
       desc_offset <= '0;
@@ -207,7 +207,7 @@
         ADDR_TILE_CTRL: tile_ctrl <= write_data[13:1];
         ADDR_TILE_BASE_LO: job_base[31:4] <= write_data[31:4];
         ADDR_TILE_BASE_HI: job_base[39:32] <= write_data[7:0];
-        ADDR_TILE_PITCH: job_pitch <= write_data[15:4];
+        ADDR_TILE_PITCH: job_pitch <= write_data[19:4];
         default: begin
           desc_fmt[write_index] <= write_data[3:0];
           desc_chan[write_index] <= write_data[5:4];
@@ -261,7 +261,7 @@
       ADDR_TILE_CTRL: read_value = {18'h0, tile_ctrl, 1'b0};
       ADDR_TILE_BASE_LO: read_value = {job_base[31:4], 4'h0};
       ADDR_TILE_BASE_HI: read_value = {24'h0, job_base[39:32]};
-      ADDR_TILE_PITCH: read_value = {16'h0, job_pitch, 4'h0};
+      ADDR_TILE_PITCH: read_value = {12'h0, job_pitch, 4'h0};
       default: begin
         read_mapped = read_addr[7:6] == 2'b01 && read_addr[1:0] == 2'b00;
         if (read_mapped)
diff -ru a/rtl/pls_tile_engine.sv b/rtl/pls_tile_engine.sv
--- a/rtl/pls_tile_engine.sv
+++ b/rtl/pls_tile_engine.sv
@@ -12,7 +12,7 @@
   input  logic [3:0]   job_surf_fmt,
   input  logic [1:0]   job_surf_chan,
   input  logic [39:4]  job_base,
-  input  logic [15:4]  job_pitch,
+  input  logic [19:4]  job_pitch,
   input  logic [1:0]   buf_idle,
   output logic         job_busy,
   output logic         job_done,
diff -ru a/rtl/pls_top.sv b/rtl/pls_top.sv
--- a/rtl/pls_top.sv
+++ b/rtl/pls_top.sv
@@ -145,7 +145,7 @@
   logic [3:0]        job_surf_fmt;
   logic [1:0]        job_surf_chan;
   logic [39:4]       job_base;
-  logic [15:4]       job_pitch;
+  logic [19:4]       job_pitch;
   logic              job_busy;
   logic              job_done;
   logic              job_error;
