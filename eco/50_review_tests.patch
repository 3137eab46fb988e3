diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,9 +45,9 @@
       "+test=coefficients,registers +seed=7,8",
       "+test=review +seed=10",
       "+test=vectors,random +seed=11,12",
-      "+test=localize +seed=13",
-      "+test=bad_drive +seed=14",
-      "+test=interactions +seed=15"
+      "+test=localize,localize_order +seed=13,18",
+      "+test=bad_drive,localize_burst +seed=14,16",
+      "+test=interactions,abort_redrain +seed=15,17"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/lrc_scrub_tb.sv b/tb/lrc_scrub_tb.sv
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -139,10 +139,12 @@
   int watch_slot;
   int watch_stalls;
 
-  // when transfers were accepted and localization records taken
+  // when transfers were accepted and stripe results and localization records taken
   bit track_accepts;
   longint accepted_at [int];
   longint localization_taken [64];
+  longint result_taken [64];
+  logic [63:0] result_seen [64];
 
   // vector file run
   bit vectors_active;
@@ -287,6 +289,10 @@
           if (vectors_active) begin
             check_file_report(s_report_data);
           end
+          if (s_report_data[63:60] == RECORD_STRIPE) begin
+            result_taken[s_report_data[59:54]] = cycle;
+            result_seen[s_report_data[59:54]] = s_report_data;
+          end
           if (s_report_data[63:60] == RECORD_LOCALIZATION) begin
             localization_taken[s_report_data[59:54]] = cycle;
             if (int'(s_report_data[59:54]) == watch_slot) begin
@@ -3112,6 +3118,252 @@
     check_table();
   endtask
 
+  // localization under bursts
+
+  // the tag cut to its width, as in expect_table
+  function automatic logic [23:0] tag_of(lrc_stripe stripe);
+    logic [31:0] word;
+    word = 32'(stripe.tag);
+    return word[23:0];
+  endfunction
+
+  // each drive's chunk for every stripe in turn
+  function automatic void push_drive_order(lrc_stripe stripes [$]);
+    int drives [$];
+    int pick;
+    int chunk;
+    for (int i = 0; i < CHUNKS; i++) begin
+      drives.push_back(i);
+    end
+    while (drives.size() > 0) begin
+      pick = rng.below(drives.size());
+      chunk = drives[pick];
+      drives.delete(pick);
+      foreach (stripes[n]) begin
+        if (stripes[n].mask[chunk]) begin
+          source.push(stripes[n].slot, chunk, 1'b0, stripes[n].data[chunk][0]);
+          source.push(stripes[n].slot, chunk, 1'b1, stripes[n].data[chunk][1]);
+        end
+      end
+    end
+  endfunction
+
+  // Three stripes with one bad drive complete together, then a clean stripe and a STATUS
+  // read. Only three stripe results lie between the oldest pending localization and the
+  // clean stripe's, so it keeps the 20-cycle bound and the STATUS record waits for nothing.
+  task automatic test_localize_burst();
+    lrc_code code;
+    lrc_stripe burst [$];
+    lrc_stripe stripe;
+    lrc_stripe clean;
+    int drive;
+    int last_beat;
+    int drains_before;
+    int tests_before;
+    longint latency;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    for (int round = 0; round < 2; round++) begin
+      drive = rng.below(24);
+      burst.delete();
+      model.latency_max = 0;
+      model.latency_min = 1 << 30;
+      model.latency_count = 0;
+      model.localization_wait_max = 0;
+      drains_before = model.drains;
+      tests_before = model.candidate_localizations;
+      accepted_at.delete();
+      track_accepts = 1;
+
+      for (int k = 0; k < 3; k++) begin
+        stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        corrupt_drive(stripe, drive);
+        expect_table(stripe, drive / 6, 1, 1, drive, 0);
+        burst.push_back(stripe);
+      end
+
+      // the clean stripe read with them, or opened after them with one chunk
+      if (round == 0) begin
+        clean = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        burst.push_back(clean);
+      end else begin
+        clean = source.make_stripe(source.take_slot(), 31'(1) << rng.below(CHUNKS), code);
+      end
+      expect_table(clean, 0, 0, 0, 0, 0);
+      result_taken[clean.slot] = -1;
+      foreach (burst[k]) begin
+        source.push_open(burst[k].slot, burst[k].tag, burst[k].mask);
+      end
+      span_first_id = source.next_id;
+      span_stalls = 0;
+      push_drive_order(burst);
+      if (round == 1) begin
+        source.push_stripe(clean);
+      end
+      last_beat = source.next_id - 1;
+      source.push_read(REG_STATUS);
+
+      // transfers offered until the last localization record has left
+      repeat (3) begin
+        stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        expect_table(stripe, 0, 0, 0, 0, 0);
+        source.push_stripe(stripe);
+      end
+      span_end_id = source.next_id;
+      settle();
+      track_accepts = 0;
+      span_end_id = -1;
+
+      latency = accepted_at.exists(last_beat) ? result_taken[clean.slot] - accepted_at[last_beat] : -1;
+      $display("bench: localize burst round %0d, drive %0d: clean stripe result %0d cycles after its last beat, stripe results %0d to %0d cycles, %0d stall cycles, localization records %0d cycles after their stripe results at most",
+               round, drive, latency, model.latency_min, model.latency_max, span_stalls, model.localization_wait_max);
+      if (latency < 0) begin
+        model.fail($sformatf("localize burst: no stripe result of the clean stripe in slot %0d after its last beat", clean.slot));
+      end else if (latency > 20) begin
+        model.fail($sformatf("localize burst: clean stripe result %0d cycles after its last beat behind three localizations, at most 20 allowed",
+                             latency));
+      end
+      if (model.latency_max > 20) begin
+        model.fail($sformatf("localize burst: a stripe result %0d cycles after its last beat, at most 20 allowed", model.latency_max));
+      end
+      check_stalls("localize burst", span_stalls, model.drains - drains_before, model.candidate_localizations - tests_before);
+      check_table();
+    end
+  endtask
+
+  // The slot next in order is aborted 0 to 39 idle cycles after the last beat of the
+  // localized stripe ahead of it, so that in some round the aborted grant is due in the
+  // cycle before a re-drain request. The aborted slot has beats of its own, so a re-drain
+  // of the wrong slot misses the candidate.
+  task automatic test_abort_redrain();
+    lrc_code code;
+    lrc_stripe stripe;
+    lrc_stripe next;
+    logic [63:0] aborted;
+    int i;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    for (int delay = 0; delay < 40; delay++) begin
+      i = rng.below(24);
+      stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+      corrupt_drive(stripe, i);
+      expect_table(stripe, i / 6, 1, 1, i, 0);
+      next = source.make_stripe(source.take_slot(), FULL_MASK, code);
+      result_seen[next.slot] = '0;
+      source.push_open(stripe.slot, stripe.tag, stripe.mask);
+      source.push_open(next.slot, next.tag, next.mask);
+      source.push_beats(next, 0, 8);
+      source.push_beats(stripe, 0, stripe.beats());
+      if (delay > 0) begin
+        source.bubble(delay);
+      end
+      source.push_abort(next.slot);
+      settle();
+
+      aborted = stripe_record(next.slot, tag_of(next), 4'h0, 3'h0, 1);
+      if (result_seen[next.slot] != aborted) begin
+        model.fail($sformatf("abort %0d cycles after the localized stripe of slot %0d: expected %s, last stripe result of slot %0d %s",
+                             delay, stripe.slot, describe(aborted), next.slot, describe(result_seen[next.slot])));
+      end
+      if (delay % 8 == 7) begin
+        check_table();
+      end
+    end
+    $display("bench: abort of the slot next in order swept from 0 to 39 idle cycles after the localized stripe's last beat");
+  endtask
+
+  // Seven stripes that fail all four groups complete two cycles apart ahead of a marked
+  // stripe, so its record waits for 28 re-verify requests.
+  task automatic test_localize_order();
+    lrc_code code;
+    lrc_stripe burst [$];
+    lrc_stripe stripe;
+    lrc_stripe marked;
+    longint previous;
+    longint distance;
+    int waited;
+    int i;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    for (int round = 0; round < 3; round++) begin
+      burst.delete();
+      for (int k = 0; k < 7; k++) begin
+        stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        for (int g = 0; g < 4; g++) begin
+          source.corrupt_random(stripe, 24 + g);
+        end
+        expect_table(stripe, 0, 0, 0, 0, 4);
+        burst.push_back(stripe);
+      end
+
+      // marked stripe found, or found clear in round 1
+      marked = source.make_stripe(source.take_slot(), FULL_MASK, code);
+      i = rng.below(24);
+      if (round == 1) begin
+        corrupt_pair(marked, i, other_in_group(i), 0);
+        expect_table(marked, i / 6, 1, 0, 0, 1);
+      end else begin
+        corrupt_drive(marked, i);
+        expect_table(marked, i / 6, 1, 1, i, 0);
+      end
+      burst.push_back(marked);
+
+      // a second marked stripe, or one whose requests wait for the marked stripe's
+      if (round == 0) begin
+        stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        i = rng.below(24);
+        corrupt_drive(stripe, i);
+        expect_table(stripe, i / 6, 1, 1, i, 0);
+        burst.push_back(stripe);
+      end else if (round == 1) begin
+        stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
+        source.corrupt_random(stripe, 24 + (i / 6 + 1) % 4);
+        source.corrupt_random(stripe, 24 + (i / 6 + 2) % 4);
+        expect_table(stripe, 0, 0, 0, 0, 2);
+        burst.push_back(stripe);
+      end
+
+      // re-verify port stopped in round 2
+      if (round == 2) begin
+        set_ready(READY_HIGH, 0, READY_LOW, 0);
+      end
+      previous = localization_taken[marked.slot];
+      result_taken[marked.slot] = -1;
+      foreach (burst[k]) begin
+        source.push_open(burst[k].slot, burst[k].tag, burst[k].mask);
+      end
+      push_drive_order(burst);
+      waited = 0;
+      while (localization_taken[marked.slot] == previous && waited < 1500) begin
+        tick();
+        waited++;
+      end
+      set_ready(READY_HIGH, 0, READY_HIGH, 0);
+      settle();
+
+      distance = localization_taken[marked.slot] - result_taken[marked.slot];
+      $display("bench: localize order round %0d: marked stripe in slot %0d, localization record %0d cycles after its stripe result",
+               round, marked.slot, distance);
+      if (localization_taken[marked.slot] == previous || result_taken[marked.slot] < 0) begin
+        model.fail($sformatf("localize order: no stripe result or localization record of the marked stripe in slot %0d",
+                             marked.slot));
+      end else if (distance > 80) begin
+        model.fail($sformatf("localize order: localization record %0d cycles after its stripe result behind 28 re-verify requests, at most 80 allowed",
+                             distance));
+      end
+      check_table();
+    end
+  endtask
+
   // run
 
   function automatic void split_list(string text, ref string items [$]);
@@ -3147,6 +3399,9 @@
       "localize": test_localize();
       "bad_drive": test_bad_drive();
       "interactions": test_interactions();
+      "localize_burst": test_localize_burst();
+      "abort_redrain": test_abort_redrain();
+      "localize_order": test_localize_order();
       default: model.fail($sformatf("unknown test %s", name));
     endcase
     settle();
@@ -3236,6 +3491,8 @@
     track_accepts = 0;
     for (int s = 0; s < 64; s++) begin
       localization_taken[s] = -1;
+      result_taken[s] = -1;
+      result_seen[s] = '0;
     end
     span_stalls_few_waiting = 0;
     records_accepted = 0;
diff -ruN a/tb/lrc_tracker_props.sv b/tb/lrc_tracker_props.sv
--- a/tb/lrc_tracker_props.sv
+++ b/tb/lrc_tracker_props.sv
@@ -18,6 +18,9 @@
   input logic       stripe_pushed,
   input logic       stripe_left,
   input logic       stripe_requested,
+  input logic       granted,
+  input logic       granted_aborted,
+  input logic       aborted_held,
   input logic [2:0] context_writes
 );
 
@@ -255,6 +258,28 @@
   int closest_redrain = 7;
   int closest_test = 7;
 
+  // Re-drain requests 1, 2 and 3 cycles after an aborted grant, for the run's log. One in
+  // the first cycle would share that cycle with the grant's context read.
+  logic [2:0] since_aborted = '1;
+  logic [2:0] aborted_distance;
+  int redrains_after_abort [3] = '{0, 0, 0};
+  int aborted_held_seen = 0;
+
+  assign aborted_distance = (granted && granted_aborted) ? 3'd1
+                          : ((since_aborted == '1) ? '1 : since_aborted + 1'b1);
+
+  always_ff @(posedge clk) begin
+    if (!checking) begin
+      since_aborted <= '1;
+    end else begin
+      since_aborted <= aborted_distance;
+      aborted_held_seen <= aborted_held_seen + int'(aborted_held);
+      if (redrain && (aborted_distance <= 3'd3)) begin
+        redrains_after_abort[aborted_distance - 1'b1] <= redrains_after_abort[aborted_distance - 1'b1] + 1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (checking) begin
       drains_seen <= drains_seen + int'(drain);
@@ -272,6 +297,9 @@
   final begin
     $display("tracker properties: %0d drains, %0d re-drains, %0d candidate tests, tests at least %0d edges after a re-drain and %0d after a test",
              drains_seen, redrains_seen, tests_seen, closest_redrain, closest_test);
+    $display("tracker properties: re-drain requests 1, 2 and 3 cycles after an aborted grant: %0d %0d %0d",
+             redrains_after_abort[0], redrains_after_abort[1], redrains_after_abort[2]);
+    $display("tracker properties: %0d aborted grants held back by a re-drain request in their cycle", aborted_held_seen);
   end
 
 endmodule
@@ -294,5 +322,9 @@
   .stripe_pushed(u_retire.context_valid),
   .stripe_left(u_retire.leaving_taken),
   .stripe_requested(u_retire.stripe_done),
+  .granted(granted),
+  .granted_aborted(granted_aborted),
+  .aborted_held(u_slots.head_valid && u_slots.head_aborted && !(granted && !granted_aborted) && retire_room
+                && localize_request && (localize_request_kind == SEQ_REDRAIN)),
   .context_writes(u_context.count)
 );
