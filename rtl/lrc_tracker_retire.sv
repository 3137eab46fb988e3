module lrc_tracker_retire
  import lrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        granted,
  input  logic        context_valid,
  input  logic [5:0]  context_slot,
  input  logic        context_aborted,
  input  logic [23:0] context_tag,
  input  logic [30:0] context_mask,

  input  logic [3:0]  result_valid,
  input  logic [27:0] result_nonzero,

  input  logic        decide,
  output logic [5:0]  stripe_slot,
  output logic [23:0] stripe_tag,
  output logic [3:0]  stripe_failed_local,
  output logic [2:0]  stripe_failed_global,
  output logic        stripe_aborted,

  // decided stripe results, in order
  output logic        leaving_valid,
  output logic [5:0]  leaving_slot,
  output logic [23:0] leaving_tag,
  output logic [3:0]  leaving_failed_local,
  output logic [2:0]  leaving_failed_global,
  output logic        leaving_aborted,
  input  logic        leaving_taken,

  input  logic        reverify_ready,
  output logic        reverify_push,
  output logic [45:0] reverify_word,
  output logic        room
);

  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_BITS = $clog2(STRIPES);
  localparam int USED_BITS = $clog2(STRIPES + 1);

  function automatic logic [ENTRY_BITS-1:0] advance(input logic [ENTRY_BITS-1:0] pointer);
    if (pointer == ENTRY_BITS'(STRIPES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // granted stripes
  // An entry is held from the grant until its stripe result has left and
  // its re-verify words are written.
  logic [5:0]  stripe_slot_entry [STRIPES];
  logic        stripe_aborted_entry [STRIPES];
  logic [23:0] stripe_tag_entry [STRIPES];
  logic [30:0] stripe_mask_entry [STRIPES];
  logic [3:0]  stripe_pending [STRIPES];
  logic [3:0]  stripe_local [STRIPES];
  logic [2:0]  stripe_global [STRIPES];
  logic [ENTRY_BITS-1:0] push_pointer;
  logic [ENTRY_BITS-1:0] decide_pointer;
  logic [ENTRY_BITS-1:0] decide_following;
  logic [ENTRY_BITS-1:0] request_pointer;
  logic [ENTRY_BITS-1:0] leaving_pointer;
  logic [USED_BITS-1:0]  stripes_used;
  logic [USED_BITS-1:0]  stripes_granted;
  logic [USED_BITS-1:0]  stripes_decided;
  logic [USED_BITS-1:0]  results_waiting;

  for (genvar i = 0; i < STRIPES; i++) begin : g_stripe
    logic        stripe_clk;
    logic [5:0]  slot;
    logic        aborted;
    logic [23:0] tag;
    logic [30:0] mask;

    lrc_clock_gate u_gate (
      .clk(clk),
      .enable(context_valid && (push_pointer == ENTRY_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(stripe_clk)
    );

    always_ff @(posedge stripe_clk) begin
      slot <= context_slot;
      aborted <= context_aborted;
      tag <= context_tag;
      mask <= context_mask;
    end

    assign stripe_slot_entry[i] = slot;
    assign stripe_aborted_entry[i] = aborted;
    assign stripe_tag_entry[i] = tag;
    assign stripe_mask_entry[i] = mask;
  end

  // drain results, two steps per stripe
  logic       all_lanes;
  logic [6:0] lane_nonzero;
  logic       second_step;
  logic [6:0] first_nonzero;
  logic       pair_done;
  logic [6:0] pair_nonzero;

  always_comb begin
    all_lanes = &result_valid;
    lane_nonzero = '0;
    for (int k = 0; k < 4; k++) begin
      lane_nonzero = lane_nonzero | result_nonzero[7 * k +: 7];
    end
  end

  assign pair_done = all_lanes && second_step;
  assign pair_nonzero = first_nonzero | lane_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_step <= 1'b0;
    end else if (all_lanes) begin
      second_step <= !second_step;
    end
  end

  always_ff @(posedge clk) begin
    if (all_lanes && !second_step) begin
      first_nonzero <= lane_nonzero;
    end
  end

  // The second step of a drain arrives in its stripe's deciding cycle, seven
  // edges after the drain request, so the pair is decided as it comes.
  logic [6:0] stripe_nonzero;

  assign stripe_nonzero = pair_nonzero;

  // stripe decision
  // The entry to be decided next is copied whenever the pointer moves and
  // in the cycle after an entry is written, so the decision reads flops.
  // Entries are written six cycles ahead of their decision.
  logic [ENTRY_BITS-1:0] decide_next;
  logic [5:0]  decide_slot;
  logic [23:0] decide_tag;
  logic        decide_aborted;
  logic [3:0]  checked_local;
  logic [2:0]  checked_global;
  logic [30:0] next_mask;
  logic        pushed;
  logic        decide_clk;

  assign decide_next = decide ? decide_following : decide_pointer;
  assign next_mask = stripe_mask_entry[decide_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed <= context_valid;
    end
  end

  lrc_clock_gate u_decide_gate (
    .clk(clk),
    .enable(decide || pushed),
    .test_enable(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_slot <= stripe_slot_entry[decide_next];
    decide_tag <= stripe_tag_entry[decide_next];
    decide_aborted <= stripe_aborted_entry[decide_next];
    checked_local <= stripe_aborted_entry[decide_next] ? 4'd0 : next_mask[27:24];
    checked_global <= stripe_aborted_entry[decide_next] ? 3'd0 : next_mask[30:28];
  end

  assign stripe_slot = decide_slot;
  assign stripe_tag = decide_tag;
  assign stripe_aborted = decide_aborted;
  assign stripe_failed_local = checked_local & stripe_nonzero[3:0];
  assign stripe_failed_global = checked_global & stripe_nonzero[6:4];

  // re-verify requests in ascending group order
  // A decided stripe writes its first request as one word, with its later
  // failing groups in bits 3 to 1, and when there are later groups a second
  // word with the tag and the expected chunks of groups 1 to 3. Two words
  // carry up to four requests, so the macro's single write port keeps pace
  // with stripes decided two cycles apart. The stripe keeps its entry here
  // until its last word is written, so its result does not wait for the
  // queue.
  logic        queue_space;
  logic        request_active;
  logic [3:0]  pending;
  logic [3:0]  lowest;
  logic [3:0]  later;
  logic [1:0]  request_group;
  logic [30:0] request_mask;
  logic        request_write;
  logic        second_due;
  logic        stripe_done;

  assign request_active = (stripes_decided != '0);
  assign pending = stripe_pending[request_pointer];
  assign lowest = pending & -pending;
  assign later = pending & ~lowest;
  assign request_mask = stripe_mask_entry[request_pointer];
  assign request_write = request_active && (pending != '0) && queue_space;
  assign stripe_done = request_active && ((pending == '0) || (queue_space && (second_due || (later == '0))));

  always_comb begin
    request_group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (pending[g]) begin
        request_group = 2'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STRIPES; i++) begin
      if (decide && (decide_pointer == ENTRY_BITS'(i))) begin
        stripe_pending[i] <= stripe_failed_local;
        stripe_local[i] <= stripe_failed_local;
        stripe_global[i] <= stripe_failed_global;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
    end else if (request_write) begin
      second_due <= !second_due && (later != '0);
    end
  end

  logic [6:0]  group_chunks;
  logic [20:0] later_chunks;
  logic [45:0] first_word;
  logic [45:0] second_word;
  logic [45:0] request_word;

  always_comb begin
    group_chunks = '0;
    for (int g = 0; g < 4; g++) begin
      if (request_group == 2'(g)) begin
        group_chunks = {request_mask[24 + g], request_mask[6 * g +: 6]};
      end
    end
    for (int g = 1; g < 4; g++) begin
      later_chunks[7 * (g - 1) +: 7] = {request_mask[24 + g], request_mask[6 * g +: 6]};
    end
  end

  assign first_word = {stripe_tag_entry[request_pointer], stripe_slot_entry[request_pointer], request_group, stripe_global[request_pointer], group_chunks, later[3:1], 1'b0};
  assign second_word = {stripe_tag_entry[request_pointer], later_chunks, 1'b0};
  assign request_word = second_due ? second_word : first_word;

  // decided stripe results, read by the report writer
  assign leaving_valid = (results_waiting != '0);
  assign leaving_slot = stripe_slot_entry[leaving_pointer];
  assign leaving_tag = stripe_tag_entry[leaving_pointer];
  assign leaving_failed_local = stripe_local[leaving_pointer];
  assign leaving_failed_global = stripe_global[leaving_pointer];
  assign leaving_aborted = stripe_aborted_entry[leaving_pointer];

  // An entry is free once its result has left and its words are written,
  // whichever comes last, so the entries in use are the granted stripes not
  // yet decided and the longer of the two waits behind the decision.
  logic [USED_BITS-1:0] decided_next;
  logic [USED_BITS-1:0] waiting_next;
  logic [USED_BITS-1:0] granted_next;

  assign decided_next = stripes_decided + USED_BITS'(decide) - USED_BITS'(stripe_done);
  assign waiting_next = results_waiting + USED_BITS'(decide) - USED_BITS'(leaving_taken);
  assign granted_next = stripes_granted + USED_BITS'(granted) - USED_BITS'(decide);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      decide_pointer <= '0;
      decide_following <= ENTRY_BITS'(1);
      request_pointer <= '0;
      leaving_pointer <= '0;
      stripes_used <= '0;
      stripes_granted <= '0;
      stripes_decided <= '0;
      results_waiting <= '0;
    end else begin
      if (context_valid) begin
        push_pointer <= advance(push_pointer);
      end
      if (decide) begin
        decide_pointer <= decide_following;
        decide_following <= advance(decide_following);
      end
      if (stripe_done) begin
        request_pointer <= advance(request_pointer);
      end
      if (leaving_taken) begin
        leaving_pointer <= advance(leaving_pointer);
      end
      stripes_used <= granted_next + ((decided_next > waiting_next) ? decided_next : waiting_next);
      stripes_granted <= granted_next;
      stripes_decided <= decided_next;
      results_waiting <= waiting_next;
    end
  end

  // re-verify queue
  // The head word is read from the macro ahead of its turn and, unless it
  // is used up at once, kept in head_word, since the macro's read port does
  // not hold its data. A push is then decided from the registered ready in
  // the same cycle as a report push, so after the egress lowers its ready
  // at most four pushes arrive on either stream: the one in the cycle that
  // sets the fall and three more.
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [5:0]  queue_count;
  logic [5:0]  queue_room;
  logic        queue_fetch;
  logic [45:0] queue_data;
  logic        head_loaded;
  logic        head_fresh;
  logic [45:0] head_word;
  logic [45:0] head_request;
  logic        head_taken;
  logic        head_clk;

  assign queue_space = (queue_room != '0);
  assign head_request = head_fresh ? queue_data : head_word;
  assign queue_fetch = (queue_count != '0) && (!head_loaded || head_taken);

  lrc_queue_32x46 u_queue (
    .clk(clk),
    .test_enable(scan_en),
    .read_enable(queue_fetch),
    .read_address(queue_read),
    .read_data(queue_data),
    .write_enable(request_write),
    .write_address(queue_write),
    .write_data(request_word)
  );

  lrc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_fresh && !head_taken),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= queue_data;
  end

  // A first word with later groups leaves its slot and global syndromes
  // here, and the second word behind it is the head until its last group
  // has left.
  logic        expanding;
  logic [2:0]  expand_groups;
  logic [2:0]  expand_lowest;
  logic [1:0]  expand_group;
  logic [5:0]  expand_slot;
  logic [2:0]  expand_global;
  logic [6:0]  expand_chunks;
  logic [45:0] expand_word;

  assign expand_lowest = expand_groups & -expand_groups;
  assign expand_group = expand_lowest[0] ? 2'd1 : (expand_lowest[1] ? 2'd2 : 2'd3);

  always_comb begin
    expand_chunks = '0;
    for (int g = 1; g < 4; g++) begin
      if (expand_lowest[g - 1]) begin
        expand_chunks = head_request[7 * (g - 1) + 1 +: 7];
      end
    end
  end

  assign expand_word = {head_request[45:22], expand_slot, expand_group, expand_global, expand_chunks, 4'd0};
  assign reverify_push = head_loaded && reverify_ready;
  assign head_taken = reverify_push && (!expanding || (expand_groups == expand_lowest));
  assign reverify_word = expanding ? expand_word : {head_request[45:4], 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
    end else if (reverify_push) begin
      expanding <= expanding ? !head_taken : (head_request[3:1] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reverify_push) begin
      if (expanding) begin
        expand_groups <= expand_groups & ~expand_lowest;
      end else begin
        expand_groups <= head_request[3:1];
        expand_slot <= head_request[21:16];
        expand_global <= head_request[13:11];
      end
    end
  end

  // A word returns to the room when it is used up, not when it is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_room <= 6'(QUEUE_DEPTH);
      head_loaded <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      if (request_write) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_fetch) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 6'(request_write) - 6'(queue_fetch);
      queue_room <= queue_room - 6'(request_write) + 6'(head_taken);
      head_loaded <= queue_fetch || (head_loaded && !head_taken);
      head_fresh <= queue_fetch;
    end
  end

  // a grant in the cycle before is not yet counted in stripes_used
  assign room = ((stripes_used + USED_BITS'(granted)) < USED_BITS'(STRIPES));

endmodule
