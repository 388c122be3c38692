// Lane crossbar: a short queue of beats from address stage B, whose two
// oldest places are the beat registers that lookups are picked from.
// Each cycle every bank takes up to two lookups, oldest beat first and then
// the lowest lane, on the ports that hold a credit. A beat leaves the queue
// when all its lanes are sent, and the freed places are returned to the input
// stage. Lanes with a bounds error are never sent.
module lane_xbar #(
  parameter int PLACES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [3:0]            beat_slot,
  input  logic [1:0]            beat_number,
  input  logic [7:0][31:0]      lane_tag,
  input  logic [7:0][2:0]       lane_word,
  input  logic [7:0][1:0]       lane_bank,
  input  logic [7:0]            lane_error,
  output logic [1:0]            place_free,

  output logic [3:0][1:0]       lookup_valid,
  output logic [3:0][1:0][31:0] lookup_tag,
  output logic [3:0][1:0][11:0] lookup_waiter,
  input  logic [3:0][1:0]       lookup_credit
);

  localparam int LOOKUP_DEPTH = 12;
  localparam int INDEX_BITS = $clog2(PLACES);

  // queue places
  logic [PLACES-1:0]            place_valid;
  logic [PLACES-1:0][7:0]       place_pending;
  logic [PLACES-1:0][3:0]       place_slot;
  logic [PLACES-1:0][1:0]       place_beat;
  logic [PLACES-1:0][7:0][31:0] place_tag;
  logic [PLACES-1:0][7:0][2:0]  place_word;
  logic [PLACES-1:0][7:0][1:0]  place_bank;

  // candidates of the two beat registers, oldest first
  logic [15:0]       candidate_pending;
  logic [15:0][1:0]  candidate_bank;
  logic [15:0][31:0] candidate_tag;
  logic [15:0][11:0] candidate_waiter;

  for (genvar lane = 0; lane < 16; lane++) begin : g_candidate
    localparam int PLACE = lane / 8;
    localparam int LANE = lane % 8;

    assign candidate_pending[lane] = place_pending[PLACE][LANE];
    assign candidate_bank[lane] = place_bank[PLACE][LANE];
    assign candidate_tag[lane] = place_tag[PLACE][LANE];
    assign candidate_waiter[lane] = {place_slot[PLACE], place_beat[PLACE], 3'(LANE),
                                     place_word[PLACE][LANE]};
  end

  // lookup credits
  logic [3:0][1:0][3:0] credits;
  logic [3:0][1:0]      credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= {8{4'(LOOKUP_DEPTH)}};
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int port = 0; port < 2; port++) begin
          credits[bank][port] <= credits[bank][port] + 4'(lookup_credit[bank][port])
                               - 4'(lookup_valid[bank][port]);
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_available
    for (genvar port = 0; port < 2; port++) begin : g_port
      assign credit_available[bank][port] = credits[bank][port] != 4'd0;
    end
  end

  // pick up to two lanes per bank
  logic [3:0][1:0][15:0] port_select;
  logic [15:0]           picked;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [15:0] wanted;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] seen_one;
    logic [15:0] seen_two;

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        wanted[lane] = candidate_pending[lane] && candidate_bank[lane] == 2'(bank);
      end
    end

    // seen_one[j] and seen_two[j]: at least one or two wanted lanes below j
    always_comb begin
      logic one;
      logic two;
      one = 1'b0;
      two = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        seen_one[lane] = one;
        seen_two[lane] = two;
        two = two || (one && wanted[lane]);
        one = one || wanted[lane];
      end
    end

    assign first = wanted & ~seen_one;
    assign second = wanted & seen_one & ~seen_two;

    // port 0 takes the first lane when it has a credit, port 1 the next one
    assign port_select[bank][0] = credit_available[bank][0] ? first : '0;
    assign port_select[bank][1] = !credit_available[bank][1] ? '0
                                : credit_available[bank][0] ? second : first;

    for (genvar port = 0; port < 2; port++) begin : g_port
      always_comb begin
        lookup_tag[bank][port] = '0;
        lookup_waiter[bank][port] = '0;
        for (int lane = 0; lane < 16; lane++) begin
          lookup_tag[bank][port] |= port_select[bank][port][lane] ? candidate_tag[lane] : '0;
          lookup_waiter[bank][port] |= port_select[bank][port][lane] ? candidate_waiter[lane] : '0;
        end
      end

      assign lookup_valid[bank][port] = port_select[bank][port] != '0;
    end
  end

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < 4; bank++) begin
      picked |= port_select[bank][0] | port_select[bank][1];
    end
  end

  // beats that leave this cycle
  logic [1:0][7:0] pending_left;
  logic [1:0]      done;
  logic [1:0]      shift_first;
  logic [1:0]      shift_rest;

  assign pending_left[0] = place_pending[0] & ~picked[7:0];
  assign pending_left[1] = place_pending[1] & ~picked[15:8];
  assign done[0] = place_valid[0] && pending_left[0] == 8'b0;
  assign done[1] = place_valid[1] && pending_left[1] == 8'b0;

  // Place 0 moves by the beats that leave from places 0 and 1, every later
  // place by both, which closes the gap that a finished place 1 leaves.
  assign shift_first = done[0] ? (done[1] ? 2'd2 : 2'd1) : 2'd0;
  assign shift_rest = 2'(done[0]) + 2'(done[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_free <= 2'd0;
    end else begin
      place_free <= shift_rest;
    end
  end

  // queue update
  logic [PLACES-1:0]      kept_valid;
  logic [PLACES-1:0][INDEX_BITS:0] source;
  logic [PLACES-1:0]      take_beat;
  logic [PLACES-1:0]      load;

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      source[place] = (INDEX_BITS+1)'(place) + (INDEX_BITS+1)'(place == 0 ? shift_first : shift_rest);
      kept_valid[place] = source[place] < (INDEX_BITS+1)'(PLACES)
                       && place_valid[source[place][INDEX_BITS-1:0]];
    end
    for (int place = 0; place < PLACES; place++) begin
      take_beat[place] = beat_valid && !kept_valid[place]
                      && (place == 0 || kept_valid[place == 0 ? 0 : place - 1]);
      load[place] = take_beat[place] || (kept_valid[place] && source[place] != (INDEX_BITS+1)'(place));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      place_pending <= '0;
    end else begin
      for (int place = 0; place < PLACES; place++) begin
        place_valid[place] <= kept_valid[place] || take_beat[place];
        if (take_beat[place]) begin
          place_pending[place] <= ~lane_error;
        end else if (!kept_valid[place]) begin
          place_pending[place] <= 8'b0;
        end else if (source[place] < (INDEX_BITS+1)'(2)) begin
          place_pending[place] <= pending_left[source[place][0]];
        end else begin
          place_pending[place] <= place_pending[source[place][INDEX_BITS-1:0]];
        end
      end
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic                  place_clk;
    logic [3:0]            slot;
    logic [1:0]            beat;
    logic [7:0][31:0]      tag;
    logic [7:0][2:0]       word;
    logic [7:0][1:0]       bank;
    logic [INDEX_BITS-1:0] from;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[place] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    assign from = source[place][INDEX_BITS-1:0];

    always_ff @(posedge place_clk) begin
      if (take_beat[place]) begin
        slot <= beat_slot;
        beat <= beat_number;
        tag <= lane_tag;
        word <= lane_word;
        bank <= lane_bank;
      end else begin
        slot <= place_slot[from];
        beat <= place_beat[from];
        tag <= place_tag[from];
        word <= place_word[from];
        bank <= place_bank[from];
      end
    end

    assign place_slot[place] = slot;
    assign place_beat[place] = beat;
    assign place_tag[place] = tag;
    assign place_word[place] = word;
    assign place_bank[place] = bank;
  end

endmodule
