--- a/design.json
+++ b/design.json
@@ -86,8 +86,8 @@
       "+test=backpressure +seed=2",
       "+test=resets",
       "+test=reset_sweep",
-      "+test=ring",
-      "+test=tap",
+      "+test=ring +revision=3",
+      "+test=tap +revision=3",
       "+test=mbist",
       "+test=shift",
       "+test=errors",
