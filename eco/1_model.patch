diff --git a/model/bdm_model/carrier.py b/model/bdm_model/carrier.py
index be3adbe..019321e 100644
--- a/model/bdm_model/carrier.py
+++ b/model/bdm_model/carrier.py
@@ -41,6 +41,7 @@ KI_SHIFT = 8            # frequency correction, error / 256 per sample
 TED_SHIFT = 6           # Gardner product of 9-bit samples to timing step in 1/256 sample
 STEP_LIMIT = 64         # timing step saturation, 1/4 sample
 SOFT_SHIFT = 6          # angular distance to 8-bit soft value
+SOFT_LIMIT = 127        # soft values are symmetric, -127 .. 127
 DUE_SLOTS = 2
 
 MODE_EDR2 = 1
@@ -91,7 +92,7 @@ def slice_symbol(mode, diff):
     """Gray-mapped decisions and soft values of differential phase diff.
 
     Returns (bits, soft), first bit first. A bit is one when its distance is
-    positive.
+    positive. Soft values saturate at -127 and +127, as the GFSK ones do.
     """
     if mode == MODE_EDR3:
         distances = [
@@ -105,7 +106,7 @@ def slice_symbol(mode, diff):
             (-triangle(wrap(diff + 16384, PHASE_W)), SOFT_SHIFT),
         ]
     bits = [int(distance > 0) for distance, _ in distances]
-    soft = [sat(round_shift(distance, shift), 8) for distance, shift in distances]
+    soft = [max(-SOFT_LIMIT, min(SOFT_LIMIT, round_shift(distance, shift))) for distance, shift in distances]
     return bits, soft
 
 
