// Waiter write queue: takes up to two waiter pairs a cycle and writes one word of the waiter list a cycle.
// Pairs land in two input registers first and move into the queue in the next cycle, so that the lookup cycle ends at a register.
// Room means two free places, counting the input registers as taken, and the drain asks whether an entry still has a pair anywhere in here.
module bank_waiter_queue #(
  parameter int ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int WORDS_PER_ENTRY = 128 / ENTRIES,
  localparam int INDEX_BITS = $clog2(WORDS_PER_ENTRY)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [1:0]                 pair_valid,
  input  logic [1:0][23:0]           pair_waiters,
  input  logic [1:0][ENTRY_BITS-1:0] pair_entry,
  input  logic [1:0][INDEX_BITS-1:0] pair_index,
  output logic                       room,
  input  logic [ENTRY_BITS-1:0]      query_entry,
  output logic                       query_pending,
  output logic                       write_enable,
  output logic [6:0]                 write_address,
  output logic [63:0]                write_data
);

  // The depth must be a power of two, because the pointers wrap freely.
  localparam int DEPTH = 4;
  localparam int ITEM_BITS = 24 + ENTRY_BITS + INDEX_BITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 3);

  logic [1:0]                staged_valid;
  logic [1:0][ITEM_BITS-1:0] staged_item;
  logic [1:0]                staged_clk;

  logic [DEPTH-1:0]                slot_valid;
  logic [DEPTH-1:0][ITEM_BITS-1:0] slot_item;
  logic [DEPTH-1:0]                slot_clk;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS-1:0]         second_pointer;
  logic [ITEM_BITS-1:0]            lead_item;
  logic                            move_any;
  logic                            move_both;

  logic [DEPTH+1:0]          places;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [ITEM_BITS-1:0]      head_item;
  logic [23:0]               head_waiters;
  logic [ENTRY_BITS-1:0]     head_entry;
  logic [INDEX_BITS-1:0]     head_index;
  logic [DEPTH+1:0]          holds_query;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= pair_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (pair_valid[port] || reset),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[port])
    );

    logic [ITEM_BITS-1:0] item;

    always_ff @(posedge staged_clk[port]) begin
      item <= {pair_waiters[port], pair_entry[port], pair_index[port]};
    end

    assign staged_item[port] = item;
  end

  // move into the queue
  assign move_any = |staged_valid;
  assign move_both = &staged_valid;
  assign lead_item = staged_valid[0] ? staged_item[0] : staged_item[1];
  assign second_pointer = write_pointer + 1'b1;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic take_lead;
    logic take_second;
    logic [ITEM_BITS-1:0] item;

    assign take_lead = move_any && write_pointer == POINTER_BITS'(slot);
    assign take_second = move_both && second_pointer == POINTER_BITS'(slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (take_lead || take_second || reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      item <= take_lead ? lead_item : staged_item[1];
    end

    assign slot_item[slot] = item;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
      end else if (take_lead || take_second) begin
        slot_valid[slot] <= 1'b1;
      end else if (write_enable && read_pointer == POINTER_BITS'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(staged_valid[0]) + POINTER_BITS'(staged_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (write_enable) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // room for two new pairs
  assign places = {slot_valid, staged_valid};

  always_comb begin
    occupancy = '0;
    for (int place = 0; place < DEPTH + 2; place++) begin
      occupancy = occupancy + OCCUPANCY_BITS'(places[place]);
    end
  end

  assign room = (occupancy <= OCCUPANCY_BITS'(DEPTH - 2));

  // waiter list write
  assign head_item = slot_item[read_pointer];
  assign head_waiters = head_item[ITEM_BITS-1-:24];
  assign head_entry = head_item[INDEX_BITS+:ENTRY_BITS];
  assign head_index = head_item[INDEX_BITS-1:0];

  assign write_enable = slot_valid[read_pointer];
  assign write_address = 7'(head_entry * WORDS_PER_ENTRY) + 7'(head_index);
  assign write_data = {20'b0, head_waiters[23:12], 20'b0, head_waiters[11:0]};

  // pairs still queued for the drain's entry
  for (genvar port = 0; port < 2; port++) begin : g_stage_query
    assign holds_query[port] = staged_valid[port] && staged_item[port][INDEX_BITS+:ENTRY_BITS] == query_entry;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_query
    assign holds_query[slot+2] = slot_valid[slot] && slot_item[slot][INDEX_BITS+:ENTRY_BITS] == query_entry;
  end

  assign query_pending = |holds_query;

endmodule
