module lrc_tracker_context
  import lrc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        open_push,
  input  logic [5:0]  open_slot,
  input  logic [23:0] open_tag,
  input  logic [30:0] open_mask,

  input  logic        granted,
  input  logic [5:0]  granted_slot,
  input  logic        granted_aborted,

  output logic        context_valid,
  output logic [5:0]  context_slot,
  output logic        context_aborted,
  output logic [23:0] context_tag,
  output logic [30:0] context_mask,
  output logic        aborted_room
);

  localparam int BUFFER_DEPTH = 4;

  // write buffer
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [BUFFER_DEPTH-1:0] entry_current;
  logic [5:0]              entry_slot [BUFFER_DEPTH];
  logic [23:0]             entry_tag [BUFFER_DEPTH];
  logic [30:0]             entry_mask [BUFFER_DEPTH];
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    drain;

  // the grant's read, registered one edge after the grant, has the port
  assign drain = (count != '0) && !granted;

  // Each read stops the drain for a cycle, which opens in every cycle never
  // win back. An aborted stripe is therefore granted only while at most one
  // write waits, counting the read of a grant in the cycle before as a
  // write, which leaves at most two. A drained stripe's read is won back
  // three and four edges after its grant, where its drain steps leave the
  // request stream empty, and can raise two waiting writes to three until
  // then. So at most three writes ever wait, and the ingress is never held
  // for them.
  assign aborted_room = (count == '0) || ((count == 3'd1) && !granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_current <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (open_push && (entry_slot[i] == open_slot)) begin
          entry_current[i] <= 1'b0;
        end
      end
      if (drain) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
      if (open_push) begin
        entry_valid[write_pointer] <= 1'b1;
        entry_current[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + 3'(open_push) - 3'(drain);
    end
  end

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic entry_clk;

    lrc_clock_gate u_gate (
      .clk(clk),
      .enable(open_push && (write_pointer == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [5:0]  slot;
    logic [23:0] tag;
    logic [30:0] mask;

    always_ff @(posedge entry_clk) begin
      slot <= open_slot;
      tag <= open_tag;
      mask <= open_mask;
    end

    assign entry_slot[i] = slot;
    assign entry_tag[i] = tag;
    assign entry_mask[i] = mask;
  end

  // context macros
  logic [27:0] low_read;
  logic [27:0] high_read;
  logic [5:0]  port_address;
  logic [23:0] drain_tag;
  logic [30:0] drain_mask;

  assign port_address = granted ? granted_slot : entry_slot[read_pointer];
  assign drain_tag = entry_tag[read_pointer];
  assign drain_mask = entry_mask[read_pointer];

  lrc_context_64x28 u_context_low (
    .clk(clk),
    .test_enable(scan_en),
    .enable(granted || drain),
    .write_enable(!granted),
    .address(port_address),
    .write_data({drain_mask[3:0], drain_tag}),
    .read_data(low_read)
  );

  lrc_context_64x28 u_context_high (
    .clk(clk),
    .test_enable(scan_en),
    .enable(granted || drain),
    .write_enable(!granted),
    .address(port_address),
    .write_data({1'b0, drain_mask[30:4]}),
    .read_data(high_read)
  );

  // newest waiting entry of the granted slot
  logic [BUFFER_DEPTH-1:0] hit;
  logic [23:0]             hit_tag;
  logic [30:0]             hit_mask;

  always_comb begin
    hit_tag = '0;
    hit_mask = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      hit[i] = entry_valid[i] && entry_current[i] && (entry_slot[i] == granted_slot);
      hit_tag = hit_tag | (entry_tag[i] & {24{hit[i]}});
      hit_mask = hit_mask | (entry_mask[i] & {31{hit[i]}});
    end
  end

  // read stage
  logic        lookup_hit;
  logic [23:0] lookup_tag;
  logic [30:0] lookup_mask;
  logic        lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      context_slot <= granted_slot;
      context_aborted <= granted_aborted;
      lookup_hit <= |hit;
    end
  end

  lrc_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag <= hit_tag;
    lookup_mask <= hit_mask;
  end

  assign context_tag = lookup_hit ? lookup_tag : low_read[23:0];
  assign context_mask = lookup_hit ? lookup_mask : {high_read[26:0], low_read[27:24]};

endmodule
