module lrc_tracker_boundary
  import lrc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [5:0]               slot,
  input  logic [5:0]               order_slot [SLOTS],
  input  logic                     push,
  input  logic                     push_done,
  input  logic                     finish,
  input  logic                     stripe_written,

  output logic                     retiring,
  output logic [POSITION_BITS-1:0] boundary
);

  localparam int INDEX_BITS = POSITION_BITS - 1;

  function automatic logic [POSITION_BITS-1:0] advance(input logic [POSITION_BITS-1:0] position);
    if (position[INDEX_BITS-1:0] == INDEX_BITS'(SLOTS - 1)) begin
      return {!position[INDEX_BITS], INDEX_BITS'(0)};
    end
    return position + 1'b1;
  endfunction

  function automatic logic [2*SLOTS-1:0] prefix_or(input logic [2*SLOTS-1:0] value);
    for (int distance = 1; distance < 2 * SLOTS; distance = 2 * distance) begin
      value = value | (value << distance);
    end
    return value;
  endfunction

  // order tail
  logic [POSITION_BITS-1:0] tail;
  logic [INDEX_BITS-1:0]    tail_index;

  assign tail_index = tail[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (push) begin
      tail <= advance(tail);
    end
  end

  // order positions holding the requested slot
  // A position outside the queue can still hold the slot from an earlier
  // lap. Nothing reads its done bit before the tail rewrites it, and the
  // retiring vector below never covers it.
  logic [SLOTS-1:0] slot_match;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      slot_match[p] = (order_slot[p] == slot);
    end
  end

  // done positions
  // A granted position keeps its done bit until the tail reuses it, so the
  // scan below may start one position behind the head.
  logic [SLOTS-1:0] done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (push && (tail_index == INDEX_BITS'(p))) begin
          done[p] <= push_done;
        end else if (finish && slot_match[p]) begin
          done[p] <= 1'b1;
        end
      end
    end
  end

  // retirement boundary
  // The scan runs over two laps from the last boundary, the first lap from
  // its index on. It finds the first position that is not done, or the
  // tail, and the next one after it. Every position before the first
  // retires without another transfer. A full queue puts the tail a whole
  // lap after the start, where the second lap of the scan finds it. The
  // registered boundary covers the transfers processed up to two cycles
  // earlier.
  logic [POSITION_BITS-1:0] start;
  logic [INDEX_BITS-1:0]    start_index;
  logic                     full_lap;
  logic [SLOTS-1:0]         ahead;
  logic [SLOTS-1:0]         tail_select;
  logic [SLOTS-1:0]         stop;
  logic [SLOTS-1:0]         stop_here;
  logic [2*SLOTS-1:0]       stops;
  logic [2*SLOTS-1:0]       reached;
  logic [2*SLOTS-1:0]       first_stop;
  logic [2*SLOTS-1:0]       beyond_first;
  logic [2*SLOTS-1:0]       reached_second;
  logic [2*SLOTS-1:0]       tail_stop;
  logic [2*SLOTS-1:0]       beyond_tail;
  logic [2*SLOTS-1:0]       between;
  logic [INDEX_BITS-1:0]    first_index;
  logic                     first_lap;
  logic [POSITION_BITS-1:0] boundary_next;

  assign start_index = start[INDEX_BITS-1:0];
  assign full_lap = (tail_index == start_index) && (tail[INDEX_BITS] != start[INDEX_BITS]);

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      ahead[p] = (INDEX_BITS'(p) >= start_index);
      tail_select[p] = (tail_index == INDEX_BITS'(p));
      stop[p] = !done[p] || tail_select[p];
      stop_here[p] = ahead[p] && (!done[p] || (tail_select[p] && !full_lap));
    end
  end

  assign stops = {stop, stop_here};
  assign reached = prefix_or(stops);
  assign beyond_first = reached << 1;
  assign first_stop = stops & ~beyond_first;
  assign reached_second = prefix_or(stops & beyond_first);
  assign tail_stop = ((tail_index >= start_index) && !full_lap) ? {{SLOTS{1'b0}}, tail_select} : {tail_select, {SLOTS{1'b0}}};
  assign beyond_tail = prefix_or(tail_stop) << 1;
  assign between = beyond_first & ~reached_second & ~beyond_tail;

  always_comb begin
    first_index = '0;
    for (int p = 0; p < SLOTS; p++) begin
      if (first_stop[p] || first_stop[SLOTS + p]) begin
        first_index = first_index | INDEX_BITS'(p);
      end
    end
  end

  assign first_lap = (stop_here != '0);
  assign boundary_next = {start[INDEX_BITS] ^ !first_lap, first_index};
  assign boundary = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= boundary_next;
    end
  end

  // stripe results decided, in order position
  logic [POSITION_BITS-1:0] result_position;
  logic [SLOTS-1:0]         result_select;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      result_select[p] = (result_position[INDEX_BITS-1:0] == INDEX_BITS'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_position <= '0;
    end else if (stripe_written) begin
      result_position <= advance(result_position);
    end
  end

  // retiring positions
  // An open slot before the boundary has retired in the order of transfers,
  // though its grant may still wait for room or for the grants ahead of it.
  // The positions from the next result to be decided up to the boundary,
  // the boundary itself and the run of done positions just past it are
  // registered, so the request only needs to know whether the last
  // transfer finished the boundary position.
  logic [SLOTS-1:0] behind;
  logic [SLOTS-1:0] start_select;
  logic [SLOTS-1:0] start_run;
  logic             extend;
  logic [SLOTS-1:0] retiring_positions;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind <= '0;
      start_select <= SLOTS'(1);
      start_run <= SLOTS'(1);
    end else begin
      behind <= (behind | (~reached[SLOTS-1:0] & ahead) | ~reached[2*SLOTS-1:SLOTS]) & ~(result_select & {SLOTS{stripe_written}});
      start_select <= first_stop[SLOTS-1:0] | first_stop[2*SLOTS-1:SLOTS];
      start_run <= first_stop[SLOTS-1:0] | first_stop[2*SLOTS-1:SLOTS] | between[SLOTS-1:0] | between[2*SLOTS-1:SLOTS];
    end
  end

  assign extend = |(done & start_select) && (start != tail);
  assign retiring_positions = behind | (start_run & {SLOTS{extend}});
  assign retiring = |(retiring_positions & slot_match);

endmodule
