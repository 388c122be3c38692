// Drain crossbar. Each bank's drain pairs are split into two receive FIFOs,
// one per word lane, so that a word which loses arbitration holds up only its
// own lane. Every cycle the eight head words compete for the eight lane banks,
// element e going to lane bank e mod 8. A lane bank wanted by several banks'
// words takes them in rotating order of the banks, and within one bank word 0
// goes before word 1.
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

  logic [3:0][1:0]           head_valid;
  logic [3:0][1:0][7:0]      head_lane;
  logic [3:0][1:0][3:0]      head_slot;
  logic [3:0][1:0][1:0]      head_row;
  logic [3:0][1:0][63:0]     head_data;
  logic [3:0][1:0]           head_grant;
  logic [7:0][3:0][1:0]      want;
  logic [7:0][3:0]           bank_request;
  logic [7:0][3:0]           bank_grant;
  logic [7:0][3:0]           first;
  logic [7:0][3:0][1:0]      word_grant;

  // receive FIFOs, one per word lane of each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]        leave;
    logic [1:0]        left;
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
        .head_pending (head_valid[bank][word]),
        .head_lane    (head_lane[bank][word]),
        .head_slot    (head_slot[bank][word]),
        .head_row     (head_row[bank][word]),
        .head_data    (head_data[bank][word]),
        .grant        (head_grant[bank][word]),
        .leave        (leave[word])
      );
    end

    // A pair is free once both of its word lanes have let it go. lead counts
    // how far word lane 0 is ahead of word lane 1. The leaves are registered
    // first to keep the credit count off the arbitration path, which makes the
    // credit loop one cycle longer.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left <= '0;
        lead <= '0;
        credit <= 1'b0;
      end else begin
        left <= leave;
        lead <= lead + 5'(left[0]) - 5'(left[1]);
        credit <= (left[0] & left[1])
                | (left[0] & (lead < 0))
                | (left[1] & (lead > 0));
      end
    end

    assign drain_credit[bank] = credit;
  end

  // lane bank requests
  for (genvar lane = 0; lane < 8; lane++) begin : g_request
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar word = 0; word < 2; word++) begin : g_word
        assign want[lane][bank][word] = head_valid[bank][word] & head_lane[bank][word][lane];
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

  // lane bank writes
  for (genvar lane = 0; lane < 8; lane++) begin : g_write
    logic [7:0][3:0]  offer_slot;
    logic [7:0][1:0]  offer_row;
    logic [7:0][63:0] offer_data;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar word = 0; word < 2; word++) begin : g_word
        assign offer_slot[2 * bank + word] = head_slot[bank][word] & {4{word_grant[lane][bank][word]}};
        assign offer_row[2 * bank + word] = head_row[bank][word] & {2{word_grant[lane][bank][word]}};
        assign offer_data[2 * bank + word] = head_data[bank][word] & {64{word_grant[lane][bank][word]}};
      end
    end

    assign write_valid[lane] = |bank_request[lane];

    always_comb begin
      write_slot[lane] = '0;
      write_row[lane] = '0;
      write_data[lane] = '0;
      for (int source = 0; source < 8; source++) begin
        write_slot[lane] = write_slot[lane] | offer_slot[source];
        write_row[lane] = write_row[lane] | offer_row[source];
        write_data[lane] = write_data[lane] | offer_data[source];
      end
    end
  end

endmodule
