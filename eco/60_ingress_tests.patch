diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv	2026-12-26 06:01:21.000000000 +0000
+++ b/tb/lrc_scrub_tb.sv	2026-12-26 06:01:27.000000000 +0000
@@ -124,6 +124,7 @@
   int span_run;
   int span_longest;
   int drains_mark;
+  int tests_mark;
 
   // A stripe result has left, and a transfer is offered in every cycle since. Until
   // in_ready falls, the second re-drain step has not been taken, so the slot's
@@ -1239,6 +1240,7 @@
     span_run = 0;
     span_longest = 0;
     drains_mark = model.drains;
+    tests_mark = model.candidate_localizations;
   endfunction
 
   // Called once the span's last transfer is accepted. An aborted stripe is not drained,
@@ -1246,15 +1248,14 @@
   function automatic void check_span(string name);
     int transfers;
     int drained;
+    int tested;
     transfers = span_end_id - span_first_id;
     drained = model.drains - drains_mark;
-    $display("bench: %s: %0d transfers in %0d cycles, %.1f per 100, in_ready low in %0d cycles, %0d of them in a row, %0d drained stripes",
+    tested = model.candidate_localizations - tests_mark;
+    $display("bench: %s: %0d transfers in %0d cycles, %.1f per 100, in_ready low in %0d cycles, %0d of them in a row, %0d drained stripes, %0d localizations with candidate tests",
              name, transfers, transfers + span_stalls, 100.0 * real'(transfers) / real'(transfers + span_stalls),
-             span_stalls, span_longest, drained);
-    if (span_stalls > 2 * drained) begin
-      model.fail($sformatf("%s: in_ready fell in %0d cycles with %0d drained stripes, at most %0d allowed",
-                           name, span_stalls, drained, 2 * drained));
-    end
+             span_stalls, span_longest, drained, tested);
+    check_stalls(name, span_stalls, drained, tested);
     span_first_id = -1;
     span_end_id = -1;
   endfunction
@@ -1384,6 +1385,10 @@
     if (model.drains - drains_mark != 96) begin
       model.fail($sformatf("bench: %0d of the 96 stripes drained", model.drains - drains_mark));
     end
+    if (model.candidate_localizations - tests_mark != 96) begin
+      model.fail($sformatf("bench: %0d of the 96 stripes localized with candidate tests",
+                           model.candidate_localizations - tests_mark));
+    end
     check_span($sformatf("drive batches, one more transfer every %0d beats", spacing));
   endtask
 
@@ -3165,6 +3170,7 @@
     span_run = 0;
     span_longest = 0;
     drains_mark = 0;
+    tests_mark = 0;
     watch_active = 0;
     watch_slot = -1;
     watch_stalls = 0;
