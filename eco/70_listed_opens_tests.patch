diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
       "+test=coefficients,registers +seed=7,8",
       "+test=review +seed=10",
       "+test=vectors,random +seed=11,12",
-      "+test=localize,localize_order +seed=13,18",
+      "+test=localize,localize_order,localize_listed_opens +seed=13,18,23",
       "+test=bad_drive,localize_burst +seed=14,16",
       "+test=interactions,abort_redrain +seed=15,17"
     ]
diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -12,6 +12,7 @@
   localparam int READY_RANDOM = 2;
   localparam int READY_BURSTS = 3;
   localparam int RECORDS_WAITING_LIMIT = 36;
+  localparam int LOCALIZATION_WAIT_LIMIT = 80;
 
   logic clk;
   logic rst_n;
@@ -3381,6 +3382,126 @@
     end
   endtask
 
+  // Two stripes with one bad data chunk each, L1 and L2, complete in consecutive cycles,
+  // so that L2's localization is listed while L1 tests its candidates. Zero, one or three
+  // aborted stripes complete right behind L2, and after 0 to 6 idle cycles every free slot
+  // is opened, one a cycle. The control round of each count has no opens.
+  task automatic test_localize_listed_opens();
+    lrc_code code;
+    lrc_stripe first;
+    lrc_stripe second;
+    int aborted_counts [3];
+    int aborted [$];
+    int opened [$];
+    int slot;
+    int drive;
+    longint first_delay;
+    longint second_delay;
+    bit second_covered;
+    longint covered_max;
+    longint seen_max;
+    longint run_covered_max;
+    longint run_seen_max;
+    string run_name;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    aborted_counts = '{0, 1, 3};
+    run_covered_max = -1;
+    run_seen_max = -1;
+    foreach (aborted_counts[k]) begin
+      for (int gap = -1; gap <= 6; gap++) begin
+        run_name = (gap < 0) ? $sformatf("%0d aborted, no opens", aborted_counts[k])
+                             : $sformatf("%0d aborted, %0d idle cycles before the opens", aborted_counts[k], gap);
+
+        // both bad-drive stripes and the aborted ones open, all but the last beats in
+        first = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        drive = rng.below(24);
+        corrupt_drive(first, drive);
+        expect_table(first, drive / 6, 1, 1, drive, 0);
+        second = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        drive = rng.below(24);
+        corrupt_drive(second, drive);
+        expect_table(second, drive / 6, 1, 1, drive, 0);
+        aborted.delete();
+        repeat (aborted_counts[k]) begin
+          aborted.push_back(source.take_slot());
+        end
+        source.push_open(first.slot, first.tag, first.mask);
+        source.push_open(second.slot, second.tag, second.mask);
+        foreach (aborted[n]) begin
+          source.push_open(aborted[n], 24'(rng.next()), FULL_MASK);
+        end
+        source.push_beats(first, 0, first.beats() - 1);
+        source.push_beats(second, 0, second.beats() - 1);
+        settle();
+
+        // last beats, aborts and the opens back to back
+        set_ready(READY_HIGH, 0, READY_HIGH, 0);
+        opened.delete();
+        if (gap >= 0) begin
+          for (slot = source.claim_slot(); slot >= 0; slot = source.claim_slot()) begin
+            opened.push_back(slot);
+          end
+        end
+        result_taken[first.slot] = -1;
+        result_taken[second.slot] = -1;
+        localization_taken[first.slot] = -1;
+        localization_taken[second.slot] = -1;
+        source.push_beat(first, first.beats() - 1);
+        source.push_beat(second, second.beats() - 1);
+        foreach (aborted[n]) begin
+          source.push_abort(aborted[n]);
+        end
+        if (gap > 0) begin
+          source.bubble(gap);
+        end
+        foreach (opened[n]) begin
+          source.push_open(opened[n], 24'(rng.next()), FULL_MASK);
+        end
+        settle();
+
+        // the bound covers L2 only when L1's record left ahead of L2's stripe result
+        if (result_taken[first.slot] < 0 || localization_taken[first.slot] < 0
+            || result_taken[second.slot] < 0 || localization_taken[second.slot] < 0) begin
+          model.fail($sformatf("localize listed opens, %s: a stripe result or localization record of slots %0d and %0d missing",
+                               run_name, first.slot, second.slot));
+        end else begin
+          first_delay = localization_taken[first.slot] - result_taken[first.slot];
+          second_delay = localization_taken[second.slot] - result_taken[second.slot];
+          second_covered = localization_taken[first.slot] < result_taken[second.slot];
+          covered_max = second_covered && second_delay > first_delay ? second_delay : first_delay;
+          seen_max = second_delay > first_delay ? second_delay : first_delay;
+          if (covered_max > run_covered_max) begin
+            run_covered_max = covered_max;
+          end
+          if (seen_max > run_seen_max) begin
+            run_seen_max = seen_max;
+          end
+          $display("bench: localize listed opens, %s, %0d opens: L1 record %0d cycles after its result, L2 record %0d cycles after its result, %s; largest delay under the bound %0d cycles, largest seen %0d",
+                   run_name, opened.size(), first_delay, second_delay,
+                   second_covered ? "L1's record ahead of L2's result"
+                                  : $sformatf("L1's record %0d cycles after L2's result", localization_taken[first.slot] - result_taken[second.slot]),
+                   covered_max, seen_max);
+          if (covered_max > LOCALIZATION_WAIT_LIMIT) begin
+            model.fail($sformatf("localize listed opens, %s: localization record %0d cycles after its stripe result, at most %0d allowed",
+                                 run_name, covered_max, LOCALIZATION_WAIT_LIMIT));
+          end
+        end
+
+        // every opened slot aborted, so that the next round finds them free
+        foreach (opened[n]) begin
+          source.push_abort(opened[n]);
+        end
+        check_table();
+      end
+    end
+    $display("bench: localize listed opens: largest delay under the bound %0d cycles, largest seen %0d",
+             run_covered_max, run_seen_max);
+  endtask
+
   // run
 
   function automatic void split_list(string text, ref string items [$]);
@@ -3419,6 +3540,7 @@
       "localize_burst": test_localize_burst();
       "abort_redrain": test_abort_redrain();
       "localize_order": test_localize_order();
+      "localize_listed_opens": test_localize_listed_opens();
       default: model.fail($sformatf("unknown test %s", name));
     endcase
     settle();
