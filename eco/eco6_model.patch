diff -ru a/model/pls_model.py b/model/pls_model.py
--- a/model/pls_model.py
+++ b/model/pls_model.py
@@ -52,10 +52,15 @@
 TILE_SIDE = 32
 ADDRESS_SPACE = 1 << 40
 
-ID_VALUE = 0x504C5304
+ID_VALUE = 0x504C5305
 TILE_PITCH_FIELD = 0x000FFFF0
 OKAY = 0
 SLVERR = 2
+DECERR = 3
+
+# register addresses, ID to TILE_PITCH, and the two of them that are read-only
+REGISTERS = range(0x00, 0x1C, 4)
+READ_ONLY = (0x00, 0x08)
 
 
 # field layout
@@ -386,6 +391,17 @@
     return OKAY, word & TILE_PITCH_FIELD
 
 
+def write_response(address, strobe=0xF, refused=False):
+    """Response of a register write. refused is the register's own refusal (a start that cannot
+    begin, a bad descriptor, a change while a job runs). A write to ID or STATUS is refused
+    whatever it carries, and a refused write changes nothing."""
+    if address not in REGISTERS and (address & 0xC3) != 0x40:
+        return DECERR
+    if address in READ_ONLY or strobe != 0xF or refused:
+        return SLVERR
+    return OKAY
+
+
 def surface_address(base, pitch, x, y, bpp):
     """Byte address of surface pixel (x, y). Addresses wrap at 2^40, so a job whose rows
     pass the top of the address space goes on at address 0."""
@@ -675,10 +691,28 @@
     return int(failures), 9
 
 
+def check_writes():
+    """Responses of register writes, those to ID and STATUS among them."""
+    failures = 0
+    failures += write_response(0x00) != SLVERR
+    failures += write_response(0x08) != SLVERR
+    failures += write_response(0x00, strobe=0x3) != SLVERR
+    failures += write_response(0x04) != OKAY
+    failures += write_response(0x04, strobe=0x1) != SLVERR
+    failures += write_response(0x0C, refused=True) != SLVERR
+    failures += write_response(0x7C) != OKAY
+    failures += write_response(0x1C) != DECERR
+    failures += write_response(0x41) != DECERR
+    if failures:
+        print("register write model check fails")
+    return int(failures), 9
+
+
 def self_test():
     total_failures = 0
     total_checks = 0
-    for check in (check_hand_values, check_round_trips, check_against_host, check_store, check_pitch):
+    for check in (check_hand_values, check_round_trips, check_against_host, check_store, check_pitch,
+                  check_writes):
         failures, checks = check()
         total_failures += failures
         total_checks += checks
