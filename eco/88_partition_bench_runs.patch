diff -ruN a/designs/lrc_lane.json b/designs/lrc_lane.json
--- a/designs/lrc_lane.json
+++ b/designs/lrc_lane.json
@@ -36,18 +36,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
+      "+test=workload,listed_heads +seed=1,28",
       "+test=latency",
-      "+test=refusals +seed=3",
-      "+test=abort +seed=4",
-      "+test=backpressure +seed=5",
-      "+test=opens +seed=6",
-      "+test=coefficients +seed=7",
-      "+test=registers +seed=8",
-      "+test=reset +seed=9",
-      "+test=review +seed=10",
-      "+test=vectors +seed=11",
-      "+test=random +seed=12"
+      "+test=refusals,drive_batches +seed=3,20",
+      "+test=abort,reset +seed=4,9",
+      "+test=backpressure,localize_backlog +seed=5,22",
+      "+test=opens,abort_chain +seed=6,19",
+      "+test=coefficients,registers +seed=7,8",
+      "+test=review,mask_rows +seed=10,27",
+      "+test=vectors,random +seed=11,12",
+      "+test=localize,localize_order,localize_listed_opens +seed=13,18,23",
+      "+test=bad_drive,localize_burst +seed=14,16",
+      "+test=interactions,abort_redrain,localize_nothing_held +seed=15,17,26"
     ],
     "instance": "dut.u_lane0"
   },
diff -ruN a/designs/lrc_tracker.json b/designs/lrc_tracker.json
--- a/designs/lrc_tracker.json
+++ b/designs/lrc_tracker.json
@@ -36,18 +36,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
+      "+test=workload,listed_heads +seed=1,28",
       "+test=latency",
-      "+test=refusals +seed=3",
-      "+test=abort +seed=4",
-      "+test=backpressure +seed=5",
-      "+test=opens +seed=6",
-      "+test=coefficients +seed=7",
-      "+test=registers +seed=8",
-      "+test=reset +seed=9",
-      "+test=review +seed=10",
-      "+test=vectors +seed=11",
-      "+test=random +seed=12"
+      "+test=refusals,drive_batches +seed=3,20",
+      "+test=abort,reset +seed=4,9",
+      "+test=backpressure,localize_backlog +seed=5,22",
+      "+test=opens,abort_chain +seed=6,19",
+      "+test=coefficients,registers +seed=7,8",
+      "+test=review,mask_rows +seed=10,27",
+      "+test=vectors,random +seed=11,12",
+      "+test=localize,localize_order,localize_listed_opens +seed=13,18,23",
+      "+test=bad_drive,localize_burst +seed=14,16",
+      "+test=interactions,abort_redrain,localize_nothing_held +seed=15,17,26"
     ],
     "instance": "dut.u_tracker"
   },
