module addr_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_valid,
  input  logic [7:0][31:0] issue_index,
  input  logic [3:0]       issue_slot,
  input  logic [2:0]       issue_window,
  input  logic [1:0]       issue_beat,

  input  logic [7:0]       window_enable,
  input  logic [7:0][25:0] window_base_line,
  input  logic [7:0][31:0] window_limit,
  input  logic [7:0][7:0]  window_node_base,
  input  logic [7:0][3:0]  window_node_log2,
  input  logic [7:0][4:0]  window_block_log2,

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

endmodule
