diff -ru a/model/pls_model.py b/model/pls_model.py
--- a/model/pls_model.py
+++ b/model/pls_model.py
@@ -50,6 +50,12 @@
 PIXEL_BYTES = 16
 BUFFERS = 2
 TILE_SIDE = 32
+ADDRESS_SPACE = 1 << 40
+
+ID_VALUE = 0x504C5302
+TILE_PITCH_FIELD = 0x000FFFF0
+OKAY = 0
+SLVERR = 2
 
 
 # field layout
@@ -373,6 +379,19 @@
         return cls(word & 0xF, (word >> 4) & 0x3, (word >> 8) & 0xF, bool(word >> 31))
 
 
+def write_tile_pitch(held, word, busy):
+    """Response and stored pitch of a TILE_PITCH write, which is refused while a job runs."""
+    if busy:
+        return SLVERR, held
+    return OKAY, word & TILE_PITCH_FIELD
+
+
+def surface_address(base, pitch, x, y, bpp):
+    """Byte address of surface pixel (x, y). Addresses wrap at 2^40, so a job whose rows
+    pass the top of the address space goes on at address 0."""
+    return (base + y * pitch + x * bpp) % ADDRESS_SPACE
+
+
 class PixelStore:
     """Two tile buffers of 1,024 pixels of 16 bytes."""
 
@@ -415,9 +434,9 @@
                                              descriptor.offset)
                     surface = bytearray(bpp)
                     write_variable(surface, surface_fmt, surface_chan, 0, channels)
-                address = base + y * pitch + x * bpp
+                address = surface_address(base, pitch, x, y, bpp)
                 for number, byte in enumerate(surface):
-                    memory[address + number] = byte
+                    memory[(address + number) % ADDRESS_SPACE] = byte
 
     def tile_load(self, buffer, memory, base, pitch, whole, descriptor=None,
                   surface_fmt=0, surface_chan=0):
@@ -425,8 +444,9 @@
         bpp = PIXEL_BYTES if whole else variable_bytes(surface_fmt, surface_chan)
         for y in range(TILE_SIDE):
             for x in range(TILE_SIDE):
-                address = base + y * pitch + x * bpp
-                surface = bytes(memory.get(address + number, 0) for number in range(bpp))
+                address = surface_address(base, pitch, x, y, bpp)
+                surface = bytes(memory.get((address + number) % ADDRESS_SPACE, 0)
+                                for number in range(bpp))
                 pixel = self.buffers[buffer][y * TILE_SIDE + x]
                 if whole:
                     pixel[:] = surface
@@ -627,10 +647,38 @@
     return int(failures), 8
 
 
+def check_pitch():
+    """TILE_PITCH writes, and a whole-pixel store and load whose rows pass 2^40."""
+    failures = 0
+    failures += write_tile_pitch(0, 0xFFFFFFFF, False) != (OKAY, 0x000FFFF0)
+    failures += write_tile_pitch(0, 0x000E000F, False) != (OKAY, 0x000E0000)
+    failures += write_tile_pitch(0x10000, 0xFFFFFFFF, True) != (SLVERR, 0x10000)
+
+    # row 16 starts 256 bytes below 2^40, and row 17 on is wrapped
+    pitch = 0xFFFF0
+    base = 0xFF_FF00_0000
+    failures += surface_address(base, pitch, 0, 16, 16) != 0xFF_FFFF_FF00
+    failures += surface_address(base, pitch, 16, 16, 16) != 0
+    failures += surface_address(base, pitch, 0, 31, 16) != 15 * pitch - 256
+    store = PixelStore()
+    generator = random.Random(3)
+    for pixel in store.buffers[0]:
+        pixel[:] = bytes(generator.getrandbits(8) for _ in range(PIXEL_BYTES))
+    memory = {}
+    store.tile_store(0, memory, base, pitch, True)
+    failures += max(memory) >= ADDRESS_SPACE or len(memory) != PIXELS * PIXEL_BYTES
+    failures += memory.get(0) != store.buffers[0][16 * TILE_SIDE + 16][0]
+    store.tile_load(1, memory, base, pitch, True)
+    failures += store.buffers[1] != store.buffers[0]
+    if failures:
+        print("pitch model check fails")
+    return int(failures), 9
+
+
 def self_test():
     total_failures = 0
     total_checks = 0
-    for check in (check_hand_values, check_round_trips, check_against_host, check_store):
+    for check in (check_hand_values, check_round_trips, check_against_host, check_store, check_pitch):
         failures, checks = check()
         total_failures += failures
         total_checks += checks
diff -ru a/tb/pls_tb_ref.sv b/tb/pls_tb_ref.sv
--- a/tb/pls_tb_ref.sv
+++ b/tb/pls_tb_ref.sv
@@ -573,6 +573,17 @@
       pixel_known[buffer][p] = 0;
   endfunction
 
+  // register interface: identity, and the bits of TILE_PITCH that are stored and read back
+  localparam logic [31:0] ID_VALUE = 32'h504C5302;
+  localparam logic [31:0] TILE_PITCH_FIELD = 32'h000FFFF0;
+
+  // Byte address of surface pixel (x, y). The sum is taken in 40 bits, so a row that
+  // passes 2^40 - 1 goes on at address 0, as the master's row and burst addresses do.
+  function automatic logic [39:0] surface_address(input logic [39:0] base, input logic [19:0] pitch, input int x,
+                                                  input int y, input int bpp);
+    return base + 40'(y) * 40'(pitch) + 40'(x * bpp);
+  endfunction
+
   // l2 memory; unwritten bytes read as a hash of their address
   logic [7:0] l2_memory [logic [39:0]];
   bit         l2_written [logic [39:0]];
