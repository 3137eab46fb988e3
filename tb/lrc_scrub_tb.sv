`timescale 1ns/1ps

module lrc_scrub_tb;

  import lrc_pkg::*;
  import lrc_tb_pkg::*;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int RECORDS_WAITING_LIMIT = 36;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [5:0] in_slot;
  logic [4:0] in_chunk;
  logic in_beat;
  logic [255:0] in_data;
  logic report_valid;
  logic report_ready;
  logic [63:0] report_data;
  logic reverify_valid;
  logic reverify_ready;
  logic [45:0] reverify_data;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  lrc_scrub dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_slot(in_slot),
    .in_chunk(in_chunk),
    .in_beat(in_beat),
    .in_data(in_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .report_data(report_data),
    .reverify_valid(reverify_valid),
    .reverify_ready(reverify_ready),
    .reverify_data(reverify_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns;
  real scenario_delay_ns;
  real drive_delay_ns;
  string test_name;
  int seed;
  bit started;
  bit stopped;
  bit trace;
  longint cycle;
  longint watchdog_limit;

  lrc_random rng;
  lrc_random ready_rng;
  lrc_scoreboard model;

  // port values sampled at the falling edge, which the next rising edge sees
  logic s_rst_n;
  logic s_in_valid;
  logic s_in_ready;
  logic [5:0] s_in_slot;
  logic [4:0] s_in_chunk;
  logic s_in_beat;
  logic [255:0] s_in_data;
  int s_offered_id;
  logic s_report_valid;
  logic s_report_ready;
  logic [63:0] s_report_data;
  logic s_reverify_valid;
  logic s_reverify_ready;
  logic [45:0] s_reverify_data;

  // the same at the previous rising edge
  logic p_rst_n;
  logic p_report_valid;
  logic p_report_ready;
  logic [63:0] p_report_data;
  logic p_reverify_valid;
  logic p_reverify_ready;
  logic [45:0] p_reverify_data;

  // ingress source
  lrc_source source;
  int offered_id;
  int taken_id;

  // output readiness
  int report_mode;
  int report_percent;
  int reverify_mode;
  int reverify_percent;
  int report_burst;
  int reverify_burst;

  // reset tracking
  int reset_edges;
  int release_edges;
  bit ready_pending;

  // throughput window
  bit measuring;
  longint first_offer;
  longint last_accept;
  realtime first_offer_ns;
  realtime last_accept_ns;
  int window_accepted;
  int window_stalls;

  // stalls while a chosen run of transfers is offered
  int span_first_id;
  int span_end_id;
  int span_stalls;
  int span_run;
  int span_longest;
  int drains_mark;
  int span_stalls_few_waiting;

  // error and register records of accepted transfers, and those of them taken
  int records_accepted;
  int records_waiting_max;
  int records_left;
  int reports_queued;

  // vector file run
  bit vectors_active;
  logic [63:0] file_reports [$];
  logic [45:0] file_reverifies [$];

  // clock

  task automatic clock_loop();
    real high_ns;
    real low_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  // sampling and checks at the falling edge

  always @(negedge clk) begin
    if (started) begin
      s_rst_n = rst_n;
      s_in_valid = in_valid;
      s_in_ready = in_ready;
      s_in_slot = in_slot;
      s_in_chunk = in_chunk;
      s_in_beat = in_beat;
      s_in_data = in_data;
      s_offered_id = offered_id;
      s_report_valid = report_valid;
      s_report_ready = report_ready;
      s_report_data = report_data;
      s_reverify_valid = reverify_valid;
      s_reverify_ready = reverify_ready;
      s_reverify_data = reverify_data;

      // what the third rising edge with rst_n low sees must already be low
      if (reset_edges >= 2 && (in_ready || report_valid || reverify_valid)) begin
        model.fail($sformatf("at reset edge %0d: in_ready %0d report_valid %0d reverify_valid %0d, all must be low",
                             reset_edges + 1, in_ready, report_valid, reverify_valid));
      end
      if (ready_pending && release_edges > 0) begin
        if (in_ready) begin
          ready_pending = 0;
        end else if (release_edges > 8) begin
          model.fail("in_ready did not rise within eight cycles after reset was released");
          ready_pending = 0;
        end
      end
    end
  end

  // transfers at the rising edge

  always @(posedge clk) begin
    if (started) begin
      cycle++;
      model.cycle = cycle;
      taken_id = -1;
      if (!s_rst_n) begin
        reset_edges++;
        release_edges = 0;
        ready_pending = 1;
        if (s_in_valid && s_in_ready) begin
          taken_id = s_offered_id;
          model.note_discarded(s_in_chunk, s_in_data);
        end
        if (reset_edges == 3) begin
          model.reset();
          records_accepted = 0;
          records_left = 0;
        end
      end else begin
        reset_edges = 0;
        if (ready_pending) begin
          release_edges++;
        end
        if (measuring && s_in_valid) begin
          if (first_offer < 0) begin
            first_offer = cycle;
            first_offer_ns = $realtime;
          end
          if (!s_in_ready) begin
            window_stalls++;
          end
        end
        if (s_in_valid && s_offered_id >= span_first_id && s_offered_id < span_end_id &&
            records_accepted - records_left > records_waiting_max) begin
          records_waiting_max = records_accepted - records_left;
        end
        if (s_in_valid && !s_in_ready && s_offered_id >= span_first_id && s_offered_id < span_end_id) begin
          span_stalls++;
          span_run++;
          if (s_report_ready && s_reverify_ready && records_accepted - records_left <= RECORDS_WAITING_LIMIT) begin
            span_stalls_few_waiting++;
          end
          if (span_run > span_longest) begin
            span_longest = span_run;
          end
        end else begin
          span_run = 0;
        end
        if (s_in_valid && s_in_ready) begin
          taken_id = s_offered_id;
          if (trace) begin
            $display("trace %0d: in slot %0d chunk %0d beat %0d data %h", cycle, s_in_slot, s_in_chunk, s_in_beat,
                     (s_in_chunk == 5'd31) ? s_in_data[95:0] : s_in_data[15:0]);
          end
          reports_queued = model.reports.size();
          model.process_transfer(s_in_slot, s_in_chunk, s_in_beat, s_in_data);
          for (int k = reports_queued; k < model.reports.size(); k++) begin
            records_accepted += transfer_record(model.reports[k]) ? 1 : 0;
          end
          if (measuring) begin
            window_accepted++;
            last_accept = cycle;
            last_accept_ns = $realtime;
          end
        end
        if (s_report_valid && s_report_ready) begin
          if (trace) begin
            $display("trace %0d: report %s", cycle, describe(s_report_data));
          end
          model.check_report(s_report_data);
          if (s_report_data[63:60] == RECORD_ERROR || s_report_data[63:60] == RECORD_REGISTER) begin
            records_left++;
          end
          if (vectors_active) begin
            check_file_report(s_report_data);
          end
        end
        if (s_reverify_valid && s_reverify_ready) begin
          if (trace) begin
            $display("trace %0d: %s", cycle, describe_request(s_reverify_data));
          end
          model.check_reverify(s_reverify_data);
          if (vectors_active) begin
            check_file_reverify(s_reverify_data);
          end
        end

        // a record offered and not taken stays offered and unchanged
        if (p_rst_n) begin
          if (p_report_valid && !p_report_ready && (!s_report_valid || s_report_data != p_report_data)) begin
            model.fail($sformatf("report record withdrawn or changed before it was taken: %s, then valid %0d %s",
                                 describe(p_report_data), s_report_valid, describe(s_report_data)));
          end
          if (p_reverify_valid && !p_reverify_ready && (!s_reverify_valid || s_reverify_data != p_reverify_data)) begin
            model.fail($sformatf("re-verify request withdrawn or changed before it was taken: %s, then valid %0d %s",
                                 describe_request(p_reverify_data), s_reverify_valid, describe_request(s_reverify_data)));
          end
        end
      end
      p_rst_n = s_rst_n;
      p_report_valid = s_report_valid;
      p_report_ready = s_report_ready;
      p_report_data = s_report_data;
      p_reverify_valid = s_reverify_valid;
      p_reverify_ready = s_reverify_ready;
      p_reverify_data = s_reverify_data;

      if (model.failures >= 20 && !stopped) begin
        $display("BENCH FAIL: stopped after %0d failed checks", model.failures);
        stopped = 1;
        $finish;
      end
      if (cycle > watchdog_limit && !stopped) begin
        $display("BENCH FAIL: watchdog expired after %0d cycles in test %s", cycle, test_name);
        stopped = 1;
        $finish;
      end
    end
  end

  // ingress source and output readiness, driven away from the edge

  task automatic idle_inputs();
    logic [255:0] junk;
    junk = rng.beat();
    in_valid = 1'b0;
    in_slot = junk[5:0];
    in_chunk = junk[10:6];
    in_beat = junk[11];
    in_data = rng.beat();
    offered_id = -1;
  endtask

  function automatic bit ready_value(int mode, int percent, ref int burst);
    case (mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: return ready_rng.chance(percent);
      READY_BURSTS: begin
        // long low spells with short high ones between
        if (burst == 0) begin
          burst = ready_rng.chance(50) ? -(20 + ready_rng.below(120)) : 3 + ready_rng.below(25);
        end
        if (burst < 0) begin
          burst++;
          return 1'b0;
        end
        burst--;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_loop();
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (taken_id >= 0 && source.pending.size() > 0 && source.pending[0].id == taken_id) begin
        void'(source.pending.pop_front());
      end
      if (source.pending.size() > 0 && source.pending[0].bubble) begin
        idle_inputs();
        source.pending[0].cycles--;
        if (source.pending[0].cycles <= 0) begin
          void'(source.pending.pop_front());
        end
      end else if (source.pending.size() > 0) begin
        in_valid = 1'b1;
        in_slot = source.pending[0].slot;
        in_chunk = source.pending[0].chunk;
        in_beat = source.pending[0].beat;
        in_data = source.pending[0].data;
        offered_id = source.pending[0].id;
      end else begin
        idle_inputs();
      end
      report_ready = ready_value(report_mode, report_percent, report_burst);
      reverify_ready = ready_value(reverify_mode, reverify_percent, reverify_burst);
    end
  endtask

  // scenario helpers

  task automatic tick();
    @(posedge clk);
    #(scenario_delay_ns);
  endtask

  task automatic ticks(int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (source.pending.size() > 0) begin
      tick();
      waited++;
      if (waited > 20000) begin
        model.fail($sformatf("ingress stalled with %0d transfers still offered", source.pending.size()));
        source.pending.delete();
      end
    end
  endtask

  // readiness high until every owed record is in and the ports stay quiet
  task automatic settle();
    int quiet;
    int waited;
    report_mode = READY_HIGH;
    reverify_mode = READY_HIGH;
    wait_sent();
    forever begin
      quiet = 0;
      waited = 0;
      while (quiet < 40) begin
        tick();
        waited++;
        quiet = (model.owed() > 0) ? 0 : quiet + 1;
        if (waited > 3000) begin
          model.report_missing();
          break;
        end
      end
      if (model.close_free_outcomes() == 0) begin
        break;
      end
    end
    if (model.unresolved != 0) begin
      model.fail("bench: a free outcome was left unresolved");
    end
  endtask

  task automatic apply_reset(int low_cycles);
    rst_n = 1'b0;
    source.clear_claims();
    ticks(low_cycles);
    rst_n = 1'b1;
  endtask

  function automatic void set_ready(int report_setting, int report_chance, int reverify_setting, int reverify_chance);
    report_mode = report_setting;
    report_percent = report_chance;
    reverify_mode = reverify_setting;
    reverify_percent = reverify_chance;
  endfunction

  // vector file

  function automatic void check_file_report(logic [63:0] record);
    logic [63:0] expected;
    if (file_reports.size() == 0) begin
      model.fail($sformatf("vector file: report record beyond the file: %s", describe(record)));
      return;
    end
    expected = file_reports.pop_front();
    if (expected != record) begin
      model.fail($sformatf("vector file: expected %s, seen %s", describe(expected), describe(record)));
    end
  endfunction

  function automatic void check_file_reverify(logic [45:0] request);
    logic [45:0] expected;
    if (file_reverifies.size() == 0) begin
      model.fail($sformatf("vector file: re-verify request beyond the file: %s", describe_request(request)));
      return;
    end
    expected = file_reverifies.pop_front();
    if (expected != request) begin
      model.fail($sformatf("vector file: expected %s, seen %s", describe_request(expected),
                           describe_request(request)));
    end
  endfunction

  // tests

  task automatic test_workload();
    lrc_code code;
    lrc_stripe active [$];
    int cursor [$];
    lrc_stripe stripe;
    int total;
    int opened;
    int finished;
    int drains_before;
    int pick;
    int s;
    real throughput;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    total = 48;
    opened = 0;
    finished = 0;
    measuring = 1;
    first_offer = -1;
    last_accept = -1;
    window_accepted = 0;
    window_stalls = 0;
    drains_before = model.drains;

    // twelve stripes interleaved by chunk, offered every cycle
    while (finished < total) begin
      while (source.pending.size() < 4 && (opened < total || active.size() > 0)) begin
        if (active.size() < 12 && opened < total) begin
          s = source.take_slot();
          stripe = source.make_stripe(s, FULL_MASK, code);
          if (rng.chance(25)) begin
            repeat (1 + rng.below(3)) begin
              source.corrupt_random(stripe, rng.below(31));
            end
          end
          source.push_open(stripe.slot, stripe.tag, stripe.mask);
          active.push_back(stripe);
          cursor.push_back(0);
          opened++;
        end else begin
          pick = rng.below(active.size());
          source.push_beats(active[pick], cursor[pick], 2);
          cursor[pick] += 2;
          if (cursor[pick] >= active[pick].beats()) begin
            active.delete(pick);
            cursor.delete(pick);
            finished++;
          end
        end
      end
      tick();
    end
    wait_sent();
    measuring = 0;
    settle();

    throughput = 100.0 * real'(window_accepted) / real'(last_accept - first_offer + 1);
    $display("bench: workload accepted %0d transfers in %0d cycles, %0d stall cycles, %0d stripes drained",
             window_accepted, last_accept - first_offer + 1, window_stalls, model.drains - drains_before);
    $display("FIGURE throughput_pct %.2f", throughput);
    $display("FIGURE workload_start_ns %.1f", first_offer_ns);
    $display("FIGURE workload_end_ns %.1f", last_accept_ns);
    if (window_stalls > 2 * (model.drains - drains_before)) begin
      model.fail($sformatf("in_ready fell in %0d cycles with %0d retired stripes, at most two each allowed",
                           window_stalls, model.drains - drains_before));
    end
  endtask

  task automatic test_latency();
    lrc_code code;
    lrc_stripe stripe;
    logic [30:0] masks [$];
    int s;
    int position;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    masks.push_back(FULL_MASK);
    masks.push_back(FULL_MASK);
    masks.push_back(FULL_MASK);
    masks.push_back(31'h0100_003F);
    masks.push_back(31'h00FF_FFFF);
    masks.push_back(FULL_MASK & ~31'h2000_0000);
    masks.push_back(31'h0000_0020);
    masks.push_back(31'h7000_0000);
    masks.push_back(FULL_MASK);
    foreach (masks[k]) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, masks[k], code);
      if (k == 1) begin
        source.corrupt_random(stripe, 9);
      end
      if (k == 2) begin
        source.corrupt_random(stripe, 1);
        source.corrupt_random(stripe, 14);
        source.corrupt_random(stripe, 27);
      end
      if (k == 7) begin
        source.corrupt_random(stripe, 29);
      end
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      source.push_beats(stripe, 0, stripe.beats() - 1);
      if (k == 8) begin
        source.bubble(5);
      end
      source.push_beat(stripe, stripe.beats() - 1);
      settle();
    end

    // every beat position as the one that completes the stripe, in a mask of one chunk,
    // right behind the other beat and after a gap
    for (int round = 0; round < 4 * CHUNKS; round++) begin
      position = round % (2 * CHUNKS);
      stripe = source.make_stripe(source.take_slot(), 31'(1) << (position / 2), code);
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      source.push(stripe.slot, position / 2, 1'(position % 2 == 0), stripe.data[position / 2][position % 2 == 0]);
      if (round >= 2 * CHUNKS) begin
        source.bubble(3);
      end
      source.push(stripe.slot, position / 2, 1'(position % 2), stripe.data[position / 2][position % 2]);
      wait_sent();
      while (model.owed() > 0) begin
        tick();
      end
      ticks(4);
    end
    settle();

    $display("bench: %0d stripe results timed, %0d to %0d cycles", model.latency_count, model.latency_min,
             model.latency_max);
    $display("FIGURE retire_latency_cycles %0d", model.latency_max);
    if (model.latency_count != masks.size() + 4 * CHUNKS) begin
      model.fail($sformatf("latency: %0d of %0d stripe results timed", model.latency_count, masks.size() + 4 * CHUNKS));
    end
    if (model.latency_max > 20) begin
      model.fail($sformatf("retirement latency %0d cycles, at most 20 allowed", model.latency_max));
    end

    // Completion, grant and drain are fixed-latency steps, so a stripe that meets no other
    // traffic retires in the same number of cycles whatever its mask and last beat.
    if (model.latency_min != model.latency_max) begin
      model.fail($sformatf("uncontended retirement took from %0d to %0d cycles, where every stripe should take the same",
                           model.latency_min, model.latency_max));
    end
  endtask

  // one local group and its parity, sometimes with a global parity
  function automatic logic [30:0] group_mask();
    logic [30:0] mask;
    int g;
    g = rng.below(4);
    mask = (31'h3F << (6 * g)) | (31'(1) << (24 + g));
    if (rng.chance(50)) begin
      mask = mask | (31'(1) << (28 + rng.below(3)));
    end
    return mask;
  endfunction

  // a refused beat to the slot, of a chunk that it expects where it has one
  function automatic void push_stray_beat(lrc_stripe stripe);
    int position;
    if (stripe.beats() == 0) begin
      source.push(stripe.slot, rng.below(31), 1'(rng.below(2)), source.junk_beat());
      return;
    end
    position = rng.below(stripe.beats());
    source.push(stripe.slot, stripe.order[position] / 2, 1'(stripe.order[position] % 2), source.junk_beat());
  endfunction

  // The oldest stripe's last beat, or its abort, lets a run of complete stripes retire at
  // once. The transfers right behind it reach those slots before their results leave, so
  // their beats and aborts are refused as not open and their results stay checked results.
  // One follower may lack its last beat, which keeps the stripes behind it open.
  task automatic cascade(lrc_code code, int depth, int report_setting, bit by_abort);
    lrc_stripe head;
    lrc_stripe follower [$];
    lrc_stripe stripe;
    logic [30:0] mask;
    int gap;
    int pick;

    set_ready(report_setting, 40, READY_RANDOM, 60);
    gap = (depth > 2 && rng.chance(50)) ? 1 + rng.below(depth - 1) : depth;

    head = source.make_stripe(source.take_slot(), FULL_MASK, code);
    if (rng.chance(30)) begin
      source.corrupt_random(head, rng.below(31));
    end
    source.push_open(head.slot, head.tag, head.mask);
    for (int k = 0; k < depth; k++) begin
      mask = (k != gap && rng.chance(20)) ? 31'h0 : group_mask();
      stripe = source.make_stripe(source.take_slot(), mask, code);
      if (stripe.beats() > 0 && rng.chance(40)) begin
        source.corrupt_random(stripe, stripe.order[rng.below(stripe.beats())] / 2);
      end
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      follower.push_back(stripe);
    end
    source.push_beats(head, 0, head.beats() - 1);
    foreach (follower[k]) begin
      source.push_beats(follower[k], 0, follower[k].beats() - ((k == gap) ? 1 : 0));
    end

    // still behind an open head, a complete stripe takes duplicates and aborts as usual
    push_stray_beat(follower[rng.below(depth)]);
    if (rng.chance(40)) begin
      source.push_abort(follower[rng.below(depth)].slot);
    end
    if (rng.chance(50)) begin
      wait_sent();
    end

    if (by_abort) begin
      source.push_abort(head.slot);
    end else begin
      source.push_beat(head, head.beats() - 1);
    end
    push_stray_beat(follower[gap - 1]);
    source.push_abort(follower[0].slot);
    push_stray_beat(head);
    source.push_read(REG_STRIPES_RETIRED);
    for (int n = 0; n < 20; n++) begin
      pick = rng.below(gap + 1);
      case (rng.below(10))
        0, 1, 2: push_stray_beat((pick == gap) ? head : follower[pick]);
        3: source.push_abort((pick == gap) ? head.slot : follower[pick].slot);
        4: begin
          if (gap < depth) begin
            push_stray_beat(follower[gap + rng.below(depth - gap)]);
          end
        end
        5, 6: source.push_read(8'(REG_STRIPES_RETIRED + rng.below(3)));
        7: source.push_read(rng.chance(50) ? REG_STATUS : 8'(REG_COEF_FIRST + rng.below(40)));
        8: source.push_config(rng.below(64), source.config_data(8'(5 + rng.below(250))));
        default: begin
          pick = source.idle_slot();
          if (pick >= 0) begin
            source.push(pick, rng.below(31), 1'(rng.below(2)), source.junk_beat());
          end
        end
      endcase
    end

    // the gap's last beat releases the rest, which meet the same transfers
    if (gap < depth) begin
      source.push_beat(follower[gap], follower[gap].beats() - 1);
      push_stray_beat(follower[depth - 1]);
      source.push_abort(follower[gap].slot);
      source.push_read(REG_STRIPES_FAILED);
    end
    ticks((report_setting == READY_LOW) ? 150 : 20);
    settle();
  endtask

  task automatic test_refusals();
    lrc_code code;
    lrc_stripe first;
    lrc_stripe second;
    lrc_stripe third;
    logic [30:0] mask;
    int free_slot;
    int half;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    mask = FULL_MASK & ~(31'(1) << 3) & ~(31'(1) << 17) & ~(31'(1) << 29);
    first = source.make_stripe(8, mask, code);
    source.claim(8);
    free_slot = 9;
    half = first.beats() / 2;

    // beats for a free slot, and for chunks outside the mask
    source.push(free_slot, 0, 0, source.junk_beat());
    source.push(free_slot, 30, 1, source.junk_beat());
    source.push_open(first.slot, first.tag, first.mask);
    source.push(free_slot, 12, 0, source.junk_beat());
    source.push(8, 3, 0, source.junk_beat());
    source.push(8, 3, 1, source.junk_beat());
    source.push(8, 29, 1, source.junk_beat());
    source.push(8, 17, 0, source.junk_beat());

    // duplicates, back to back and later, with other data
    source.push_beats(first, 0, 4);
    source.push_beat(first, 3);
    source.push(8, first.order[3] / 2, 1'(first.order[3] % 2), source.junk_beat());
    source.push_beats(first, 4, half - 4);
    source.push(8, first.order[0] / 2, 1'(first.order[0] % 2), source.junk_beat());
    source.push(8, first.order[1] / 2, 1'(first.order[1] % 2), first.data[first.order[1] / 2][first.order[1] % 2]);

    // refused configuration packets while the slot is open
    source.push_open(8, 24'h00BEEF, FULL_MASK);
    source.push_abort(free_slot);
    source.push_config(rng.below(64), source.config_data(8'h00));
    source.push_config(rng.below(64), source.config_data(8'h05));
    source.push_config(rng.below(64), source.config_data(8'h80));
    source.push_config(rng.below(64), source.config_data(8'hFF));
    source.push_read(8'h05);
    source.push_read(8'h0F);
    source.push_read(8'h2F);
    source.push_read(8'h30);
    source.push_read(8'hFF);
    source.push_coef(31, 8'h11, 8'h22, 8'h33);
    source.push_coef(7, 8'h11, 8'h22, 8'h33);
    source.push_read(8'h17);

    // the last beat, then its duplicate and an abort while the slot retires
    source.push_beats(first, half, first.beats() - half);
    source.push_beat(first, first.beats() - 1);
    source.push_abort(8);
    source.push_beat(first, 0);
    settle();

    // an aborted slot behind an open one refuses beats, opens and aborts
    second = source.make_stripe(12, FULL_MASK, code);
    third = source.make_stripe(13, 31'h0300_0FC0, code);
    source.claim(12);
    source.claim(13);
    source.push_open(second.slot, second.tag, second.mask);
    source.push_open(third.slot, third.tag, third.mask);
    source.push_beats(third, 0, 4);
    source.push_abort(13);
    source.push_beat(third, 4);
    source.push_open(13, 24'h00F00D, FULL_MASK);
    source.push_abort(13);
    source.push_beats(second, 0, second.beats() - 1);
    source.push(13, 6, 0, source.junk_beat());
    source.push_beat(second, second.beats() - 1);
    settle();

    // beats and aborts for slots whose retirement has just become possible
    for (int round = 0; round < 4; round++) begin
      cascade(code, 2 + rng.below(5), READY_HIGH, round == 3);
    end

    // slots at or above the open-slot count exist only when it is below 64
    for (int s = SLOTS; s < 64; s += 5) begin
      source.push(s, 0, 0, source.junk_beat());
      source.push_open(s, 24'(s), FULL_MASK);
      source.push_abort(s);
    end

    // idle: a bad entry, then the refused stripe's slot again with a clean stripe
    source.push_coef(31, 8'h01, 8'h02, 8'h03);
    settle();
    first = source.make_stripe(8, FULL_MASK, code);
    source.claim(8);
    source.push_stripe(first);
    source.push_read(REG_ERRORS);
    settle();
  endtask

  task automatic test_abort();
    lrc_code code;
    lrc_stripe stripe [4];
    lrc_stripe again;
    int slot_of [4];

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();
    set_ready(READY_RANDOM, 70, READY_RANDOM, 70);

    // A open, B aborted before any beat, C complete, D aborted in mid-stripe
    slot_of = '{10, 11, 12, 13};
    foreach (stripe[k]) begin
      stripe[k] = source.make_stripe(slot_of[k], FULL_MASK, code);
      source.claim(slot_of[k]);
      source.push_open(stripe[k].slot, stripe[k].tag, stripe[k].mask);
    end
    source.corrupt_random(stripe[2], 20);
    source.push_beats(stripe[0], 0, 30);
    source.push_abort(11);
    source.push_beat(stripe[1], 0);
    source.push_beats(stripe[3], 0, 17);
    source.push_beats(stripe[2], 0, stripe[2].beats());
    source.push_abort(13);
    source.push_beat(stripe[3], 17);
    source.push_abort(13);
    source.push_abort(20);
    source.push_abort(11);
    source.push_read(REG_STATUS);
    source.push_beats(stripe[0], 30, stripe[0].beats() - 30);
    source.push_abort(10);
    settle();

    // abort of the oldest slot, at once behind a beat
    again = source.make_stripe(10, FULL_MASK, code);
    source.claim(10);
    source.push_stripe(again);
    void'(source.pending.pop_back());
    source.push_abort(10);
    source.push_beat(again, again.beats() - 1);
    settle();

    // an open and its abort back to back behind a waiting stripe
    stripe[0] = source.make_stripe(14, FULL_MASK, code);
    source.claim(14);
    source.push_open(stripe[0].slot, stripe[0].tag, stripe[0].mask);
    source.push_beats(stripe[0], 0, 40);
    source.push_open(15, 24'h5A5A5A, 31'h0000_0FFF);
    source.push_abort(15);
    source.push(15, 0, 0, source.junk_beat());
    source.push_beats(stripe[0], 40, stripe[0].beats() - 40);
    settle();

    // every aborted slot opens again and its old partial syndromes are never used
    foreach (slot_of[k]) begin
      again = source.make_stripe(slot_of[k], FULL_MASK, code);
      source.claim(slot_of[k]);
      source.push_stripe(again);
    end
    again = source.make_stripe(15, FULL_MASK, code);
    source.claim(15);
    source.push_stripe(again);
    settle();
  endtask

  task automatic test_backpressure();
    lrc_code code;
    lrc_stripe stripe;
    lrc_stripe group [$];
    int cursor [$];
    int s;
    int pick;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // both outputs stopped while failing stripes, refused beats and reads arrive
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        set_ready(READY_LOW, 0, READY_LOW, 0);
      end else begin
        set_ready(READY_RANDOM, 35, READY_RANDOM, 25);
      end
      group.delete();
      cursor.delete();
      for (int k = 0; k < 5; k++) begin
        s = source.take_slot();
        stripe = source.make_stripe(s, FULL_MASK, code);
        for (int g = 0; g < 4; g++) begin
          if (g <= k % 4 || rng.chance(40)) begin
            source.corrupt_random(stripe, 6 * g + rng.below(6));
          end
        end
        source.push_open(stripe.slot, stripe.tag, stripe.mask);
        group.push_back(stripe);
        cursor.push_back(0);
      end
      while (group.size() > 0) begin
        pick = rng.below(group.size());
        source.push_beats(group[pick], cursor[pick], 2);
        cursor[pick] += 2;
        if (rng.chance(15)) begin
          source.push(group[pick].slot, group[pick].order[0] / 2, 1'(group[pick].order[0] % 2), source.junk_beat());
        end
        if (rng.chance(10)) begin
          source.push_read(8'(REG_STRIPES_RETIRED + rng.below(3)));
        end
        if (cursor[pick] >= group[pick].beats()) begin
          group.delete(pick);
          cursor.delete(pick);
        end
      end
      if (phase == 0) begin
        ticks(400);
        set_ready(READY_BURSTS, 0, READY_BURSTS, 0);
      end
      wait_sent();
      ticks(200);
      settle();
    end

    // retirement cascades behind a stopped report port
    for (int round = 0; round < 6; round++) begin
      cascade(code, 2 + rng.below(6), (round < 4) ? READY_LOW : READY_RANDOM, round == 2);
    end

    // Stripes wait for re-verify room with four register reads held behind them, which
    // leave hold low once the report FIFO is empty. Nothing else is sent, so the records
    // only leave if the engine grants the stripes without further transfers.
    set_ready(READY_HIGH, 0, READY_LOW, 0);
    for (int k = 0; k < 12; k++) begin
      stripe = source.make_stripe(source.take_slot(), 31'h0F04_1041, code);
      for (int g = 0; g < 4; g++) begin
        source.corrupt_random(stripe, 6 * g);
      end
      source.push_stripe(stripe);
    end
    stripe = source.make_stripe(source.take_slot(), 31'h0F04_1041, code);
    source.push_stripe(stripe);
    for (int k = 0; k < 4; k++) begin
      source.push_read(REG_STRIPES_RETIRED);
    end
    ticks(300);
    settle();

    // report port stopped, a last beat followed at once by many reads
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.corrupt_random(stripe, 25);
    source.push_stripe(stripe);
    wait_sent();
    set_ready(READY_LOW, 0, READY_HIGH, 0);
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.corrupt_random(stripe, 4);
    source.corrupt_random(stripe, 16);
    source.push_stripe(stripe);
    for (int k = 0; k < 40; k++) begin
      source.push_read(8'(k % 5));
    end
    ticks(300);
    set_ready(READY_RANDOM, 50, READY_HIGH, 0);
    wait_sent();
    settle();

    // re-verify port stopped until its queue cannot take another stripe
    set_ready(READY_HIGH, 0, READY_LOW, 0);
    for (int k = 0; k < 10; k++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, code);
      for (int g = 0; g < 4; g++) begin
        source.corrupt_random(stripe, 6 * g + rng.below(6));
      end
      source.push_stripe(stripe);
      source.push_read(REG_STRIPES_FAILED);
    end
    ticks(400);
    set_ready(READY_BURSTS, 0, READY_BURSTS, 0);
    wait_sent();
    ticks(200);
    settle();
  endtask

  task automatic test_opens();
    lrc_code code;
    lrc_stripe stripe [$];
    lrc_stripe fresh [$];
    lrc_stripe extra;
    int cursor [$];
    int live [$];
    int pick;
    int s;
    int aborted_count;
    int fresh_count;
    logic [30:0] masks [12];

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // slot 5 carries an old tag first
    extra = source.make_stripe(5, FULL_MASK, code);
    source.claim(5);
    source.push_stripe(extra);
    settle();

    // slot 1 lacks one beat while 2 and 3 complete
    for (int s = 1; s <= 3; s++) begin
      stripe.push_back(source.make_stripe(s, FULL_MASK, code));
      source.claim(s);
      source.push_open(s, stripe[s - 1].tag, FULL_MASK);
    end
    source.corrupt_random(stripe[2], 10);
    source.push_beats(stripe[0], 0, 20);
    source.push_beats(stripe[1], 0, stripe[1].beats());
    source.push_beats(stripe[2], 0, stripe[2].beats());
    source.push_beats(stripe[0], 20, stripe[0].beats() - 21);
    source.push_beat(stripe[0], stripe[0].beats() - 1);
    source.claim(5);
    source.push_open(5, 24'hC0FFEE, FULL_MASK);
    source.push_abort(5);
    settle();

    // a burst of opens while six stripes retire
    stripe.delete();
    for (int k = 0; k < 6; k++) begin
      stripe.push_back(source.make_stripe(10 + k, (k % 2 == 0) ? FULL_MASK : 31'h7C0F_FFC0 | 31'(k), code));
      source.claim(10 + k);
      source.push_open(10 + k, stripe[k].tag, stripe[k].mask);
      if (k == 3) begin
        source.corrupt_random(stripe[k], 8);
      end
    end
    source.push_beats(stripe[0], 0, stripe[0].beats() - 1);
    for (int k = 1; k < 6; k++) begin
      source.push_beats(stripe[k], 0, stripe[k].beats());
    end
    source.push_beat(stripe[0], stripe[0].beats() - 1);
    masks = '{FULL_MASK, 31'h0, 31'h0200_0FC0, FULL_MASK, 31'h7000_003F, 31'h0,
              31'h0F00_0000, FULL_MASK, 31'h00FC_0000, 31'h7FFF_F000, 31'h0100_003F, FULL_MASK};
    for (int k = 0; k < 12; k++) begin
      fresh.push_back(source.make_stripe(20 + k, masks[k], code));
      source.claim(20 + k);
      if (k == 3 || k == 9) begin
        source.corrupt_random(fresh[k], 13 + k);
      end
      source.push_open(20 + k, fresh[k].tag, fresh[k].mask);
    end
    source.push_abort(27);
    source.push_abort(30);
    for (int k = 0; k < 12; k++) begin
      if (k != 7 && k != 10 && fresh[k].beats() > 0) begin
        live.push_back(k);
        cursor.push_back(0);
      end
    end
    while (live.size() > 0) begin
      pick = rng.below(live.size());
      source.push_beats(fresh[live[pick]], cursor[pick], 2);
      cursor[pick] += 2;
      if (cursor[pick] >= fresh[live[pick]].beats()) begin
        live.delete(pick);
        cursor.delete(pick);
      end
    end
    settle();

    // stripes granted right behind their open, which take tag and mask from the write buffer
    for (int k = 0; k < 8; k++) begin
      s = source.take_slot();
      if (k % 2 == 0) begin
        extra = source.make_stripe(s, 31'(1) << (24 + k / 2), code);
        extra.corrupt(24 + k / 2, 1, k, 8'h81);
      end else begin
        extra = source.make_stripe(s, (31'(1) << (24 + k / 2)) | (31'(1) << (6 * (k / 2) + 5)), code);
      end
      source.push_stripe(extra);
    end
    for (int k = 0; k < 8; k++) begin
      s = source.take_slot();
      source.push_open(s, 24'(rng.next()), (k % 3 == 0) ? FULL_MASK : 31'h0);
      if (k % 3 == 0) begin
        source.push_abort(s);
      end
    end
    settle();

    // Aborted slots retire behind one open stripe without drain steps while opens arrive in
    // every cycle, each with a tag and mask to be stored. A third of the slots are aborted
    // and all but one of the rest take the opens.
    aborted_count = SLOTS / 3;
    fresh_count = SLOTS - 1 - aborted_count;
    stripe.delete();
    stripe.push_back(source.make_stripe(source.take_slot(), FULL_MASK, code));
    source.push_open(stripe[0].slot, stripe[0].tag, stripe[0].mask);
    source.push_beats(stripe[0], 0, stripe[0].beats() - 1);
    for (int k = 1; k <= aborted_count; k++) begin
      stripe.push_back(source.make_stripe(source.take_slot(), FULL_MASK, code));
      source.push_open(stripe[k].slot, stripe[k].tag, stripe[k].mask);
      source.push_abort(stripe[k].slot);
    end
    source.push_beat(stripe[0], stripe[0].beats() - 1);
    fresh.delete();
    span_first_id = source.next_id;
    span_stalls = 0;
    for (int k = 0; k < fresh_count; k++) begin
      fresh.push_back(source.make_stripe(source.take_slot(), (31'(1) << rng.below(31)) | (31'(1) << (24 + k % 4)), code));
      source.push_open(fresh[k].slot, fresh[k].tag, fresh[k].mask);
      if (k % 8 == 7) begin
        source.push_abort(fresh[k].slot);
      end
    end
    span_end_id = source.next_id;
    for (int k = 0; k < fresh_count; k++) begin
      if (k % 8 != 7) begin
        if (k % 4 == 1) begin
          source.corrupt_random(fresh[k], 24 + k % 4);
        end
        source.push_beats(fresh[k], 0, fresh[k].beats());
      end
    end
    settle();

    // only the first stripe's two drain steps may stall the burst
    $display("bench: %0d opens behind %0d aborted slots, in_ready low for %0d cycles of the burst",
             fresh_count, aborted_count, span_stalls);
    if (span_stalls > 2) begin
      model.fail($sformatf("open burst: in_ready fell in %0d cycles, where the first stripe's two drain steps allow 2",
                           span_stalls));
    end
    span_end_id = -1;

    // an open that races its slot's last record
    for (int round = 0; round < 3; round++) begin
      extra = source.make_stripe(40 + round, FULL_MASK, code);
      source.claim(40 + round);
      source.push_stripe(extra);
      if (round == 1) begin
        set_ready(READY_LOW, 0, READY_HIGH, 0);
      end
      if (round == 2) begin
        source.push_read(REG_IDENT);
        source.push_read(REG_IDENT);
      end
      extra = source.make_stripe(40 + round, FULL_MASK, code);
      source.push_open(extra.slot, extra.tag, extra.mask);
      wait_sent();
      ticks(30);
      settle();
      if (model.state[40 + round] == SLOT_OPEN) begin
        source.claim(40 + round);
        source.push_beats(extra, 0, extra.beats());
      end else begin
        source.claim(40 + round);
        source.push_stripe(extra);
      end
      settle();
    end
  endtask

  // in_ready falls while transfers are offered back to back

  function automatic void open_span();
    span_first_id = source.next_id;
    span_end_id = 1 << 30;
    span_stalls = 0;
    span_run = 0;
    span_longest = 0;
    drains_mark = model.drains;
    span_stalls_few_waiting = 0;
  endfunction

  // An optional record is left out, so a refusal that the model cannot foretell only
  // makes the count smaller.
  function automatic bit transfer_record(expected_record entry);
    if (entry.optional) begin
      return 0;
    end
    if (entry.kind != EXPECT_EXACT) begin
      return 1;
    end
    return entry.choices[0][63:60] == RECORD_ERROR || entry.choices[0][63:60] == RECORD_REGISTER;
  endfunction

  function automatic int beyond(int falls, int allowed);
    return (falls > allowed) ? falls - allowed : 0;
  endfunction

  // Called once the span's last transfer is accepted. An aborted stripe is not drained,
  // so it allows no fall. The falls that came with RECORDS_WAITING_LIMIT or fewer records
  // of accepted transfers waiting are printed beside the others, to tell falls behind
  // waiting records from falls of other causes.
  function automatic void check_span(string name);
    int transfers;
    int drained;
    transfers = span_end_id - span_first_id;
    drained = model.drains - drains_mark;
    $display("bench: %s: %0d transfers in %0d cycles, %.1f per 100, in_ready low in %0d cycles, %0d of them in a row, %0d drained stripes",
             name, transfers, transfers + span_stalls, 100.0 * real'(transfers) / real'(transfers + span_stalls),
             span_stalls, span_longest, drained);
    $display("bench: %s: %0d falls beyond the drain steps, %0d beyond them with %0d or fewer records waiting",
             name, beyond(span_stalls, 2 * drained), beyond(span_stalls_few_waiting, 2 * drained),
             RECORDS_WAITING_LIMIT);
    if (span_stalls > 2 * drained) begin
      model.fail($sformatf("%s: in_ready fell in %0d cycles with %0d drained stripes, at most %0d allowed",
                           name, span_stalls, drained, 2 * drained));
    end
    span_first_id = -1;
    span_end_id = -1;
  endfunction

  // Aborted slots wait behind one open stripe, whose last beat lets them all retire while
  // opens of every other slot follow in every cycle.
  task automatic test_abort_chain();
    lrc_code code;
    lrc_stripe head;
    int aborted_counts [2];

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    aborted_counts = '{8, 17};
    foreach (aborted_counts[k]) begin
      head = source.make_stripe(0, FULL_MASK, code);
      source.claim(0);
      source.push_open(head.slot, head.tag, head.mask);
      source.push_beats(head, 0, head.beats() - 1);
      for (int s = 1; s <= aborted_counts[k]; s++) begin
        source.claim(s);
        source.push_open(s, 24'(rng.next()), FULL_MASK);
        source.push_abort(s);
      end
      settle();

      open_span();
      source.push_beat(head, head.beats() - 1);
      for (int s = aborted_counts[k] + 1; s < SLOTS; s++) begin
        source.claim(s);
        source.push_open(s, 24'(rng.next()), FULL_MASK);
      end
      span_end_id = source.next_id;
      wait_sent();
      check_span($sformatf("abort chain, %0d opens behind %0d aborted slots", SLOTS - 1 - aborted_counts[k],
                           aborted_counts[k]));

      // the new stripes aborted, so that every slot is free again
      for (int s = aborted_counts[k] + 1; s < SLOTS; s++) begin
        source.push_abort(s);
      end
      settle();
    end
  endtask

  // a Cauchy code with C[j][i] = 1 / (j xor (3 + i)) on the data chunks
  function automatic lrc_code batch_code();
    return lrc_code::cauchy_shifted(3, 0);
  endfunction

  // a transfer offered in every cycle while the scenario builds the next ones
  task automatic wait_room();
    while (source.pending.size() >= 4) begin
      tick();
    end
  endtask

  // one to four wrong bytes in each beat of the chunk, as a bad drive gives them
  function automatic void corrupt_both_beats(lrc_stripe stripe, int chunk);
    int first;
    int count;
    for (int b = 0; b < 2; b++) begin
      first = rng.below(32);
      count = 1 + rng.below(4);
      for (int n = 0; n < count; n++) begin
        stripe.corrupt(chunk, b, (first + 11 * n) % 32, rng.nonzero_byte());
      end
    end
  endfunction

  // Four batches of 24 stripes read in drive order, in slots 0 to 23 and 24 to 47 by
  // turns, each batch with one bad drive. After every spacing-th beat one more transfer
  // goes in: a STATUS read, a STRIPES_RETIRED read or a beat for a slot that does not exist.
  task automatic drive_batches(lrc_code code, int spacing);
    lrc_stripe batch [$];
    lrc_stripe stripe;
    int slot;
    int drive;
    int beats;
    int extras;

    beats = 0;
    extras = 0;
    open_span();
    for (int round = 0; round < 4; round++) begin
      drive = rng.below(24);
      batch.delete();
      for (int k = 0; k < 24; k++) begin
        slot = 24 * (round % 2) + k;
        wait_room();
        if (!source.slot_available(slot)) begin
          model.fail($sformatf("bench: slot %0d still in use when batch %0d opens it", slot, round));
        end
        stripe = source.make_stripe(slot, FULL_MASK, code);
        source.claim(slot);
        corrupt_both_beats(stripe, drive);
        source.push_open(stripe.slot, stripe.tag, stripe.mask);
        batch.push_back(stripe);
      end
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        foreach (batch[k]) begin
          for (int b = 0; b < 2; b++) begin
            wait_room();
            source.push(batch[k].slot, chunk, 1'(b), batch[k].data[chunk][b]);
            beats++;
            if (beats % spacing == 0) begin
              case (extras % 3)
                0: source.push_read(REG_STATUS);
                1: source.push_read(REG_STRIPES_RETIRED);
                default: source.push(SLOTS, rng.below(CHUNKS), 1'(rng.below(2)), source.junk_beat());
              endcase
              extras++;
            end
          end
        end
      end
    end
    span_end_id = source.next_id;
    wait_sent();
    if (model.drains - drains_mark != 96) begin
      model.fail($sformatf("bench: %0d of the 96 stripes drained", model.drains - drains_mark));
    end
    check_span($sformatf("drive batches, one more transfer every %0d beats", spacing));
  endtask

  task automatic test_drive_batches();
    lrc_code code;
    int spacings [3];

    code = batch_code();
    source.push_code(code);
    settle();

    spacings = '{150, 60, 400};
    foreach (spacings[k]) begin
      drive_batches(code, spacings[k]);
      settle();
    end
  endtask

  // A STATUS or STRIPES_RETIRED read, or a beat refused as not open, for the given slot or,
  // when it is negative, for one at or above the open-slot count.
  function automatic void push_record(int closed_slot);
    int slot;
    slot = closed_slot;
    if (slot < 0 && SLOTS < 64) begin
      slot = SLOTS + rng.below(64 - SLOTS);
    end
    case (rng.below(3))
      0: source.push_read(REG_STATUS);
      1: source.push_read(REG_STRIPES_RETIRED);
      default: begin
        if (slot >= 0) begin
          source.push(slot, rng.below(CHUNKS), 1'(rng.below(2)), source.junk_beat());
        end else begin
          source.push_read(REG_STATUS);
        end
      end
    endcase
  endfunction

  // As push_record for a slot at or above the open-slot count, or an abort of one of the
  // slots after slot 0, which is refused while none of them is open.
  function automatic void push_record_or_abort();
    if (rng.chance(25)) begin
      source.push_abort(1 + rng.below(SLOTS - 1));
    end else begin
      push_record(-1);
    end
  endfunction

  // an aborted slot among the first ones, or -1 when the tries find none
  function automatic int aborted_slot(int last);
    int s;
    for (int tries = 0; tries < 8 && last > 0; tries++) begin
      s = 1 + rng.below(last);
      if (model.state[s] == SLOT_ABORTED) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Slots 1 to 47, 30, 12 or none are opened and aborted behind an open stripe in slot 0.
  // From its last beat a transfer is offered in every cycle: opens of every slot that is
  // free, with records between them. The records come one after each open, in runs of two
  // to six, sixteen in a row behind the last beat and then one after each open, or zero to
  // two after each open. In the last mix every transfer gives a record and none opens.
  task automatic test_abort_chain_records();
    lrc_code code;
    lrc_stripe head;
    int lengths [4];
    string mixes [5];
    int opened [$];
    int records;
    int slot;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    lengths = '{SLOTS - 1, 30, 12, 0};
    mixes = '{"one record after each open", "runs of two to six records", "sixteen records first",
              "zero to two records after each open", "records alone"};
    foreach (lengths[k]) begin
      foreach (mixes[mix]) begin
        head = source.make_stripe(0, FULL_MASK, code);
        source.claim(0);
        source.push_open(head.slot, head.tag, head.mask);
        source.push_beats(head, 0, head.beats() - 1);
        for (int s = 1; s <= lengths[k]; s++) begin
          source.claim(s);
          source.push_open(s, 24'(rng.next()), FULL_MASK);
          source.push_abort(s);
        end
        settle();

        open_span();
        source.push_beat(head, head.beats() - 1);
        opened.delete();
        records = (mix == 2) ? 16 : 0;
        for (int n = 0; n < 2 * SLOTS; n++) begin
          wait_room();
          if (mix == 4) begin
            push_record_or_abort();
            continue;
          end
          slot = (records == 0) ? source.claim_slot() : -1;
          if (slot >= 0) begin
            source.push_open(slot, 24'(rng.next()), FULL_MASK);
            opened.push_back(slot);
            case (mix)
              1: records = 2 + rng.below(5);
              3: records = rng.below(3);
              default: records = 1;
            endcase
          end else begin
            push_record(rng.chance(50) ? aborted_slot(lengths[k]) : -1);
            if (records > 0) begin
              records--;
            end
          end
        end
        span_end_id = source.next_id;
        wait_sent();
        check_span($sformatf("abort chain records, %0d aborted slots, %0d opens, %s", lengths[k], opened.size(),
                             mixes[mix]));

        // the new stripes aborted, so that every slot is free again
        foreach (opened[i]) begin
          source.push_abort(opened[i]);
        end
        settle();
      end
    end
  endtask

  // Slots 1 to 47, 30 or 16 wait behind an open stripe in slot 0, each opened with the four
  // local parities alone and sent whole, every parity wrong in one byte, so that each stripe
  // fails all four groups and calls for four re-verify requests. A last chain of 47 fails two
  // groups a stripe. From slot 0's last beat a record is given in every cycle.
  task automatic test_failing_chain_records();
    lrc_code code;
    lrc_stripe head;
    lrc_stripe stripe;
    logic [30:0] parities;
    int lengths [4];
    int failing [4];
    int groups [$];

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    parities = 31'h0F00_0000;
    lengths = '{SLOTS - 1, 30, 16, SLOTS - 1};
    failing = '{4, 4, 4, 2};
    foreach (lengths[k]) begin
      head = source.make_stripe(0, FULL_MASK, code);
      source.claim(0);
      source.push_open(head.slot, head.tag, head.mask);
      source.push_beats(head, 0, head.beats() - 1);
      for (int s = 1; s <= lengths[k]; s++) begin
        stripe = source.make_stripe(s, parities, code);
        groups = '{0, 1, 2, 3};
        repeat (4 - failing[k]) begin
          groups.delete(rng.below(groups.size()));
        end
        foreach (groups[n]) begin
          source.corrupt_random(stripe, 24 + groups[n]);
        end
        source.claim(s);
        source.push_stripe(stripe);
      end
      settle();

      open_span();
      source.push_beat(head, head.beats() - 1);
      for (int n = 0; n < 4 * SLOTS; n++) begin
        wait_room();
        push_record(-1);
      end
      span_end_id = source.next_id;
      wait_sent();
      if (model.drains - drains_mark != lengths[k] + 1) begin
        model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, lengths[k] + 1));
      end
      check_span($sformatf("failing chain records, %0d slots failing %0d groups each, %0d records", lengths[k],
                           failing[k], 4 * SLOTS));
      settle();
    end
  endtask

  // Stripes with the same bad data chunk in slots 0 up, read in drive order, so that they
  // complete one after another in slot order in the last chunk's pass. A transfer that
  // gives a record then follows in every cycle.
  task automatic localize_burst_records(lrc_code code, int count, int records);
    lrc_stripe batch [$];
    lrc_stripe stripe;
    int drive;
    int waited;

    open_span();
    records_waiting_max = 0;
    drive = rng.below(24);
    for (int slot = 0; slot < count; slot++) begin
      wait_room();
      if (!source.slot_available(slot)) begin
        model.fail($sformatf("bench: slot %0d still in use when the burst opens it", slot));
      end
      stripe = source.make_stripe(slot, FULL_MASK, code);
      source.claim(slot);
      corrupt_both_beats(stripe, drive);
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      batch.push_back(stripe);
    end

    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      foreach (batch[k]) begin
        for (int b = 0; b < 2; b++) begin
          wait_room();
          source.push(batch[k].slot, chunk, 1'(b), batch[k].data[chunk][b]);
        end
      end
    end
    repeat (records) begin
      wait_room();
      push_record(-1);
    end
    span_end_id = source.next_id;
    wait_sent();
    if (model.drains - drains_mark != count) begin
      model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, count));
    end
    $display("bench: localize burst records, %0d stripes: at most %0d records waiting", count, records_waiting_max);
    check_span($sformatf("localize burst records, %0d stripes with a bad drive, %0d records", count, records));

    // localization records leave one at a time, each up to 80 cycles after the one before
    waited = 0;
    while (model.owed() > 0 && waited < 100 * count) begin
      tick();
      waited++;
    end
  endtask

  // 48 and 40 stripes with a bad drive, then 200 records
  task automatic test_localize_burst_records();
    lrc_code code;
    int counts [2];

    code = batch_code();
    source.push_code(code);
    settle();

    counts = '{SLOTS, 40};
    foreach (counts[k]) begin
      localize_burst_records(code, counts[k], 200);
      settle();
    end
  endtask

  // Stripes read in drive order all complete in the last chunk's pass, one after another.
  // Each fault gives the failing local groups of one stripe, in completion order: -1 for
  // one bad data chunk of the round's drive, and 0 to 4 for that many groups with a wrong
  // byte. After every spacing-th beat, and in a run of 32 transfers behind the last beat,
  // one more transfer gives a record.
  task automatic localize_backlog(lrc_code code, int faults [$], int spacing, string name);
    lrc_stripe batch [$];
    lrc_stripe stripe;
    int closed [$];
    int groups [$];
    int drive;
    int beats;
    int waited;

    open_span();
    drive = rng.below(24);
    foreach (faults[k]) begin
      wait_room();
      stripe = source.make_stripe(source.take_slot(), FULL_MASK, code);
      if (faults[k] < 0) begin
        corrupt_both_beats(stripe, drive);
      end else begin
        groups = '{0, 1, 2, 3};
        repeat (4 - faults[k]) begin
          groups.delete(rng.below(groups.size()));
        end
        foreach (groups[n]) begin
          source.corrupt_random(stripe, rng.chance(25) ? 24 + groups[n] : 6 * groups[n] + rng.below(6));
        end
      end
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      batch.push_back(stripe);
    end

    beats = 0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      foreach (batch[k]) begin
        for (int b = 0; b < 2; b++) begin
          wait_room();
          source.push(batch[k].slot, chunk, 1'(b), batch[k].data[chunk][b]);
          beats++;
          if (beats % spacing == 0) begin
            push_record((closed.size() > 0 && rng.chance(50)) ? closed[rng.below(closed.size())] : -1);
          end
        end
        if (chunk == CHUNKS - 1) begin
          closed.push_back(batch[k].slot);
        end
      end
    end
    repeat (32) begin
      wait_room();
      push_record(rng.chance(50) ? closed[rng.below(closed.size())] : -1);
    end
    span_end_id = source.next_id;
    wait_sent();
    if (model.drains - drains_mark != faults.size()) begin
      model.fail($sformatf("bench: %0d of the %0d stripes drained", model.drains - drains_mark, faults.size()));
    end
    check_span($sformatf("localize backlog, %s, one more transfer every %0d beats", name, spacing));

    // localization records leave one at a time, each up to 80 cycles after the one before
    waited = 0;
    while (model.owed() > 0 && waited < 100 * faults.size()) begin
      tick();
      waited++;
    end
  endtask

  // A stripe in every slot with the same bad drive; then four stripes with the bad drive,
  // each followed by ten that fail two to four groups; then one followed by 40.
  task automatic test_localize_backlog();
    lrc_code code;
    int faults [$];
    int pattern [6];

    code = batch_code();
    source.push_code(code);
    settle();

    faults.delete();
    repeat (SLOTS) begin
      faults.push_back(-1);
    end
    localize_backlog(code, faults, 24, $sformatf("%0d stripes with a bad drive", SLOTS));
    settle();

    // Stripes complete every fourth cycle, two beats and two drain steps, so up to four
    // re-verify requests a stripe can leave as fast as they are made.
    pattern = '{4, 4, 3, 4, 4, 2};
    faults.delete();
    for (int n = 0; n < 4; n++) begin
      faults.push_back(-1);
      for (int k = 0; k < 10; k++) begin
        faults.push_back(pattern[k % 6]);
      end
    end
    localize_backlog(code, faults, 24, "four bad-drive stripes each ahead of ten");
    settle();

    faults.delete();
    faults.push_back(-1);
    for (int k = 0; k < 40; k++) begin
      faults.push_back(pattern[k % 6]);
    end
    localize_backlog(code, faults, 6, "one bad-drive stripe ahead of 40");
  endtask

  task automatic test_coefficients();
    lrc_code code;
    lrc_code other;
    lrc_code unusual;
    lrc_stripe stripe;
    lrc_stripe older;
    int s;

    // the table is zero after reset, so global parities are not checked in effect
    for (int e = 0; e < 31; e++) begin
      source.push_read(8'(REG_COEF_FIRST + e));
    end
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, lrc_code::cauchy());
    for (int j = 0; j < 3; j++) begin
      source.corrupt_random(stripe, 28 + j);
    end
    source.push_stripe(stripe);
    settle();

    // a standard code, read back
    code = lrc_code::cauchy();
    source.push_code(code);
    for (int e = 0; e < 31; e++) begin
      source.push_read(8'(REG_COEF_FIRST + e));
    end
    settle();

    // writes one to nine transfers behind an open from idle
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.push_open(stripe.slot, stripe.tag, stripe.mask);
    for (int k = 0; k < 9; k++) begin
      source.push_coef(k, 8'(8'hE0 + k), 8'hE1, 8'hE2);
    end
    source.push_beats(stripe, 0, stripe.beats());
    for (int k = 0; k < 9; k++) begin
      source.push_read(8'(REG_COEF_FIRST + k));
    end
    settle();

    // writes while slots are open, and right after an open
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.push_open(stripe.slot, stripe.tag, stripe.mask);
    source.push_beats(stripe, 0, 10);
    source.push_coef(5, 8'hAA, 8'hBB, 8'hCC);
    source.push_read(8'h15);
    s = source.take_slot();
    older = stripe;
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.push_open(stripe.slot, stripe.tag, stripe.mask);
    source.push_coef(6, 8'h01, 8'h01, 8'h01);
    source.push_coef(30, 8'h01, 8'h01, 8'h01);
    source.push_beats(older, 10, older.beats() - 10);
    source.push_coef(7, 8'h02, 8'h02, 8'h02);
    source.push_beats(stripe, 0, stripe.beats());
    source.push_read(8'h16);
    source.push_read(8'h17);
    settle();

    // a write right behind the last beat may be refused until the result has left
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    source.push_stripe(stripe);
    source.push_coef(8, 8'h42, 8'h43, 8'h44);
    settle();
    source.push_read(8'h18);
    settle();

    // an empty open retires at once, and a write close behind it may be refused
    s = source.take_slot();
    source.push_open(s, 24'h000E11, 31'h0);
    source.push_coef(9, 8'h52, 8'h53, 8'h54);
    settle();
    source.push_read(8'h19);
    settle();

    // a second code, more than eight transfers after the last open
    other = lrc_code::vandermonde();
    for (int k = 0; k < 8; k++) begin
      source.push_read(REG_IDENT);
    end
    source.push_code(other);
    for (int e = 0; e < 31; e++) begin
      source.push_read(8'(REG_COEF_FIRST + e));
    end
    settle();
    for (int k = 0; k < 3; k++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, (k == 1) ? code : other);
      source.push_stripe(stripe);
      source.push_read(REG_STRIPES_FAILED);
    end
    s = source.take_slot();
    stripe = source.make_stripe(s, 31'h7FFF_0000, code);
    source.push_stripe(stripe);
    settle();

    // nonzero local parity coefficients and a zero data coefficient
    unusual = lrc_code::vandermonde();
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 3; j++) begin
        unusual.c[24 + g][j] = 8'(8'h31 + 8'(g * 3 + j));
      end
    end
    unusual.c[5][1] = 8'h00;
    unusual.c[30][2] = 8'h8E;
    source.push_code(unusual);
    settle();
    for (int k = 0; k < 3; k++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, unusual);
      if (k == 2) begin
        source.corrupt_random(stripe, 5);
      end
      source.push_stripe(stripe);
    end
    settle();
    source.push_coef(31, 8'h00, 8'h00, 8'h00);
    source.push_read(8'h2E);
    source.push_read(8'h2F);
    settle();
  endtask

  task automatic test_registers();
    lrc_code code;
    lrc_stripe stripe [$];
    int s;

    source.push_read(REG_IDENT);
    source.push_read(REG_STATUS);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_ERRORS);
    source.push_read(8'h10);
    source.push_read(8'h2E);
    source.push_read(8'h05);
    source.push_read(8'h06);
    source.push_read(8'h0F);
    source.push_read(8'h2F);
    source.push_read(8'h40);
    source.push_read(8'h81);
    source.push_read(8'hFF);
    source.push_read(REG_ERRORS);
    settle();

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // open, partly filled and aborted slots all count as in use
    for (int k = 0; k < 5; k++) begin
      s = source.take_slot();
      stripe.push_back(source.make_stripe(s, FULL_MASK, code));
      source.push_open(s, stripe[k].tag, stripe[k].mask);
      source.push_read(REG_STATUS);
    end
    source.push_beats(stripe[0], 0, 20);
    source.push_beats(stripe[3], 0, 7);
    source.push_abort(stripe[2].slot);
    source.push_abort(stripe[4].slot);
    settle();
    source.push_read(REG_STATUS);
    source.push_read(REG_IDENT);
    source.push_read(REG_STRIPES_RETIRED);

    // counters read right behind the transfers that change them
    for (int k = 0; k < 5; k++) begin
      source.push(stripe[0].slot, stripe[0].order[0] / 2, 1'(stripe[0].order[0] % 2), source.junk_beat());
    end
    source.push_read(REG_ERRORS);
    source.push_beats(stripe[0], 20, stripe[0].beats() - 20);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_STATUS);
    source.corrupt_random(stripe[1], 26);
    source.push_beats(stripe[1], 0, stripe[1].beats());
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_ERRORS);
    source.push_beats(stripe[3], 7, stripe[3].beats() - 7);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STATUS);
    settle();
    source.push_read(REG_STATUS);
    settle();

    // reads mixed with traffic while the report port stalls at random
    set_ready(READY_RANDOM, 60, READY_RANDOM, 60);
    for (int k = 0; k < 6; k++) begin
      s = source.take_slot();
      stripe[0] = source.make_stripe(s, (k % 3 == 0) ? FULL_MASK : 31'h1F00_0FFF, code);
      if (k % 2 == 1) begin
        source.corrupt_random(stripe[0], rng.below(31));
      end
      source.push_open(s, stripe[0].tag, stripe[0].mask);
      for (int b = 0; b < stripe[0].beats(); b++) begin
        source.push_beat(stripe[0], b);
        if (rng.chance(12)) begin
          source.push_read(8'(rng.chance(70) ? REG_STRIPES_RETIRED + rng.below(3) : REG_COEF_FIRST + rng.below(31)));
        end
      end
    end
    for (int e = 0; e < 31; e++) begin
      source.push_read(8'(REG_COEF_FIRST + e));
    end
    wait_sent();
    settle();
    source.push_read(REG_STATUS);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_ERRORS);
    settle();
  endtask

  task automatic test_reset();
    lrc_code code;
    lrc_stripe stripe [$];
    lrc_stripe fresh;
    int cursor [6];
    int pick;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // traffic on six slots, reset in the middle of it
    for (int k = 0; k < 6; k++) begin
      stripe.push_back(source.make_stripe(1 + k, FULL_MASK, code));
      source.claim(1 + k);
      source.push_open(1 + k, stripe[k].tag, stripe[k].mask);
      cursor[k] = 0;
    end
    source.corrupt_random(stripe[2], 3);
    source.push_beats(stripe[2], 0, stripe[2].beats());
    cursor[2] = stripe[2].beats();
    for (int n = 0; n < 140; n++) begin
      pick = rng.below(6);
      if (cursor[pick] < stripe[pick].beats()) begin
        source.push_beat(stripe[pick], cursor[pick]);
        cursor[pick]++;
      end
    end
    ticks(120);
    rst_n = 1'b0;
    source.clear_claims();
    ticks(3);

    // the first transfer after reset opens a slot that was open before
    source.pending.delete();
    fresh = source.make_stripe(1, FULL_MASK, code);
    for (int j = 0; j < 3; j++) begin
      source.corrupt_random(fresh, 28 + j);
    end
    source.claim(1);
    source.push_open(1, fresh.tag, fresh.mask);
    source.push_read(REG_STATUS);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_ERRORS);
    source.push_read(8'h10);
    source.push_read(8'h2E);
    source.push_beat(stripe[1], 0);
    source.push_abort(3);
    source.push_beats(fresh, 0, fresh.beats());
    source.push_read(REG_ERRORS);
    ticks(3);
    rst_n = 1'b1;
    wait_sent();
    settle();

    // reset with the report port stopped and records held, for the minimum time
    source.push_code(code);
    settle();
    set_ready(READY_LOW, 0, READY_LOW, 0);
    for (int k = 0; k < 3; k++) begin
      stripe[k] = source.make_stripe(10 + k, FULL_MASK, code);
      source.claim(10 + k);
      source.corrupt_random(stripe[k], 6 * k);
      source.push_stripe(stripe[k]);
    end
    for (int k = 0; k < 30; k++) begin
      source.push(20, 0, 0, source.junk_beat());
    end
    ticks(260);
    rst_n = 1'b0;
    source.clear_claims();
    ticks(3);
    source.pending.delete();
    source.push_read(REG_ERRORS);
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_STATUS);
    ticks(1);
    set_ready(READY_HIGH, 0, READY_HIGH, 0);
    rst_n = 1'b1;
    wait_sent();
    settle();

    // reset while idle, a coefficient write first after it
    apply_reset(7);
    source.push_coef(12, 8'h12, 8'h34, 8'h56);
    source.push_read(8'h1C);
    source.push_read(8'h1D);
    settle();
    source.push_code(code);
    settle();
    for (int k = 0; k < 4; k++) begin
      fresh = source.make_stripe(source.take_slot(), FULL_MASK, code);
      if (k == 2) begin
        source.corrupt_random(fresh, 30);
      end
      source.push_stripe(fresh);
    end
    settle();
  endtask

  task automatic test_review();
    lrc_code code;
    lrc_stripe stripe;
    lrc_stripe older;
    lrc_stripe younger;
    lrc_stripe batch [$];
    int partner;
    int s;
    int chunk;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // a bubble before every beat position, of one to three cycles
    for (int round = 0; round < 2; round++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, code);
      if (round == 1) begin
        source.corrupt_random(stripe, 11);
      end
      source.bubble(1);
      source.push_open(stripe.slot, stripe.tag, stripe.mask);
      for (int b = 0; b < stripe.beats(); b++) begin
        source.bubble(round == 0 ? 1 : 1 + b % 3);
        source.push_beat(stripe, b);
      end
      settle();
    end

    // beats to one syndrome entry back to back, in slot, beat and group
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK, code);
    stripe.order.delete();
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 31; i++) begin
        stripe.order.push_back(2 * i + b);
      end
    end
    source.push_stripe(stripe);
    settle();

    // refused beats between accepted beats to one address
    s = source.take_slot();
    stripe = source.make_stripe(s, FULL_MASK & ~(31'(1) << 9), code);
    source.push_open(stripe.slot, stripe.tag, stripe.mask);
    source.push(s, 6, 0, stripe.data[6][0]);
    source.push(s, 6, 0, source.junk_beat());
    source.push(s, 7, 0, stripe.data[7][0]);
    source.push(s, 7, 0, source.junk_beat());
    source.push(s, 6, 0, source.junk_beat());
    source.push(s, 8, 0, stripe.data[8][0]);
    source.push(s, 9, 0, source.junk_beat());
    source.push(s, 25, 0, stripe.data[25][0]);
    source.push(s, 10, 0, stripe.data[10][0]);
    source.push(s, 25, 0, source.junk_beat());
    source.push(s, 9, 0, source.junk_beat());
    source.push(s, 11, 0, stripe.data[11][0]);
    source.push(s, 11, 0, source.junk_beat());
    source.push(s, 12, 0, stripe.data[12][0]);
    source.push(s, 12, 0, source.junk_beat());
    source.push(s, 12, 1, stripe.data[12][1]);
    stripe.order.delete();
    for (int i = 0; i < 31; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (stripe.mask[i] && !(b == 0 && i >= 6 && i <= 12 && i != 9) && !(i == 25 && b == 0) && !(i == 12 && b == 1)) begin
          stripe.order.push_back(2 * i + b);
        end
      end
    end
    source.push_beats(stripe, 0, stripe.beats());
    settle();

    // back-to-back completions, each with one bad chunk in group 2
    for (int k = 0; k < 4; k++) begin
      s = source.take_slot();
      batch.push_back(source.make_stripe(s, FULL_MASK, code));
      source.corrupt_random(batch[k], 12 + k);
      source.push_open(s, batch[k].tag, batch[k].mask);
    end
    for (int k = 0; k < 4; k++) begin
      source.push_beats(batch[k], 0, batch[k].beats() - 1);
    end
    for (int k = 3; k >= 0; k--) begin
      source.push_beat(batch[k], batch[k].beats() - 1);
    end
    settle();
    batch.delete();
    for (int k = 0; k < 4; k++) begin
      s = source.take_slot();
      batch.push_back(source.make_stripe(s, FULL_MASK, code));
      batch[k].corrupt(14, 0, 3 + k, 8'h5A);
      batch[k].corrupt(14, 1, 30 - k, 8'hC3);
      source.push_open(s, batch[k].tag, batch[k].mask);
      source.push_beats(batch[k], 0, batch[k].beats() - 1);
    end
    for (int k = 0; k < 4; k++) begin
      source.push_beat(batch[k], batch[k].beats() - 1);
    end
    settle();

    // each local parity bad in turn
    for (int g = 0; g < 4; g++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, code);
      source.corrupt_random(stripe, 24 + g);
      source.push_stripe(stripe);
    end
    settle();

    // a mask of one group: clean, with a bad chunk, and without its parity
    for (int k = 0; k < 3; k++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, (k == 2) ? 31'h0000_003F : 31'h0100_003F, code);
      if (k > 0) begin
        source.corrupt_random(stripe, 3);
      end
      source.push_stripe(stripe);
    end
    settle();

    // bad global parities, one at a time and all three
    for (int k = 0; k < 4; k++) begin
      s = source.take_slot();
      stripe = source.make_stripe(s, FULL_MASK, code);
      if (k < 3) begin
        source.corrupt_random(stripe, 28 + k);
      end else begin
        for (int j = 0; j < 3; j++) begin
          source.corrupt_random(stripe, 28 + j);
        end
      end
      source.push_stripe(stripe);
      source.push_read(REG_STRIPES_FAILED);
    end
    settle();

    // a one-bit error in every bit of every bank, from stripes of parities alone, in
    // which each parity beat flips one bit of its own syndrome and nothing else
    for (int round = 0; round < 256; round++) begin
      stripe = source.make_stripe(source.take_slot(), 31'h7F00_0000, code);
      for (int i = 24; i < 31; i++) begin
        stripe.data[i][round % 2][round] = 1'b1;
      end
      source.push_stripe(stripe);
      if (round % 32 == 31) begin
        settle();
      end
    end

    // Every pair of slots one bit apart, as older and as younger stripe, each stripe of
    // one chunk and short of one beat. After another transfer the older stripe gets the
    // beat that the younger one lacks, which it already holds, so it stays open.
    for (int round = 0; round < 12; round++) begin
      for (int first = 0; first < SLOTS; first++) begin
        partner = first ^ (1 << (round / 2));
        if (partner >= SLOTS || first[round / 2] != 1'(round % 2)) begin
          continue;
        end
        chunk = rng.below(31);
        older = source.make_stripe(first, 31'(1) << chunk, code);
        younger = source.make_stripe(partner, 31'(1) << chunk, code);
        source.claim(first);
        source.claim(partner);
        source.push_open(older.slot, older.tag, older.mask);
        source.push_open(younger.slot, younger.tag, younger.mask);
        source.push(older.slot, chunk, 1'b0, older.data[chunk][0]);
        source.push(younger.slot, chunk, 1'b1, younger.data[chunk][1]);
        source.push_read(REG_IDENT);
        source.push(older.slot, chunk, 1'b0, source.junk_beat());
        source.push(older.slot, chunk, 1'b1, older.data[chunk][1]);
        source.push(younger.slot, chunk, 1'b0, younger.data[chunk][0]);
      end
      settle();
    end
  endtask

  task automatic test_vectors();
    int file;
    int count;
    string line;
    string kind;
    int slot;
    int chunk;
    int beat;
    logic [255:0] data;
    logic [63:0] record;
    logic [45:0] request;
    int transfers;
    logic [63:0] file_results [$];
    logic [45:0] file_requests [$];

    file = $fopen("tests/cases/lrc_vectors.txt", "r");
    if (file == 0) begin
      model.fail("vector file tests/cases/lrc_vectors.txt cannot be read");
      return;
    end
    transfers = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      if (line.substr(0, 0) == "T") begin
        count = $sscanf(line, "T %d %d %d %h", slot, chunk, beat, data);
        if (count != 4) begin
          model.fail($sformatf("vector file: bad line %s", line));
        end
        source.push(slot, chunk, 1'(beat), data);
        transfers++;
      end else if (line.substr(0, 0) == "R") begin
        count = $sscanf(line, "R %h", record);
        file_reports.push_back(record);
      end else if (line.substr(0, 0) == "V") begin
        count = $sscanf(line, "V %h", request);
        file_reverifies.push_back(request);
      end
    end
    $fclose(file);
    $display("bench: vector file holds %0d transfers, %0d records, %0d re-verify requests",
             transfers, file_reports.size(), file_reverifies.size());
    if (transfers == 0 || file_reports.size() == 0) begin
      model.fail("vector file holds no transfers or no records");
    end
    file_results = '{};
    foreach (file_reports[k]) begin
      if (file_reports[k][63:60] != RECORD_REGISTER) begin
        file_results.push_back(file_reports[k]);
      end
    end
    file_requests = file_reverifies;
    model.issued.delete();
    model.issued_requests.delete();
    vectors_active = 1;
    set_ready(READY_RANDOM, 60, READY_RANDOM, 50);
    wait_sent();
    settle();
    vectors_active = 0;

    // the bench's own model against the file, whatever the engine did
    if (model.issued.size() != file_results.size() || model.issued_requests.size() != file_requests.size()) begin
      model.fail($sformatf("vector file: bench model expected %0d records and %0d requests, the file %0d and %0d",
                           model.issued.size(), model.issued_requests.size(), file_results.size(), file_requests.size()));
    end
    foreach (file_results[k]) begin
      if (k < model.issued.size() && model.issued[k] != file_results[k]) begin
        model.fail($sformatf("vector file: record %0d is %s in the file and %s in the bench model", k,
                             describe(file_results[k]), describe(model.issued[k])));
      end
    end
    foreach (file_requests[k]) begin
      if (k < model.issued_requests.size() && model.issued_requests[k] != file_requests[k]) begin
        model.fail($sformatf("vector file: request %0d is %s in the file and %s in the bench model", k,
                             describe_request(file_requests[k]), describe_request(model.issued_requests[k])));
      end
    end
    if (file_reports.size() != 0 || file_reverifies.size() != 0) begin
      model.fail($sformatf("vector file: %0d records and %0d re-verify requests never seen",
                           file_reports.size(), file_reverifies.size()));
    end
  endtask

  task automatic test_random();
    lrc_code code;
    lrc_stripe active [$];
    int cursor [$];
    lrc_stripe stripe;
    int pick;
    int s;
    int roll;
    int steps;
    int count;
    logic [30:0] mask;

    code = lrc_code::cauchy();
    source.push_code(code);
    settle();

    // an active stripe still has beats to come, so its slot is open when anything queued now arrives
    steps = 0;
    while (steps < 2600) begin
      if (steps % 300 == 0) begin
        case (rng.below(4))
          0: set_ready(READY_HIGH, 0, READY_HIGH, 0);
          1: set_ready(READY_RANDOM, 20 + rng.below(70), READY_RANDOM, 20 + rng.below(70));
          2: set_ready(READY_BURSTS, 0, READY_RANDOM, 50);
          default: set_ready(READY_RANDOM, 70, READY_BURSTS, 0);
        endcase
      end
      while (source.pending.size() < 3) begin
        roll = rng.below(100);
        if (active.size() == 0 || (active.size() < 6 && roll < 8)) begin
          s = source.claim_slot();
          if (s < 0) begin
            source.bubble(1);
            continue;
          end
          mask = rng.chance(60) ? FULL_MASK : 31'(rng.next()) | (31'(1) << rng.below(31));
          if (rng.chance(5)) begin
            mask = '0;
          end
          stripe = source.make_stripe(s, mask, code);
          if (rng.chance(30)) begin
            source.corrupt_random(stripe, rng.below(31));
          end
          source.push_open(stripe.slot, stripe.tag, stripe.mask);
          if (stripe.beats() > 0) begin
            active.push_back(stripe);
            cursor.push_back(0);
          end
        end else if (roll < 70) begin
          pick = rng.below(active.size());
          count = 1 + rng.below(2);
          source.push_beats(active[pick], cursor[pick], count);
          cursor[pick] += count;
          if (cursor[pick] >= active[pick].beats()) begin
            active.delete(pick);
            cursor.delete(pick);
          end
        end else if (roll < 75) begin
          pick = rng.below(active.size());
          stripe = active[pick];
          if (cursor[pick] > 0) begin
            source.push(stripe.slot, stripe.order[0] / 2, 1'(stripe.order[0] % 2), source.junk_beat());
          end
        end else if (roll < 78) begin
          pick = rng.below(active.size());
          source.push(active[pick].slot, rng.below(31), 1'(rng.below(2)), source.junk_beat());
        end else if (roll < 81) begin
          s = source.idle_slot();
          if (s >= 0) begin
            source.push(s, rng.below(31), 1'(rng.below(2)), source.junk_beat());
          end
        end else if (roll < 86) begin
          source.push_read(8'(rng.chance(60) ? rng.below(6) : (rng.chance(80) ? 16 + rng.below(32) : rng.below(256))));
        end else if (roll < 88) begin
          pick = rng.below(active.size());
          source.push_abort(active[pick].slot);
          if (rng.chance(50)) begin
            source.push_beat(active[pick], cursor[pick] < active[pick].beats() ? cursor[pick] : 0);
          end
          active.delete(pick);
          cursor.delete(pick);
        end else if (roll < 90) begin
          s = source.idle_slot();
          if (s >= 0) begin
            source.push_abort(s);
          end
        end else if (roll < 92) begin
          source.push_open(active[rng.below(active.size())].slot, 24'(rng.next()), FULL_MASK);
        end else if (roll < 94) begin
          source.push_coef(rng.below(32), 8'(rng.next()), 8'(rng.next()), 8'(rng.next()));
        end else if (roll < 95) begin
          source.push_config(rng.below(64), source.config_data(8'(5 + rng.below(250))));
        end else begin
          source.bubble(1 + rng.below(4));
        end
      end
      tick();
      steps++;
    end
    foreach (active[k]) begin
      source.push_beats(active[k], cursor[k], active[k].beats());
    end
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_ERRORS);
    settle();
  endtask

  // run

  function automatic void split_list(string text, ref string items [$]);
    int start;
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text.getc(k) == 8'h2C) begin
        items.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "refusals": test_refusals();
      "abort": test_abort();
      "backpressure": test_backpressure();
      "opens": test_opens();
      "coefficients": test_coefficients();
      "registers": test_registers();
      "reset": test_reset();
      "review": test_review();
      "vectors": test_vectors();
      "random": test_random();
      "abort_chain": test_abort_chain();
      "drive_batches": test_drive_batches();
      "localize_burst_records": test_localize_burst_records();
      "abort_chain_records": test_abort_chain_records();
      "localize_backlog": test_localize_backlog();
      "failing_chain_records": test_failing_chain_records();
      default: model.fail($sformatf("unknown test %s", name));
    endcase
    settle();
    source.push_read(REG_STRIPES_RETIRED);
    source.push_read(REG_STRIPES_FAILED);
    source.push_read(REG_ERRORS);
    source.push_read(REG_STATUS);
    settle();
  endtask

  // The next test of a run starts from a reset, with its own seed drawn at the same
  // cycle of the reset as at power-up, so that it runs as it would alone.
  task automatic restart(int new_seed);
    rst_n = 1'b0;
    report_mode = READY_LOW;
    reverify_mode = READY_LOW;
    source.clear_claims();
    tick();
    rng = new(new_seed);
    ready_rng = new(new_seed + 7919);
    source.rng = rng;
    report_burst = 0;
    reverify_burst = 0;
    ticks(7);
    report_mode = READY_HIGH;
    reverify_mode = READY_HIGH;
    rst_n = 1'b1;
    ticks(2);
  endtask

  task automatic run_bench();
    string test_list;
    string seed_list;
    string tests [$];
    string seed_items [$];
    int seeds [$];

    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%s", seed_list)) begin
      seed_list = "1";
    end
    split_list(test_list, tests);
    split_list(seed_list, seed_items);
    foreach (seed_items[k]) begin
      seeds.push_back(seed_items[k].atoi());
    end
    test_name = tests[0];
    seed = seeds[0];
    trace = $test$plusargs("trace");
    scenario_delay_ns = period_ns * 0.1;
    drive_delay_ns = period_ns * 0.2;

    lrc_gf::setup();
    rng = new(seed);
    ready_rng = new(seed + 7919);
    model = new(SLOTS, REVISION);
    cycle = 0;
    watchdog_limit = 40000;
    source = new(rng, model, SLOTS);
    offered_id = -1;
    taken_id = -1;
    report_mode = READY_LOW;
    reverify_mode = READY_LOW;
    report_percent = 100;
    reverify_percent = 100;
    report_burst = 0;
    reverify_burst = 0;
    reset_edges = 0;
    release_edges = 0;
    ready_pending = 0;
    measuring = 0;
    first_offer = -1;
    last_accept = -1;
    window_accepted = 0;
    window_stalls = 0;
    span_first_id = -1;
    span_end_id = -1;
    span_stalls = 0;
    span_run = 0;
    span_longest = 0;
    drains_mark = 0;
    span_stalls_few_waiting = 0;
    records_accepted = 0;
    records_left = 0;
    vectors_active = 0;
    s_rst_n = 1'b0;
    s_in_valid = 1'b0;
    s_in_ready = 1'b0;
    s_report_valid = 1'b0;
    s_report_ready = 1'b0;
    s_reverify_valid = 1'b0;
    s_reverify_ready = 1'b0;
    s_offered_id = -1;
    p_rst_n = 1'b0;
    p_report_valid = 1'b0;
    p_report_ready = 1'b0;
    p_reverify_valid = 1'b0;
    p_reverify_ready = 1'b0;
    $display("bench: test %s, seed %s, period %.3f ns, %0d slots, revision %0d",
             test_list, seed_list, period_ns, SLOTS, REVISION);
    if (seeds.size() != tests.size()) begin
      model.fail($sformatf("%0d tests with %0d seeds", tests.size(), seeds.size()));
    end

    started = 1;
    fork
      clock_loop();
      drive_loop();
    join_none

    // power-up reset with both outputs stopped, so nothing is judged before reset acts
    ticks(8);
    report_mode = READY_HIGH;
    reverify_mode = READY_HIGH;
    rst_n = 1'b1;
    ticks(2);

    foreach (tests[k]) begin
      if (k > 0 && k < seeds.size()) begin
        restart(seeds[k]);
      end
      test_name = tests[k];
      seed = (k < seeds.size()) ? seeds[k] : seed;
      run_test(test_name);
    end
    ticks(20);

    $display("bench: %0d transfers, %0d beats accepted, results %0d passed %0d failed %0d aborted, %0d register records, %0d re-verify requests",
             model.transfers, model.beats_accepted, model.results_passed, model.results_failed,
             model.results_aborted, model.register_records, model.reverify_taken);
    $display("bench: error records by code 1 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             model.error_codes[1], model.error_codes[2], model.error_codes[3], model.error_codes[4],
             model.error_codes[5], model.error_codes[6], model.error_codes[7], model.error_codes[8],
             model.error_codes[9]);
    $display("bench: free outcomes %0d refused, %0d accepted", model.free_refused, model.free_accepted);
    $display("FIGURE cycles %0d", cycle);
    if (model.failures > 0 || stopped) begin
      $display("BENCH FAIL: %0d failed checks in test %s", model.failures, test_list);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    started = 0;
    stopped = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_slot = '0;
    in_chunk = '0;
    in_beat = 1'b0;
    in_data = '0;
    report_ready = 1'b0;
    reverify_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: +period_ns is missing");
      $finish;
    end else if (period_ns < 0.1 || period_ns > 1000.0) begin
      $display("BENCH FAIL: +period_ns=%f is out of range", period_ns);
      $finish;
    end else begin
      run_bench();
    end
  end

endmodule