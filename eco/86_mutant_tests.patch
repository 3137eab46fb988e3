--- a/design.json
+++ b/design.json
@@ -36,14 +36,14 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +seed=1",
+      "+test=workload,listed_heads +seed=1,28",
       "+test=latency",
       "+test=refusals,drive_batches +seed=3,20",
       "+test=abort,reset +seed=4,9",
       "+test=backpressure,localize_backlog +seed=5,22",
       "+test=opens,abort_chain +seed=6,19",
       "+test=coefficients,registers +seed=7,8",
-      "+test=review +seed=10",
+      "+test=review,mask_rows +seed=10,27",
       "+test=vectors,random +seed=11,12",
       "+test=localize,localize_order,localize_listed_opens +seed=13,18,23",
       "+test=bad_drive,localize_burst +seed=14,16",
--- a/tb/lrc_scrub_tb.sv
+++ b/tb/lrc_scrub_tb.sv
@@ -3820,6 +3820,121 @@
     nothing_held_in_turn(code, 9);
   endtask
 
+  // Every slot is opened once with a random mask and once with its complement, and
+  // takes a beat of every chunk, so that each mask bit of each slot is met both set
+  // and clear before the stripe completes.
+  task automatic test_mask_rows();
+    logic [30:0] masks [64];
+    logic [30:0] mask;
+    int last;
+
+    for (int s = 0; s < SLOTS; s++) begin
+      masks[s] = 31'(rng.next());
+      if (masks[s] == '0 || masks[s] == FULL_MASK) begin
+        masks[s] = 31'h2AAA_AAAA;
+      end
+    end
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int s = 0; s < SLOTS; s++) begin
+        mask = (pass == 0) ? masks[s] : ~masks[s];
+        last = 0;
+        for (int c = 0; c < CHUNKS; c++) begin
+          if (mask[c]) begin
+            last = c;
+          end
+        end
+        source.push_open(s, 24'(rng.next()), mask);
+        for (int b = 0; b < 2; b++) begin
+          for (int c = 0; c < CHUNKS; c++) begin
+            if (b == 0 || c != last) begin
+              source.push(s, c, 1'(b), '0);
+            end
+          end
+        end
+        source.push(s, last, 1'b1, '0);
+      end
+      settle();
+    end
+    $display("bench: mask rows, every slot opened with a random mask and its complement");
+
+    // register records held behind a stopped report port, filling every held entry
+    source.push_code(lrc_code::cauchy());
+    settle();
+    for (int round = 0; round < 3; round++) begin
+      report_mode = READY_LOW;
+      for (int k = 0; k < REPORT_DEPTH + round; k++) begin
+        if (k % 3 == 2) begin
+          source.push_read(8'(REG_COEF_FIRST + rng.below(CHUNKS)));
+        end else begin
+          source.push_read(REG_IDENT);
+        end
+      end
+      ticks(3 * REPORT_DEPTH);
+      settle();
+    end
+    $display("bench: mask rows, %0d register records held at once behind a stopped report port", REPORT_DEPTH);
+  endtask
+
+  // Batches of eight localized stripes complete back to back in shuffled slots, so that
+  // every slot waits in the list of localizations and heads it in turn. The failing
+  // group keeps a random part of its data chunks, from one candidate to six.
+  task automatic test_listed_heads();
+    lrc_code code;
+    lrc_stripe batch [$];
+    lrc_stripe stripe;
+    int order [$];
+    logic [30:0] mask;
+    int i;
+    int g;
+
+    code = lrc_code::cauchy();
+    source.push_code(code);
+    settle();
+
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      order.delete();
+      for (int s = 0; s < SLOTS; s++) begin
+        order.push_back(s);
+      end
+      for (int k = SLOTS - 1; k > 0; k--) begin
+        int other;
+        int kept;
+        other = rng.below(k + 1);
+        kept = order[k];
+        order[k] = order[other];
+        order[other] = kept;
+      end
+      for (int first = 0; first < SLOTS; first += 8) begin
+        batch.delete();
+        for (int k = first; k < first + 8 && k < SLOTS; k++) begin
+          i = rng.below(24);
+          g = i / 6;
+          mask = FULL_MASK;
+          for (int c = 6 * g; c < 6 * g + 6; c++) begin
+            if (c != i && rng.chance(50)) begin
+              mask[c] = 1'b0;
+            end
+          end
+          stripe = source.make_stripe(order[k], mask, code);
+          corrupt_drive(stripe, i);
+          expect_table(stripe, g, 1, 1, i, 0);
+          batch.push_back(stripe);
+        end
+        foreach (batch[k]) begin
+          source.push_open(batch[k].slot, batch[k].tag, batch[k].mask);
+        end
+        foreach (batch[k]) begin
+          source.push_beats(batch[k], 0, batch[k].beats() - 1);
+        end
+        foreach (batch[k]) begin
+          source.push_beat(batch[k], batch[k].beats() - 1);
+        end
+        check_table();
+      end
+    end
+    $display("bench: listed heads, every slot listed behind a pending localization in two sweeps");
+  endtask
+
   // run
 
   function automatic void split_list(string text, ref string items [$]);
@@ -3861,6 +3976,8 @@
       "localize_order": test_localize_order();
       "localize_listed_opens": test_localize_listed_opens();
       "localize_nothing_held": test_localize_nothing_held();
+      "mask_rows": test_mask_rows();
+      "listed_heads": test_listed_heads();
       default: model.fail($sformatf("unknown test %s", name));
     endcase
     settle();
