--- a/rtl/lane/bdm_slicer.sv
+++ b/rtl/lane/bdm_slicer.sv
@@ -33,8 +33,8 @@
     end
     if (rounded > 16'sd127) begin
       return 8'sd127;
-    end else if (rounded < -16'sd128) begin
-      return -8'sd128;
+    end else if (rounded < -16'sd127) begin
+      return -8'sd127;
     end
     return rounded[7:0];
   endfunction
