// Drain crossbar. Each bank's drain pairs are split into two receive FIFOs,
// one per word lane, so that a word which loses arbitration holds up only its
// own lane. Every cycle the eight offered words compete for the eight lane
// banks, element e going to lane bank e mod 8, in rotating order of the banks
// and with word 0 before word 1 within a bank. The grant is registered here
// and a FIFO shifts on it one cycle later, so in the cycle after a grant the
// word is offered from the FIFO's next head instead of its head.
module drain_xbar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0][1:0]      drain_valid,
  input  logic [3:0][1:0][63:0] drain_data,
  input  logic [3:0][1:0][3:0] drain_slot,
  input  logic [3:0][1:0][4:0] drain_element,
  output logic [3:0]           drain_credit,

  output logic [7:0]           write_valid,
  output logic [7:0][3:0]      write_slot,
  output logic [7:0][1:0]      write_row,
  output logic [7:0][63:0]     write_data
);

  localparam int DRAIN_DEPTH = 8;

  logic [3:0][1:0]           head_full;
  logic [3:0][1:0]           head_pending;
  logic [3:0][1:0][7:0]      head_lane;
  logic [3:0][1:0][3:0]      head_slot;
  logic [3:0][1:0][1:0]      head_row;
  logic [3:0][1:0][63:0]     head_data;
  logic [3:0][1:0]           next_pending;
  logic [3:0][1:0][7:0]      next_lane;
  logic [3:0][1:0][3:0]      next_slot;
  logic [3:0][1:0][1:0]      next_row;
  logic [3:0][1:0][63:0]     next_data;
  logic [3:0][1:0]           offer_next;
  logic [3:0][1:0]           offer_valid;
  logic [3:0][1:0][7:0]      offer_lane;
  logic [3:0][1:0][3:0]      offer_slot;
  logic [3:0][1:0][1:0]      offer_row;
  logic [3:0][1:0][63:0]     offer_data;
  logic [3:0][1:0]           head_grant;
  logic [3:0][1:0]           taken;
  logic [7:0][3:0][1:0]      want;
  logic [7:0][3:0]           bank_request;
  logic [7:0][3:0]           bank_grant;
  logic [7:0][3:0]           first;
  logic [7:0][3:0][1:0]      word_grant;

  // receive FIFOs, one per word lane of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]        leave;
    logic signed [4:0] lead;
    logic              credit;

    for (genvar word = 0; word < 2; word++) begin : g_word
      drain_fifo #(
        .DEPTH (DRAIN_DEPTH)
      ) u_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (|drain_valid[bank]),
        .in_pending   (drain_valid[bank][word]),
        .in_slot      (drain_slot[bank][word]),
        .in_element   (drain_element[bank][word]),
        .in_data      (drain_data[bank][word]),
        .head_full    (head_full[bank][word]),
        .head_pending (head_pending[bank][word]),
        .head_lane    (head_lane[bank][word]),
        .head_slot    (head_slot[bank][word]),
        .head_row     (head_row[bank][word]),
        .head_data    (head_data[bank][word]),
        .next_pending (next_pending[bank][word]),
        .next_lane    (next_lane[bank][word]),
        .next_slot    (next_slot[bank][word]),
        .next_row     (next_row[bank][word]),
        .next_data    (next_data[bank][word]),
        .grant        (taken[bank][word]),
        .leave        (leave[word])
      );
    end

    // A pair is free once both of its word lanes have let it go. lead counts
    // how far word lane 0 is ahead of word lane 1.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lead <= '0;
        credit <= 1'b0;
      end else begin
        lead <= lead + 5'(leave[0]) - 5'(leave[1]);
        credit <= (leave[0] & leave[1])
                | (leave[0] & (lead < 0))
                | (leave[1] & (lead > 0));
      end
    end

    assign drain_credit[bank] = credit;
  end

  // offered words
  for (genvar bank = 0; bank < 4; bank++) begin : g_offer
    for (genvar word = 0; word < 2; word++) begin : g_word
      assign offer_next[bank][word] = taken[bank][word] | (head_full[bank][word] & !head_pending[bank][word]);
      assign offer_valid[bank][word] = offer_next[bank][word] ? next_pending[bank][word] : head_pending[bank][word];
      assign offer_lane[bank][word] = offer_next[bank][word] ? next_lane[bank][word] : head_lane[bank][word];
      assign offer_slot[bank][word] = offer_next[bank][word] ? next_slot[bank][word] : head_slot[bank][word];
      assign offer_row[bank][word] = offer_next[bank][word] ? next_row[bank][word] : head_row[bank][word];
      assign offer_data[bank][word] = offer_next[bank][word] ? next_data[bank][word] : head_data[bank][word];
    end
  end

  // lane bank requests
  for (genvar lane = 0; lane < 8; lane++) begin : g_request
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar word = 0; word < 2; word++) begin : g_word
        assign want[lane][bank][word] = offer_valid[bank][word] & offer_lane[bank][word][lane];
      end

      assign bank_request[lane][bank] = |want[lane][bank];
    end
  end

  // bank pick per lane bank
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    round_robin u_pick (
      .request (bank_request[lane]),
      .first   (first[lane]),
      .grant   (bank_grant[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first[lane] <= 4'b0001;
      end else if (|bank_request[lane]) begin
        first[lane] <= {bank_grant[lane][2:0], bank_grant[lane][3]};
      end
    end
  end

  // word grants
  for (genvar lane = 0; lane < 8; lane++) begin : g_grant
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign word_grant[lane][bank][0] = bank_grant[lane][bank] & want[lane][bank][0];
      assign word_grant[lane][bank][1] = bank_grant[lane][bank] & want[lane][bank][1] & !want[lane][bank][0];
    end
  end

  // head words taken
  for (genvar bank = 0; bank < 4; bank++) begin : g_take
    for (genvar word = 0; word < 2; word++) begin : g_word
      logic [7:0] lane_grant;

      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign lane_grant[lane] = word_grant[lane][bank][word];
      end

      assign head_grant[bank][word] = |lane_grant;
    end
  end

  // registered grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= head_grant;
    end
  end

  // lane bank writes
  for (genvar lane = 0; lane < 8; lane++) begin : g_write
    logic [7:0][3:0]  source_slot;
    logic [7:0][1:0]  source_row;
    logic [7:0][63:0] source_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar word = 0; word < 2; word++) begin : g_word
        assign source_slot[2 * bank + word] = offer_slot[bank][word] & {4{word_grant[lane][bank][word]}};
        assign source_row[2 * bank + word] = offer_row[bank][word] & {2{word_grant[lane][bank][word]}};
        assign source_data[2 * bank + word] = offer_data[bank][word] & {64{word_grant[lane][bank][word]}};
      end
    end

    assign write_valid[lane] = |bank_request[lane];

    always_comb begin
      write_slot[lane] = '0;
      write_row[lane] = '0;
      write_data[lane] = '0;
      for (int source = 0; source < 8; source++) begin
        write_slot[lane] = write_slot[lane] | source_slot[source];
        write_row[lane] = write_row[lane] | source_row[source];
        write_data[lane] = write_data[lane] | source_data[source];
      end
    end
  end

endmodule
