module lrc_tracker_records
  import lrc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     request_valid,
  input  logic [2:0]               request_kind,
  input  logic [5:0]               request_slot,
  input  logic [4:0]               request_chunk,
  input  logic                     request_beat,
  input  logic [7:0]               request_address,
  input  logic [23:0]              request_coef,
  input  logic [3:0]               request_code,
  input  logic [7:0]               request_opcode,
  input  logic [7:0]               slots_in_use,

  input  logic                     beat_refused,
  input  logic [3:0]               beat_code,
  input  logic                     refused,
  input  logic [3:0]               refuse_code,
  input  logic [7:0]               refuse_opcode,
  input  logic                     grant,
  input  logic [POSITION_BITS-1:0] boundary,

  output logic                     decide,

  input  logic                     leaving_valid,
  input  logic [5:0]               leaving_slot,
  input  logic [23:0]              leaving_tag,
  input  logic [3:0]               leaving_failed_local,
  input  logic [2:0]               leaving_failed_global,
  input  logic                     leaving_aborted,
  output logic                     leaving_taken,

  input  logic                     report_ready,
  output logic                     report_push,
  output logic [63:0]              report_word,
  output logic                     hold
);

  // The second drain result reaches the input flops seven edges after the
  // grant, so a stripe is decided at the eighth.
  localparam int STAGES = 8;

  // request records
  // A register record keeps its address and the value known now: the slots
  // in use for STATUS and the entry for a coefficient. IDENT and the
  // counters are filled in as the record leaves.
  logic        is_beat;
  logic        is_regread;
  logic        is_error;
  logic        known_register;
  logic [23:0] register_value;
  logic        record_new;
  logic        register_new;
  logic [31:0] payload_new;

  assign is_beat = request_valid && (request_kind == REQ_BEAT);
  assign is_regread = request_valid && (request_kind == REQ_REGREAD);
  assign is_error = request_valid && (request_kind == REQ_ERROR);

  always_comb begin
    known_register = 1'b1;
    register_value = '0;
    case (request_address)
      REG_IDENT, REG_STRIPES_RETIRED, REG_STRIPES_FAILED, REG_ERRORS: begin
      end
      REG_STATUS: begin
        register_value = {16'd0, slots_in_use};
      end
      default: begin
        if ((request_address >= REG_COEF_FIRST) && (request_address <= REG_COEF_LAST)) begin
          register_value = request_coef;
        end else begin
          known_register = 1'b0;
        end
      end
    endcase
  end

  assign record_new = refused || is_error || is_regread;
  assign register_new = is_regread && known_register;

  always_comb begin
    if (register_new) begin
      payload_new = {request_address, register_value};
    end else if (is_regread) begin
      payload_new = {ERR_BAD_REGISTER, request_slot, request_chunk, request_beat, OP_REG_READ, 8'd0};
    end else if (is_error) begin
      payload_new = {request_code, request_slot, request_chunk, request_beat, request_opcode, 8'd0};
    end else begin
      payload_new = {refuse_code, request_slot, request_chunk, request_beat, refuse_opcode, 8'd0};
    end
  end

  // record stage
  // A refused beat is registered apart from the other records, because its
  // refusal is decided last in the cycle. Its code and sideband are taken
  // on every beat.
  logic        record_valid;
  logic        record_beat;
  logic        record_other;
  logic        record_register;
  logic [31:0] record_payload;
  logic [15:0] beat_payload;
  logic        record_clk;
  logic        beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_beat <= 1'b0;
      record_other <= 1'b0;
    end else begin
      record_beat <= beat_refused;
      record_other <= record_new;
    end
  end

  assign record_valid = record_beat || record_other;

  lrc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(is_beat),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_payload <= {beat_code, request_slot, request_chunk, request_beat};
  end

  lrc_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_new),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_register <= register_new;
    record_payload <= payload_new;
  end

  // entry stage
  // Records enter the held queue a cycle later, with the registered
  // boundary, which by then covers their own transfer.
  logic        entry_valid;
  logic        entry_register;
  logic [31:0] entry_payload;
  logic        entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= record_valid;
    end
  end

  lrc_clock_gate u_entry_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_register <= record_other && record_register;
    if (record_beat) begin
      entry_payload <= {beat_payload, 16'd0};
    end else begin
      entry_payload <= record_payload;
    end
  end

  // stripe tokens
  logic [STAGES-1:0] stage_token;

  assign decide = stage_token[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_token <= '0;
    end else begin
      stage_token <= {stage_token[STAGES-2:0], grant};
    end
  end

  // held records
  // Each record waits with the retirement boundary right after its own
  // transfer. Every stripe at an order position before that boundary
  // belongs to this transfer or an earlier one, so its result leaves first.
  // Stripe results wait in the retirement unit, so this queue holds records
  // of transfers alone, and it is the only room that they need.
  localparam int HELD_BITS = $clog2(REPORT_DEPTH);
  localparam int COUNT_BITS = $clog2(REPORT_DEPTH + 1);

  function automatic logic [HELD_BITS-1:0] advance(input logic [HELD_BITS-1:0] pointer);
    if (pointer == HELD_BITS'(REPORT_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  logic                     held_register [REPORT_DEPTH];
  logic [31:0]              held_payload [REPORT_DEPTH];
  logic [POSITION_BITS-1:0] held_position [REPORT_DEPTH];
  logic [HELD_BITS-1:0]     held_write;
  logic [HELD_BITS-1:0]     held_follow;
  logic [COUNT_BITS-1:0]    held_count;

  for (genvar k = 0; k < REPORT_DEPTH; k++) begin : g_held
    logic                     held_clk;
    logic                     register_bit;
    logic [31:0]              payload;
    logic [POSITION_BITS-1:0] position;

    lrc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_valid && (held_write == HELD_BITS'(k))),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      register_bit <= entry_register;
      payload <= entry_payload;
      position <= boundary;
    end

    assign held_register[k] = register_bit;
    assign held_payload[k] = payload;
    assign held_position[k] = position;
  end

  // writer
  // Records and stripe results leave one a cycle in transfer order. The
  // head record goes once every stripe before its boundary has left, and
  // otherwise the next stripe result goes. The head record is copied into
  // registers as it becomes the head, so the choice is a compare of flops
  // and the record leaves through no select of the queue.
  function automatic logic [POSITION_BITS-1:0] next_position(input logic [POSITION_BITS-1:0] position);
    if (position[POSITION_BITS-2:0] == (POSITION_BITS - 1)'(SLOTS - 1)) begin
      return {!position[POSITION_BITS-1], (POSITION_BITS - 1)'(0)};
    end
    return position + 1'b1;
  endfunction

  logic                     head_valid;
  logic [POSITION_BITS-1:0] head_position;
  logic                     head_register;
  logic [31:0]              head_payload;
  logic [POSITION_BITS-1:0] out_position;
  logic                     record_due;
  logic                     record_taken;

  assign record_due = head_valid && (head_position == out_position);
  assign record_taken = report_ready && record_due;
  assign leaving_taken = report_ready && !record_due && leaving_valid;
  assign report_push = record_taken || leaving_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_position <= '0;
    end else if (leaving_taken) begin
      out_position <= next_position(out_position);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= '0;
      held_follow <= HELD_BITS'(1);
      held_count <= '0;
    end else begin
      if (entry_valid) begin
        held_write <= advance(held_write);
      end
      if (record_taken) begin
        held_follow <= advance(held_follow);
      end
      held_count <= held_count + COUNT_BITS'(entry_valid) - COUNT_BITS'(record_taken);
    end
  end

  // next head, the entry behind the head or the one arriving now
  logic more_held;

  assign more_held = (held_count > COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (record_taken || !head_valid) begin
      head_valid <= (record_taken && more_held) || entry_valid;
    end
  end

  logic head_clk;

  lrc_clock_gate u_head_gate (
    .clk(clk),
    .enable(record_taken || !head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (record_taken && more_held) begin
      head_position <= held_position[held_follow];
      head_register <= held_register[held_follow];
      head_payload <= held_payload[held_follow];
    end else begin
      head_position <= boundary;
      head_register <= entry_register;
      head_payload <= entry_payload;
    end
  end

  // records leaving
  logic [7:0]  out_address;
  logic        leaving_failed;
  logic [63:0] leaving_word;
  logic [63:0] record_word;
  logic [31:0] read_value;

  assign out_address = head_payload[31:24];
  assign leaving_failed = (leaving_failed_local != '0) || (leaving_failed_global != '0);
  assign leaving_word = {RECORD_STRIPE, leaving_slot, leaving_tag, leaving_failed_local, leaving_failed_global, leaving_aborted, 22'd0};

  // counters, each counting the records that have left
  logic [31:0] retired_count;
  logic [31:0] failed_count;
  logic [31:0] error_count;
  logic        count_retired;
  logic        count_failed;
  logic        count_error;

  assign count_retired = leaving_taken;
  assign count_failed = leaving_taken && leaving_failed;
  assign count_error = record_taken && !head_register;

  always_comb begin
    case (out_address)
      REG_IDENT: begin
        read_value = {8'h4C, 8'(REVISION), 8'(SLOTS), 8'(CHUNKS)};
      end
      REG_STRIPES_RETIRED: begin
        read_value = retired_count;
      end
      REG_STRIPES_FAILED: begin
        read_value = failed_count;
      end
      REG_ERRORS: begin
        read_value = error_count;
      end
      default: begin
        read_value = {8'd0, head_payload[23:0]};
      end
    endcase
  end

  assign record_word = head_register ? {RECORD_REGISTER, out_address, 20'd0, read_value} : {RECORD_ERROR, head_payload[31:8], 36'd0};
  assign report_word = record_due ? record_word : leaving_word;

  logic retired_clk;
  logic failed_clk;
  logic error_clk;

  lrc_clock_gate u_retired_gate (
    .clk(clk),
    .enable(count_retired || !rst_n),
    .test_enable(scan_en),
    .gated_clk(retired_clk)
  );

  lrc_clock_gate u_failed_gate (
    .clk(clk),
    .enable(count_failed || !rst_n),
    .test_enable(scan_en),
    .gated_clk(failed_clk)
  );

  lrc_clock_gate u_error_gate (
    .clk(clk),
    .enable(count_error || !rst_n),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge retired_clk) begin
    if (!rst_n) begin
      retired_count <= '0;
    end else begin
      retired_count <= retired_count + 1'b1;
    end
  end

  always_ff @(posedge failed_clk) begin
    if (!rst_n) begin
      failed_count <= '0;
    end else begin
      failed_count <= failed_count + 1'b1;
    end
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 1'b1;
    end
  end

  // Record room is the held queue's free entries less reservations. A
  // record reserves its entry from its record stage, a cycle after its
  // transfer is processed, and the limit reaches the hold output a cycle
  // later, so it keeps two entries over INFLIGHT for the transfers processed
  // in those two cycles.
  logic [COUNT_BITS-1:0] report_room;
  logic [COUNT_BITS-1:0] room_now;

  assign room_now = report_room - COUNT_BITS'(record_valid);
  assign hold = (room_now < COUNT_BITS'(INFLIGHT + 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_room <= COUNT_BITS'(REPORT_DEPTH);
    end else begin
      report_room <= room_now + COUNT_BITS'(record_taken);
    end
  end

endmodule
