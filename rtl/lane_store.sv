// Lane store. Eight lane banks hold the words of the 16 slots, element e of
// slot s in lane bank e mod 8 at address s * 4 + e / 8, and per-slot masks in
// flops record which elements are done and which were bounds errors. A slot
// whose 32 elements are all done joins the completed set, and an age matrix
// over that set offers the oldest completed slot to the output sequencer, the
// lowest slot first among slots that completed in the same cycle.
module lane_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [7:0]      write_valid,
  input  logic [7:0][3:0] write_slot,
  input  logic [7:0][1:0] write_row,
  input  logic [7:0][63:0] write_data,

  input  logic            error_valid,
  input  logic [3:0]      error_slot,
  input  logic [1:0]      error_beat,
  input  logic [7:0]      error_mask,

  output logic            complete_valid,
  output logic [3:0]      complete_slot,
  input  logic            complete_take,

  input  logic            read_enable,
  input  logic [3:0]      read_slot,
  input  logic [1:0]      read_beat,
  output logic [7:0][63:0] read_data,

  input  logic [3:0]      vector_slot,
  input  logic [1:0]      vector_beat,
  output logic [7:0]      vector_error,

  input  logic            release_valid,
  input  logic [3:0]      release_slot
);

  logic [7:0]            mark_valid;
  logic [7:0][3:0]       mark_slot;
  logic [7:0][1:0]       mark_row;
  logic [15:0][31:0]     done;
  logic [15:0][31:0]     error;
  logic [15:0][3:0]      error_select;
  logic [15:0][31:0]     done_hit;
  logic [15:0]           complete;
  logic [15:0]           pending;
  logic [15:0][15:0]     order;
  logic [15:0][15:0]     order_next;
  logic [15:0][15:0]     ahead;
  logic [15:0]           oldest;
  logic [15:0]           taken;
  logic [31:0]           slot_error;

  // lane banks
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // The mask is tied high. A register out of reset would be merged by
    // synthesis into one flop driving all 512 mask pins.
    regfile_64x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  ({read_slot, read_beat}),
      .read_data     (read_data[lane]),
      .write_enable  (write_valid[lane]),
      .write_address ({write_slot[lane], write_row[lane]}),
      .write_data    (write_data[lane]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Mark the done bits one cycle after the lane bank write. This keeps the
  // mask update off the crossbar's arbitration path, and a slot still
  // completes only after its last word is in the lane bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_slot <= write_slot;
    mark_row <= write_row;
  end

  // element hits
  for (genvar slot = 0; slot < 16; slot++) begin : g_hit
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign error_select[slot][row] = error_valid & (error_slot == 4'(slot)) & (error_beat == 2'(row));

      for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign done_hit[slot][8 * row + lane] = (error_select[slot][row] & error_mask[lane])
                                              | (mark_valid[lane]
                                                 & (mark_slot[lane] == 4'(slot))
                                                 & (mark_row[lane] == 2'(row)));
      end
    end

    assign complete[slot] = &done[slot];
  end

  // slot masks
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        release_here;
    logic        keep;
    logic        done_clk;
    logic [31:0] done_bits;

    assign release_here = release_valid & (release_slot == 4'(slot));
    assign keep = !complete[slot] & rst_n;

    clock_gate u_done_gate (
      .clk         (clk),
      .enable      ((|done_hit[slot]) | complete[slot] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
      done_bits <= (done_bits | done_hit[slot]) & {32{keep}};
    end

    assign done[slot] = done_bits;

    // A beat's bounds errors arrive together, once per gather, so each byte is
    // loaded whole and cleared when the slot's last beat is taken for output.
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic       error_clk;
      logic [7:0] error_bits;

      clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_select[slot][row] | release_here | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
      );

      always_ff @(posedge error_clk) begin
        error_bits <= error_mask & {8{!release_here & rst_n}};
      end

      assign error[slot][8 * row +: 8] = error_bits;
    end
  end

  // completion order
  for (genvar slot = 0; slot < 16; slot++) begin : g_oldest
    logic [15:0] behind;

    for (genvar other = 0; other < 16; other++) begin : g_other
      assign behind[other] = pending[other] & ahead[other][slot];
    end

    always_comb begin
      oldest[slot] = pending[slot];
      for (int other = 0; other < 16; other++) begin
        if (other != slot && behind[other]) begin
          oldest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    complete_slot = '0;
    for (int slot = 0; slot < 16; slot++) begin
      complete_slot = complete_slot | (4'(slot) & {4{oldest[slot]}});
    end
  end

  assign complete_valid = |pending;
  assign taken = oldest & {16{complete_take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | complete;
    end
  end

  // order[i][j] says that slot i goes before slot j. It is kept for i < j
  // only, and ahead[j][i] is its inverse. A slot that completes goes after
  // every slot already waiting, and slots completing together go in slot order.
  for (genvar first = 0; first < 16; first++) begin : g_first
    for (genvar second = 0; second < 16; second++) begin : g_second
      if (first < second) begin : g_kept
        assign order_next[first][second] = complete[second] ? (pending[first] | complete[first])
                                         : complete[first] ? !pending[second]
                                         : order[first][second];
        assign ahead[first][second] = order[first][second];
      end else if (first > second) begin : g_inverse
        assign order_next[first][second] = order[first][second];
        assign ahead[first][second] = !order[second][first];
      end else begin : g_same
        assign order_next[first][second] = order[first][second];
        assign ahead[first][second] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // error bits of the beat being output
  assign slot_error = error[vector_slot];
  assign vector_error = slot_error[8 * vector_beat +: 8];

endmodule
