// Request queue, request output register and request credit count.
// Every allocation queues its entry number, and the head is sent one a cycle while credits last, reading node and line from the entry's tag.
// An allocation of the lowest free entry goes straight to the output register when the queue is empty, which keeps an idle bank at one cycle from lookup to request.
module bank_request_queue #(
  parameter int ENTRIES = 32,
  parameter int REQUEST_DEPTH = 6,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       allocate_lowest,
  input  logic [ENTRY_BITS-1:0]      lowest_entry,
  input  logic [31:0]                lowest_tag,
  input  logic                       allocate_second,
  input  logic [ENTRY_BITS-1:0]      second_entry,
  input  logic [ENTRIES-1:0][31:0]   entry_tag,
  input  logic                       pin_credit,
  output logic                       pin_valid,
  output logic [7:0]                 pin_node,
  output logic [23:0]                pin_line,
  output logic [5:0]                 pin_entry
);

  localparam int CREDIT_BITS = $clog2(REQUEST_DEPTH + 1);

  logic                   credit_valid;
  logic [CREDIT_BITS-1:0] credits;
  logic                   can_send;
  logic                   queue_empty;
  logic [ENTRY_BITS-1:0]  queue_head;
  logic                   send_queued;
  logic                   send_direct;
  logic                   send;
  logic [31:0]            send_tag;
  logic [ENTRY_BITS-1:0]  send_entry;

  // credit pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= pin_credit;
    end
  end

  // credit count
  assign can_send = (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(REQUEST_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_valid);
    end
  end

  // queue of entries waiting for a credit
  assign send_queued = can_send && !queue_empty;
  assign send_direct = can_send && queue_empty && allocate_lowest;
  assign send = send_queued || send_direct;

  bank_entry_fifo #(
    .DEPTH (ENTRIES),
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk          (clk),
    .reset        (reset),
    .push_first   (allocate_lowest && !send_direct),
    .first_value  (lowest_entry),
    .push_second  (allocate_second),
    .second_value (second_entry),
    .pop          (send_queued),
    .empty        (queue_empty),
    .head_value   (queue_head)
  );

  // request output register
  assign send_tag = send_queued ? entry_tag[queue_head] : lowest_tag;
  assign send_entry = send_queued ? queue_head : lowest_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_node <= '0;
      pin_line <= '0;
      pin_entry <= '0;
    end else if (send) begin
      pin_node <= send_tag[31:24];
      pin_line <= send_tag[23:0];
      pin_entry <= 6'(send_entry);
    end
  end

endmodule
