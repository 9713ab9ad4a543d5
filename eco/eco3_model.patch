diff -ru a/model/pls_model.py b/model/pls_model.py
--- a/model/pls_model.py
+++ b/model/pls_model.py
@@ -52,7 +52,7 @@
 TILE_SIDE = 32
 ADDRESS_SPACE = 1 << 40
 
-ID_VALUE = 0x504C5303
+ID_VALUE = 0x504C5304
 TILE_PITCH_FIELD = 0x000FFFF0
 OKAY = 0
 SLVERR = 2
