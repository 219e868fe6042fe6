Run every bench run at revision 1, on a copy that holds the respin RTL.

--- a/design.json
+++ b/design.json
@@ -39,18 +39,18 @@
     "inc": [],
     "data": ["tests/cases"],
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=small_draws",
-      "+test=versions",
-      "+test=viewport",
-      "+test=lights",
-      "+test=protocol",
-      "+test=apb",
-      "+test=reset_core",
-      "+test=reset_apb",
-      "+test=backpressure",
-      "+test=arith"
+      "+test=workload +revision=1",
+      "+test=latency +revision=1",
+      "+test=small_draws +revision=1",
+      "+test=versions +revision=1",
+      "+test=viewport +revision=1",
+      "+test=lights +revision=1",
+      "+test=protocol +revision=1",
+      "+test=apb +revision=1",
+      "+test=reset_core +revision=1",
+      "+test=reset_apb +revision=1",
+      "+test=backpressure +revision=1",
+      "+test=arith +revision=1"
     ]
   },
   "spec": "doc/specification.rst",
