diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -125,6 +125,7 @@
   int span_run;
   int span_longest;
   int drains_mark;
+  int tests_mark;
   int span_stalls_few_waiting;
 
   // error and register records of accepted transfers, and those of them taken
@@ -1258,6 +1259,7 @@
     span_run = 0;
     span_longest = 0;
     drains_mark = model.drains;
+    tests_mark = model.candidate_localizations;
     span_stalls_few_waiting = 0;
   endfunction
 
@@ -1284,18 +1286,17 @@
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
-    $display("bench: %s: %0d falls beyond the drain steps, %0d beyond them with %0d or fewer records waiting",
-             name, beyond(span_stalls, 2 * drained), beyond(span_stalls_few_waiting, 2 * drained),
+             span_stalls, span_longest, drained, tested);
+    $display("bench: %s: %0d falls beyond the drain and re-drain steps, %0d beyond them with %0d or fewer records waiting",
+             name, beyond(span_stalls, 2 * drained + 2 * tested), beyond(span_stalls_few_waiting, 2 * drained + 2 * tested),
              RECORDS_WAITING_LIMIT);
-    if (span_stalls > 2 * drained) begin
-      model.fail($sformatf("%s: in_ready fell in %0d cycles with %0d drained stripes, at most %0d allowed",
-                           name, span_stalls, drained, 2 * drained));
-    end
+    check_stalls(name, span_stalls, drained, tested);
     span_first_id = -1;
     span_end_id = -1;
   endfunction
@@ -1420,6 +1421,10 @@
     if (model.drains - drains_mark != 96) begin
       model.fail($sformatf("bench: %0d of the 96 stripes drained", model.drains - drains_mark));
     end
+    if (model.candidate_localizations - tests_mark != 96) begin
+      model.fail($sformatf("bench: %0d of the 96 stripes localized with candidate tests",
+                           model.candidate_localizations - tests_mark));
+    end
     check_span($sformatf("drive batches, one more transfer every %0d beats", spacing));
   endtask
 
@@ -1624,8 +1629,10 @@
     int drive;
     int beats;
     int waited;
+    int bad_drives;
 
     open_span();
+    model.localization_owed_max = 0;
     drive = rng.below(24);
     foreach (faults[k]) begin
       wait_room();
@@ -1670,6 +1677,16 @@
     if (model.drains - drains_mark != faults.size()) begin
       model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, faults.size()));
     end
+    bad_drives = 0;
+    foreach (faults[k]) begin
+      bad_drives += (faults[k] < 0) ? 1 : 0;
+    end
+    if (model.candidate_localizations - tests_mark != bad_drives) begin
+      model.fail($sformatf("bench: %0d of the %0d bad-drive stripes localized with candidate tests",
+                           model.candidate_localizations - tests_mark, bad_drives));
+    end
+    $display("bench: localize backlog, %s: at most %0d localization records owed at once", name,
+             model.localization_owed_max);
     check_span($sformatf("localize backlog, %s, one more transfer every %0d beats", name, spacing));
 
     // localization records leave one at a time, each up to 80 cycles after the one before
@@ -3485,6 +3502,7 @@
     span_run = 0;
     span_longest = 0;
     drains_mark = 0;
+    tests_mark = 0;
     watch_active = 0;
     watch_slot = -1;
     watch_stalls = 0;
diff -ruN a/tb/lrc_tb_pkg.sv b/tb/lrc_tb_pkg.sv
--- a/tb/lrc_tb_pkg.sv
+++ b/tb/lrc_tb_pkg.sv
@@ -481,6 +481,7 @@
     int localization_wait_max;
     int localization_wait_min;
     int localization_backlog_max;
+    int localization_owed_max;
 
     function new(int slots, int revision);
       this.slots = slots;
@@ -511,6 +512,7 @@
       localization_wait_max = 0;
       localization_wait_min = 1 << 30;
       localization_backlog_max = 0;
+      localization_owed_max = 0;
       report_ready_low = 0;
       certain_writes = 0;
       certain_opens = 0;
@@ -741,6 +743,9 @@
         entry.frees_slot = s;
         reports[$].localization = entry;
         localizations.push_back(entry);
+        if (localizations.size() > localization_owed_max) begin
+          localization_owed_max = localizations.size();
+        end
         localization_of[tag[s]] = entry.choices[0];
         if (!globals_zero && mask[s][6*group +: 6] != '0) begin
           candidate_localizations++;
