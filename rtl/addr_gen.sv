// Address generation for the eight lanes of a beat, in two stages.
// The beat brings the window set that it took at its handshake. Stage A
// registers the fields of that set that stage B still needs, and bounds
// errors leave from stage B to the lane store.
module addr_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic [7:0][31:0] issue_index,
  input  logic [3:0]       issue_slot,
  input  logic [1:0]       issue_beat,
  input  logic             issue_enable,
  input  logic [25:0]      issue_base_line,
  input  logic [31:0]      issue_limit,
  input  logic [7:0]       issue_node_base,
  input  logic [3:0]       issue_node_log2,
  input  logic [4:0]       issue_block_log2,

  output logic             beat_valid,
  output logic [3:0]       beat_slot,
  output logic [1:0]       beat_number,
  output logic [7:0][31:0] lane_tag,
  output logic [7:0][2:0]  lane_word,
  output logic [7:0][1:0]  lane_bank,
  output logic [7:0]       lane_error,

  output logic             error_valid,
  output logic [3:0]       error_slot,
  output logic [1:0]       error_beat,
  output logic [7:0]       error_mask
);

  // stage A beat fields
  logic        valid_a;
  logic        clk_a;
  logic [3:0]  slot_a;
  logic [1:0]  beat_a;
  logic        enable_a;
  logic [25:0] base_line_a;
  logic [7:0]  node_base_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= issue_valid;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (issue_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    slot_a <= issue_slot;
    beat_a <= issue_beat;
    enable_a <= issue_enable;
    base_line_a <= issue_base_line;
    node_base_a <= issue_node_base;
  end

  // lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    addr_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load_a        (issue_valid),
      .load_b        (valid_a),
      .index         (issue_index[lane]),
      .limit         (issue_limit),
      .block_log2    (issue_block_log2),
      .node_log2     (issue_node_log2),
      .window_enable (enable_a),
      .base_line     (base_line_a),
      .node_base     (node_base_a),
      .tag           (lane_tag[lane]),
      .word          (lane_word[lane]),
      .bank          (lane_bank[lane]),
      .error         (lane_error[lane])
    );
  end

  // stage B beat fields
  logic clk_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= valid_a;
    end
  end

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (valid_a || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    beat_slot <= slot_a;
    beat_number <= beat_a;
  end

  // bounds errors
  assign error_valid = beat_valid && lane_error != 8'b0;
  assign error_slot = beat_slot;
  assign error_beat = beat_number;
  assign error_mask = lane_error;

endmodule
