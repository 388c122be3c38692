// Receive FIFO of one lookup port, from the pin register to the lookup register.
// The head register is the lookup register of the bank, and the FIFO holds DEPTH lookups counting the head.
// An arriving lookup skips the store when it is empty, so an idle bank looks up in the cycle after the pin register.
module bank_lookup_fifo #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pin_valid,
  input  logic [31:0] pin_tag,
  input  logic [11:0] pin_waiter,
  output logic        pin_credit,
  output logic        head_valid,
  output logic [31:0] head_tag,
  output logic [11:0] head_waiter,
  input  logic        head_done
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(STORE_DEPTH - 1);

  logic        input_valid;
  logic [43:0] input_lookup;
  logic        input_clk;

  logic [STORE_DEPTH-1:0][43:0] store;
  logic [STORE_DEPTH-1:0]  store_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_empty;

  logic        head_open;
  logic        take_stored;
  logic        take_input;
  logic        store_input;
  logic        head_clk;
  logic [43:0] head_lookup;

  // pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pin_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pin_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_lookup <= {pin_tag, pin_waiter};
  end

  // head and store moves
  assign store_empty = (store_count == '0);
  assign head_open = !head_valid || head_done;
  assign take_stored = head_open && !store_empty;
  assign take_input = head_open && store_empty && input_valid;
  assign store_input = input_valid && !take_input;

  // store words
  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_store
    clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((store_input && write_pointer == POINTER_BITS'(slot)) || reset),
      .test_enable (scan_en),
      .gated_clk   (store_clk[slot])
    );

    logic [43:0] word;

    always_ff @(posedge store_clk[slot]) begin
      word <= input_lookup;
    end

    assign store[slot] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (store_input) begin
      write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (take_stored) begin
      read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_count <= '0;
    end else if (store_input && !take_stored) begin
      store_count <= store_count + 1'b1;
    end else if (take_stored && !store_input) begin
      store_count <= store_count - 1'b1;
    end
  end

  // lookup register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= !store_empty || input_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_lookup <= store_empty ? input_lookup : store[read_pointer];
  end

  assign head_tag = head_lookup[43:12];
  assign head_waiter = head_lookup[11:0];

  // credit return
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_credit <= 1'b0;
    end else begin
      pin_credit <= head_valid && head_done;
    end
  end

endmodule
