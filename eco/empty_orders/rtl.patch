--- a/rtl/pairing.sv
+++ b/rtl/pairing.sv
@@ -179,6 +179,9 @@
 
     if (kind != REC_EMPTY) begin
       rec_data[15:0] = amplitude_field[record];
+    end else begin
+      rec_data[3:2] = up_order;
+      rec_data[1:0] = down_order;
     end
   end
 
