// Drain engine: sends every waiter of a filled entry its word of the line, then frees the entry.
// Filled entries are taken in fill order, each once the waiter queue holds none of its pairs.
// Each step reads one waiter word and the entry's line buffer row, and the output register takes both words a cycle later.
// The unpaired waiter goes last, from the entry's own flops, and the entry is freed after the last step.
module bank_drain #(
  parameter int ENTRIES = 32,
  parameter int DRAIN_DEPTH = 12,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int WORDS_PER_ENTRY = 128 / ENTRIES,
  localparam int COUNT_BITS = $clog2(2 * WORDS_PER_ENTRY + 2)
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               fill_valid,
  input  logic [ENTRY_BITS-1:0]              fill_entry,
  input  logic                               line_busy,
  input  logic [ENTRIES-1:0][COUNT_BITS-1:0] entry_count,
  input  logic [ENTRIES-1:0][11:0]           entry_unpaired,
  output logic [ENTRY_BITS-1:0]              query_entry,
  input  logic                               query_pending,
  output logic [ENTRIES-1:0]                 release_entry,
  output logic                               waiter_read,
  output logic [6:0]                         waiter_address,
  input  logic [23:0]                        waiter_pair,
  output logic                               line_read,
  output logic [5:0]                         line_row,
  input  logic [511:0]                       line_data,
  input  logic                               pin_credit,
  output logic [1:0]                         pin_valid,
  output logic [127:0]                       pin_data,
  output logic [7:0]                         pin_slot,
  output logic [9:0]                         pin_element
);

  localparam int STEP_BITS = COUNT_BITS - 1;
  localparam int CREDIT_BITS = $clog2(DRAIN_DEPTH + 1);

  logic                   order_empty;
  logic [ENTRY_BITS-1:0]  order_head;
  logic                   advance;
  logic                   current_valid;
  logic [ENTRY_BITS-1:0]  current_entry;
  logic [COUNT_BITS-1:0]  current_count;
  logic [STEP_BITS-1:0]   step;
  logic [STEP_BITS-1:0]   last_step;
  logic                   final_step;
  logic                   unpaired_step;

  logic                   credit_valid;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;

  logic                   read_valid;
  logic                   read_pair;
  logic [11:0]            read_unpaired;
  logic [1:0][11:0]       waiter;
  logic [1:0]             lane_valid;
  logic [1:0]             lane_clk;

  // fill order
  bank_entry_fifo #(
    .DEPTH (ENTRIES),
    .WIDTH (ENTRY_BITS)
  ) u_order (
    .clk          (clk),
    .reset        (reset),
    .push_first   (fill_valid),
    .first_value  (fill_entry),
    .push_second  (1'b0),
    .second_value ('0),
    .pop          (advance && !order_empty),
    .empty        (order_empty),
    .head_value   (order_head)
  );

  // current entry
  assign advance = !current_valid || (issue && final_step);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= !order_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_entry <= order_head;
    end
  end

  // Steps 0 to n/2 - 1 read the waiter pairs, and for an odd count n the step n/2 sends the unpaired waiter.
  assign current_count = entry_count[current_entry];
  assign last_step = STEP_BITS'((current_count - 1'b1) >> 1);
  assign final_step = (step == last_step);
  assign unpaired_step = (step == STEP_BITS'(current_count >> 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (issue && final_step) begin
      step <= '0;
    end else if (issue) begin
      step <= step + 1'b1;
    end
  end

  // drain credits, one for each cycle's pair of words
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= pin_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(DRAIN_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_valid);
    end
  end

  // issue a step
  assign query_entry = current_entry;
  assign issue = current_valid && !query_pending && !line_busy && credits != '0;

  assign waiter_read = issue && !unpaired_step;
  assign waiter_address = 7'(current_entry * WORDS_PER_ENTRY) + 7'(step);
  assign line_read = issue;
  assign line_row = 6'(current_entry);

  // The release is registered to let the free picks start from a register. The entry turns FREE one cycle after its last step.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_release
    always_ff @(posedge clk) begin
      if (reset) begin
        release_entry[entry] <= 1'b0;
      end else begin
        release_entry[entry] <= issue && final_step && current_entry == ENTRY_BITS'(entry);
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_pair <= !unpaired_step;
      read_unpaired <= entry_unpaired[current_entry];
    end
  end

  // word select
  assign waiter[0] = read_pair ? waiter_pair[11:0] : read_unpaired;
  assign waiter[1] = waiter_pair[23:12];
  assign lane_valid[0] = read_valid;
  assign lane_valid[1] = read_valid && read_pair;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [63:0] data;
    logic [3:0]  slot;
    logic [4:0]  element;

    always_ff @(posedge clk) begin
      if (reset) begin
        pin_valid[lane] <= 1'b0;
      end else begin
        pin_valid[lane] <= lane_valid[lane];
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid[lane] || reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      if (reset) begin
        data <= '0;
        slot <= '0;
        element <= '0;
      end else begin
        data <= line_data[64*waiter[lane][2:0]+:64];
        slot <= waiter[lane][11:8];
        element <= waiter[lane][7:3];
      end
    end

    assign pin_data[64*lane+:64] = data;
    assign pin_slot[4*lane+:4] = slot;
    assign pin_element[5*lane+:5] = element;
  end

endmodule
