module lrc_tracker_props (
  input logic       clk,
  input logic       top_rst_n,
  input logic       seq_valid,
  input logic [3:0] lane_valid,
  input logic       quiet,
  input logic       request_valid,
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

  // The decision takes a drain's second result seven edges after the drain
  // request at the latest, and would not notice one that came later.
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!drain_due[DRAIN_LATENCY-1] || ((results_ahead + 4'(result_now)) >= 4'd2))
      else $error("tracker: second drain result later than %0d edges after the drain request", DRAIN_LATENCY);

      assert (!(quiet && request_valid))
      else $error("tracker: a transfer reached the tracker after the ingress was quiet");

      assert (context_writes <= 3'd3)
      else $error("tracker: %0d context writes waiting, more than three", context_writes);
    end
  end

endmodule

bind lrc_tracker lrc_tracker_props u_props (
  .clk(clk),
  .top_rst_n(lrc_scrub.rst_n),
  .seq_valid(seq_valid),
  .lane_valid(lane_valid),
  .quiet(u_records.quiet),
  .request_valid(u_records.request_valid),
  .context_writes(u_context.count)
);
