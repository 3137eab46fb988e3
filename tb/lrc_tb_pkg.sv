package lrc_tb_pkg;

  import lrc_pkg::*;

  typedef enum int {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_ABORTED
  } slot_state_t;

  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_STATUS = 1;
  localparam int EXPECT_COUNTER = 2;

  localparam int DECIDE_OPEN = 0;
  localparam int DECIDE_COEF = 1;

  localparam logic [30:0] FULL_MASK = 31'h7FFF_FFFF;

  typedef struct {
    int id;
    bit bubble;
    int cycles;
    logic [5:0] slot;
    logic [4:0] chunk;
    logic beat;
    logic [255:0] data;
  } transfer_t;

  // gf(2^8) with the polynomial 0x11d
  class lrc_gf;
    static logic [7:0] product_table [256][256];
    static logic [7:0] inverse_table [256];

    static function logic [7:0] multiply(logic [7:0] a, logic [7:0] b);
      logic [7:0] product;
      product = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) begin
          product = product ^ a;
        end
        a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
      end
      return product;
    endfunction

    static function void setup();
      for (int a = 0; a < 256; a++) begin
        inverse_table[a] = 8'h00;
        for (int b = 0; b < 256; b++) begin
          product_table[a][b] = multiply(8'(a), 8'(b));
          if (product_table[a][b] == 8'h01) begin
            inverse_table[a] = 8'(b);
          end
        end
      end
    endfunction

    static function logic [7:0] inverse(logic [7:0] a);
      return inverse_table[a];
    endfunction

    static function logic [255:0] scale(logic [255:0] beat, logic [7:0] coefficient);
      logic [255:0] result;
      result = '0;
      if (coefficient != 8'h00) begin
        for (int k = 0; k < 32; k++) begin
          result[8*k +: 8] = product_table[coefficient][beat[8*k +: 8]];
        end
      end
      return result;
    endfunction
  endclass

  // xorshift64*, so that a seed gives the same run in every simulator
  class lrc_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) ^ (64'(seed) << 32);
      if (state == 0) begin
        state = 64'h1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] beat();
      logic [255:0] value;
      for (int k = 0; k < 8; k++) begin
        value[32*k +: 32] = next();
      end
      return value;
    endfunction

    function logic [7:0] nonzero_byte();
      return 8'(below(255) + 1);
    endfunction
  endclass

  // coefficient tables, c[chunk][j]

  class lrc_code;
    logic [7:0] c [31][3];

    function new();
      for (int i = 0; i < 31; i++) begin
        for (int j = 0; j < 3; j++) begin
          c[i][j] = 8'h00;
        end
      end
    endfunction

    // C[j][i] = 1 / ((i + data_offset) xor (j + row_offset)) on the data chunks
    static function lrc_code cauchy_shifted(int data_offset, int row_offset);
      lrc_code code = new();
      for (int i = 0; i < 24; i++) begin
        for (int j = 0; j < 3; j++) begin
          code.c[i][j] = lrc_gf::inverse(8'(i + data_offset) ^ 8'(j + row_offset));
        end
      end
      for (int j = 0; j < 3; j++) begin
        code.c[28 + j][j] = 8'h01;
      end
      return code;
    endfunction

    static function lrc_code cauchy();
      return cauchy_shifted(0, 32);
    endfunction

    static function lrc_code vandermonde();
      lrc_code code = new();
      logic [7:0] power;
      for (int i = 0; i < 24; i++) begin
        for (int j = 0; j < 3; j++) begin
          power = 8'h01;
          repeat (((i + 1) * (j + 1)) % 255) begin
            power = lrc_gf::multiply(power, 8'h02);
          end
          code.c[i][j] = power;
        end
      end
      for (int j = 0; j < 3; j++) begin
        code.c[28 + j][j] = 8'h01;
      end
      return code;
    endfunction
  endclass

  // record encodings

  function automatic logic [63:0] stripe_record(int slot, logic [23:0] tag, logic [3:0] groups,
                                                logic [2:0] globals, bit aborted);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_STRIPE;
    record[59:54] = 6'(slot);
    record[53:30] = tag;
    record[29:26] = groups;
    record[25:23] = globals;
    record[22] = aborted;
    return record;
  endfunction

  function automatic logic [63:0] error_record(logic [3:0] code, int slot, int chunk, bit beat,
                                               logic [7:0] opcode);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_ERROR;
    record[59:56] = code;
    record[55:50] = 6'(slot);
    record[49:45] = 5'(chunk);
    record[44] = beat;
    record[43:36] = opcode;
    return record;
  endfunction

  function automatic logic [63:0] register_record(logic [7:0] address, logic [31:0] value);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_REGISTER;
    record[59:52] = address;
    record[31:0] = value;
    return record;
  endfunction

  function automatic logic [63:0] localization_record(int slot, logic [23:0] tag, int group, bit found,
                                                      int chunk);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_LOCALIZATION;
    record[59:54] = 6'(slot);
    record[53:30] = tag;
    record[29:28] = 2'(group);
    record[27] = found;
    record[26:22] = 5'(chunk);
    return record;
  endfunction

  function automatic logic [45:0] reverify_request(logic [23:0] tag, int slot, int group,
                                                   logic [2:0] globals, logic [6:0] members);
    logic [45:0] request;
    request = '0;
    request[45:22] = tag;
    request[21:16] = 6'(slot);
    request[15:14] = 2'(group);
    request[13:11] = globals;
    request[10:4] = members;
    return request;
  endfunction

  function automatic string describe(logic [63:0] record);
    case (record[63:60])
      RECORD_STRIPE:
        return $sformatf("stripe result slot %0d tag %06h groups %04b globals %03b aborted %0d (%016h)",
                         record[59:54], record[53:30], record[29:26], record[25:23], record[22], record);
      RECORD_ERROR:
        return $sformatf("error code %0d slot %0d chunk %0d beat %0d opcode %02h (%016h)",
                         record[59:56], record[55:50], record[49:45], record[44], record[43:36], record);
      RECORD_REGISTER:
        return $sformatf("register %02h value %08h (%016h)", record[59:52], record[31:0], record);
      RECORD_LOCALIZATION:
        return $sformatf("localization slot %0d tag %06h group %0d found %0d chunk %0d (%016h)",
                         record[59:54], record[53:30], record[29:28], record[27], record[26:22], record);
      default:
        return $sformatf("record %016h", record);
    endcase
  endfunction

  function automatic string describe_request(logic [45:0] request);
    return $sformatf("re-verify tag %06h slot %0d group %0d globals %03b members %07b (%012h)",
                     request[45:22], request[21:16], request[15:14], request[13:11], request[10:4], request);
  endfunction

  // one stripe as the drives return it

  class lrc_stripe;
    int slot;
    logic [23:0] tag;
    logic [30:0] mask;
    logic [255:0] data [31][2];
    int order [$];

    function new(int slot, logic [23:0] tag, logic [30:0] mask);
      this.slot = slot;
      this.tag = tag;
      this.mask = mask;
    endfunction

    // random data, and parities that make the stripe pass under the code
    function void fill(lrc_random rng, lrc_code code);
      logic [255:0] sum;
      for (int i = 0; i < 31; i++) begin
        for (int b = 0; b < 2; b++) begin
          data[i][b] = (i < 24 && mask[i]) ? rng.beat() : '0;
        end
      end
      for (int g = 0; g < 4; g++) begin
        for (int b = 0; b < 2; b++) begin
          sum = '0;
          for (int k = 0; k < 6; k++) begin
            sum = sum ^ data[6*g + k][b];
          end
          data[24 + g][b] = mask[24 + g] ? sum : '0;
        end
      end
      for (int j = 0; j < 3; j++) begin
        for (int b = 0; b < 2; b++) begin
          sum = '0;
          for (int i = 0; i < 28; i++) begin
            if (mask[i]) begin
              sum = sum ^ lrc_gf::scale(data[i][b], code.c[i][j]);
            end
          end
          if (code.c[28 + j][j] != 8'h00) begin
            sum = lrc_gf::scale(sum, lrc_gf::inverse(code.c[28 + j][j]));
          end
          data[28 + j][b] = mask[28 + j] ? sum : '0;
        end
      end
    endfunction

    // chunks shuffled, the two beats of a chunk together
    function void shuffle(lrc_random rng);
      int chunks [$];
      int pick;
      int first;
      order.delete();
      for (int i = 0; i < 31; i++) begin
        if (mask[i]) begin
          chunks.push_back(i);
        end
      end
      while (chunks.size() > 0) begin
        pick = rng.below(chunks.size());
        first = rng.chance(30) ? 1 : 0;
        order.push_back(2 * chunks[pick] + first);
        order.push_back(2 * chunks[pick] + 1 - first);
        chunks.delete(pick);
      end
    endfunction

    function void corrupt(int chunk, int beat, int index, logic [7:0] value);
      data[chunk][beat][8*index +: 8] = data[chunk][beat][8*index +: 8] ^ value;
    endfunction

    function int beats();
      return order.size();
    endfunction
  endclass

  // expected report records

  class expected_record;
    int kind;
    logic [63:0] choices [$];
    bit optional;
    int decision;
    int low;
    int high;
    logic [7:0] address;
    int frees_slot;
    longint completed;

    function new(int kind);
      this.kind = kind;
      optional = 0;
      decision = -1;
      low = 0;
      high = 0;
      address = 8'h00;
      frees_slot = -1;
      completed = -1;
    endfunction

    function string text();
      string line;
      case (kind)
        EXPECT_STATUS:
          line = $sformatf("STATUS register with %0d to %0d slots in use", low, high);
        EXPECT_COUNTER:
          line = $sformatf("counter register %02h", address);
        default: begin
          line = describe(choices[0]);
          for (int k = 1; k < choices.size(); k++) begin
            line = {line, " or ", describe(choices[k])};
          end
        end
      endcase
      if (optional) begin
        line = {line, " (may be absent)"};
      end
      return line;
    endfunction
  endclass

  // an outcome that the specification leaves free until the port shows it
  class lrc_decision;
    int kind;
    int slot;
    logic [23:0] tag;
    logic [30:0] mask;
    int entry;
    logic [7:0] values [3];
    bit resolved;
    bit refused;

    function new(int kind);
      this.kind = kind;
      resolved = 0;
      refused = 0;
    endfunction
  endclass

  // model of the engine at its ports
  class lrc_scoreboard;
    int slots;
    int revision;
    longint cycle;
    int failures;

    slot_state_t state [64];
    logic [23:0] tag [64];
    logic [30:0] mask [64];
    logic [61:0] arrived [64];
    logic [255:0] local_syndrome [64][4][2];
    logic [255:0] global_syndrome [64][3][2];
    int order [$];
    int outstanding [64];
    int released [64];
    longint completed [64];
    logic [7:0] coef [31][3];

    expected_record reports [$];
    logic [45:0] reverifies [$];

    // every stripe result, error record and request expected, in order
    logic [63:0] issued [$];
    logic [45:0] issued_requests [$];
    lrc_decision decisions [$];
    int unresolved;

    longint transfers;
    longint last_open;

    // records taken since reset, for the counter registers
    longint seen_stripes;
    longint seen_failed;
    longint seen_errors;

    // statistics over the run
    int error_codes [16];
    int results_passed;
    int results_failed;
    int results_aborted;
    int beats_accepted;
    int register_records;
    int reverify_taken;
    int free_refused;
    int free_accepted;
    int drains;
    int latency_max;
    int latency_min;
    int latency_count;

    function new(int slots, int revision);
      this.slots = slots;
      this.revision = revision;
      failures = 0;
      cycle = 0;
      transfers = 0;
      last_open = -100;
      for (int k = 0; k < 16; k++) begin
        error_codes[k] = 0;
      end
      results_passed = 0;
      results_failed = 0;
      results_aborted = 0;
      beats_accepted = 0;
      register_records = 0;
      reverify_taken = 0;
      free_refused = 0;
      free_accepted = 0;
      drains = 0;
      latency_max = 0;
      latency_min = 1 << 30;
      latency_count = 0;
      reset();
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function void reset();
      for (int s = 0; s < 64; s++) begin
        state[s] = SLOT_FREE;
        tag[s] = '0;
        mask[s] = '0;
        arrived[s] = '0;
        outstanding[s] = 0;
        released[s] = 0;
        completed[s] = -1;
      end
      for (int i = 0; i < 31; i++) begin
        for (int j = 0; j < 3; j++) begin
          coef[i][j] = 8'h00;
        end
      end
      order.delete();
      reports.delete();
      reverifies.delete();
      decisions.delete();
      unresolved = 0;
      seen_stripes = 0;
      seen_failed = 0;
      seen_errors = 0;
    endfunction

    function int in_use();
      int count = 0;
      for (int s = 0; s < 64; s++) begin
        if (state[s] != SLOT_FREE) begin
          count++;
        end
      end
      return count;
    endfunction

    function int retiring();
      int count = 0;
      for (int s = 0; s < 64; s++) begin
        if (outstanding[s] > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [61:0] expected_beats(logic [30:0] chunks);
      logic [61:0] bits;
      for (int i = 0; i < 31; i++) begin
        bits[2*i] = chunks[i];
        bits[2*i + 1] = chunks[i];
      end
      return bits;
    endfunction

    function bit complete(int s);
      return (arrived[s] & expected_beats(mask[s])) == expected_beats(mask[s]);
    endfunction

    // expected records

    function void expect_exact(logic [63:0] record, int frees_slot, longint completed_at);
      expected_record entry = new(EXPECT_EXACT);
      entry.choices.push_back(record);
      if (record[63:60] != RECORD_REGISTER) begin
        issued.push_back(record);
      end
      entry.frees_slot = frees_slot;
      entry.completed = completed_at;
      reports.push_back(entry);
    endfunction

    function void expect_beat_error(logic [3:0] code, int slot, int chunk, bit beat);
      expect_exact(error_record(code, slot, chunk, beat, 8'h00), -1, -1);
    endfunction

    // the beat bit of a configuration packet is ignored, so its error may carry it or zero
    function expected_record config_error(logic [3:0] code, logic [3:0] other_code, int slot, bit beat,
                                          logic [7:0] opcode);
      expected_record entry = new(EXPECT_EXACT);
      entry.choices.push_back(error_record(code, slot, 31, beat, opcode));
      issued.push_back(entry.choices[0]);
      if (beat) begin
        entry.choices.push_back(error_record(code, slot, 31, 0, opcode));
      end
      if (other_code != 4'd0) begin
        entry.choices.push_back(error_record(other_code, slot, 31, beat, opcode));
        if (beat) begin
          entry.choices.push_back(error_record(other_code, slot, 31, 0, opcode));
        end
      end
      reports.push_back(entry);
      return entry;
    endfunction

    // retirement

    function void emit_result(int s, bit aborted);
      logic [3:0] groups;
      logic [2:0] globals;
      logic [6:0] members;
      logic [255:0] product;
      bit localize;
      bit found;
      bit globals_zero;
      bit match;
      int group;
      int chunk;
      int hits;
      groups = '0;
      globals = '0;
      if (!aborted) begin
        for (int g = 0; g < 4; g++) begin
          if (mask[s][24 + g] && (local_syndrome[s][g][0] | local_syndrome[s][g][1]) != '0) begin
            groups[g] = 1'b1;
          end
        end
        for (int j = 0; j < 3; j++) begin
          if (mask[s][28 + j] && (global_syndrome[s][j][0] | global_syndrome[s][j][1]) != '0) begin
            globals[j] = 1'b1;
          end
        end
      end
      localize = revision >= 2 && !aborted && $countones(groups) == 1 && mask[s][30:28] == 3'b111;
      expect_exact(stripe_record(s, tag[s], groups, globals, aborted), localize ? -1 : s, completed[s]);
      outstanding[s]++;
      if (aborted) begin
        results_aborted++;
      end else begin
        drains++;
        if (groups != '0 || globals != '0) begin
          results_failed++;
        end else begin
          results_passed++;
        end
      end

      // final revision: test the failing group's candidates
      group = -1;
      found = 0;
      chunk = 0;
      if (localize) begin
        for (int g = 0; g < 4; g++) begin
          if (groups[g]) begin
            group = g;
          end
        end
        globals_zero = 1;
        for (int j = 0; j < 3; j++) begin
          if ((global_syndrome[s][j][0] | global_syndrome[s][j][1]) != '0) begin
            globals_zero = 0;
          end
        end
        if (globals_zero) begin
          found = 1;
          chunk = 24 + group;
        end else begin
          hits = 0;
          for (int i = 6 * group; i < 6 * group + 6; i++) begin
            if (mask[s][i]) begin
              match = 1;
              for (int b = 0; b < 2; b++) begin
                for (int j = 0; j < 3; j++) begin
                  product = lrc_gf::scale(local_syndrome[s][group][b], coef[i][j]);
                  if (product != global_syndrome[s][j][b]) begin
                    match = 0;
                  end
                end
              end
              if (match) begin
                hits++;
                chunk = i;
              end
            end
          end
          found = hits == 1;
          if (!found) begin
            chunk = 0;
          end
        end
        expect_exact(localization_record(s, tag[s], group, found, chunk), s, -1);
      end

      for (int g = 0; g < 4; g++) begin
        if (groups[g] && !(found && g == group)) begin
          members = {mask[s][24 + g], mask[s][6*g +: 6]};
          reverifies.push_back(reverify_request(tag[s], s, g, globals, members));
          issued_requests.push_back(reverifies[$]);
        end
      end
      state[s] = SLOT_FREE;
    endfunction

    function void advance();
      int s;
      while (order.size() > 0) begin
        s = order[0];
        if (state[s] == SLOT_ABORTED) begin
          emit_result(s, 1);
        end else if (state[s] == SLOT_OPEN && complete(s)) begin
          emit_result(s, 0);
        end else begin
          break;
        end
        void'(order.pop_front());
      end
    endfunction

    function void open_slot(int s, logic [23:0] new_tag, logic [30:0] new_mask);
      state[s] = SLOT_OPEN;
      tag[s] = new_tag;
      mask[s] = new_mask;
      arrived[s] = '0;
      completed[s] = -1;
      for (int g = 0; g < 4; g++) begin
        for (int b = 0; b < 2; b++) begin
          local_syndrome[s][g][b] = '0;
        end
      end
      for (int j = 0; j < 3; j++) begin
        for (int b = 0; b < 2; b++) begin
          global_syndrome[s][j][b] = '0;
        end
      end
      order.push_back(s);
      advance();
    endfunction

    // ingress, in acceptance order

    function void process_transfer(int slot, int chunk, bit beat, logic [255:0] data);
      transfers++;
      if (unresolved > 0) begin
        fail("bench: a transfer was accepted while an earlier free outcome was still unresolved");
      end
      if (chunk != 31) begin
        process_beat(slot, chunk, beat, data);
      end else begin
        process_config(slot, beat, data);
      end
    endfunction

    // a transfer taken in the first reset cycles, which the engine may discard
    function void note_discarded(int chunk, logic [255:0] data);
      transfers++;
      if (chunk == 31 && data[7:0] == OP_OPEN) begin
        last_open = transfers;
      end
    endfunction

    function void process_beat(int s, int chunk, bit beat, logic [255:0] data);
      if (s >= slots || state[s] != SLOT_OPEN) begin
        expect_beat_error(ERR_SLOT_NOT_OPEN, s, chunk, beat);
        return;
      end
      if (!mask[s][chunk]) begin
        expect_beat_error(ERR_CHUNK_NOT_EXPECTED, s, chunk, beat);
        return;
      end
      if (arrived[s][2*chunk + beat]) begin
        expect_beat_error(ERR_DUPLICATE_BEAT, s, chunk, beat);
        return;
      end
      arrived[s][2*chunk + beat] = 1'b1;
      beats_accepted++;
      if (chunk < 24) begin
        local_syndrome[s][chunk / 6][beat] = local_syndrome[s][chunk / 6][beat] ^ data;
      end else if (chunk < 28) begin
        local_syndrome[s][chunk - 24][beat] = local_syndrome[s][chunk - 24][beat] ^ data;
      end
      for (int j = 0; j < 3; j++) begin
        global_syndrome[s][j][beat] = global_syndrome[s][j][beat] ^ lrc_gf::scale(data, coef[chunk][j]);
      end
      if (complete(s)) begin
        completed[s] = cycle;
      end
      advance();
    endfunction

    function void process_config(int s, bit beat, logic [255:0] data);
      logic [7:0] opcode;
      logic [7:0] address;
      int entry;
      bit window;
      expected_record expected;
      lrc_decision decision;
      opcode = data[7:0];
      case (opcode)
        OP_OPEN: begin
          last_open = transfers;
          if (s >= slots || state[s] != SLOT_FREE) begin
            void'(config_error(ERR_SLOT_BUSY, 4'd0, s, beat, opcode));
          end else if (outstanding[s] > 0) begin
            // the slot's last record has not left yet, so a refusal is allowed
            expected = config_error(ERR_SLOT_BUSY, 4'd0, s, beat, opcode);
            expected.optional = 1;
            decision = new(DECIDE_OPEN);
            decision.slot = s;
            decision.tag = data[39:16];
            decision.mask = data[94:64];
            expected.decision = decisions.size();
            decisions.push_back(decision);
            unresolved++;
          end else begin
            open_slot(s, data[39:16], data[94:64]);
          end
        end

        OP_ABORT: begin
          if (s >= slots || state[s] != SLOT_OPEN) begin
            void'(config_error(ERR_ABORT_NOT_OPEN, 4'd0, s, beat, opcode));
          end else begin
            state[s] = SLOT_ABORTED;
            completed[s] = -1;
            advance();
          end
        end

        OP_COEF_WRITE: begin
          entry = int'(data[12:8]);
          window = (transfers - last_open <= 8) || retiring() > 0;
          if (entry > 30) begin
            // the specification gives no precedence between the two codes
            void'(config_error(ERR_BAD_ENTRY, (in_use() > 0 || window) ? ERR_COEF_BUSY : 4'd0, s, beat, opcode));
          end else if (in_use() > 0) begin
            void'(config_error(ERR_COEF_BUSY, 4'd0, s, beat, opcode));
          end else if (window) begin
            expected = config_error(ERR_COEF_BUSY, 4'd0, s, beat, opcode);
            expected.optional = 1;
            decision = new(DECIDE_COEF);
            decision.entry = entry;
            decision.values[0] = data[23:16];
            decision.values[1] = data[31:24];
            decision.values[2] = data[39:32];
            expected.decision = decisions.size();
            decisions.push_back(decision);
            unresolved++;
          end else begin
            coef[entry][0] = data[23:16];
            coef[entry][1] = data[31:24];
            coef[entry][2] = data[39:32];
          end
        end

        OP_REG_READ: begin
          address = data[15:8];
          if (address == REG_IDENT) begin
            expect_exact(register_record(address, {8'h4C, 8'(REVISION), 8'(slots), 8'd31}), -1, -1);
          end else if (address == REG_STATUS) begin
            expected = new(EXPECT_STATUS);
            expected.address = address;
            expected.low = in_use();
            expected.high = in_use() + retiring();
            reports.push_back(expected);
          end else if (address >= REG_STRIPES_RETIRED && address <= REG_ERRORS) begin
            expected = new(EXPECT_COUNTER);
            expected.address = address;
            reports.push_back(expected);
          end else if (address >= REG_COEF_FIRST && address <= REG_COEF_LAST) begin
            entry = int'(address - REG_COEF_FIRST);
            expected = new(EXPECT_EXACT);
            expected.choices.push_back(register_record(address, {8'h00, coef[entry][2], coef[entry][1], coef[entry][0]}));
            foreach (decisions[k]) begin
              if (!decisions[k].resolved && decisions[k].kind == DECIDE_COEF && decisions[k].entry == entry) begin
                expected.choices.push_back(register_record(address, {8'h00, decisions[k].values[2],
                                                                     decisions[k].values[1], decisions[k].values[0]}));
              end
            end
            reports.push_back(expected);
          end else begin
            void'(config_error(ERR_BAD_REGISTER, 4'd0, s, beat, opcode));
          end
        end

        default: begin
          void'(config_error(ERR_BAD_OPCODE, 4'd0, s, beat, opcode));
        end
      endcase
    endfunction

    function void resolve(int index, bit refused);
      lrc_decision decision;
      if (index < 0) begin
        return;
      end
      decision = decisions[index];
      decision.resolved = 1;
      decision.refused = refused;
      unresolved--;
      if (refused) begin
        free_refused++;
        return;
      end
      free_accepted++;
      if (decision.kind == DECIDE_OPEN) begin
        open_slot(decision.slot, decision.tag, decision.mask);
      end else begin
        for (int j = 0; j < 3; j++) begin
          coef[decision.entry][j] = decision.values[j];
        end
      end
    endfunction

    // report port

    function logic [31:0] counter(logic [7:0] address);
      case (address)
        REG_STRIPES_RETIRED: return 32'(seen_stripes);
        REG_STRIPES_FAILED: return 32'(seen_failed);
        default: return 32'(seen_errors);
      endcase
    endfunction

    function bit agrees(expected_record entry, logic [63:0] record);
      case (entry.kind)
        EXPECT_STATUS: begin
          if (record[63:60] != RECORD_REGISTER || record[59:52] != entry.address || record[51:9] != '0) begin
            return 0;
          end
          if (record[8] && (revision < 2 || entry.low == entry.high)) begin
            return 0;
          end
          return int'(record[7:0]) >= entry.low && int'(record[7:0]) <= entry.high;
        end
        EXPECT_COUNTER:
          return record == register_record(entry.address, counter(entry.address));
        default: begin
          foreach (entry.choices[k]) begin
            if (entry.choices[k] == record) begin
              return 1;
            end
          end
          return 0;
        end
      endcase
    endfunction

    function void account(expected_record entry, logic [63:0] record);
      case (record[63:60])
        RECORD_STRIPE: begin
          seen_stripes++;
          if (record[29:23] != '0) begin
            seen_failed++;
          end
        end
        RECORD_ERROR: begin
          seen_errors++;
          error_codes[record[59:56]]++;
        end
        RECORD_REGISTER: begin
          register_records++;
        end
        default: begin
        end
      endcase
      if (entry == null) begin
        return;
      end
      if (entry.frees_slot >= 0) begin
        outstanding[entry.frees_slot]--;
        released[entry.frees_slot]++;
      end
      if (entry.completed >= 0 && record[63:60] == RECORD_STRIPE) begin
        latency_count++;
        if (cycle - entry.completed > longint'(latency_max)) begin
          latency_max = int'(cycle - entry.completed);
        end
        if (cycle - entry.completed < longint'(latency_min)) begin
          latency_min = int'(cycle - entry.completed);
        end
      end
    endfunction

    function void check_report(logic [63:0] record);
      expected_record entry;
      forever begin
        if (reports.size() == 0) begin
          fail($sformatf("report record with none expected: %s", describe(record)));
          account(null, record);
          return;
        end
        entry = reports.pop_front();
        if (entry.optional) begin
          if (agrees(entry, record)) begin
            resolve(entry.decision, 1);
            account(entry, record);
            return;
          end
          resolve(entry.decision, 0);
          continue;
        end
        if (!agrees(entry, record)) begin
          fail($sformatf("report record: expected %s, seen %s", entry.text(), describe(record)));
        end
        account(entry, record);
        return;
      end
    endfunction

    function void check_reverify(logic [45:0] request);
      logic [45:0] expected;
      reverify_taken++;
      if (reverifies.size() == 0) begin
        fail($sformatf("re-verify request with none expected: %s", describe_request(request)));
        return;
      end
      expected = reverifies.pop_front();
      if (expected != request) begin
        fail($sformatf("re-verify request: expected %s, seen %s", describe_request(expected),
                       describe_request(request)));
      end
    endfunction

    // records that must still arrive
    function int owed();
      int count = reverifies.size();
      foreach (reports[k]) begin
        if (!reports[k].optional) begin
          count++;
        end
      end
      return count;
    endfunction

    // after a quiet spell, a record that may be absent is taken as absent
    function int close_free_outcomes();
      int closed = 0;
      while (reports.size() > 0 && reports[0].optional) begin
        resolve(reports[0].decision, 0);
        void'(reports.pop_front());
        closed++;
      end
      return closed;
    endfunction

    function void report_missing();
      while (reports.size() > 0) begin
        fail($sformatf("report record never seen: %s", reports[0].text()));
        if (reports[0].frees_slot >= 0) begin
          outstanding[reports[0].frees_slot]--;
          released[reports[0].frees_slot]++;
        end
        if (reports[0].optional) begin
          resolve(reports[0].decision, 0);
        end
        void'(reports.pop_front());
      end
      while (reverifies.size() > 0) begin
        fail($sformatf("re-verify request never seen: %s", describe_request(reverifies.pop_front())));
      end
    endfunction
  endclass

  // ingress transfers as the bench offers them, and the slots it hands out
  class lrc_source;
    transfer_t pending [$];
    int next_id;
    int slots;
    int claim_target [64];
    lrc_random rng;
    lrc_scoreboard model;

    function new(lrc_random rng, lrc_scoreboard model, int slots);
      this.rng = rng;
      this.model = model;
      this.slots = slots;
      next_id = 0;
      clear_claims();
    endfunction

    function void push(int slot, int chunk, bit beat, logic [255:0] data);
      transfer_t item;
      item.id = next_id;
      item.bubble = 0;
      item.cycles = 0;
      item.slot = 6'(slot);
      item.chunk = 5'(chunk);
      item.beat = beat;
      item.data = data;
      next_id++;
      pending.push_back(item);
    endfunction

    function void bubble(int count);
      transfer_t item;
      item.id = -2;
      item.bubble = 1;
      item.cycles = count;
      item.slot = '0;
      item.chunk = '0;
      item.beat = 1'b0;
      item.data = '0;
      pending.push_back(item);
    endfunction

    // configuration packets carry junk in every bit that they do not name
    function logic [255:0] config_data(logic [7:0] opcode);
      logic [255:0] data;
      data = rng.beat();
      data[7:0] = opcode;
      return data;
    endfunction

    function void push_config(int slot, logic [255:0] data);
      push(slot, 31, 1'(rng.below(2)), data);
    endfunction

    function void push_open(int slot, logic [23:0] tag, logic [30:0] mask);
      logic [255:0] data;
      data = config_data(OP_OPEN);
      data[39:16] = tag;
      data[94:64] = mask;
      push_config(slot, data);
    endfunction

    function void push_abort(int slot);
      push_config(slot, config_data(OP_ABORT));
    endfunction

    function void push_coef(int entry, logic [7:0] c0, logic [7:0] c1, logic [7:0] c2);
      logic [255:0] data;
      data = config_data(OP_COEF_WRITE);
      data[12:8] = 5'(entry);
      data[23:16] = c0;
      data[31:24] = c1;
      data[39:32] = c2;
      push_config(rng.below(64), data);
    endfunction

    function void push_read(logic [7:0] address);
      logic [255:0] data;
      data = config_data(OP_REG_READ);
      data[15:8] = address;
      push_config(rng.below(64), data);
    endfunction

    function void push_code(lrc_code code);
      for (int e = 0; e < 31; e++) begin
        push_coef(e, code.c[e][0], code.c[e][1], code.c[e][2]);
      end
    endfunction

    function void push_beat(lrc_stripe stripe, int position);
      int chunk;
      int beat;
      chunk = stripe.order[position] / 2;
      beat = stripe.order[position] % 2;
      push(stripe.slot, chunk, 1'(beat), stripe.data[chunk][beat]);
    endfunction

    function void push_beats(lrc_stripe stripe, int first, int count);
      for (int k = first; k < first + count && k < stripe.beats(); k++) begin
        push_beat(stripe, k);
      end
    endfunction

    function void push_stripe(lrc_stripe stripe);
      push_open(stripe.slot, stripe.tag, stripe.mask);
      push_beats(stripe, 0, stripe.beats());
    endfunction

    function lrc_stripe make_stripe(int slot, logic [30:0] mask, lrc_code code);
      lrc_stripe stripe;
      stripe = new(slot, 24'(rng.next()), mask);
      stripe.fill(rng, code);
      stripe.shuffle(rng);
      return stripe;
    endfunction

    function void corrupt_random(lrc_stripe stripe, int chunk);
      stripe.corrupt(chunk, rng.below(2), rng.below(32), rng.nonzero_byte());
    endfunction

    // a beat of data that no stripe holds, for refused beats
    function logic [255:0] junk_beat();
      return rng.beat();
    endfunction

    function bit slot_available(int s);
      return s < slots && model.state[s] == SLOT_FREE && model.outstanding[s] == 0
             && (claim_target[s] < 0 || model.released[s] >= claim_target[s]);
    endfunction

    function void claim(int s);
      claim_target[s] = model.released[s] + 1;
    endfunction

    function int claim_slot();
      int candidates [$];
      int s;
      for (int k = 0; k < slots; k++) begin
        if (slot_available(k)) begin
          candidates.push_back(k);
        end
      end
      if (candidates.size() == 0) begin
        return -1;
      end
      s = candidates[rng.below(candidates.size())];
      claim(s);
      return s;
    endfunction

    function int take_slot();
      int s = claim_slot();
      if (s < 0) begin
        model.fail("bench: no free slot to open");
        return 0;
      end
      return s;
    endfunction

    function void clear_claims();
      for (int s = 0; s < 64; s++) begin
        claim_target[s] = -1;
      end
    endfunction

    // an unclaimed slot that is not open, for refused beats and aborts
    function int idle_slot();
      for (int tries = 0; tries < 200; tries++) begin
        int s = rng.below(slots);
        if (slot_available(s)) begin
          return s;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
