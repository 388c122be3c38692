// Drain receive FIFO for one word lane of one bank. Each entry is one cycle's
// pair from the bank, so an entry whose word was not sent still takes a place,
// which keeps the two word lanes of a bank in step for the credit count. The
// two oldest entries sit in a head and a next-head register in front of
// DEPTH - 2 storage places, with their lane banks decoded to one hot. The grant
// comes in registered, one cycle after the crossbar took the head, and only
// then do the heads shift and storage pop, so no path runs from the
// arbitration into this FIFO in the cycle of the grant.
module drain_fifo #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_pending,
  input  logic [3:0]  in_slot,
  input  logic [4:0]  in_element,
  input  logic [63:0] in_data,

  output logic        head_full,
  output logic        head_pending,
  output logic [7:0]  head_lane,
  output logic [3:0]  head_slot,
  output logic [1:0]  head_row,
  output logic [63:0] head_data,

  output logic        next_pending,
  output logic [7:0]  next_lane,
  output logic [3:0]  next_slot,
  output logic [1:0]  next_row,
  output logic [63:0] next_data,

  input  logic        grant,
  output logic        leave
);

  localparam int PLACES = DEPTH - 2;
  localparam int WORD = 73;

  logic [WORD-1:0]              in_word;
  logic [PLACES-1:0]            stored_pending;
  logic [PLACES-1:0][WORD-1:0]  stored_word;
  logic [PLACES-1:0]            write_pointer;
  logic [PLACES-1:0]            read_pointer;
  logic [$clog2(PLACES+1)-1:0]  count;
  logic                         oldest_pending;
  logic [WORD-1:0]              oldest_word;
  logic                         next_full;
  logic                         stored_any;
  logic                         head_load;
  logic                         next_load;
  logic                         next_source_pending;
  logic [WORD-1:0]              next_source_word;
  logic                         push;
  logic                         pop;
  logic                         head_gated_clk;
  logic                         next_gated_clk;

  assign in_word = {in_slot, in_element, in_data};
  assign stored_any = (count != '0);

  // The head leaves on the registered grant, or at once when its word was not
  // sent. Storage is in use only while both heads are full.
  assign leave = grant | (head_full & !head_pending);

  // head and next-head loads
  assign head_load = leave ? (next_full | in_valid) : (!head_full & in_valid);
  assign next_load = leave ? (next_full & (stored_any | in_valid)) : (head_full & !next_full & in_valid);
  assign push = in_valid & next_full & (!leave | stored_any);
  assign pop = leave & next_full & stored_any;

  always_comb begin
    oldest_pending = 1'b0;
    oldest_word = '0;
    for (int place = 0; place < PLACES; place++) begin
      oldest_pending = oldest_pending | (stored_pending[place] & read_pointer[place]);
      oldest_word = oldest_word | (stored_word[place] & {WORD{read_pointer[place]}});
    end
  end

  assign next_source_pending = stored_any ? oldest_pending : in_pending;
  assign next_source_word = stored_any ? oldest_word : in_word;

  // head flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      head_pending <= 1'b0;
    end else if (head_load) begin
      head_full <= 1'b1;
      head_pending <= next_full ? next_pending : in_pending;
    end else if (leave) begin
      head_full <= 1'b0;
      head_pending <= 1'b0;
    end
  end

  // next-head flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      next_pending <= 1'b0;
    end else if (next_load) begin
      next_full <= 1'b1;
      next_pending <= next_source_pending;
    end else if (leave) begin
      next_full <= 1'b0;
      next_pending <= 1'b0;
    end
  end

  // head word
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (next_full) begin
      head_slot <= next_slot;
      head_row <= next_row;
      head_data <= next_data;
      head_lane <= next_lane;
    end else begin
      head_slot <= in_slot;
      head_row <= in_element[4:3];
      head_data <= in_data;
      for (int lane = 0; lane < 8; lane++) begin
        head_lane[lane] <= (in_element[2:0] == 3'(lane));
      end
    end
  end

  // next-head word
  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_gated_clk)
  );

  always_ff @(posedge next_gated_clk) begin
    next_slot <= next_source_word[72:69];
    next_row <= next_source_word[68:67];
    next_data <= next_source_word[63:0];
    for (int lane = 0; lane < 8; lane++) begin
      next_lane[lane] <= (next_source_word[66:64] == 3'(lane));
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= PLACES'(1);
      read_pointer <= PLACES'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[PLACES-2:0], write_pointer[PLACES-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[PLACES-2:0], read_pointer[PLACES-1]};
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // storage places
  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic            gated_clk;
    logic            pending;
    logic [WORD-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_pointer[place]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pending <= in_pending;
      word <= in_word;
    end

    assign stored_pending[place] = pending;
    assign stored_word[place] = word;
  end

endmodule
