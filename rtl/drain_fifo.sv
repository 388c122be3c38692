// Drain receive FIFO for one word lane of one bank. Each entry is one cycle's
// pair from the bank, so an entry whose word was not sent still takes a place
// and leaves the head at once, which keeps the two word lanes of a bank in step
// for the credit count. The oldest entry is held in a head register in front of
// DEPTH - 1 storage places, so the crossbar arbitrates straight from flops, and
// the head also keeps its lane bank decoded to one hot. Storage holds at most
// DEPTH - 1 entries, because the head is empty with storage in use only in the
// cycle after a head with nothing behind it left.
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

  output logic        head_pending,
  output logic [7:0]  head_lane,
  output logic [3:0]  head_slot,
  output logic [1:0]  head_row,
  output logic [63:0] head_data,
  input  logic        grant,
  output logic        leave
);

  localparam int PLACES = DEPTH - 1;
  localparam int WORD = 73;

  logic [WORD-1:0]              in_word;
  logic [PLACES-1:0]            stored_pending;
  logic [PLACES-1:0][WORD-1:0]  stored_word;
  logic [PLACES-1:0]            write_pointer;
  logic [PLACES-1:0]            read_pointer;
  logic [$clog2(PLACES+1)-1:0]  count;
  logic                         oldest_pending;
  logic [WORD-1:0]              oldest_word;
  logic [WORD-1:0]              next_word;
  logic                         head_full;
  logic                         stored_any;
  logic                         load_early;
  logic                         load_late;
  logic                         head_load;
  logic                         push;
  logic                         pop;
  logic                         head_gated_clk;

  assign in_word = {in_slot, in_element, in_data};
  assign stored_any = (count != '0);

  // head
  assign leave = head_full & (!head_pending | grant);

  // An arriving entry goes straight to the head only when the head and the
  // storage are both empty. Keeping the grant out of this choice keeps the
  // arbitration off the storage clock gates, at the cost of one idle head
  // cycle when the head empties while only the new entry is waiting. The
  // grant is applied last in the head load, which ends on a clock gate.
  assign push = in_valid & (head_full | stored_any);
  assign pop = stored_any & (!head_full | !head_pending | grant);
  assign load_early = (!head_full & (stored_any | in_valid)) | (head_full & !head_pending & stored_any);
  assign load_late = head_full & stored_any;
  assign head_load = load_early | (grant & load_late);

  always_comb begin
    oldest_pending = 1'b0;
    oldest_word = '0;
    for (int place = 0; place < PLACES; place++) begin
      oldest_pending = oldest_pending | (stored_pending[place] & read_pointer[place]);
      oldest_word = oldest_word | (stored_word[place] & {WORD{read_pointer[place]}});
    end
  end

  assign next_word = stored_any ? oldest_word : in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      head_pending <= 1'b0;
    end else if (head_load) begin
      head_full <= 1'b1;
      head_pending <= stored_any ? oldest_pending : in_pending;
    end else if (leave) begin
      head_full <= 1'b0;
      head_pending <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_early | !rst_n | (grant & load_late)),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_slot <= next_word[72:69];
    head_row <= next_word[68:67];
    head_data <= next_word[63:0];
    for (int lane = 0; lane < 8; lane++) begin
      head_lane[lane] <= (next_word[66:64] == 3'(lane));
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
