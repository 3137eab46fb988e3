module lrc_tracker_slots
  import lrc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [2:0]               request_kind,
  input  logic [5:0]               request_slot,
  input  logic [5:0]               update_slot,
  input  logic [5:0]               lower_row_slot,
  input  logic [5:0]               upper_row_slot,
  input  logic [5:0]               lookup_slot,
  input  logic [4:0]               request_chunk,
  input  logic                     request_beat,
  input  logic [4:0]               update_chunk,
  input  logic                     update_beat,
  input  logic [30:0]              request_mask,

  input  logic                     grant_room,
  input  logic                     aborted_room,
  input  logic                     drained_last,
  input  logic                     free_valid,
  input  logic [5:0]               free_slot,
  input  logic                     stripe_written,

  output logic                     beat_accept,
  output logic                     first_local,
  output logic                     first_global,
  output logic                     beat_refused,
  output logic [3:0]               beat_code,
  output logic                     refused,
  output logic [3:0]               refuse_code,
  output logic [7:0]               refuse_opcode,
  output logic                     open_accept,
  output logic                     grant,
  output logic [5:0]               grant_slot,
  output logic                     grant_aborted,
  output logic [7:0]               slots_in_use,
  output logic                     busy_next,
  output logic [POSITION_BITS-1:0] boundary
);

  // request decode
  logic is_beat;
  logic is_open;
  logic is_abort;

  assign is_beat = request_valid && (request_kind == REQ_BEAT);
  assign is_open = request_valid && (request_kind == REQ_OPEN);
  assign is_abort = request_valid && (request_kind == REQ_ABORT);

  // Each copy of the slot and chunk registers decodes for its own group of
  // consumers: request_slot for the one-bit checks, the two row copies for
  // the halves of the row selection, update_slot and update_chunk for the
  // per-slot updates.
  logic [SLOTS-1:0]        slot_select;
  logic [SLOTS-1:0]        lower_row_select;
  logic [SLOTS-1:0]        upper_row_select;
  logic [SLOTS-1:0]        update_select;
  logic [SLOTS-1:0]        free_select;
  logic [CHUNKS-1:0]       chunk_select;
  logic [ARRIVAL_BITS-1:0] bit_select;
  logic [ARRIVAL_BITS-1:0] update_bit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_select[s] = (request_slot == 6'(s));
      lower_row_select[s] = (lower_row_slot == 6'(s));
      upper_row_select[s] = (upper_row_slot == 6'(s));
      update_select[s] = (update_slot == 6'(s));
      free_select[s] = free_valid && (free_slot == 6'(s));
    end
    for (int i = 0; i < CHUNKS; i++) begin
      chunk_select[i] = (request_chunk == 5'(i));
      bit_select[2 * i] = chunk_select[i] && !request_beat;
      bit_select[2 * i + 1] = chunk_select[i] && request_beat;
      update_bit[2 * i] = (update_chunk == 5'(i)) && !update_beat;
      update_bit[2 * i + 1] = (update_chunk == 5'(i)) && update_beat;
    end
  end

  // bank group of the beat's chunk
  logic [1:0] group;
  logic       has_local;

  always_comb begin
    has_local = (request_chunk < 5'd28);
    if (request_chunk < 5'd6) begin
      group = 2'd0;
    end else if (request_chunk < 5'd12) begin
      group = 2'd1;
    end else if (request_chunk < 5'd18) begin
      group = 2'd2;
    end else if (request_chunk < 5'd24) begin
      group = 2'd3;
    end else begin
      group = request_chunk[1:0];
    end
  end

  // slot state and per-slot rows
  logic [SLOTS-1:0]        open_state;
  logic [SLOTS-1:0]        aborted_state;
  logic [SLOTS-1:0]        in_use;
  logic [SLOTS-1:0]        complete;
  logic [ARRIVAL_BITS-1:0] arrival [SLOTS];
  logic [CHUNKS-1:0]       expected [SLOTS];
  logic [9:0]              written [SLOTS];

  // the requested bit of every slot's mask and written bits
  logic [3:0]       local_select;
  logic [SLOTS-1:0] expected_bit;
  logic [SLOTS-1:0] local_bit;
  logic [SLOTS-1:0] global_bit;

  assign local_select = 4'({group, request_beat});

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      expected_bit[s] = |(expected[s] & chunk_select);
      local_bit[s] = written[s][local_select];
      global_bit[s] = written[s][8 + 4'(request_beat)];
    end
  end

  // requested slot
  logic [ARRIVAL_BITS-1:0] arrival_row;
  logic                    slot_open;
  logic                    slot_free;
  logic                    chunk_expected;
  logic                    local_written;
  logic                    global_written;

  // chunks 0 to 15 in the lower half
  localparam int LOWER_BITS = 32;
  localparam int UPPER_BITS = ARRIVAL_BITS - LOWER_BITS;

  always_comb begin
    arrival_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      arrival_row[LOWER_BITS-1:0] = arrival_row[LOWER_BITS-1:0] | (arrival[s][LOWER_BITS-1:0] & {LOWER_BITS{lower_row_select[s]}});
      arrival_row[ARRIVAL_BITS-1:LOWER_BITS] = arrival_row[ARRIVAL_BITS-1:LOWER_BITS] | (arrival[s][ARRIVAL_BITS-1:LOWER_BITS] & {UPPER_BITS{upper_row_select[s]}});
    end
  end

  assign slot_open = |(open_state & slot_select);
  assign slot_free = |(~in_use & slot_select);
  assign chunk_expected = |(expected_bit & slot_select);
  assign local_written = |(local_bit & slot_select);
  assign global_written = |(global_bit & slot_select);

  // arrival check
  // Chunks outside the mask had both bits set at open, so one bit test
  // refuses them and duplicates alike. An expected chunk with both beats
  // in looks the same, so a copy of the mask is kept for the error code.
  logic duplicate;
  logic abort_accept;
  logic retiring;

  assign duplicate = |(arrival_row & bit_select) || (request_chunk == 5'd31);
  assign beat_accept = is_beat && slot_open && !duplicate;
  assign beat_refused = is_beat && !beat_accept;
  assign open_accept = is_open && slot_free;
  assign abort_accept = is_abort && slot_open && !retiring;

  // Refused beats go to the records apart from refused opens and aborts,
  // and a beat's code is set without waiting for the duplicate check.
  always_comb begin
    beat_code = ERR_DUPLICATE_BEAT;
    if (!slot_open || retiring) begin
      beat_code = ERR_SLOT_NOT_OPEN;
    end else if (!chunk_expected) begin
      beat_code = ERR_CHUNK_NOT_EXPECTED;
    end
  end

  assign refused = (is_open && !slot_free) || (is_abort && !abort_accept);
  assign refuse_code = is_open ? ERR_SLOT_BUSY : ERR_ABORT_NOT_OPEN;
  assign refuse_opcode = is_open ? OP_OPEN : OP_ABORT;

  // last beat
  // Two results of a beat are used from a register in the next cycle: its
  // written bits, and its updated row for the missing-bit flags. A beat to
  // the same slot in that cycle takes them from these registers.
  logic                    last_valid;
  logic                    last_accept;
  logic [5:0]              last_slot;
  logic [9:0]              last_set;
  logic [ARRIVAL_BITS-1:0] last_row;
  logic [9:0]              written_set;
  logic                    last_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_accept <= 1'b0;
    end else begin
      last_valid <= is_beat && slot_open;
      last_accept <= beat_accept;
    end
  end

  lrc_clock_gate u_last_gate (
    .clk(clk),
    .enable(is_beat),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_slot <= request_slot;
    last_set <= written_set;
    last_row <= arrival_row | bit_select;
  end

  // first-write flags
  logic written_bypass;

  assign written_bypass = last_accept && (last_slot == request_slot);
  assign first_local = has_local && !local_written && !(written_bypass && last_set[local_select]);
  assign first_global = !global_written && !(written_bypass && last_set[8 + 4'(request_beat)]);

  always_comb begin
    written_set = '0;
    written_set[8 + 4'(request_beat)] = 1'b1;
    if (has_local) begin
      written_set[local_select] = 1'b1;
    end
  end

  // rows that lack exactly one bit
  // Each slot keeps whether its row lacks one bit, and which, so that
  // completion by a beat is a compare against registers. The flags follow
  // a beat by a cycle, so a beat to the slot of the last beat tests the
  // registered row directly.
  logic [ARRIVAL_BITS-1:0] missing_select;
  logic                    one_missing;
  logic [5:0]              missing_bit;
  logic                    last_completes;

  always_comb begin
    missing_bit = '0;
    for (int b = 0; b < ARRIVAL_BITS; b++) begin
      if (!last_row[b]) begin
        missing_bit = missing_bit | 6'(b);
      end
    end
    for (int b = 0; b < ARRIVAL_BITS; b++) begin
      missing_select[b] = (missing_bit == 6'(b));
    end
  end

  assign one_missing = !(&last_row) && (&(last_row | missing_select));
  assign last_completes = (&(last_row | update_bit)) && !(|(last_row & update_bit)) && (update_chunk != 5'd31);

  // completion by this beat
  // A beat to an open slot whose only missing bit it names is accepted and
  // completes the slot, so no row is read.
  logic [SLOTS-1:0] almost;
  logic [5:0]       missing [SLOTS];
  logic [SLOTS-1:0] last_select;
  logic [SLOTS-1:0] completes;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      last_select[s] = last_valid && (last_slot == 6'(s));
      if (last_select[s]) begin
        completes[s] = is_beat && update_select[s] && open_state[s] && last_completes;
      end else begin
        completes[s] = is_beat && update_select[s] && open_state[s] && almost[s] && (missing[s] == {update_chunk, update_beat});
      end
    end
  end

  // The beat or abort leaves the slot ready to retire. The test of the
  // registered row comes last, so it is taken out of the per-slot terms.
  logic same_open;
  logic stored_completes;
  logic finish;

  assign same_open = |(update_select & last_select & open_state);
  assign stored_completes = |(completes & ~last_select);
  assign finish = (is_beat && same_open && last_completes) || stored_completes || abort_accept;

  // completion of the oldest slot, counting this cycle's beat
  logic             head_valid;
  logic [5:0]       head_slot;
  logic [SLOTS-1:0] head_select;
  logic [5:0]       stored_missing;
  logic             last_is_head;
  logic             head_open;
  logic             head_hit;
  logic             mask_empty;
  logic             request_is_head;
  logic             head_complete;
  logic             head_aborted;
  logic             head_grant;
  logic             own_grant;

  always_comb begin
    stored_missing = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stored_missing = stored_missing | (missing[s] & {6{head_select[s]}});
    end
  end

  assign last_is_head = last_valid && (last_slot == head_slot);
  assign head_hit = last_is_head ? last_completes : (|(head_select & almost) && (stored_missing == {update_chunk, update_beat}));
  assign head_open = |(head_select & open_state);
  assign mask_empty = (request_mask == '0);
  assign request_is_head = (request_slot == head_slot);
  assign head_complete = |(head_select & complete) || (is_beat && request_is_head && head_open && head_hit);
  assign head_aborted = |(head_select & aborted_state) || (is_abort && request_is_head && head_open);

  // retirement grant
  // An open with an empty mask into an empty order queue is its own head.
  // Its grant is kept apart, so that the head's grant waits for no slot
  // selection. An aborted head also waits for room in the context write
  // buffer, since its read takes the port without drain steps. No grant
  // follows a drained stripe's grant in the next cycle, so drain steps never
  // queue, while a grant after an aborted stripe's needs no gap.
  logic [SLOTS-1:0] grant_select;

  assign head_grant = head_valid && (head_complete || head_aborted) && (aborted_room || !grant_aborted) && grant_room && !drained_last;
  assign own_grant = !head_valid && mask_empty && grant_room && !drained_last;
  assign grant = head_grant || (own_grant && open_accept);
  assign grant_slot = head_valid ? head_slot : request_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      grant_select[s] = (head_grant && head_select[s]) || (own_grant && is_open && update_select[s] && !in_use[s]);
    end
  end

  // A complete head refuses an abort, which then must not mark the grant.
  assign grant_aborted = head_valid && (|(head_select & aborted_state) || (is_abort && request_is_head && head_open && !(|(head_select & complete))));

  logic [5:0] order_slot [SLOTS];

  lrc_tracker_order u_order (
    .clk(clk),
    .rst_n(rst_n),
    .write(is_open && (slots_in_use != 8'(SLOTS))),
    .push(open_accept),
    .push_slot(request_slot),
    .push_select(slot_select),
    .pop(grant),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_select(head_select),
    .entry_slot(order_slot)
  );

  // retirement boundary, in order positions
  lrc_tracker_boundary u_boundary (
    .clk(clk),
    .rst_n(rst_n),
    .slot(lookup_slot),
    .order_slot(order_slot),
    .push(open_accept),
    .push_done(mask_empty),
    .finish(finish),
    .stripe_written(stripe_written),
    .retiring(retiring),
    .boundary(boundary)
  );

  // slot state
  // Opens and aborts are decoded per slot, without the selected state bits.
  logic [SLOTS-1:0] open_here;
  logic [SLOTS-1:0] abort_here;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      open_here[s] = is_open && update_select[s] && !in_use[s];
      abort_here[s] = is_abort && update_select[s] && open_state[s] && !retiring;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_state <= '0;
      aborted_state <= '0;
      in_use <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (grant_select[s]) begin
          open_state[s] <= 1'b0;
          aborted_state[s] <= 1'b0;
        end else if (open_here[s]) begin
          open_state[s] <= 1'b1;
        end else if (abort_here[s]) begin
          open_state[s] <= 1'b0;
          aborted_state[s] <= 1'b1;
        end
        if (open_here[s]) begin
          in_use[s] <= 1'b1;
        end else if (free_select[s]) begin
          in_use[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (open_here[s]) begin
        complete[s] <= mask_empty;
        almost[s] <= 1'b0;
        written[s] <= '0;
      end else begin
        if (completes[s]) begin
          complete[s] <= 1'b1;
        end
        if (last_select[s]) begin
          almost[s] <= one_missing;
          missing[s] <= missing_bit;
        end
        if (last_accept && (last_slot == 6'(s))) begin
          written[s] <= written[s] | last_set;
        end
      end
    end
  end

  // arrival and mask rows, one clock gate each
  // An open loads the row and a beat sets one bit, so the shared load
  // vector leaves one AND-OR per flop. A refused beat sets a bit that is
  // already set, or one in a row that the next open reloads.
  logic [ARRIVAL_BITS-1:0] load_row;

  always_comb begin
    for (int i = 0; i < CHUNKS; i++) begin
      load_row[2 * i] = is_open ? !request_mask[i] : update_bit[2 * i];
      load_row[2 * i + 1] = is_open ? !request_mask[i] : update_bit[2 * i + 1];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_row
    logic                    arrival_clk;
    logic                    expected_clk;
    logic [ARRIVAL_BITS-1:0] arrival_bits;
    logic [CHUNKS-1:0]       expected_bits;

    lrc_clock_gate u_arrival_gate (
      .clk(clk),
      .enable(open_here[s] || (is_beat && update_select[s])),
      .test_enable(scan_en),
      .gated_clk(arrival_clk)
    );

    lrc_clock_gate u_expected_gate (
      .clk(clk),
      .enable(open_here[s]),
      .test_enable(scan_en),
      .gated_clk(expected_clk)
    );

    always_ff @(posedge arrival_clk) begin
      arrival_bits <= (arrival_bits & {ARRIVAL_BITS{!is_open}}) | load_row;
    end

    always_ff @(posedge expected_clk) begin
      expected_bits <= request_mask;
    end

    assign arrival[s] = arrival_bits;
    assign expected[s] = expected_bits;
  end

  // slots in use
  logic [7:0] in_use_next;

  assign in_use_next = slots_in_use + 8'(open_accept) - 8'(free_valid);
  assign busy_next = (in_use_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= in_use_next;
    end
  end

endmodule
