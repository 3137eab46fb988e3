diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -1708,6 +1708,108 @@
     end
   endtask
 
+  // As localize_burst_records, but the stripes of odd slots also have a bad data chunk in
+  // another group. They fail two groups, so each sends two re-verify requests and is not
+  // localized, while the stripes of even slots are localized with candidate tests.
+  task automatic localize_mixed_records(lrc_code code, int count, int records);
+    lrc_stripe batch [$];
+    lrc_stripe stripe;
+    int drive;
+    int other;
+    int localized;
+    int waited;
+    int seen_mark;
+    int requests_mark;
+    int ended;
+    int under_way;
+
+    open_span();
+    records_waiting_max = 0;
+    seen_mark = model.localizations_seen;
+    requests_mark = model.reverify_taken;
+    drive = rng.below(24);
+    localized = (count + 1) / 2;
+    for (int slot = 0; slot < count; slot++) begin
+      wait_room();
+      if (!source.slot_available(slot)) begin
+        model.fail($sformatf("bench: slot %0d still in use when the mixed burst opens it", slot));
+      end
+      stripe = source.make_stripe(slot, FULL_MASK, code);
+      source.claim(slot);
+      corrupt_both_beats(stripe, drive);
+      if (slot % 2 == 1) begin
+        other = 6 * ((drive / 6 + 1 + rng.below(3)) % 4) + rng.below(6);
+        corrupt_both_beats(stripe, other);
+      end
+      source.push_open(stripe.slot, stripe.tag, stripe.mask);
+      batch.push_back(stripe);
+    end
+
+    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
+      foreach (batch[k]) begin
+        for (int b = 0; b < 2; b++) begin
+          wait_room();
+          source.push(batch[k].slot, chunk, 1'(b), batch[k].data[chunk][b]);
+        end
+      end
+    end
+    repeat (records) begin
+      wait_room();
+      push_record(-1);
+    end
+    span_end_id = source.next_id;
+    wait_sent();
+    ended = model.localizations_seen - seen_mark;
+    if (model.drains - drains_mark != count) begin
+      model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, count));
+    end
+    if (model.candidate_localizations - tests_mark != localized) begin
+      model.fail($sformatf("bench: %0d of the %0d bad-drive stripes localized with candidate tests",
+                           model.candidate_localizations - tests_mark, localized));
+    end
+    $display("bench: localize mixed records, %0d stripes: at most %0d records waiting", count, records_waiting_max);
+
+    // only the localizations that can have re-drained inside the span, as in the burst
+    under_way = (ended + 2 < localized) ? ended + 2 : localized;
+    $display("bench: localize mixed records, %0d stripes: %0d localization records taken in the span, re-drain steps allowed for %0d localizations",
+             count, ended, under_way);
+    tests_mark = model.candidate_localizations - under_way;
+    check_span($sformatf("localize mixed records, %0d stripes, a bad drive alone in even slots and two bad groups in odd ones, %0d records",
+                         count, records));
+
+    // localization records leave one at a time, each up to 80 cycles after the one before
+    waited = 0;
+    while (model.owed() > 0 && waited < 100 * count) begin
+      tick();
+      waited++;
+    end
+
+    if (model.localizations_seen - seen_mark != localized) begin
+      model.fail($sformatf("bench: %0d localization records for the %0d bad-drive stripes",
+                           model.localizations_seen - seen_mark, localized));
+    end
+    if (model.reverify_taken - requests_mark != 2 * (count - localized)) begin
+      model.fail($sformatf("bench: %0d re-verify requests for the %0d stripes failing two groups, %0d expected",
+                           model.reverify_taken - requests_mark, count - localized, 2 * (count - localized)));
+    end
+  endtask
+
+  // 48 and 24 stripes, then 200 records
+  task automatic test_localize_mixed_records();
+    lrc_code code;
+    int counts [2];
+
+    code = batch_code();
+    source.push_code(code);
+    settle();
+
+    counts = '{SLOTS, 24};
+    foreach (counts[k]) begin
+      localize_mixed_records(code, counts[k], 200);
+      settle();
+    end
+  endtask
+
   // Stripes read in drive order all complete in the last chunk's pass, one after another.
   // Each fault gives the failing local groups of one stripe, in completion order: -1 for
   // one bad data chunk of the round's drive, and 0 to 4 for that many groups with a wrong
@@ -3623,6 +3725,7 @@
       "abort_chain": test_abort_chain();
       "drive_batches": test_drive_batches();
       "localize_burst_records": test_localize_burst_records();
+      "localize_mixed_records": test_localize_mixed_records();
       "abort_chain_records": test_abort_chain_records();
       "localize_backlog": test_localize_backlog();
       "failing_chain_records": test_failing_chain_records();
