module lrc_tracker
  import lrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        req_valid,
  input  logic [2:0]  req_kind,
  input  logic [5:0]  req_slot,
  input  logic [4:0]  req_chunk,
  input  logic        req_beat,
  input  logic [23:0] req_tag,
  input  logic [30:0] req_mask,
  input  logic [7:0]  req_address,
  input  logic [23:0] req_coef,
  input  logic [3:0]  req_code,
  input  logic [7:0]  req_opcode,

  output logic        verdict_accept,
  output logic        verdict_first_local,
  output logic        verdict_first_global,

  output logic        seq_valid,
  output logic [1:0]  seq_kind,
  output logic [5:0]  seq_slot,
  output logic [1:0]  seq_group,
  output logic [4:0]  seq_chunk,

  input  logic [3:0]  result_valid,
  input  logic [27:0] result_nonzero,
  input  logic [3:0]  result_match_valid,
  input  logic [3:0]  result_match,

  output logic        hold,
  output logic        busy,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  output logic        rv_valid,
  output logic [45:0] rv_data,
  input  logic        rv_ready
);

  // scan is stitched after synthesis
  assign scan_out = '0;

  // only the final revision asks for re-drains and candidate tests
  assign seq_kind = SEQ_DRAIN;
  assign seq_group = '0;
  assign seq_chunk = '0;

  // Reset is registered at the edge like every other input, so the
  // tracker enters and leaves reset one cycle after its rst_n port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic        request_valid;
  logic [2:0]  request_kind;
  logic [5:0]  request_slot;
  logic [4:0]  request_chunk;
  logic        request_beat;
  logic [23:0] request_tag;
  logic [30:0] request_mask;
  logic [7:0]  request_address;
  logic [23:0] request_coef;
  logic [3:0]  request_code;
  logic [7:0]  request_opcode;
  logic [3:0]  lane_valid;
  logic [27:0] lane_nonzero;
  logic        report_ready;
  logic        reverify_ready;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      lane_valid <= '0;
      report_ready <= 1'b0;
      reverify_ready <= 1'b0;
    end else begin
      request_valid <= req_valid;
      lane_valid <= result_valid;
      report_ready <= rpt_ready;
      reverify_ready <= rv_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_kind <= req_kind;
    lane_nonzero <= result_nonzero;
  end

  // Copies of the slot and chunk registers split the decode fan-out: one
  // for the checks of the requested slot, two for the selection of the
  // lower and upper halves of its arrival row, one for the per-slot updates
  // and completion, and one for the 48 order-position compares. Every copy
  // is marked keep, since synthesis would otherwise merge them.
  logic [5:0] lower_row_slot;
  logic [5:0] upper_row_slot;
  logic [5:0] update_slot;
  logic [5:0] lookup_slot;
  logic [4:0] update_chunk;
  logic       update_beat;

  (* keep *)
  always_ff @(posedge clk) begin
    request_slot <= req_slot;
    request_chunk <= req_chunk;
    request_beat <= req_beat;
    lower_row_slot <= req_slot;
    upper_row_slot <= req_slot;
    update_slot <= req_slot;
    lookup_slot <= req_slot;
    update_chunk <= req_chunk;
    update_beat <= req_beat;
  end

  lrc_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_tag <= req_tag;
    request_mask <= req_mask;
    request_address <= req_address;
    request_coef <= req_coef;
    request_code <= req_code;
    request_opcode <= req_opcode;
  end

  // arrival check, completion and grant
  logic       beat_accept;
  logic       first_local;
  logic       first_global;
  logic       beat_refused;
  logic [3:0] beat_code;
  logic       refused;
  logic [3:0] refuse_code;
  logic [7:0] refuse_opcode;
  logic       open_accept;
  logic       grant;
  logic [5:0] grant_slot;
  logic       grant_aborted;
  logic [7:0] slots_in_use;
  logic       busy_next;
  logic       granted;
  logic       granted_aborted;
  logic       retire_room;
  logic       free_valid;
  logic [5:0] free_slot;
  logic       decide;
  logic       aborted_room;

  logic [POSITION_BITS-1:0] boundary;

  lrc_tracker_slots u_slots (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_slot(request_slot),
    .update_slot(update_slot),
    .lower_row_slot(lower_row_slot),
    .upper_row_slot(upper_row_slot),
    .lookup_slot(lookup_slot),
    .request_chunk(request_chunk),
    .request_beat(request_beat),
    .update_chunk(update_chunk),
    .update_beat(update_beat),
    .request_mask(request_mask),
    .grant_room(retire_room),
    .aborted_room(aborted_room),
    .drained_last(granted && !granted_aborted),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .stripe_written(decide),
    .beat_accept(beat_accept),
    .first_local(first_local),
    .first_global(first_global),
    .beat_refused(beat_refused),
    .beat_code(beat_code),
    .refused(refused),
    .refuse_code(refuse_code),
    .refuse_opcode(refuse_opcode),
    .open_accept(open_accept),
    .grant(grant),
    .grant_slot(grant_slot),
    .grant_aborted(grant_aborted),
    .slots_in_use(slots_in_use),
    .busy_next(busy_next),
    .boundary(boundary)
  );

  // verdict and drain request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_accept <= 1'b0;
      seq_valid <= 1'b0;
      granted <= 1'b0;
    end else begin
      verdict_accept <= beat_accept;
      seq_valid <= grant && !grant_aborted;
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    verdict_first_local <= first_local;
    verdict_first_global <= first_global;
    if (grant) begin
      seq_slot <= grant_slot;
      granted_aborted <= grant_aborted;
    end
  end

  // stripe context
  logic        context_valid;
  logic [5:0]  context_slot;
  logic        context_aborted;
  logic [23:0] context_tag;
  logic [30:0] context_mask;

  lrc_tracker_context u_context (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .open_push(open_accept),
    .open_slot(request_slot),
    .open_tag(request_tag),
    .open_mask(request_mask),
    .granted(granted),
    .granted_slot(seq_slot),
    .granted_aborted(granted_aborted),
    .context_valid(context_valid),
    .context_slot(context_slot),
    .context_aborted(context_aborted),
    .context_tag(context_tag),
    .context_mask(context_mask),
    .aborted_room(aborted_room)
  );

  // drain results, stripe decision and re-verify requests
  logic [23:0] stripe_tag;
  logic [3:0]  stripe_failed_local;
  logic [2:0]  stripe_failed_global;
  logic        stripe_aborted;
  logic        leaving_valid;
  logic [5:0]  leaving_slot;
  logic [23:0] leaving_tag;
  logic [3:0]  leaving_failed_local;
  logic [2:0]  leaving_failed_global;
  logic        leaving_aborted;
  logic        leaving_taken;
  logic        reverify_push;
  logic [45:0] reverify_word;

  lrc_tracker_retire u_retire (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .granted(granted),
    .context_valid(context_valid),
    .context_slot(context_slot),
    .context_aborted(context_aborted),
    .context_tag(context_tag),
    .context_mask(context_mask),
    .result_valid(lane_valid),
    .result_nonzero(lane_nonzero),
    .decide(decide),
    .stripe_slot(free_slot),
    .stripe_tag(stripe_tag),
    .stripe_failed_local(stripe_failed_local),
    .stripe_failed_global(stripe_failed_global),
    .stripe_aborted(stripe_aborted),
    .leaving_valid(leaving_valid),
    .leaving_slot(leaving_slot),
    .leaving_tag(leaving_tag),
    .leaving_failed_local(leaving_failed_local),
    .leaving_failed_global(leaving_failed_global),
    .leaving_aborted(leaving_aborted),
    .leaving_taken(leaving_taken),
    .reverify_ready(reverify_ready),
    .reverify_push(reverify_push),
    .reverify_word(reverify_word),
    .room(retire_room)
  );

  // the slot is free once its stripe result is decided
  assign free_valid = decide;

  // record order and report FIFO
  logic        report_push;
  logic [63:0] report_word;
  logic        report_hold;

  lrc_tracker_records u_records (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_slot(request_slot),
    .request_chunk(request_chunk),
    .request_beat(request_beat),
    .request_address(request_address),
    .request_coef(request_coef),
    .request_code(request_code),
    .request_opcode(request_opcode),
    .slots_in_use(slots_in_use),
    .beat_refused(beat_refused),
    .beat_code(beat_code),
    .refused(refused),
    .refuse_code(refuse_code),
    .refuse_opcode(refuse_opcode),
    .grant(grant),
    .boundary(boundary),
    .decide(decide),
    .leaving_valid(leaving_valid),
    .leaving_slot(leaving_slot),
    .leaving_tag(leaving_tag),
    .leaving_failed_local(leaving_failed_local),
    .leaving_failed_global(leaving_failed_global),
    .leaving_aborted(leaving_aborted),
    .leaving_taken(leaving_taken),
    .report_ready(report_ready),
    .report_push(report_push),
    .report_word(report_word),
    .hold(report_hold)
  );

  // output registers
  logic report_clk;
  logic reverify_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b1;
      busy <= 1'b1;
      rpt_valid <= 1'b0;
      rv_valid <= 1'b0;
    end else begin
      hold <= report_hold;
      busy <= busy_next;
      rpt_valid <= report_push;
      rv_valid <= reverify_push;
    end
  end

  lrc_clock_gate u_report_gate (
    .clk(clk),
    .enable(report_push),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  lrc_clock_gate u_reverify_gate (
    .clk(clk),
    .enable(reverify_push),
    .test_enable(scan_en),
    .gated_clk(reverify_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_data <= report_word;
  end

  always_ff @(posedge reverify_clk) begin
    rv_data <= reverify_word;
  end

endmodule
