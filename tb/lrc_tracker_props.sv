module lrc_tracker_props
  import lrc_pkg::*;
(
  input logic       clk,
  input logic       top_rst_n,
  input logic       seq_valid,
  input logic [3:0] lane_valid,
  input logic       hold,
  input logic       request_valid,
  input logic [6:0] records_held,
  input logic       word_written,
  input logic       word_used,
  input logic [5:0] queue_room,
  input logic       stripe_pushed,
  input logic       stripe_left,
  input logic       stripe_requested,
  input logic [2:0] context_writes
);

  // The tracker's flops take the top's reset three edges late, through the
  // top's two reset registers and its own, and nothing inside the tracker
  // tells that reset has acted. The checks therefore follow the top's rst_n
  // and start four edges after it was last low, so a drain that reset cut
  // short is never counted, and never before it has been low once, since
  // state before reset is arbitrary.
  localparam int RESET_EDGES = 4;
  localparam int DRAIN_LATENCY = 7;

  logic       reset_seen = 1'b0;
  logic [2:0] since_reset = '0;
  logic       checking;

  assign checking = top_rst_n && reset_seen && (since_reset >= 3'(RESET_EDGES - 1));

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      reset_seen <= 1'b1;
      since_reset <= '0;
    end else if (since_reset != '1) begin
      since_reset <= since_reset + 1'b1;
    end
  end

  // drain requests and the results counted against them
  logic [DRAIN_LATENCY-1:0] drain_due = '0;
  logic [3:0]               results_ahead = '0;
  logic                     result_now;

  assign result_now = &lane_valid;

  always_ff @(posedge clk) begin
    if (!checking) begin
      drain_due <= '0;
      results_ahead <= '0;
    end else begin
      drain_due <= {drain_due[DRAIN_LATENCY-2:0], seq_valid};
      results_ahead <= results_ahead + 4'(result_now) - (drain_due[DRAIN_LATENCY-1] ? 4'd2 : 4'd0);
    end
  end

  // transfers that reach the tracker from the cycle in which hold rises
  logic [4:0] after_hold = '0;

  always_ff @(posedge clk) begin
    if (!checking || !hold) begin
      after_hold <= '0;
    end else begin
      after_hold <= after_hold + 5'(request_valid);
    end
  end

  // re-verify queue words written and not yet used up, and the room that
  // the writer sees beside them
  localparam int QUEUE_WORDS = 32;

  logic [6:0] words_held = '0;

  always_ff @(posedge clk) begin
    if (!checking) begin
      words_held <= '0;
    end else begin
      words_held <= words_held + 7'(word_written) - 7'(word_used);
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert ((words_held <= 7'(QUEUE_WORDS)) && ((words_held + 7'(queue_room)) <= 7'(QUEUE_WORDS)))
      else $error("tracker: %0d re-verify words held with room for %0d more, more than %0d", words_held, queue_room,
                  QUEUE_WORDS);
    end
  end

  // granted stripes whose result has not left, or whose requests are not
  // written, each holding an entry of the retirement unit
  logic [4:0] results_held = '0;
  logic [4:0] requests_held = '0;

  always_ff @(posedge clk) begin
    if (!checking) begin
      results_held <= '0;
      requests_held <= '0;
    end else begin
      results_held <= results_held + 5'(stripe_pushed) - 5'(stripe_left);
      requests_held <= requests_held + 5'(stripe_pushed) - 5'(stripe_requested);
    end
  end

  // The decision takes a drain's second result seven edges after the drain
  // request at the latest, and would not notice one that came later.
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!drain_due[DRAIN_LATENCY-1] || ((results_ahead + 4'(result_now)) >= 4'd2))
      else $error("tracker: second drain result later than %0d edges after the drain request", DRAIN_LATENCY);

      assert (context_writes <= 3'd3)
      else $error("tracker: %0d context writes waiting, more than three", context_writes);

      assert (!hold || ((after_hold + 5'(request_valid)) <= 5'(INFLIGHT + 1)))
      else $error("tracker: %0d transfers reached the tracker after hold rose, more than %0d", after_hold + 5'(request_valid),
                  INFLIGHT + 1);

      assert (records_held <= 7'(REPORT_DEPTH))
      else $error("tracker: %0d records held, more than %0d", records_held, REPORT_DEPTH);

      assert ((results_held <= 5'(STRIPES)) && (requests_held <= 5'(STRIPES)))
      else $error("tracker: %0d stripe results and %0d stripes' requests held, more than %0d", results_held,
                  requests_held, STRIPES);
    end
  end

endmodule

bind lrc_tracker lrc_tracker_props u_props (
  .clk(clk),
  .top_rst_n(lrc_scrub.rst_n),
  .seq_valid(seq_valid),
  .lane_valid(lane_valid),
  .hold(u_records.hold),
  .request_valid(u_records.request_valid),
  .records_held(7'(u_records.held_count) + 7'(u_records.entry_valid) + 7'(u_records.record_valid)),
  .word_written(u_retire.request_write),
  .word_used(u_retire.head_taken),
  .queue_room(u_retire.queue_room),
  .stripe_pushed(u_retire.context_valid),
  .stripe_left(u_retire.leaving_taken),
  .stripe_requested(u_retire.stripe_done),
  .context_writes(u_context.count)
);
