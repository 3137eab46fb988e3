diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -47,7 +47,7 @@
       "+test=vectors,random +seed=11,12",
       "+test=localize,localize_order,localize_listed_opens +seed=13,18,23",
       "+test=bad_drive,localize_burst +seed=14,16",
-      "+test=interactions,abort_redrain +seed=15,17"
+      "+test=interactions,abort_redrain,localize_nothing_held +seed=15,17,26"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -3593,6 +3593,233 @@
              run_covered_max, run_seen_max);
   endtask
 
+  // faults that the fault table gives as found clear: two bad data chunks of the group,
+  // a bad data chunk with its local parity, or a bad data chunk with a global parity
+  function automatic void corrupt_found_clear(lrc_stripe stripe, int group);
+    int i;
+    i = 6 * group + rng.below(6);
+    case (rng.below(3))
+      0: corrupt_pair(stripe, i, other_in_group(i), 0);
+      1: corrupt_pair(stripe, i, 24 + group, 0);
+      default: begin
+        source.corrupt_random(stripe, i);
+        source.corrupt_random(stripe, 28 + rng.below(3));
+      end
+    endcase
+    expect_table(stripe, group, 1, 0, 0, 1);
+  endfunction
+
+  // one failing group with every global syndrome checked, so that candidates are tested
+  function automatic lrc_stripe tested_stripe(lrc_code code, bit found);
+    lrc_stripe stripe;
+    int i;
+    stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+    i = rng.below(24);
+    if (found) begin
+      corrupt_drive(stripe, i);
+      expect_table(stripe, i / 6, 1, 1, i, 0);
+    end else begin
+      corrupt_found_clear(stripe, i / 6);
+    end
+    result_taken[stripe.slot] = -1;
+    localization_taken[stripe.slot] = -1;
+    return stripe;
+  endfunction
+
+  // scoreboard totals at the start of a part
+  int held_found_mark;
+  int held_clear_mark;
+  int held_tests_mark;
+  int held_requests_mark;
+  int held_seen_mark;
+  int held_wait_max;
+  longint held_start;
+
+  function automatic void held_marks();
+    held_found_mark = model.localized_found;
+    held_clear_mark = model.localized_clear;
+    held_tests_mark = model.candidate_localizations;
+    held_requests_mark = model.reverify_taken;
+    held_seen_mark = model.localizations_seen;
+    held_start = cycle;
+    held_wait_max = model.localization_wait_max;
+    model.localization_wait_max = 0;
+  endfunction
+
+  function automatic void held_counts(string name, int stripes, int found, string detail);
+    int seen_found;
+    int seen_clear;
+    int tests;
+    int requests;
+    int wait_max;
+    wait_max = model.localization_wait_max;
+    if (held_wait_max > model.localization_wait_max) begin
+      model.localization_wait_max = held_wait_max;
+    end
+    seen_found = model.localized_found - held_found_mark;
+    seen_clear = model.localized_clear - held_clear_mark;
+    tests = model.candidate_localizations - held_tests_mark;
+    requests = model.reverify_taken - held_requests_mark;
+    $display("bench: localize nothing held, %s: %0d stripes, %0d localizations found, %0d found nothing, %0d re-verify requests, %s, localization records at most %0d cycles after their stripe results, %0d cycles",
+             name, stripes, seen_found, seen_clear, requests, detail, wait_max, cycle - held_start);
+    if (tests != stripes || seen_found != found || seen_clear != stripes - found) begin
+      model.fail($sformatf("localize nothing held, %s: %0d localizations with candidate tests, %0d found, %0d found nothing; expected %0d, %0d and %0d",
+                           name, tests, seen_found, seen_clear, stripes, found, stripes - found));
+    end
+    if (requests != stripes - found) begin
+      model.fail($sformatf("localize nothing held, %s: %0d re-verify requests, expected one for each of the %0d that found nothing",
+                           name, requests, stripes - found));
+    end
+  endfunction
+
+  // Stripes that test candidates, three in four finding nothing, read in drive order so
+  // that they complete a few cycles apart while the re-verify queue is empty. With a
+  // chance of zero, reverify_ready stays low for at least low_cycles after the last beat
+  // and until no localization record has left for 200 cycles; with another, it is high
+  // at that chance in each cycle until every request has left.
+  task automatic nothing_held_burst(lrc_code code, int count, int reverify_chance, int low_cycles, string name);
+    lrc_stripe burst [$];
+    bit found [$];
+    int found_count;
+    int pick;
+    int waited;
+    int quiet;
+    int seen;
+    int taken_low;
+    int requests_owed;
+    int records_owed;
+    longint low_from;
+    longint low_length;
+
+    held_marks();
+    for (int k = 0; k < count; k++) begin
+      found.push_back(0);
+    end
+    found_count = 0;
+    while (found_count < count / 4) begin
+      pick = 2 + rng.below(count - 2);
+      found_count += found[pick] ? 0 : 1;
+      found[pick] = 1;
+    end
+    foreach (found[k]) begin
+      burst.push_back(tested_stripe(code, found[k]));
+    end
+
+    // the burst with reverify_ready low or toggling
+    if (reverify_chance == 0) begin
+      set_ready(READY_HIGH, 0, READY_LOW, 0);
+    end else begin
+      set_ready(READY_HIGH, 0, READY_RANDOM, reverify_chance);
+    end
+    low_from = cycle;
+    foreach (burst[k]) begin
+      source.push_open(burst[k].slot, burst[k].tag, burst[k].mask);
+    end
+    push_drive_order(burst);
+    wait_sent();
+    if (reverify_chance == 0) begin
+      waited = 0;
+      quiet = 0;
+      seen = model.localizations_seen;
+      while ((waited < low_cycles || quiet < 200) && waited < 3000) begin
+        tick();
+        waited++;
+        quiet = (model.localizations_seen == seen) ? quiet + 1 : 0;
+        seen = model.localizations_seen;
+      end
+      taken_low = model.localizations_seen - held_seen_mark;
+      requests_owed = model.reverifies.size();
+      records_owed = model.localizations.size();
+      low_length = cycle - low_from;
+    end else begin
+      waited = 0;
+      while (model.owed() > 0 && waited < 3000) begin
+        tick();
+        waited++;
+      end
+    end
+
+    // drain
+    settle();
+    if (reverify_chance == 0) begin
+      held_counts(name, count, found_count,
+                  $sformatf("reverify_ready low for %0d cycles with %0d localization records taken, %0d records and %0d requests owed when it rose",
+                            low_length, taken_low, records_owed, requests_owed));
+    end else begin
+      held_counts(name, count, found_count, $sformatf("reverify_ready high in %0d%% of cycles", reverify_chance));
+    end
+    check_table();
+  endtask
+
+  // Stripes that test candidates, one after another with reverify_ready high. The record
+  // of a localization that finds nothing keeps the 80-cycle bound whenever the record
+  // before it left ahead of its stripe result.
+  task automatic nothing_held_in_turn(lrc_code code, int count);
+    lrc_stripe stripes [$];
+    bit found [$];
+    int found_count;
+    int covered;
+    longint previous;
+    longint delay;
+    longint covered_max;
+
+    held_marks();
+    set_ready(READY_HIGH, 0, READY_HIGH, 0);
+    found_count = 0;
+    for (int k = 0; k < count; k++) begin
+      found.push_back(k % 3 == 2);
+      found_count += found[k] ? 1 : 0;
+      stripes.push_back(tested_stripe(code, found[k]));
+    end
+    foreach (stripes[k]) begin
+      source.push_stripe(stripes[k]);
+    end
+    settle();
+
+    // delays of the records that found nothing
+    covered = 0;
+    covered_max = 0;
+    previous = -1;
+    foreach (stripes[k]) begin
+      if (result_taken[stripes[k].slot] < 0 || localization_taken[stripes[k].slot] < 0) begin
+        model.fail($sformatf("localize nothing held, reverify_ready high: no stripe result or localization record in slot %0d",
+                             stripes[k].slot));
+        continue;
+      end
+      delay = localization_taken[stripes[k].slot] - result_taken[stripes[k].slot];
+      if (!found[k] && previous < result_taken[stripes[k].slot]) begin
+        covered++;
+        if (delay > covered_max) begin
+          covered_max = delay;
+        end
+        if (delay > LOCALIZATION_WAIT_LIMIT) begin
+          model.fail($sformatf("localize nothing held, reverify_ready high: localization record of slot %0d %0d cycles after its stripe result, at most %0d allowed",
+                               stripes[k].slot, delay, LOCALIZATION_WAIT_LIMIT));
+        end
+      end
+      previous = localization_taken[stripes[k].slot];
+    end
+    if (covered == 0) begin
+      model.fail("localize nothing held, reverify_ready high: the bound applied to no localization that found nothing");
+    end
+    held_counts("reverify_ready high", count, found_count,
+                $sformatf("%0d of the %0d that found nothing under the bound, their records at most %0d cycles after their stripe results",
+                          covered, count - found_count, covered_max));
+    check_table();
+  endtask
+
+  task automatic test_localize_nothing_held();
+    lrc_code code;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    nothing_held_burst(code, 16, 0, 400, "reverify_ready low");
+    nothing_held_burst(code, 12, 67, 0, "reverify_ready random");
+    nothing_held_in_turn(code, 9);
+  endtask
+
   // run
 
   function automatic void split_list(string text, ref string items [$]);
@@ -3633,6 +3860,7 @@
       "abort_redrain": test_abort_redrain();
       "localize_order": test_localize_order();
       "localize_listed_opens": test_localize_listed_opens();
+      "localize_nothing_held": test_localize_nothing_held();
       default: model.fail($sformatf("unknown test %s", name));
     endcase
     settle();
