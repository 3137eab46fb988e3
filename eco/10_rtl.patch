diff -ruN a/rtl/lrc_lane.sv b/rtl/lrc_lane.sv
--- a/rtl/lrc_lane.sv
+++ b/rtl/lrc_lane.sv
@@ -32,6 +32,7 @@
 
   logic        update_s0;
   logic        drain_s0;
+  logic        redrain_s0;
   logic [6:0]  address_s0;
   logic [1:0]  group_s0;
   logic        local_s0;
@@ -42,6 +43,7 @@
 
   logic        update_s1;
   logic        drain_s1;
+  logic        redrain_s1;
   logic [6:0]  address_s1;
   logic [1:0]  group_s1;
   logic        local_s1;
@@ -52,6 +54,7 @@
 
   logic        update_s2;
   logic        drain_s2;
+  logic        redrain_s2;
   logic [6:0]  address_s2;
   logic [1:0]  group_s2;
   logic        local_s2;
@@ -71,10 +74,6 @@
   // scan is stitched after synthesis
   assign scan_out = 2'b00;
 
-  // localization is not part of the base revision
-  assign result_match_valid = 1'b0;
-  assign result_match = 1'b0;
-
   always_ff @(posedge clk) begin
     reset_n <= rst_n;
   end
@@ -84,9 +83,11 @@
     if (!reset_n) begin
       update_s0 <= 1'b0;
       drain_s0 <= 1'b0;
+      redrain_s0 <= 1'b0;
     end else begin
       update_s0 <= cmd_update;
       drain_s0 <= cmd_drain;
+      redrain_s0 <= cmd_redrain;
     end
   end
 
@@ -99,12 +100,13 @@
   end
 
   // bank reads
+  // A re-drain reads the local bank of its group and the global banks.
   for (genvar bank = 0; bank < LOCAL_BANKS; bank++) begin : g_local_read
-    assign read_enable[bank] = drain_s0 | (update_s0 & local_s0 & (group_s0 == bank));
+    assign read_enable[bank] = drain_s0 | (((update_s0 & local_s0) | redrain_s0) & (group_s0 == bank));
   end
 
   for (genvar bank = LOCAL_BANKS; bank < BANKS; bank++) begin : g_global_read
-    assign read_enable[bank] = drain_s0 | update_s0;
+    assign read_enable[bank] = drain_s0 | redrain_s0 | update_s0;
   end
 
   // byte products
@@ -123,10 +125,12 @@
     if (!reset_n) begin
       update_s1 <= 1'b0;
       drain_s1 <= 1'b0;
+      redrain_s1 <= 1'b0;
       read_s1 <= '0;
     end else begin
       update_s1 <= update_s0;
       drain_s1 <= drain_s0;
+      redrain_s1 <= redrain_s0;
       read_s1 <= read_enable;
     end
   end
@@ -138,15 +142,16 @@
   end
 
   // stage 1 addends
-  // A drain loads zero addends, so the same registers pass the old entries
-  // through to the zero check unchanged.
+  // A drain or re-drain loads zero addends, so the same registers pass the
+  // old entries through unchanged. A re-drain must clock them too, or it would
+  // add the last beat's product to the held syndromes.
   for (genvar coef = 0; coef < GLOBAL_BANKS; coef++) begin : g_product_s1
     logic        gated_clk;
     logic [63:0] stored;
 
     lrc_clock_gate u_gate (
       .clk(clk),
-      .enable(update_s0 | drain_s0),
+      .enable(update_s0 | drain_s0 | redrain_s0),
       .test_enable(scan_en),
       .gated_clk(gated_clk)
     );
@@ -160,7 +165,7 @@
 
   lrc_clock_gate u_data_s1_gate (
     .clk(clk),
-    .enable(update_s0 | drain_s0),
+    .enable(update_s0 | drain_s0 | redrain_s0),
     .test_enable(scan_en),
     .gated_clk(data_s1_clk)
   );
@@ -174,9 +179,11 @@
     if (!reset_n) begin
       update_s2 <= 1'b0;
       drain_s2 <= 1'b0;
+      redrain_s2 <= 1'b0;
     end else begin
       update_s2 <= update_s1;
       drain_s2 <= drain_s1;
+      redrain_s2 <= redrain_s1;
     end
   end
 
@@ -294,4 +301,24 @@
     end
   end
 
+  // hold register and candidate test
+  logic [63:0]      redrain_local;
+  logic [2:0][63:0] redrain_global;
+
+  assign redrain_local = value_s2[{1'b0, group_s2}];
+  assign redrain_global = {value_s2[6], value_s2[5], value_s2[4]};
+
+  lrc_lane_candidate u_candidate (
+    .clk(clk),
+    .reset_n(reset_n),
+    .scan_en(scan_en),
+    .load(redrain_s2),
+    .local_value(redrain_local),
+    .global_value(redrain_global),
+    .cand_valid(cand_valid),
+    .cand_coef(cand_coef),
+    .result_match_valid(result_match_valid),
+    .result_match(result_match)
+  );
+
 endmodule
diff -ruN a/rtl/lrc_lane_candidate.sv b/rtl/lrc_lane_candidate.sv
--- a/rtl/lrc_lane_candidate.sv
+++ b/rtl/lrc_lane_candidate.sv
@@ -0,0 +1,115 @@
+module lrc_lane_candidate (
+  input  logic             clk,
+  input  logic             reset_n,
+  input  logic             scan_en,
+  input  logic             load,
+  input  logic [63:0]      local_value,
+  input  logic [2:0][63:0] global_value,
+  input  logic             cand_valid,
+  input  logic [23:0]      cand_coef,
+  output logic             result_match_valid,
+  output logic             result_match
+);
+
+  // hold register, one beat of the group's syndromes
+  logic [63:0]      held_local;
+  logic [2:0][63:0] held_global;
+  logic             hold_clk;
+
+  lrc_clock_gate u_hold_gate (
+    .clk(clk),
+    .enable(load),
+    .test_enable(scan_en),
+    .gated_clk(hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    held_local <= local_value;
+    held_global <= global_value;
+  end
+
+  // test steps, one coefficient each
+  logic        step0;
+  logic        step1;
+  logic        step2;
+  logic [23:0] coef;
+  logic        coef_clk;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      step0 <= 1'b0;
+      step1 <= 1'b0;
+      step2 <= 1'b0;
+    end else begin
+      step0 <= cand_valid;
+      step1 <= step0;
+      step2 <= step1;
+    end
+  end
+
+  lrc_clock_gate u_coef_gate (
+    .clk(clk),
+    .enable(cand_valid),
+    .test_enable(scan_en),
+    .gated_clk(coef_clk)
+  );
+
+  always_ff @(posedge coef_clk) begin
+    coef <= cand_coef;
+  end
+
+  // local syndrome times C[j] against global syndrome j
+  logic [7:0]  multiplier;
+  logic [63:0] target;
+  logic [63:0] product;
+  logic        equal;
+
+  always_comb begin
+    if (step0) begin
+      multiplier = coef[7:0];
+      target = held_global[0];
+    end else if (step1) begin
+      multiplier = coef[15:8];
+      target = held_global[1];
+    end else begin
+      multiplier = coef[23:16];
+      target = held_global[2];
+    end
+  end
+
+  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
+    lrc_gf_multiply u_multiply (
+      .multiplicand(held_local[8 * byte_index +: 8]),
+      .multiplier(multiplier),
+      .product(product[8 * byte_index +: 8])
+    );
+  end
+
+  assign equal = product == target;
+
+  // result
+  logic kept;
+
+  always_ff @(posedge clk) begin
+    if (step0) begin
+      kept <= equal;
+    end else if (step1) begin
+      kept <= kept & equal;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      result_match_valid <= 1'b0;
+    end else begin
+      result_match_valid <= step2;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step2) begin
+      result_match <= kept & equal;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/lrc_pkg.sv b/rtl/lrc_pkg.sv
--- a/rtl/lrc_pkg.sv
+++ b/rtl/lrc_pkg.sv
@@ -8,12 +8,17 @@
 
   parameter int CHUNKS = 31;
   parameter int ARRIVAL_BITS = 2 * CHUNKS;
-  parameter int REVISION = 1;
+  parameter int REVISION = 2;
 
   // transfers accepted and not yet processed by the tracker, and report room
   parameter int INFLIGHT = 10;
   parameter int REPORT_DEPTH = 16;
 
+  // granted stripes held by the retirement unit, and the report entries kept
+  // for their localization records
+  parameter int STRIPES = 8;
+  parameter int LOCALIZATION_ROOM = STRIPES;
+
   // request kinds, top to tracker
   parameter logic [2:0] REQ_BEAT = 3'd0;
   parameter logic [2:0] REQ_OPEN = 3'd1;
diff -ruN a/rtl/lrc_scrub.sv b/rtl/lrc_scrub.sv
--- a/rtl/lrc_scrub.sv
+++ b/rtl/lrc_scrub.sv
@@ -36,18 +36,23 @@
 
   logic [4:0]       coef_read_entry;
   logic [23:0]      coef_read_value;
+  logic [4:0]       candidate_entry;
+  logic [23:0]      candidate_value;
   logic             coef_write_enable;
   logic [4:0]       coef_write_entry;
   logic [23:0]      coef_write_value;
 
   logic [1:0]       cmd_update;
   logic [1:0]       cmd_drain;
+  logic [1:0]       cmd_redrain;
   logic [1:0][5:0]  cmd_slot;
   logic [1:0]       cmd_beat;
   logic [1:0][1:0]  cmd_group;
   logic [1:0]       cmd_local;
   logic [1:0][23:0] cmd_coef;
   logic [3:0][63:0] cmd_data;
+  logic [1:0]       cand_valid;
+  logic [1:0][23:0] cand_coef;
 
   logic             req_valid;
   logic [2:0]       req_kind;
@@ -120,7 +125,9 @@
     .write_entry(coef_write_entry),
     .write_value(coef_write_value),
     .read_entry(coef_read_entry),
-    .read_value(coef_read_value)
+    .read_value(coef_read_value),
+    .candidate_entry(candidate_entry),
+    .candidate_value(candidate_value)
   );
 
   lrc_scrub_sequencer u_sequencer (
@@ -136,20 +143,27 @@
     .seq_valid(seq_valid),
     .seq_kind(seq_kind),
     .seq_slot(seq_slot),
+    .seq_group(seq_group),
+    .seq_chunk(seq_chunk),
     .busy(busy),
     .coef_read_entry(coef_read_entry),
     .coef_read_value(coef_read_value),
+    .candidate_entry(candidate_entry),
+    .candidate_value(candidate_value),
     .coef_write_enable(coef_write_enable),
     .coef_write_entry(coef_write_entry),
     .coef_write_value(coef_write_value),
     .cmd_update(cmd_update),
     .cmd_drain(cmd_drain),
+    .cmd_redrain(cmd_redrain),
     .cmd_slot(cmd_slot),
     .cmd_beat(cmd_beat),
     .cmd_group(cmd_group),
     .cmd_local(cmd_local),
     .cmd_coef(cmd_coef),
     .cmd_data(cmd_data),
+    .cand_valid(cand_valid),
+    .cand_coef(cand_coef),
     .req_valid(req_valid),
     .req_kind(req_kind),
     .req_slot(req_slot),
@@ -164,7 +178,6 @@
   );
 
   // lanes 0 and 2 take command copy 0, lanes 1 and 3 take copy 1
-  // re-drain and candidate inputs stay low in the base revision
   lrc_lane u_lane0 (
     .clk(clk),
     .rst_n(reset_n),
@@ -173,15 +186,15 @@
     .scan_out(scan_out[3:2]),
     .cmd_update(cmd_update[0]),
     .cmd_drain(cmd_drain[0]),
-    .cmd_redrain(1'b0),
+    .cmd_redrain(cmd_redrain[0]),
     .cmd_slot(cmd_slot[0]),
     .cmd_beat(cmd_beat[0]),
     .cmd_group(cmd_group[0]),
     .cmd_local(cmd_local[0]),
     .cmd_coef(cmd_coef[0]),
     .cmd_data(cmd_data[0]),
-    .cand_valid(1'b0),
-    .cand_coef(24'd0),
+    .cand_valid(cand_valid[0]),
+    .cand_coef(cand_coef[0]),
     .verdict_accept(verdict_accept),
     .verdict_first_local(verdict_first_local),
     .verdict_first_global(verdict_first_global),
@@ -199,15 +212,15 @@
     .scan_out(scan_out[5:4]),
     .cmd_update(cmd_update[1]),
     .cmd_drain(cmd_drain[1]),
-    .cmd_redrain(1'b0),
+    .cmd_redrain(cmd_redrain[1]),
     .cmd_slot(cmd_slot[1]),
     .cmd_beat(cmd_beat[1]),
     .cmd_group(cmd_group[1]),
     .cmd_local(cmd_local[1]),
     .cmd_coef(cmd_coef[1]),
     .cmd_data(cmd_data[1]),
-    .cand_valid(1'b0),
-    .cand_coef(24'd0),
+    .cand_valid(cand_valid[1]),
+    .cand_coef(cand_coef[1]),
     .verdict_accept(verdict_accept),
     .verdict_first_local(verdict_first_local),
     .verdict_first_global(verdict_first_global),
@@ -225,15 +238,15 @@
     .scan_out(scan_out[7:6]),
     .cmd_update(cmd_update[0]),
     .cmd_drain(cmd_drain[0]),
-    .cmd_redrain(1'b0),
+    .cmd_redrain(cmd_redrain[0]),
     .cmd_slot(cmd_slot[0]),
     .cmd_beat(cmd_beat[0]),
     .cmd_group(cmd_group[0]),
     .cmd_local(cmd_local[0]),
     .cmd_coef(cmd_coef[0]),
     .cmd_data(cmd_data[2]),
-    .cand_valid(1'b0),
-    .cand_coef(24'd0),
+    .cand_valid(cand_valid[0]),
+    .cand_coef(cand_coef[0]),
     .verdict_accept(verdict_accept),
     .verdict_first_local(verdict_first_local),
     .verdict_first_global(verdict_first_global),
@@ -251,15 +264,15 @@
     .scan_out(scan_out[9:8]),
     .cmd_update(cmd_update[1]),
     .cmd_drain(cmd_drain[1]),
-    .cmd_redrain(1'b0),
+    .cmd_redrain(cmd_redrain[1]),
     .cmd_slot(cmd_slot[1]),
     .cmd_beat(cmd_beat[1]),
     .cmd_group(cmd_group[1]),
     .cmd_local(cmd_local[1]),
     .cmd_coef(cmd_coef[1]),
     .cmd_data(cmd_data[3]),
-    .cand_valid(1'b0),
-    .cand_coef(24'd0),
+    .cand_valid(cand_valid[1]),
+    .cand_coef(cand_coef[1]),
     .verdict_accept(verdict_accept),
     .verdict_first_local(verdict_first_local),
     .verdict_first_global(verdict_first_global),
diff -ruN a/rtl/lrc_scrub_coef_table.sv b/rtl/lrc_scrub_coef_table.sv
--- a/rtl/lrc_scrub_coef_table.sv
+++ b/rtl/lrc_scrub_coef_table.sv
@@ -8,7 +8,9 @@
   input  logic [4:0]  write_entry,
   input  logic [23:0] write_value,
   input  logic [4:0]  read_entry,
-  output logic [23:0] read_value
+  output logic [23:0] read_value,
+  input  logic [4:0]  candidate_entry,
+  output logic [23:0] candidate_value
 );
 
   logic [23:0] entry [CHUNKS];
@@ -36,11 +38,13 @@
     assign entry[index] = stored;
   end
 
-  // read port, zero for entry 31
+  // read ports, zero for entry 31
   always_comb begin
     read_value = '0;
+    candidate_value = '0;
     for (int index = 0; index < CHUNKS; index++) begin
       read_value = read_value | (entry[index] & {24{read_entry == 5'(index)}});
+      candidate_value = candidate_value | (entry[index] & {24{candidate_entry == 5'(index)}});
     end
   end
 
diff -ruN a/rtl/lrc_scrub_sequencer.sv b/rtl/lrc_scrub_sequencer.sv
--- a/rtl/lrc_scrub_sequencer.sv
+++ b/rtl/lrc_scrub_sequencer.sv
@@ -13,15 +13,19 @@
   input  logic [255:0]        head_data,
   output logic                take,
 
-  // tracker status and drain pushes
+  // tracker status and sequencer requests
   input  logic                seq_valid,
   input  logic [1:0]          seq_kind,
   input  logic [5:0]          seq_slot,
+  input  logic [1:0]          seq_group,
+  input  logic [4:0]          seq_chunk,
   input  logic                busy,
 
   // coefficient table
   output logic [4:0]          coef_read_entry,
   input  logic [23:0]         coef_read_value,
+  output logic [4:0]          candidate_entry,
+  input  logic [23:0]         candidate_value,
   output logic                coef_write_enable,
   output logic [4:0]          coef_write_entry,
   output logic [23:0]         coef_write_value,
@@ -29,12 +33,15 @@
   // lane commands, copy 0 for lanes 0 and 2, copy 1 for lanes 1 and 3
   output logic [1:0]          cmd_update,
   output logic [1:0]          cmd_drain,
+  output logic [1:0]          cmd_redrain,
   output logic [1:0][5:0]     cmd_slot,
   output logic [1:0]          cmd_beat,
   output logic [1:0][1:0]     cmd_group,
   output logic [1:0]          cmd_local,
   output logic [1:0][23:0]    cmd_coef,
   output logic [3:0][63:0]    cmd_data,
+  output logic [1:0]          cand_valid,
+  output logic [1:0][23:0]    cand_coef,
 
   // tracker requests
   output logic                req_valid,
@@ -75,6 +82,9 @@
   logic [5:0]             drain_slot;
   logic                   drain_step;
   logic [5:0]             step_slot;
+  logic                   redrain_request;
+  logic                   candidate_request;
+  logic                   command_step;
 
   logic                   request_clk;
   logic                   open_clk;
@@ -143,12 +153,17 @@
   assign coef_write_value = head_data[39:16];
   assign coef_read_entry = configuration ? 5'(address - REG_COEF_FIRST) : head_chunk;
 
-  // drain steps
-  // Both steps of a drain go ahead of the queue head, which waits meanwhile.
+  // drain and re-drain steps
+  // Both steps of a drain and the single step of a re-drain go ahead of the
+  // queue head, which waits meanwhile. The tracker never sends a re-drain in
+  // the cycle after a drain, which carries the drain's second step.
   assign drain_request = seq_valid & (seq_kind == SEQ_DRAIN);
+  assign redrain_request = seq_valid & (seq_kind == SEQ_REDRAIN);
+  assign candidate_request = seq_valid & (seq_kind == SEQ_CANDIDATE);
   assign drain_step = drain_request | drain_second;
+  assign command_step = drain_step | redrain_request;
   assign step_slot = drain_second ? drain_slot : seq_slot;
-  assign take = head_valid & !drain_step;
+  assign take = head_valid & !command_step;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -170,6 +185,7 @@
   for (genvar copy = 0; copy < 2; copy++) begin : g_command
     logic        update;
     logic        drain;
+    logic        redrain;
     logic        gated_clk;
     logic [5:0]  slot;
     logic        beat;
@@ -182,29 +198,32 @@
       if (!rst_n) begin
         update <= 1'b0;
         drain <= 1'b0;
+        redrain <= 1'b0;
       end else begin
         update <= take & !configuration;
         drain <= drain_step;
+        redrain <= redrain_request;
       end
     end
 
     lrc_clock_gate u_gate (
       .clk(clk),
-      .enable(drain_step | beat_waiting),
+      .enable(command_step | beat_waiting),
       .test_enable(scan_en),
       .gated_clk(gated_clk)
     );
 
     always_ff @(posedge gated_clk) begin
-      slot <= drain_step ? step_slot : head_slot;
-      beat <= drain_step ? drain_second : head_beat;
-      chunk_group <= group;
+      slot <= command_step ? step_slot : head_slot;
+      beat <= drain_step ? drain_second : (redrain_request ? seq_chunk[0] : head_beat);
+      chunk_group <= redrain_request ? seq_group : group;
       chunk_local <= head_chunk < 5'd28;
       coef <= coef_read_value;
     end
 
     assign cmd_update[copy] = update;
     assign cmd_drain[copy] = drain;
+    assign cmd_redrain[copy] = redrain;
     assign cmd_slot[copy] = slot;
     assign cmd_beat[copy] = beat;
     assign cmd_group[copy] = chunk_group;
@@ -212,6 +231,38 @@
     assign cmd_coef[copy] = coef;
   end
 
+  // candidate tests, in both copies beside whatever the command carries
+  assign candidate_entry = seq_chunk;
+
+  for (genvar copy = 0; copy < 2; copy++) begin : g_candidate
+    logic        valid;
+    logic        gated_clk;
+    logic [23:0] coef;
+
+    (* keep *)
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        valid <= 1'b0;
+      end else begin
+        valid <= candidate_request;
+      end
+    end
+
+    lrc_clock_gate u_gate (
+      .clk(clk),
+      .enable(candidate_request),
+      .test_enable(scan_en),
+      .gated_clk(gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      coef <= candidate_value;
+    end
+
+    assign cand_valid[copy] = valid;
+    assign cand_coef[copy] = coef;
+  end
+
   // lane data, loaded whenever a beat waits at the head
   for (genvar lane = 0; lane < 4; lane++) begin : g_data
     logic        gated_clk;
diff -ruN a/rtl/lrc_tracker.sv b/rtl/lrc_tracker.sv
--- a/rtl/lrc_tracker.sv
+++ b/rtl/lrc_tracker.sv
@@ -48,11 +48,6 @@
   // scan is stitched after synthesis
   assign scan_out = '0;
 
-  // only the final revision asks for re-drains and candidate tests
-  assign seq_kind = SEQ_DRAIN;
-  assign seq_group = '0;
-  assign seq_chunk = '0;
-
   // Reset is registered at the edge like every other input, so the
   // tracker enters and leaves reset one cycle after its rst_n port.
   logic reset_n;
@@ -75,6 +70,8 @@
   logic [7:0]  request_opcode;
   logic [3:0]  lane_valid;
   logic [27:0] lane_nonzero;
+  logic [3:0]  lane_match_valid;
+  logic [3:0]  lane_match;
   logic        report_ready;
   logic        reverify_ready;
   logic        request_clk;
@@ -83,11 +80,13 @@
     if (!reset_n) begin
       request_valid <= 1'b0;
       lane_valid <= '0;
+      lane_match_valid <= '0;
       report_ready <= 1'b0;
       reverify_ready <= 1'b0;
     end else begin
       request_valid <= req_valid;
       lane_valid <= result_valid;
+      lane_match_valid <= result_match_valid;
       report_ready <= rpt_ready;
       reverify_ready <= rv_ready;
     end
@@ -96,6 +95,7 @@
   always_ff @(posedge clk) begin
     request_kind <= req_kind;
     lane_nonzero <= result_nonzero;
+    lane_match <= result_match;
   end
 
   // Copies of the slot and chunk registers split the decode fan-out: one
@@ -158,6 +158,7 @@
   logic       granted_aborted;
   logic       report_room;
   logic       retire_room;
+  logic       block_grant;
   logic       free_valid;
   logic [5:0] free_slot;
   logic       decide;
@@ -183,7 +184,7 @@
     .update_chunk(update_chunk),
     .update_beat(update_beat),
     .request_mask(request_mask),
-    .grant_room(report_room && retire_room),
+    .grant_room(report_room && retire_room && !block_grant),
     .aborted_room(aborted_room),
     .granted_last(granted),
     .free_valid(free_valid),
@@ -208,7 +209,22 @@
     .result_position_next(result_position_next)
   );
 
-  // verdict and drain request
+  // verdict and sequencer requests
+  // A drain request goes in the cycle after its grant. Localization requests
+  // take cycles without one, and the granted slot has a register of its own
+  // for the context read.
+  logic       drain_request;
+  logic       drain_last;
+  logic [5:0] granted_slot;
+  logic       localize_request;
+  logic [1:0] localize_request_kind;
+  logic [5:0] localize_request_slot;
+  logic [1:0] localize_request_group;
+  logic [4:0] localize_request_chunk;
+
+  assign drain_request = grant && !grant_aborted;
+  assign drain_last = seq_valid && (seq_kind == SEQ_DRAIN);
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       verdict_accept <= 1'b0;
@@ -216,7 +232,7 @@
       granted <= 1'b0;
     end else begin
       verdict_accept <= beat_accept;
-      seq_valid <= grant && !grant_aborted;
+      seq_valid <= drain_request || localize_request;
       granted <= grant;
     end
   end
@@ -225,11 +241,29 @@
     verdict_first_local <= first_local;
     verdict_first_global <= first_global;
     if (grant) begin
-      seq_slot <= grant_slot;
+      granted_slot <= grant_slot;
       granted_aborted <= grant_aborted;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      seq_kind <= SEQ_DRAIN;
+    end else if (drain_request || localize_request) begin
+      seq_kind <= drain_request ? SEQ_DRAIN : localize_request_kind;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (drain_request) begin
+      seq_slot <= grant_slot;
+    end else if (localize_request) begin
+      seq_slot <= localize_request_slot;
+      seq_group <= localize_request_group;
+      seq_chunk <= localize_request_chunk;
+    end
+  end
+
   // stripe context
   logic        context_valid;
   logic [5:0]  context_slot;
@@ -246,7 +280,7 @@
     .open_tag(request_tag),
     .open_mask(request_mask),
     .granted(granted),
-    .granted_slot(seq_slot),
+    .granted_slot(granted_slot),
     .granted_aborted(granted_aborted),
     .context_valid(context_valid),
     .context_slot(context_slot),
@@ -257,10 +291,27 @@
   );
 
   // drain results, stripe decision and re-verify requests
+  logic [5:0]  stripe_slot;
   logic [23:0] stripe_tag;
   logic [3:0]  stripe_failed_local;
   logic [2:0]  stripe_failed_global;
   logic        stripe_aborted;
+  logic        marking;
+  logic        settled;
+  logic [2:0]  decide_entry;
+  logic [5:0]  entry_slot [STRIPES];
+  logic [30:0] entry_mask [STRIPES];
+  logic [3:0]  entry_pending [STRIPES];
+  logic [2:0]  entry_global [STRIPES];
+  logic        localize_active;
+  logic [2:0]  localize_entry;
+  logic        localize_done;
+  logic        localize_found;
+  logic [4:0]  localize_chunk;
+  logic        record_write;
+  logic [63:0] record_word;
+  logic [5:0]  record_slot;
+  logic        marked;
   logic        reverify_push;
   logic [45:0] reverify_word;
 
@@ -277,19 +328,68 @@
     .result_valid(lane_valid),
     .result_nonzero(lane_nonzero),
     .decide(decide),
-    .stripe_slot(free_slot),
+    .stripe_slot(stripe_slot),
     .stripe_tag(stripe_tag),
     .stripe_failed_local(stripe_failed_local),
     .stripe_failed_global(stripe_failed_global),
     .stripe_aborted(stripe_aborted),
+    .marking(marking),
+    .settled(settled),
+    .decide_entry(decide_entry),
+    .entry_slot(entry_slot),
+    .entry_mask(entry_mask),
+    .entry_pending(entry_pending),
+    .entry_global(entry_global),
+    .localize_active(localize_active),
+    .localize_entry(localize_entry),
+    .localize_done(localize_done),
+    .localize_found(localize_found),
+    .localize_chunk(localize_chunk),
+    .record_write(record_write),
+    .record_word(record_word),
+    .record_slot(record_slot),
     .reverify_ready(reverify_ready),
     .reverify_push(reverify_push),
     .reverify_word(reverify_word),
     .room(retire_room)
   );
 
-  // the slot is free once its stripe result is in the report FIFO
-  assign free_valid = decide;
+  // localization, one stripe at a time
+  lrc_tracker_localize u_localize (
+    .clk(clk),
+    .rst_n(reset_n),
+    .decide(decide),
+    .marking(marking),
+    .settled(settled),
+    .decide_entry(decide_entry),
+    .entry_slot(entry_slot),
+    .entry_mask(entry_mask),
+    .entry_pending(entry_pending),
+    .entry_global(entry_global),
+    .grant(grant),
+    .drain_last(drain_last),
+    .block_grant(block_grant),
+    .request(localize_request),
+    .request_kind(localize_request_kind),
+    .request_slot(localize_request_slot),
+    .request_group(localize_request_group),
+    .request_chunk(localize_request_chunk),
+    .match_valid(&lane_match_valid),
+    .match(&lane_match),
+    .active(localize_active),
+    .entry(localize_entry),
+    .done(localize_done),
+    .found(localize_found),
+    .chunk(localize_chunk),
+    .record_write(record_write),
+    .marked(marked)
+  );
+
+  // A slot is free once its last record is in the report FIFO: the stripe
+  // result, or for a marked stripe its localization record. The two are
+  // never written in one cycle.
+  assign free_valid = (decide && !marking) || record_write;
+  assign free_slot = record_write ? record_slot : stripe_slot;
 
   // record order and report FIFO
   logic        report_push;
@@ -322,11 +422,15 @@
     .result_position(result_position),
     .result_position_next(result_position_next),
     .decide(decide),
-    .stripe_slot(free_slot),
+    .stripe_slot(stripe_slot),
     .stripe_tag(stripe_tag),
     .stripe_failed_local(stripe_failed_local),
     .stripe_failed_global(stripe_failed_global),
     .stripe_aborted(stripe_aborted),
+    .marking(marking),
+    .marked(marked),
+    .localization_write(record_write),
+    .localization_word(record_word),
     .report_ready(report_ready),
     .report_push(report_push),
     .report_word(report_word),
@@ -334,8 +438,6 @@
     .hold(report_hold)
   );
 
-
-
   // output registers
   logic report_clk;
   logic reverify_clk;
diff -ruN a/rtl/lrc_tracker_localize.sv b/rtl/lrc_tracker_localize.sv
--- a/rtl/lrc_tracker_localize.sv
+++ b/rtl/lrc_tracker_localize.sv
@@ -0,0 +1,235 @@
+module lrc_tracker_localize
+  import lrc_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // stripe decision
+  input  logic        decide,
+  input  logic        marking,
+  input  logic        settled,
+  input  logic [2:0]  decide_entry,
+
+  // granted-stripe entries
+  input  logic [5:0]  entry_slot [STRIPES],
+  input  logic [30:0] entry_mask [STRIPES],
+  input  logic [3:0]  entry_pending [STRIPES],
+  input  logic [2:0]  entry_global [STRIPES],
+
+  // sequencer requests
+  input  logic        grant,
+  input  logic        drain_last,
+  output logic        block_grant,
+  output logic        request,
+  output logic [1:0]  request_kind,
+  output logic [5:0]  request_slot,
+  output logic [1:0]  request_group,
+  output logic [4:0]  request_chunk,
+
+  // candidate test results, all lanes
+  input  logic        match_valid,
+  input  logic        match,
+
+  // localization record
+  output logic        active,
+  output logic [2:0]  entry,
+  output logic        done,
+  output logic        found,
+  output logic [4:0]  chunk,
+  input  logic        record_write,
+  output logic        marked
+);
+
+  localparam logic [2:0] IDLE = 3'd0;
+  localparam logic [2:0] START = 3'd1;
+  localparam logic [2:0] REDRAIN = 3'd2;
+  localparam logic [2:0] TEST = 3'd3;
+  localparam logic [2:0] WAIT = 3'd4;
+  localparam logic [2:0] DONE = 3'd5;
+
+  logic [2:0]         phase;
+  logic [STRIPES-1:0] marks;
+
+  function automatic logic [2:0] lowest_index(input logic [5:0] bits);
+    for (int k = 0; k < 6; k++) begin
+      if (bits[k]) begin
+        return 3'(k);
+      end
+    end
+    return 3'd0;
+  endfunction
+
+  function automatic logic [4:0] data_chunk(input logic [1:0] group, input logic [2:0] index);
+    return 5'({group, 2'b00}) + 5'({group, 1'b0}) + 5'(index);
+  endfunction
+
+  // the stripe being localized, from its granted-stripe entry
+  logic [3:0] failing;
+  logic [1:0] group;
+  logic [5:0] candidates;
+  logic       parity;
+  logic       work;
+
+  assign failing = entry_pending[entry];
+
+  always_comb begin
+    group = 2'd0;
+    for (int g = 3; g >= 0; g--) begin
+      if (failing[g]) begin
+        group = 2'(g);
+      end
+    end
+  end
+
+  assign candidates = entry_mask[entry][6 * group +: 6];
+  assign parity = (entry_global[entry] == '0);
+  assign work = !parity && (candidates != '0);
+
+  // re-drains and tests
+  logic       beat;
+  logic [5:0] issue_left;
+  logic [5:0] issue_lowest;
+  logic [1:0] spacing;
+  logic       redrain_due;
+  logic       redrain_go;
+  logic       test_go;
+
+  assign issue_lowest = issue_left & -issue_left;
+  assign redrain_due = ((phase == START) && work) || (phase == REDRAIN);
+  assign redrain_go = redrain_due && !drain_last;
+  assign test_go = (phase == TEST) && (spacing == '0) && !grant;
+  assign block_grant = (phase == START) || (phase == REDRAIN);
+
+  assign request = redrain_go || test_go;
+  assign request_kind = redrain_go ? SEQ_REDRAIN : SEQ_CANDIDATE;
+  assign request_slot = entry_slot[entry];
+  assign request_group = group;
+  assign request_chunk = redrain_go ? {4'd0, beat} : data_chunk(group, lowest_index(issue_left));
+
+  // test results, in the order of the tests
+  logic [5:0] match_bits;
+  logic [5:0] result_left;
+  logic [5:0] result_lowest;
+  logic       result_beat;
+  logic [5:0] match_after;
+  logic       last_result;
+  logic       single;
+
+  assign result_lowest = result_left & -result_left;
+  assign match_after = match_bits & ~((match_valid && !match) ? result_lowest : 6'd0);
+  assign last_result = match_valid && result_beat && ((result_left & ~result_lowest) == '0);
+  assign single = (match_after != '0) && ((match_after & (match_after - 1'b1)) == '0);
+
+  assign active = (phase != IDLE);
+  assign done = (phase == DONE) || ((phase == WAIT) && last_result);
+  assign found = parity || single;
+  assign chunk = parity ? {3'b110, group} : (single ? data_chunk(group, lowest_index(match_after)) : 5'd0);
+
+  // marked stripes, localized in the order of their stripe results
+  logic [STRIPES-1:0] others;
+  logic [2:0]         next_entry;
+
+  assign marked = (marks != '0);
+  assign others = marks & ~(STRIPES'(1) << entry);
+
+  always_comb begin
+    next_entry = entry;
+    for (int distance = STRIPES - 1; distance > 0; distance--) begin
+      if (others[3'(entry + 3'(distance))]) begin
+        next_entry = entry + 3'(distance);
+      end
+    end
+  end
+
+  // A stripe marked while no localization runs starts at once, and one that
+  // needs no lane work is settled there and then.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      marks <= '0;
+      phase <= IDLE;
+    end else begin
+      if (decide && marking) begin
+        marks[decide_entry] <= 1'b1;
+      end
+      if (record_write) begin
+        marks[entry] <= 1'b0;
+      end
+      case (phase)
+        IDLE: begin
+          if (decide && marking) begin
+            phase <= settled ? DONE : START;
+          end
+        end
+        START: begin
+          if (!work) begin
+            phase <= DONE;
+          end else if (redrain_go) begin
+            phase <= TEST;
+          end else begin
+            phase <= REDRAIN;
+          end
+        end
+        REDRAIN: begin
+          if (redrain_go) begin
+            phase <= TEST;
+          end
+        end
+        TEST: begin
+          if (test_go && ((issue_left & ~issue_lowest) == '0)) begin
+            phase <= beat ? WAIT : REDRAIN;
+          end
+        end
+        WAIT: begin
+          if (last_result) begin
+            phase <= DONE;
+          end
+        end
+        default: begin
+        end
+      endcase
+      if (record_write) begin
+        phase <= (others != '0) ? START : IDLE;
+      end
+    end
+  end
+
+  // sequence state
+  always_ff @(posedge clk) begin
+    if ((phase == IDLE) && decide && marking) begin
+      entry <= decide_entry;
+    end else if (record_write) begin
+      entry <= next_entry;
+    end
+    if ((phase == IDLE) || record_write) begin
+      beat <= 1'b0;
+    end else if ((phase == TEST) && test_go && ((issue_left & ~issue_lowest) == '0)) begin
+      beat <= 1'b1;
+    end
+    if (redrain_go) begin
+      issue_left <= candidates;
+    end else if (test_go) begin
+      issue_left <= issue_left & ~issue_lowest;
+    end
+    if (redrain_go || test_go) begin
+      spacing <= 2'd2;
+    end else if (spacing != '0) begin
+      spacing <= spacing - 1'b1;
+    end
+    if (phase == IDLE) begin
+      match_bits <= '0;
+    end else if (phase == START) begin
+      match_bits <= candidates;
+      result_left <= candidates;
+      result_beat <= 1'b0;
+    end else if (match_valid) begin
+      match_bits <= match_after;
+      if ((result_left & ~result_lowest) == '0) begin
+        result_left <= candidates;
+        result_beat <= 1'b1;
+      end else begin
+        result_left <= result_left & ~result_lowest;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/lrc_tracker_records.sv b/rtl/lrc_tracker_records.sv
--- a/rtl/lrc_tracker_records.sv
+++ b/rtl/lrc_tracker_records.sv
@@ -35,6 +35,11 @@
   input  logic [3:0]               stripe_failed_local,
   input  logic [2:0]               stripe_failed_global,
   input  logic                     stripe_aborted,
+  input  logic                     marking,
+  input  logic                     marked,
+
+  input  logic                     localization_write,
+  input  logic [63:0]              localization_word,
 
   input  logic                     report_ready,
   output logic                     report_push,
@@ -252,15 +257,17 @@
   // Otherwise a ready stripe goes, and the head record can follow it in the
   // same cycle when the stripe was the last one before its boundary. The
   // head's boundary is kept in a register, so the choice is a compare of
-  // flops.
+  // flops. A localization record goes before both, which then wait a cycle.
   logic                     head_valid;
   logic [POSITION_BITS-1:0] head_position;
+  logic                     record_due;
   logic                     record_first;
   logic                     record_second;
   logic                     out_record;
 
-  assign record_first = head_valid && (head_position == result_position);
-  assign decide = stripe_ready && !record_first;
+  assign record_due = head_valid && (head_position == result_position);
+  assign record_first = record_due && !localization_write;
+  assign decide = stripe_ready && !record_due && !localization_write;
   assign record_second = decide && head_valid && (head_position == result_position_next);
   assign out_record = record_first || record_second;
 
@@ -310,6 +317,7 @@
   logic [63:0] stripe_word;
   logic [63:0] request_word;
   logic [31:0] read_value;
+  logic        status_read;
 
   assign out_register = held_register[held_read];
   assign out_payload = held_payload[held_read];
@@ -328,9 +336,15 @@
   assign count_failed = decide && stripe_failed;
   assign count_error = out_record && !out_register;
 
-  // a stripe result written in the same cycle is ahead of the register record
+  // A stripe result written in the same cycle is ahead of the register
+  // record, and so is its mark.
+  assign status_read = (out_payload[39:32] == REG_STATUS);
+
   always_comb begin
     read_value = out_payload[31:0];
+    if (status_read) begin
+      read_value[8] = marked || (decide && marking);
+    end
     if (held_counter[held_read]) begin
       case (out_payload[39:32])
         REG_STRIPES_RETIRED: begin
@@ -398,18 +412,29 @@
   end
 
   // report FIFO
-  logic write_first;
-  logic write_second;
+  logic        write_first;
+  logic        write_second;
+  logic [63:0] first_word;
 
-  assign write_first = decide || record_first;
+  assign write_first = decide || record_first || localization_write;
   assign write_second = record_second;
 
+  always_comb begin
+    if (localization_write) begin
+      first_word = localization_word;
+    end else if (decide) begin
+      first_word = stripe_word;
+    end else begin
+      first_word = request_word;
+    end
+  end
+
   lrc_tracker_report_fifo u_fifo (
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
     .write_first(write_first),
-    .first_word(decide ? stripe_word : request_word),
+    .first_word(first_word),
     .write_second(write_second),
     .second_word(request_word),
     .ready(report_ready),
@@ -453,14 +478,26 @@
   // held record always has its stripes granted already.
   logic record_stuck;
 
-  assign record_stuck = head_valid && !record_first && (stage_token == '0) && (stripes_waiting == '0) && !room_normal;
+  assign record_stuck = head_valid && !record_due && (stage_token == '0) && (stripes_waiting == '0) && !room_normal;
   assign hold = (room_now < 6'(INFLIGHT + 2)) || record_stuck;
 
+  // Localization records have room of their own, one entry for each
+  // granted stripe. A grant reserves one a cycle late, which the next grant
+  // already sees, and the decision returns it for a stripe that is not
+  // marked. A localization record's entry is free when it leaves, and only
+  // that record type sets bit 62.
+  logic       localization_leaves;
+  logic [3:0] localization_room;
+
+  assign localization_leaves = report_push && report_word[62];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       report_room <= 6'(REPORT_DEPTH);
+      localization_room <= 4'(LOCALIZATION_ROOM);
     end else begin
-      report_room <= room_now + 6'(report_push);
+      report_room <= room_now + 6'(report_push && !localization_leaves);
+      localization_room <= localization_room - 4'(granted) + 4'(decide && !marking) + 4'(localization_leaves);
     end
   end
 
@@ -490,7 +527,7 @@
   logic       quiet;
 
   assign quiet = (quiet_count == 3'(QUIET_CYCLES));
-  assign room = room_normal || (quiet && room_left);
+  assign room = (room_normal || (quiet && room_left)) && (localization_room != '0);
 
   always_ff @(posedge clk) begin
     if (!rst_n || !holding || granted) begin
diff -ruN a/rtl/lrc_tracker_report_fifo.sv b/rtl/lrc_tracker_report_fifo.sv
--- a/rtl/lrc_tracker_report_fifo.sv
+++ b/rtl/lrc_tracker_report_fifo.sv
@@ -15,19 +15,31 @@
   output logic [63:0] head_word
 );
 
-  localparam int POINTER_BITS = $clog2(REPORT_DEPTH);
+  // the records' own room and the localization room
+  localparam int DEPTH = REPORT_DEPTH + LOCALIZATION_ROOM;
+  localparam int POINTER_BITS = $clog2(DEPTH);
+  localparam int COUNT_BITS = $clog2(DEPTH + 1);
 
-  logic [63:0]             entry [REPORT_DEPTH];
+  logic [63:0]             entry [DEPTH];
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] second_pointer;
+  logic [POINTER_BITS-1:0] third_pointer;
   logic [POINTER_BITS-1:0] read_pointer;
-  logic [POINTER_BITS:0]   count;
+  logic [COUNT_BITS-1:0]   count;
 
-  assign second_pointer = write_pointer + 1'b1;
+  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
+    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
+      return '0;
+    end
+    return pointer + 1'b1;
+  endfunction
+
+  assign second_pointer = advance(write_pointer);
+  assign third_pointer = advance(second_pointer);
   assign pop = (count != '0) && ready;
   assign head_word = entry[read_pointer];
 
-  for (genvar i = 0; i < REPORT_DEPTH; i++) begin : g_entry
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic entry_clk;
     logic take_first;
     logic take_second;
@@ -57,11 +69,15 @@
       read_pointer <= '0;
       count <= '0;
     end else begin
-      write_pointer <= write_pointer + POINTER_BITS'(write_first) + POINTER_BITS'(write_second);
+      if (write_first && write_second) begin
+        write_pointer <= third_pointer;
+      end else if (write_first || write_second) begin
+        write_pointer <= second_pointer;
+      end
       if (pop) begin
-        read_pointer <= read_pointer + 1'b1;
+        read_pointer <= advance(read_pointer);
       end
-      count <= count + (POINTER_BITS + 1)'(write_first) + (POINTER_BITS + 1)'(write_second) - (POINTER_BITS + 1)'(pop);
+      count <= count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);
     end
   end
 
diff -ruN a/rtl/lrc_tracker_retire.sv b/rtl/lrc_tracker_retire.sv
--- a/rtl/lrc_tracker_retire.sv
+++ b/rtl/lrc_tracker_retire.sv
@@ -21,6 +21,23 @@
   output logic [3:0]  stripe_failed_local,
   output logic [2:0]  stripe_failed_global,
   output logic        stripe_aborted,
+  output logic        marking,
+  output logic        settled,
+  output logic [2:0]  decide_entry,
+
+  // granted-stripe entries and the localization in progress
+  output logic [5:0]  entry_slot [STRIPES],
+  output logic [30:0] entry_mask [STRIPES],
+  output logic [3:0]  entry_pending [STRIPES],
+  output logic [2:0]  entry_global [STRIPES],
+  input  logic        localize_active,
+  input  logic [2:0]  localize_entry,
+  input  logic        localize_done,
+  input  logic        localize_found,
+  input  logic [4:0]  localize_chunk,
+  output logic        record_write,
+  output logic [63:0] record_word,
+  output logic [5:0]  record_slot,
 
   input  logic        reverify_ready,
   output logic        reverify_push,
@@ -28,12 +45,11 @@
   output logic        room
 );
 
-  localparam int STRIPES = 8;
   localparam int QUEUE_DEPTH = 32;
 
   // granted stripes
   // An entry is held from the context read until its re-verify requests
-  // are written.
+  // are written, and a marked stripe's until its localization record is.
   logic [5:0]  stripe_slot_entry [STRIPES];
   logic        stripe_aborted_entry [STRIPES];
   logic [23:0] stripe_tag_entry [STRIPES];
@@ -106,12 +122,6 @@
     end
   end
 
-  // The second step of a drain arrives in its stripe's deciding cycle, seven
-  // edges after the drain request, so the pair is decided as it comes.
-  logic [6:0] stripe_nonzero;
-
-  assign stripe_nonzero = pair_nonzero;
-
   // stripe decision
   // The entry to be decided next is copied whenever the pointer moves and
   // in the cycle after an entry is written, so the decision reads flops.
@@ -122,6 +132,7 @@
   logic        decide_aborted;
   logic [3:0]  checked_local;
   logic [2:0]  checked_global;
+  logic [3:0]  decide_members;
   logic [30:0] next_mask;
   logic        pushed;
   logic        decide_clk;
@@ -150,13 +161,54 @@
     decide_aborted <= stripe_aborted_entry[decide_next];
     checked_local <= stripe_aborted_entry[decide_next] ? 4'd0 : next_mask[27:24];
     checked_global <= stripe_aborted_entry[decide_next] ? 3'd0 : next_mask[30:28];
+    for (int g = 0; g < 4; g++) begin
+      decide_members[g] <= |next_mask[6 * g +: 6];
+    end
   end
 
   assign stripe_slot = decide_slot;
   assign stripe_tag = decide_tag;
   assign stripe_aborted = decide_aborted;
+
+  // The second step of a drain arrives in its stripe's deciding cycle, seven
+  // edges after the drain request, so the pair is normally decided as it
+  // comes. A localization record can take that cycle and the next drain's
+  // first step can arrive in the one after, so the pair is kept until used.
+  logic [6:0] stripe_nonzero;
+  logic       pair_waiting;
+  logic [6:0] pair_kept;
+  logic       pair_taken;
+
+  assign stripe_nonzero = pair_waiting ? pair_kept : pair_nonzero;
+  assign pair_taken = decide && !decide_aborted;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pair_waiting <= 1'b0;
+    end else if (pair_done || pair_taken) begin
+      pair_waiting <= pair_done && (pair_waiting || !pair_taken);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pair_done) begin
+      pair_kept <= pair_nonzero;
+    end
+  end
+
   assign stripe_failed_local = checked_local & stripe_nonzero[3:0];
   assign stripe_failed_global = checked_global & stripe_nonzero[6:4];
+  assign decide_entry = decide_pointer;
+
+  // Localized: exactly one failing group, every global syndrome checked and
+  // not aborted, which an aborted stripe's cleared checks rule out. A stripe
+  // with no failing global syndrome, or no data chunk in its group, needs no
+  // lane work.
+  logic one_group;
+
+  assign one_group = (stripe_failed_local != '0) && ((stripe_failed_local & (stripe_failed_local - 1'b1)) == '0);
+  assign marking = one_group && (checked_global == 3'b111);
+  assign settled = (stripe_failed_global == '0) || ((decide_members & stripe_failed_local) == '0);
 
   // re-verify entries not needed by the stripe go back at once
   logic [3:0] release_count;
@@ -164,7 +216,12 @@
   assign release_count = 4'd4 - 4'(stripe_failed_local[0]) - 4'(stripe_failed_local[1]) - 4'(stripe_failed_local[2]) - 4'(stripe_failed_local[3]);
 
   // re-verify requests in ascending group order
+  // The pointer stops at a marked stripe until its localization is done,
+  // then writes the localization record, and the group's request only when
+  // no chunk was found.
   logic        request_active;
+  logic        request_marked;
+  logic        request_step;
   logic [3:0]  pending;
   logic [3:0]  lowest;
   logic [1:0]  request_group;
@@ -173,11 +230,14 @@
   logic        stripe_done;
 
   assign request_active = (stripes_decided != '0);
+  assign request_marked = request_active && localize_active && (localize_entry == request_pointer);
+  assign request_step = request_active && (!request_marked || localize_done);
   assign pending = stripe_pending[request_pointer];
   assign lowest = pending & -pending;
   assign request_mask = stripe_mask_entry[request_pointer];
-  assign request_write = request_active && (pending != '0);
-  assign stripe_done = request_active && ((pending & ~lowest) == '0);
+  assign request_write = request_step && (pending != '0) && !(request_marked && localize_found);
+  assign stripe_done = request_step && ((pending & ~lowest) == '0);
+  assign record_write = request_marked && localize_done;
 
   always_comb begin
     request_group = 2'd0;
@@ -193,7 +253,7 @@
       if (decide && (decide_pointer == 3'(i))) begin
         stripe_pending[i] <= stripe_failed_local;
         stripe_global[i] <= stripe_failed_global;
-      end else if (request_active && (request_pointer == 3'(i))) begin
+      end else if (request_step && (request_pointer == 3'(i))) begin
         stripe_pending[i] <= pending & ~lowest;
       end
     end
@@ -212,6 +272,12 @@
   end
 
   assign request_word = {stripe_tag_entry[request_pointer], stripe_slot_entry[request_pointer], request_group, stripe_global[request_pointer], group_chunks, 4'd0};
+  assign record_word = {RECORD_LOCALIZATION, stripe_slot_entry[request_pointer], stripe_tag_entry[request_pointer], request_group, localize_found, localize_chunk, 22'd0};
+  assign record_slot = stripe_slot_entry[request_pointer];
+  assign entry_slot = stripe_slot_entry;
+  assign entry_mask = stripe_mask_entry;
+  assign entry_pending = stripe_pending;
+  assign entry_global = stripe_global;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -298,7 +364,7 @@
         queue_read <= queue_read + 1'b1;
       end
       queue_count <= queue_count + 6'(request_write) - 6'(queue_fetch);
-      queue_room <= queue_room - (granted ? 6'd4 : 6'd0) + (decide ? 6'(release_count) : 6'd0) + 6'(reverify_push);
+      queue_room <= queue_room - (granted ? 6'd4 : 6'd0) + (decide ? 6'(release_count) : 6'd0) + 6'(reverify_push) + 6'(record_write && localize_found);
       head_loaded <= queue_fetch || (head_loaded && !reverify_push);
       head_fresh <= queue_fetch;
     end
