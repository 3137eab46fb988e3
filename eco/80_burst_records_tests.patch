diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -1630,9 +1630,13 @@
     lrc_stripe stripe;
     int drive;
     int waited;
+    int seen_mark;
+    int ended;
+    int under_way;
 
     open_span();
     records_waiting_max = 0;
+    seen_mark = model.localizations_seen;
     drive = rng.below(24);
     for (int slot = 0; slot < count; slot++) begin
       wait_room();
@@ -1660,10 +1664,24 @@
     end
     span_end_id = source.next_id;
     wait_sent();
+    ended = model.localizations_seen - seen_mark;
     if (model.drains - drains_mark != count) begin
       model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, count));
     end
+    if (model.candidate_localizations - tests_mark != count) begin
+      model.fail($sformatf("bench: %0d of the %0d stripes localized with candidate tests",
+                           model.candidate_localizations - tests_mark, count));
+    end
     $display("bench: localize burst records, %0d stripes: at most %0d records waiting", count, records_waiting_max);
+
+    // A localization's re-drain steps come before its record, and localizations are served
+    // one at a time. Only those whose records were taken by the last transfer, the one
+    // whose record may still be on its way and the one after it can have steps in the span,
+    // so the span counts these alone.
+    under_way = (ended + 2 < count) ? ended + 2 : count;
+    $display("bench: localize burst records, %0d stripes: %0d localization records taken in the span, re-drain steps allowed for %0d localizations",
+             count, ended, under_way);
+    tests_mark = model.candidate_localizations - under_way;
     check_span($sformatf("localize burst records, %0d stripes with a bad drive, %0d records", count, records));
 
     // localization records leave one at a time, each up to 80 cycles after the one before
