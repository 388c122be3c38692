// Lookup array: both ports compare their line with every PENDING entry and with each other in one cycle.
// A hit joins the entry, and a miss allocates the lowest free entry (port 1 the second lowest when port 0 also allocates), both picked at the end of the previous cycle.
// A join either fills the entry's unpaired flops or completes a pair for the waiter write queue, and the array is written at the end of the cycle.
// A port stalls only when it needs a free entry and none is left, or when the waiter queue has fewer than two free places.
module bank_lookup #(
  parameter int ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int WORDS_PER_ENTRY = 128 / ENTRIES,
  localparam int INDEX_BITS = $clog2(WORDS_PER_ENTRY),
  localparam int COUNT_BITS = $clog2(2 * WORDS_PER_ENTRY + 2)
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [1:0]                         head_valid,
  input  logic [1:0][31:0]                   head_tag,
  input  logic [1:0][11:0]                   head_waiter,
  output logic [1:0]                         head_done,
  input  logic                               queue_room,
  output logic                               allocate_lowest,
  output logic [ENTRY_BITS-1:0]              lowest_entry,
  output logic [31:0]                        lowest_tag,
  output logic                               allocate_second,
  output logic [ENTRY_BITS-1:0]              second_entry,
  output logic [1:0]                         pair_valid,
  output logic [1:0][23:0]                   pair_waiters,
  output logic [1:0][ENTRY_BITS-1:0]         pair_entry,
  output logic [1:0][INDEX_BITS-1:0]         pair_index,
  input  logic [ENTRIES-1:0]                 fill,
  input  logic [ENTRIES-1:0]                 release_entry,
  output logic [ENTRIES-1:0][31:0]           entry_tag,
  output logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_count,
  output logic [ENTRIES-1:0][11:0]           entry_unpaired,
  output logic [ENTRIES-1:0]                 entry_fillable
);

  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0]      pending;
  logic [2:0][ENTRIES-1:0] candidate;
  logic [2:0][ENTRIES-1:0] next_lowest;
  logic [2:0][ENTRIES-1:0] next_second;
  logic [2:0]              next_any_free;
  logic [2:0]              next_two_free;
  logic [1:0]              taken_count;
  logic [ENTRIES-1:0]      lowest;
  logic [ENTRIES-1:0]      second;
  logic                    any_free;
  logic                    two_free;

  logic [ENTRIES-1:0]                 entry_odd;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] entry_pairs;

  logic [1:0][ENTRIES-1:0]    match;
  logic [1:0]                 hit;
  logic [1:0]                 odd;
  logic [1:0][11:0]           hit_unpaired;
  logic [1:0][INDEX_BITS-1:0] hit_index;
  logic [1:0][ENTRY_BITS-1:0] hit_entry;
  logic                       same_line;

  logic go0;
  logic go1;
  logic allocate0;
  logic allocate1;
  logic port1_space;
  logic lowest_to_port0;
  logic lowest_to_port1;
  logic second_to_port1;
  logic port1_joins_lowest;

  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] add0;
  logic [ENTRIES-1:0] add1;

  // free entry picks
  // The picks for the next cycle are made for none, one and two allocations in this cycle, and the late allocate decision only selects among them.
  // Allocations always take the lowest pick first and then the second.
  assign candidate[0] = free | release_entry;
  assign candidate[1] = (free & ~lowest) | release_entry;
  assign candidate[2] = (free & ~lowest & ~second) | release_entry;

  for (genvar taken = 0; taken < 3; taken++) begin : g_pick
    bank_free_pick #(
      .ENTRIES (ENTRIES)
    ) u_pick (
      .free     (candidate[taken]),
      .lowest   (next_lowest[taken]),
      .second   (next_second[taken]),
      .any_free (next_any_free[taken]),
      .two_free (next_two_free[taken])
    );
  end

  assign taken_count = allocate_second ? 2'd2 : {1'b0, allocate_lowest};

  always_ff @(posedge clk) begin
    if (reset) begin
      lowest <= ENTRIES'(1);
      second <= ENTRIES'(2);
      any_free <= 1'b1;
      two_free <= 1'b1;
    end else begin
      lowest <= next_lowest[taken_count];
      second <= next_second[taken_count];
      any_free <= next_any_free[taken_count];
      two_free <= next_two_free[taken_count];
    end
  end

  always_comb begin
    lowest_entry = '0;
    second_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lowest_entry = lowest_entry | (lowest[entry] ? ENTRY_BITS'(entry) : '0);
      second_entry = second_entry | (second[entry] ? ENTRY_BITS'(entry) : '0);
    end
  end

  // compare
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_count
    assign entry_odd[entry] = entry_count[entry][0];
    assign entry_pairs[entry] = INDEX_BITS'(entry_count[entry] >> 1);
  end

  for (genvar port = 0; port < 2; port++) begin : g_compare
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign match[port][entry] = pending[entry] && entry_tag[entry] == head_tag[port];
    end

    assign hit[port] = |match[port];

    logic [ENTRIES-1:0]    port_match;
    logic                  any_odd;
    logic [11:0]           unpaired;
    logic [INDEX_BITS-1:0] pairs;
    logic [ENTRY_BITS-1:0] number;

    assign port_match = match[port];

    always_comb begin
      any_odd = 1'b0;
      unpaired = '0;
      pairs = '0;
      number = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        any_odd = any_odd | (port_match[entry] && entry_odd[entry]);
        unpaired = unpaired | (port_match[entry] ? entry_unpaired[entry] : '0);
        pairs = pairs | (port_match[entry] ? entry_pairs[entry] : '0);
        number = number | (port_match[entry] ? ENTRY_BITS'(entry) : '0);
      end
    end

    assign odd[port] = any_odd;
    assign hit_unpaired[port] = unpaired;
    assign hit_index[port] = pairs;
    assign hit_entry[port] = number;
  end

  assign same_line = head_valid[0] && head_tag[0] == head_tag[1];

  // port 0
  assign go0 = head_valid[0] && queue_room && (hit[0] || any_free);
  assign allocate0 = go0 && !hit[0];

  // Port 1 on port 0's line follows port 0 to keep a line from getting two entries in one cycle.
  assign port1_space = allocate0 ? two_free : any_free;
  assign go1 = head_valid[1] && (same_line ? go0 : queue_room && (hit[1] || port1_space));
  assign allocate1 = go1 && !same_line && !hit[1];

  assign head_done = {go1, go0};

  // The allocation cases are decoded once, and each entry only combines them with its own picks.
  assign lowest_to_port0 = allocate0;
  assign lowest_to_port1 = allocate1 && !allocate0;
  assign second_to_port1 = allocate0 && allocate1;
  assign port1_joins_lowest = allocate0 && head_valid[1] && same_line;

  // entry updates
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign allocate[entry] = (lowest[entry] && (lowest_to_port0 || lowest_to_port1)) || (second[entry] && second_to_port1);

    // The join terms test the queue room directly, because a hit goes ahead whenever the queue has room.
    assign add0[entry] = (head_valid[0] && queue_room && match[0][entry]) || (lowest[entry] && lowest_to_port0);
    assign add1[entry] = (head_valid[1] && queue_room && match[1][entry]) || (lowest[entry] && (lowest_to_port1 || port1_joins_lowest))
                         || (second[entry] && second_to_port1);

    bank_entry #(
      .WORDS_PER_ENTRY (WORDS_PER_ENTRY)
    ) u_entry (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .allocate      (allocate[entry]),
      .allocate_tag  (second[entry] ? head_tag[1] : lowest_tag),
      .add_port0     (add0[entry]),
      .add_port1     (add1[entry]),
      .waiter_port0  (head_waiter[0]),
      .waiter_port1  (head_waiter[1]),
      .fill          (fill[entry]),
      .release_entry (release_entry[entry]),
      .free          (free[entry]),
      .pending       (pending[entry]),
      .fillable      (entry_fillable[entry]),
      .tag           (entry_tag[entry]),
      .count         (entry_count[entry]),
      .unpaired      (entry_unpaired[entry])
    );
  end

  // requests, the lowest entry first
  assign lowest_tag = allocate0 ? head_tag[0] : head_tag[1];
  assign allocate_lowest = allocate0 || allocate1;
  assign allocate_second = allocate0 && allocate1;

  // Pair 0 is port 0 joining an unpaired waiter, or both ports joining one even entry.
  // Pair 1 is port 1 joining an unpaired waiter of another line.
  assign pair_valid[0] = go0 && ((hit[0] && odd[0]) || (same_line && go1));
  assign pair_waiters[0] = (hit[0] && odd[0]) ? {head_waiter[0], hit_unpaired[0]} : {head_waiter[1], head_waiter[0]};
  assign pair_entry[0] = hit[0] ? hit_entry[0] : lowest_entry;
  assign pair_index[0] = hit[0] ? hit_index[0] : '0;

  assign pair_valid[1] = go1 && !same_line && hit[1] && odd[1];
  assign pair_waiters[1] = {head_waiter[1], hit_unpaired[1]};
  assign pair_entry[1] = hit_entry[1];
  assign pair_index[1] = hit_index[1];

endmodule
