// One lookup entry: line tag, state, waiter count and the unpaired waiter
module bank_entry #(
  parameter int WORDS_PER_ENTRY = 4,
  localparam int COUNT_BITS = $clog2(2 * WORDS_PER_ENTRY + 2)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  allocate,
  input  logic [31:0]           allocate_tag,
  input  logic                  add_port0,
  input  logic                  add_port1,
  input  logic [11:0]           waiter_port0,
  input  logic [11:0]           waiter_port1,
  input  logic                  fill,
  input  logic                  release_entry,
  output logic                  free,
  output logic                  pending,
  output logic                  fillable,
  output logic [31:0]           tag,
  output logic [COUNT_BITS-1:0] count,
  output logic [11:0]           unpaired
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    PENDING = 2'd1,
    FULL    = 2'd2,
    FILLED  = 2'd3
  } state_t;

  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(2 * WORDS_PER_ENTRY);

  // The state keeps its two-bit code, because a one-hot recoding puts more logic after the late join signals.
  (* fsm_encoding = "none" *)
  state_t                state;
  logic [COUNT_BITS-1:0] plus_one;
  logic [COUNT_BITS-1:0] plus_two;
  logic                  full_one;
  logic                  full_two;
  logic [COUNT_BITS-1:0] next_count;
  logic                  reaches_full;
  logic                  change;
  logic                  tag_clk;
  logic                  state_clk;

  assign change = allocate || add_port0 || add_port1 || fill || release_entry;

  // tag
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (allocate || reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= allocate_tag;
  end

  // state, count and unpaired waiter
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (change || reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Both sums and their FULL checks come from the registers, so the late join and allocate signals only select.
  assign plus_one = count + 1'b1;
  assign plus_two = count + COUNT_BITS'(2);
  assign full_one = (plus_one >= FULL_COUNT);
  assign full_two = (plus_two >= FULL_COUNT);

  always_comb begin
    if (allocate) begin
      next_count = (add_port0 && add_port1) ? COUNT_BITS'(2) : COUNT_BITS'(1);
      reaches_full = 1'b0;
    end else if (add_port0 && add_port1) begin
      next_count = plus_two;
      reaches_full = full_two;
    end else if (add_port0 || add_port1) begin
      next_count = plus_one;
      reaches_full = full_one;
    end else begin
      next_count = count;
      reaches_full = 1'b0;
    end
  end

  // A fill in the cycle of a hit still takes the hit's waiter, and the entry ends FILLED.
  always_ff @(posedge state_clk) begin
    if (reset) begin
      state <= FREE;
    end else if (fill) begin
      state <= FILLED;
    end else if (release_entry) begin
      state <= FREE;
    end else if (allocate) begin
      state <= PENDING;
    end else if (state == PENDING && reaches_full) begin
      state <= FULL;
    end
  end

  always_ff @(posedge state_clk) begin
    count <= next_count;
  end

  // When both ports join, port 1 is kept. It is the unpaired waiter if the entry held one before, and it goes unused otherwise.
  always_ff @(posedge state_clk) begin
    if (add_port1) begin
      unpaired <= waiter_port1;
    end else if (add_port0) begin
      unpaired <= waiter_port0;
    end
  end

  assign free = (state == FREE);
  assign pending = (state == PENDING);
  assign fillable = (state == PENDING) || (state == FULL);

endmodule
