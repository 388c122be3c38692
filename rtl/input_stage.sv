// Input register of the index link, with one skid place behind it.
// A beat is issued to the address stages only when a crossbar place is free
// and its slot has room, and it then never stalls downstream. Each slot counts
// the beats it has issued and is closed after four until the output sequencer
// frees it, so a fifth beat waits here and holds the link with it. A beat can
// wait here without bound, so it takes its window's active set at its
// handshake, and a later rewrite of the window does not reach it.
module input_stage #(
  parameter int PLACES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rst_core_n,
  input  logic             core_ready,

  input  logic             vc_idx_valid,
  output logic             vc_idx_ready,
  input  logic [255:0]     vc_idx_data,
  input  logic [3:0]       vc_idx_slot,
  input  logic [2:0]       vc_idx_window,
  input  logic [1:0]       vc_idx_beat,

  input  logic [7:0]       window_enable,
  input  logic [7:0][25:0] window_base_line,
  input  logic [7:0][31:0] window_limit,
  input  logic [7:0][7:0]  window_node_base,
  input  logic [7:0][3:0]  window_node_log2,
  input  logic [7:0][4:0]  window_block_log2,

  input  logic             slot_free_valid,
  input  logic [3:0]       slot_free_id,
  input  logic [1:0]       place_free,

  output logic             issue_valid,
  output logic [7:0][31:0] issue_index,
  output logic [3:0]       issue_slot,
  output logic [1:0]       issue_beat,
  output logic             issue_enable,
  output logic [25:0]      issue_base_line,
  output logic [31:0]      issue_limit,
  output logic [7:0]       issue_node_base,
  output logic [3:0]       issue_node_log2,
  output logic [4:0]       issue_block_log2
);

  localparam int SET_BITS = 1 + 26 + 32 + 8 + 4 + 5;
  localparam int BEAT_BITS = 256 + 4 + 2;
  localparam int CREDIT_BITS = $clog2(PLACES + 1);

  // handshake
  logic                 ready_reg;
  logic                 accept;
  logic                 head_valid;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] pin_beat;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid_beat;

  // window set in force at the handshake
  logic [SET_BITS-1:0]  pin_set;

  assign pin_set = {window_enable[vc_idx_window], window_base_line[vc_idx_window],
                    window_limit[vc_idx_window], window_node_base[vc_idx_window],
                    window_node_log2[vc_idx_window], window_block_log2[vc_idx_window]};

  assign accept = vc_idx_valid && ready_reg;
  assign pin_beat = {vc_idx_data, vc_idx_slot, vc_idx_beat};
  assign vc_idx_ready = ready_reg && rst_core_n;

  // place credits and slot state
  logic [CREDIT_BITS-1:0] credits;
  logic [15:0]            slot_closed;
  logic [15:0][1:0]       slot_beats;
  logic                   place_available;

  assign place_available = credits != '0 || place_free != 2'd0;
  assign issue_valid = head_valid && place_available && !slot_closed[issue_slot];

  // head and skid places
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;

  assign head_load = skid_valid ? issue_valid : accept && (issue_valid || !head_valid);
  assign skid_load = accept && head_valid && !issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (skid_valid) begin
        head_valid <= 1'b1;
        skid_valid <= !issue_valid;
        ready_reg <= issue_valid && core_ready;
      end else begin
        head_valid <= accept || (head_valid && !issue_valid);
        skid_valid <= skid_load;
        ready_reg <= !skid_load && core_ready;
      end
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : pin_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= pin_beat;
  end

  assign {issue_index, issue_slot, issue_beat} = head_beat;

  // Window sets of the waiting beats
  // At most two beats wait, so their sets use two registers in turn. A set is
  // written once, at its beat's handshake, and read when that beat issues.
  logic                     set_write;
  logic                     set_read;
  logic [1:0]               set_clk;
  logic [1:0][SET_BITS-1:0] sets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_write <= 1'b0;
      set_read <= 1'b0;
    end else begin
      set_write <= set_write ^ accept;
      set_read <= set_read ^ issue_valid;
    end
  end

  for (genvar place = 0; place < 2; place++) begin : g_set
    logic [SET_BITS-1:0] set_fields;

    clock_gate u_set_gate (
      .clk         (clk),
      .enable      ((accept && set_write == 1'(place)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk[place])
    );

    always_ff @(posedge set_clk[place]) begin
      set_fields <= pin_set;
    end

    assign sets[place] = set_fields;
  end

  assign {issue_enable, issue_base_line, issue_limit, issue_node_base, issue_node_log2,
          issue_block_log2} = sets[set_read];

  // A place freed in the crossbar is usable in the cycle its pulse arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(PLACES);
    end else begin
      credits <= credits + CREDIT_BITS'(place_free) - CREDIT_BITS'(issue_valid);
    end
  end

  // beats issued per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_closed <= '0;
      slot_beats <= '0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_free_valid && slot_free_id == 4'(slot)) begin
          slot_closed[slot] <= 1'b0;
          slot_beats[slot] <= 2'd0;
        end else if (issue_valid && issue_slot == 4'(slot)) begin
          slot_closed[slot] <= slot_beats[slot] == 2'd3;
          slot_beats[slot] <= slot_beats[slot] + 2'd1;
        end
      end
    end
  end

endmodule
