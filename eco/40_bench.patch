diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,15 +39,15 @@
       "+test=workload +seed=1",
       "+test=latency",
       "+test=refusals,drive_batches +seed=3,20",
-      "+test=abort +seed=4",
+      "+test=abort,reset +seed=4,9",
       "+test=backpressure,localize_backlog +seed=5,22",
       "+test=opens,abort_chain +seed=6,19",
-      "+test=coefficients +seed=7",
-      "+test=registers +seed=8",
-      "+test=reset +seed=9",
+      "+test=coefficients,registers +seed=7,8",
       "+test=review +seed=10",
-      "+test=vectors +seed=11",
-      "+test=random +seed=12"
+      "+test=vectors,random +seed=11,12",
+      "+test=localize +seed=13",
+      "+test=bad_drive +seed=14",
+      "+test=interactions +seed=15"
     ]
   },
   "spec": "doc/interface.rst",
