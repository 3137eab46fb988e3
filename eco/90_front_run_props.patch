diff -ruN a/tb/lrc_tracker_props.sv b/tb/lrc_tracker_props.sv
--- a/tb/lrc_tracker_props.sv
+++ b/tb/lrc_tracker_props.sv
@@ -356,3 +356,100 @@
                 && localize_request && (localize_request_kind == SEQ_REDRAIN)),
   .context_writes(u_context.count)
 );
+
+// Final revision: the front run of stripes that test candidates and the
+// register that keeps the request of one that finds nothing (retirement
+// unit). Checked from the tracker's own reset, since every state named here
+// is cleared by it.
+module lrc_tracker_run_props (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       reverify_ready,
+  input logic       kept_valid,
+  input logic       kept_load,
+  input logic       run_push,
+  input logic       run_drop,
+  input logic       run_pass,
+  input logic       request_write,
+  input logic       outcome_write,
+  input logic       outcome_taken,
+  input logic       outcome_valid,
+  input logic [6:0] front_run,
+  input logic [6:0] tested_ahead,
+  input logic [6:0] outcome_count
+);
+
+  logic reset_seen = 1'b0;
+  logic checking;
+  int   kept_loads = 0;
+  int   run_passes = 0;
+  int   run_drops = 0;
+  int   run_pushes = 0;
+  int   kept_waits = 0;
+
+  assign checking = rst_n && reset_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checking) begin
+      assert (!run_push || kept_valid)
+      else $error("tracker: a front-run request pushed with no request kept");
+
+      assert (!kept_load || !kept_valid || run_push)
+      else $error("tracker: a kept request written over before it was pushed");
+
+      assert (!(run_pass && request_write))
+      else $error("tracker: a stripe passed into the front run and wrote a word in one cycle");
+
+      assert (!(run_pass && outcome_write))
+      else $error("tracker: a stripe passed into the front run in its outcome's cycle");
+
+      assert (!outcome_taken || outcome_valid)
+      else $error("tracker: a localization outcome used with none waiting");
+
+      assert ((front_run <= tested_ahead) && (tested_ahead <= 7'd54) && (outcome_count <= 7'd64))
+      else $error("tracker: front run %0d, tested stripes ahead %0d, outcomes %0d, beyond 54 and 64", front_run,
+                  tested_ahead, outcome_count);
+
+      // With the registered reverify_ready high the kept request is the
+      // front run's head and leaves in the cycle after it was kept.
+      assert (!kept_valid || run_push || !reverify_ready)
+      else $error("tracker: a kept request not pushed with reverify_ready high");
+
+      kept_loads <= kept_loads + int'(kept_load);
+      run_passes <= run_passes + int'(run_pass);
+      run_drops <= run_drops + int'(run_drop);
+      run_pushes <= run_pushes + int'(run_push);
+      kept_waits <= kept_waits + int'(kept_valid && !run_push);
+    end
+  end
+
+  final begin
+    $display("tracker front run: %0d stripes passed without a word, %0d dropped as found, %0d requests kept, %0d pushed, %0d cycles kept and not pushed",
+             run_passes, run_drops, kept_loads, run_pushes, kept_waits);
+  end
+
+endmodule
+
+bind lrc_tracker_retire lrc_tracker_run_props u_run_props (
+  .clk(clk),
+  .rst_n(rst_n),
+  .reverify_ready(reverify_ready),
+  .kept_valid(kept_valid),
+  .kept_load(kept_load),
+  .run_push(run_push),
+  .run_drop(run_drop),
+  .run_pass(run_pass),
+  .request_write(request_write),
+  .outcome_write(outcome_write),
+  .outcome_taken(outcome_taken),
+  .outcome_valid(outcome_valid),
+  .front_run(front_run),
+  .tested_ahead(tested_ahead),
+  .outcome_count(outcome_count)
+);
