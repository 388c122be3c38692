module addr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_a,
  input  logic        load_b,

  input  logic [31:0] index,
  input  logic [31:0] limit,
  input  logic [4:0]  block_log2,
  input  logic [3:0]  node_log2,

  input  logic        window_enable,
  input  logic [25:0] base_line,
  input  logic [7:0]  node_base,

  output logic [31:0] tag,
  output logic [2:0]  word,
  output logic [1:0]  bank,
  output logic        error
);

endmodule
