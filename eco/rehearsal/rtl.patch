--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -2,7 +2,7 @@
 // TIEHI/TIELO pair that stays in the layout, so a later metal-only change
 // can move a bit to the other cell of its pair without new base layers.
 module metal_revision #(
-  parameter logic [3:0] VALUE = 4'h2
+  parameter logic [3:0] VALUE = 4'h3
 ) (
   output logic [3:0] value
 );
