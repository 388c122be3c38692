// Lane crossbar: each cycle it picks up to two lookups per bank from the two
// oldest beats, the older beat first and then the lower lane, on the ports
// that hold a credit, and registers them as the lookup outputs. The beat in
// address stage B stands in for an empty beat register, so an idle unit sends
// in the cycle after stage B. Beats that cannot move up wait in a short FIFO,
// and every beat that leaves returns its place to the input stage.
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
  localparam int WAITING = PLACES - 2;
  localparam int POINTER_BITS = WAITING > 1 ? $clog2(WAITING) : 1;

  typedef struct packed {
    logic [3:0]       slot;
    logic [1:0]       beat;
    logic [7:0][31:0] tag;
    logic [7:0][2:0]  word;
    logic [7:0][1:0]  bank;
  } beat_t;

  beat_t incoming;

  assign incoming = {beat_slot, beat_number, lane_tag, lane_word, lane_bank};

  // beat registers (0 is the older) and the waiting FIFO
  logic [1:0]              held_valid;
  logic [1:0][7:0]         held_pending;
  beat_t                   older;
  beat_t                   younger;
  logic [WAITING-1:0][7:0] waiting_error;
  beat_t [WAITING-1:0]     waiting;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   waiting_count;
  logic                    waiting_empty;

  assign waiting_empty = waiting_count == '0;

  // The stage B beat stands in for an empty beat register. The FIFO is empty
  // whenever a beat register is, so this keeps the beats in order.
  logic [1:0]      candidate_valid;
  logic [1:0][7:0] candidate_pending;
  beat_t [1:0]     candidate;

  always_comb begin
    candidate_valid = held_valid;
    candidate_pending = held_pending;
    if (!held_valid[0]) begin
      candidate_valid = {1'b0, beat_valid};
      candidate_pending = {8'b0, beat_valid ? ~lane_error : 8'b0};
    end else if (!held_valid[1]) begin
      candidate_valid[1] = beat_valid;
      candidate_pending[1] = beat_valid ? ~lane_error : 8'b0;
    end
  end

  always_comb begin
    candidate = {younger, older};
    if (!held_valid[0]) begin
      candidate[0] = incoming;
    end else if (!held_valid[1]) begin
      candidate[1] = incoming;
    end
  end

  // lookup credits, with a registered flag for a nonzero count. The flag is
  // formed so that the late send decision only enters its last gates.
  logic [3:0][1:0][3:0] credits;
  logic [3:0][1:0]      credit_available;
  logic [3:0][1:0]      send;

  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [3:0] count;
      logic       returned;
      logic       sent;

      assign count = credits[bank][port];
      assign returned = lookup_credit[bank][port];
      assign sent = send[bank][port];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credits[bank][port] <= 4'(LOOKUP_DEPTH);
          credit_available[bank][port] <= 1'b1;
        end else begin
          if (sent && !returned) begin
            credits[bank][port] <= count - 4'd1;
          end else if (returned && !sent) begin
            credits[bank][port] <= count + 4'd1;
          end
          credit_available[bank][port] <= count > 4'd1 || returned || (count == 4'd1 && !sent);
        end
      end
    end
  end

  // the 16 candidate lanes, older beat first
  logic [15:0]       lane_pending;
  logic [15:0][1:0]  lane_bank_of;
  logic [15:0][31:0] lane_tag_of;
  logic [15:0][11:0] lane_waiter_of;

  for (genvar lane = 0; lane < 16; lane++) begin : g_candidate
    localparam int BEAT = lane / 8;
    localparam int LANE = lane % 8;

    assign lane_pending[lane] = candidate_pending[BEAT][LANE];
    assign lane_bank_of[lane] = candidate[BEAT].bank[LANE];
    assign lane_tag_of[lane] = candidate[BEAT].tag[LANE];
    assign lane_waiter_of[lane] = {candidate[BEAT].slot, candidate[BEAT].beat, 3'(LANE),
                                   candidate[BEAT].word[LANE]};
  end

  // pick up to two lanes per bank
  logic [3:0][1:0][15:0] port_select;
  logic [15:0]           picked;
  logic [3:0][1:0][1:0]  bank_count;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [15:0] wanted;
    logic [15:0] seen_one;
    logic [15:0] seen_two;
    logic [15:0] first;
    logic [15:0] second;
    logic        any_wanted;
    logic        two_wanted;

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        wanted[lane] = lane_pending[lane] && lane_bank_of[lane] == 2'(bank);
      end
    end

    // seen_one and seen_two: at least one or two wanted lanes below this one,
    // from a log-depth prefix over the lanes
    always_comb begin
      logic [15:0] one;
      logic [15:0] two;
      one = wanted;
      two = '0;
      for (int level = 0; level < 4; level++) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (lane[level]) begin
            logic [3:0] below;
            below = 4'(((lane >> level) << level) - 1);
            two[lane] = two[lane] || two[below] || (one[lane] && one[below]);
            one[lane] = one[lane] || one[below];
          end
        end
      end
      seen_one = {one[14:0], 1'b0};
      seen_two = {two[14:0], 1'b0};
    end

    assign first = wanted & ~seen_one;
    assign second = wanted & seen_one & ~seen_two;
    assign any_wanted = bank_count[bank] != 4'b0;
    assign two_wanted = bank_count[bank][0] > 2'd1 || bank_count[bank][1] > 2'd1
                     || bank_count[bank][0] != 2'd0 && bank_count[bank][1] != 2'd0;

    // port 0 takes the first lane when it has a credit, port 1 the next one
    assign port_select[bank][0] = credit_available[bank][0] ? first : '0;
    assign port_select[bank][1] = !credit_available[bank][1] ? '0
                                : credit_available[bank][0] ? second : first;
    assign send[bank][0] = credit_available[bank][0] && any_wanted;
    assign send[bank][1] = credit_available[bank][1]
                        && (credit_available[bank][0] ? two_wanted : any_wanted);
  end

  assign picked = port_select[0][0] | port_select[0][1] | port_select[1][0] | port_select[1][1]
                | port_select[2][0] | port_select[2][1] | port_select[3][0] | port_select[3][1];

  // lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= send;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_lookup
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic        lookup_clk;
      logic [31:0] tag;
      logic [11:0] waiter;
      logic [31:0] tag_reg;
      logic [11:0] waiter_reg;

      always_comb begin
        tag = '0;
        waiter = '0;
        for (int lane = 0; lane < 16; lane++) begin
          if (port_select[bank][port][lane]) begin
            tag |= lane_tag_of[lane];
            waiter |= lane_waiter_of[lane];
          end
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (send[bank][port] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
      );

      always_ff @(posedge lookup_clk) begin
        tag_reg <= tag;
        waiter_reg <= waiter;
      end

      assign lookup_tag[bank][port] = tag_reg;
      assign lookup_waiter[bank][port] = waiter_reg;
    end
  end

  // A beat is finished after this cycle's picks when no bank has more of its
  // lanes, together with the older beat's, than ports with a credit. The lanes
  // are counted per bank in each source register, ahead of the candidate mux,
  // so the counts, the sends and the moves stay off the pick logic.
  logic [1:0][7:0] pending_left;
  logic [1:0][3:0] bank_fits;
  logic [1:0]      done;

  assign pending_left[0] = candidate_pending[0] & ~picked[7:0];
  assign pending_left[1] = candidate_pending[1] & ~picked[15:8];

  logic [23:0]      source_pending;
  logic [23:0][1:0] source_bank;

  assign source_pending = {beat_valid ? ~lane_error : 8'b0, held_pending[1], held_pending[0]};
  assign source_bank = {lane_bank, younger.bank, older.bank};

  for (genvar bank = 0; bank < 4; bank++) begin : g_fit
    logic [2:0][1:0] source_count;
    logic [1:0][1:0] count;
    logic [1:0]      ports;

    // sources: older and younger beat register, stage B
    always_comb begin
      for (int source = 0; source < 3; source++) begin
        source_count[source] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if (source_pending[8 * source + lane] && source_bank[8 * source + lane] == 2'(bank)
              && source_count[source] != 2'd3) begin
            source_count[source] = source_count[source] + 2'd1;
          end
        end
      end
    end

    assign count[0] = held_valid[0] ? source_count[0] : source_count[2];
    assign count[1] = !held_valid[0] ? 2'd0 : held_valid[1] ? source_count[1] : source_count[2];
    assign bank_count[bank] = count;
    assign ports = 2'(credit_available[bank][0]) + 2'(credit_available[bank][1]);
    assign bank_fits[0][bank] = count[0] <= ports;
    assign bank_fits[1][bank] = count[1] == 2'd0 || 3'(count[0]) + 3'(count[1]) <= 3'(ports);
  end

  assign done[0] = candidate_valid[0] && bank_fits[0] == 4'b1111;
  assign done[1] = candidate_valid[1] && bank_fits[1] == 4'b1111;

  // moves
  logic       incoming_held;
  logic       younger_from_next;
  logic       older_load;
  logic       younger_load;
  logic       next_valid;
  beat_t      next_beat;
  logic [7:0] next_pending;
  logic       push;
  logic       pop;

  assign incoming_held = held_valid == 2'b11;
  assign next_valid = !waiting_empty || beat_valid;
  assign next_beat = waiting_empty ? incoming : waiting[read_pointer];
  assign next_pending = waiting_empty ? ~lane_error : ~waiting_error[read_pointer];

  // A finished older beat leaves and the younger one moves up, even when it
  // is finished too, in which case it leaves from place 0 in the next cycle.
  // The stage B beat leaves at once when all its lanes are sent.
  assign younger_from_next = incoming_held && (done[0] || done[1]);
  assign older_load = !held_valid[0] && candidate_valid[0] && !done[0]
                   || held_valid[0] && done[0] && candidate_valid[1] && !(done[1] && !held_valid[1]);
  assign younger_load = held_valid == 2'b01 && !done[0] && candidate_valid[1] && !done[1]
                     || younger_from_next && next_valid;
  assign pop = younger_from_next && !waiting_empty;
  assign push = incoming_held && beat_valid && !(younger_from_next && waiting_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_pending <= '0;
      place_free <= '0;
    end else begin
      held_valid[0] <= held_valid[0] && !done[0] || older_load;
      held_valid[1] <= held_valid[1] && !done[0] && !done[1] || younger_load;

      if (older_load) begin
        held_pending[0] <= held_valid[0] ? pending_left[1] : pending_left[0];
      end else if (held_valid[0] && !done[0]) begin
        held_pending[0] <= pending_left[0];
      end else begin
        held_pending[0] <= 8'b0;
      end

      if (younger_from_next) begin
        held_pending[1] <= next_valid ? next_pending : 8'b0;
      end else if (younger_load || held_valid[1] && !done[0] && !done[1]) begin
        held_pending[1] <= pending_left[1];
      end else begin
        held_pending[1] <= 8'b0;
      end

      place_free <= 2'(done[0]) + 2'(done[1] && !(held_valid[1] && done[0]));
    end
  end

  // beat register data
  logic older_clk;
  logic younger_clk;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  clock_gate u_younger_gate (
    .clk         (clk),
    .enable      (younger_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (younger_clk)
  );

  always_ff @(posedge older_clk) begin
    older <= candidate[held_valid[0]];
  end

  always_ff @(posedge younger_clk) begin
    younger <= incoming_held ? next_beat : incoming;
  end

  // waiting FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      waiting_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(WAITING - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer == POINTER_BITS'(WAITING - 1) ? '0 : write_pointer + 1'b1;
      end
      if (push && !pop) begin
        waiting_count <= waiting_count + 1'b1;
      end else if (pop && !push) begin
        waiting_count <= waiting_count - 1'b1;
      end
    end
  end

  for (genvar place = 0; place < WAITING; place++) begin : g_waiting
    logic       place_clk;
    beat_t      beat;
    logic [7:0] error;

    // The place under the write pointer is free, so it takes the stage B beat
    // whenever one could be pushed, and only the pointers wait for the picks.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming_held && beat_valid && write_pointer == POINTER_BITS'(place) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      beat <= incoming;
      error <= lane_error;
    end

    assign waiting[place] = beat;
    assign waiting_error[place] = error;
  end

endmodule
