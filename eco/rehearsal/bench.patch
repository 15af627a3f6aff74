--- a/design.json
+++ b/design.json
@@ -80,18 +80,18 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=solves",
-      "+test=backpressure +seed=1",
-      "+test=backpressure +seed=2",
-      "+test=resets",
-      "+test=reset_sweep",
-      "+test=ring",
-      "+test=tap",
-      "+test=mbist",
-      "+test=shift",
-      "+test=errors",
-      "+test=shift_power"
+      "+test=workload +revision=3",
+      "+test=solves +revision=3",
+      "+test=backpressure +seed=1 +revision=3",
+      "+test=backpressure +seed=2 +revision=3",
+      "+test=resets +revision=3",
+      "+test=reset_sweep +revision=3",
+      "+test=ring +revision=3",
+      "+test=tap +revision=3",
+      "+test=mbist +revision=3",
+      "+test=shift +revision=3",
+      "+test=errors +revision=3",
+      "+test=shift_power +revision=3"
     ]
   },
   "spec": "doc/spec.rst",
