// Output sequencer. It takes the oldest completed slot from the lane store and
// reads its four beats, one a cycle, into the vc_vec output register. A beat
// that arrives while the output register is still full is not held in a skid
// register. It is read again from the lane banks in the same cycle, so the
// read address depends on vc_vec_ready and no 512-bit skid register is needed.
module output_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_core_n,
  input  logic            scan_en,

  input  logic            complete_valid,
  input  logic [3:0]      complete_slot,
  output logic            complete_take,

  output logic            read_enable,
  output logic [3:0]      read_slot,
  output logic [1:0]      read_beat,
  input  logic [7:0][63:0] read_data,

  output logic [3:0]      vector_slot,
  output logic [1:0]      vector_beat,
  input  logic [7:0]      vector_error,

  output logic            release_valid,
  output logic [3:0]      release_slot,

  output logic            vc_vec_valid,
  input  logic            vc_vec_ready,
  output logic [511:0]    vc_vec_data,
  output logic [3:0]      vc_vec_slot,
  output logic [1:0]      vc_vec_beat,
  output logic [7:0]      vc_vec_error,

  output logic            slot_free_valid,
  output logic [3:0]      slot_free_id
);

  logic       active;
  logic [3:0] slot;
  logic [1:0] beat;
  logic       flight_valid;
  logic [3:0] flight_slot;
  logic [1:0] flight_beat;
  logic [7:0] flight_error;
  logic       out_valid;
  logic       accept;
  logic       replay;
  logic       advance;
  logic       gated_clk;

  // issue
  assign accept = flight_valid & (!out_valid | vc_vec_ready);
  assign replay = flight_valid & !accept;
  assign advance = active & !replay;

  // The read enable leaves out vc_vec_ready, so a beat in flight that is taken
  // costs one spare read when nothing else is issued.
  assign read_enable = flight_valid | active;
  assign read_slot = replay ? flight_slot : slot;
  assign read_beat = replay ? flight_beat : beat;

  assign complete_take = complete_valid & (!active | (advance & (beat == 2'd3)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      beat <= '0;
    end else if (complete_take) begin
      active <= 1'b1;
      slot <= complete_slot;
      beat <= '0;
    end else if (advance) begin
      active <= (beat != 2'd3);
      beat <= beat + 1'b1;
    end
  end

  // read in flight, with its error bits looked up at issue
  assign vector_slot = slot;
  assign vector_beat = beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_slot <= '0;
      flight_beat <= '0;
      flight_error <= '0;
    end else begin
      flight_valid <= replay | active;
      flight_slot <= read_slot;
      flight_beat <= read_beat;
      if (!replay) begin
        flight_error <= vector_error;
      end
    end
  end

  assign release_valid = accept & (flight_beat == 2'd3);
  assign release_slot = flight_slot;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (accept) begin
      out_valid <= 1'b1;
    end else if (vc_vec_ready) begin
      out_valid <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      vc_vec_slot <= '0;
      vc_vec_beat <= '0;
      vc_vec_error <= '0;
    end else begin
      vc_vec_slot <= flight_slot;
      vc_vec_beat <= flight_beat;
      vc_vec_error <= flight_error;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      vc_vec_data[64 * lane +: 64] <= read_data[lane] & {64{!flight_error[lane]}};
    end
  end

  assign vc_vec_valid = out_valid & rst_core_n;

  // slot free after its fourth beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free_id <= '0;
    end else begin
      slot_free_valid <= out_valid & vc_vec_ready & (vc_vec_beat == 2'd3);
      slot_free_id <= vc_vec_slot;
    end
  end

endmodule
