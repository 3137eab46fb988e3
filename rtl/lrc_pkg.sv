package lrc_pkg;

  // open-slot count, 48 to 64
  parameter int SLOTS = 48;

  // retirement order position, with a lap bit
  parameter int POSITION_BITS = $clog2(SLOTS) + 1;

  parameter int CHUNKS = 31;
  parameter int ARRIVAL_BITS = 2 * CHUNKS;
  parameter int REVISION = 1;

  // transfers accepted and not yet processed by the tracker, and the room
  // for their records
  parameter int INFLIGHT = 10;
  parameter int REPORT_DEPTH = 70;

  // granted stripes held by the retirement unit, enough for one aborted
  // stripe's grant in every cycle
  parameter int STRIPES = 10;

  // request kinds, top to tracker
  parameter logic [2:0] REQ_BEAT = 3'd0;
  parameter logic [2:0] REQ_OPEN = 3'd1;
  parameter logic [2:0] REQ_ABORT = 3'd2;
  parameter logic [2:0] REQ_REGREAD = 3'd3;
  parameter logic [2:0] REQ_ERROR = 3'd4;

  // configuration operation codes
  parameter logic [7:0] OP_OPEN = 8'h01;
  parameter logic [7:0] OP_ABORT = 8'h02;
  parameter logic [7:0] OP_COEF_WRITE = 8'h03;
  parameter logic [7:0] OP_REG_READ = 8'h04;

  // report record types
  parameter logic [3:0] RECORD_STRIPE = 4'h1;
  parameter logic [3:0] RECORD_ERROR = 4'h2;
  parameter logic [3:0] RECORD_REGISTER = 4'h3;
  parameter logic [3:0] RECORD_LOCALIZATION = 4'h4;

  // error codes
  parameter logic [3:0] ERR_SLOT_NOT_OPEN = 4'd1;
  parameter logic [3:0] ERR_CHUNK_NOT_EXPECTED = 4'd2;
  parameter logic [3:0] ERR_DUPLICATE_BEAT = 4'd3;
  parameter logic [3:0] ERR_SLOT_BUSY = 4'd4;
  parameter logic [3:0] ERR_ABORT_NOT_OPEN = 4'd5;
  parameter logic [3:0] ERR_COEF_BUSY = 4'd6;
  parameter logic [3:0] ERR_BAD_ENTRY = 4'd7;
  parameter logic [3:0] ERR_BAD_REGISTER = 4'd8;
  parameter logic [3:0] ERR_BAD_OPCODE = 4'd9;

  // register addresses
  parameter logic [7:0] REG_IDENT = 8'h00;
  parameter logic [7:0] REG_STATUS = 8'h01;
  parameter logic [7:0] REG_STRIPES_RETIRED = 8'h02;
  parameter logic [7:0] REG_STRIPES_FAILED = 8'h03;
  parameter logic [7:0] REG_ERRORS = 8'h04;
  parameter logic [7:0] REG_COEF_FIRST = 8'h10;
  parameter logic [7:0] REG_COEF_LAST = 8'h2E;

  // sequencer request kinds, tracker to top
  parameter logic [1:0] SEQ_DRAIN = 2'd0;
  parameter logic [1:0] SEQ_REDRAIN = 2'd1;
  parameter logic [1:0] SEQ_CANDIDATE = 2'd2;

endpackage
