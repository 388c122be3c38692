// Queue of entry numbers that takes up to two a cycle, the first ahead of the second
module bank_entry_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push_first,
  input  logic [WIDTH-1:0] first_value,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second_value,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_value
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        store [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] next_write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    push_any;
  logic                    push_both;
  logic [WIDTH-1:0]        lead_value;

  assign push_any = push_first || push_second;
  assign push_both = push_first && push_second;
  assign lead_value = push_first ? first_value : second_value;
  assign next_write_pointer = (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;

  // store
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push_any && write_pointer == POINTER_BITS'(slot)) begin
        store[slot] <= lead_value;
      end else if (push_both && next_write_pointer == POINTER_BITS'(slot)) begin
        store[slot] <= second_value;
      end
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push_both) begin
      write_pointer <= (next_write_pointer == LAST_SLOT) ? '0 : next_write_pointer + 1'b1;
    end else if (push_any) begin
      write_pointer <= next_write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

  assign empty = (count == '0);
  assign head_value = store[read_pointer];

endmodule
