module window_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [11:0]     access_address,
  input  logic [31:0]     access_write_data,
  output logic [31:0]     access_read_data,
  output logic            access_error,

  input  logic [3:0]      bank_stray,

  output logic [7:0]      window_enable,
  output logic [7:0][25:0] window_base_line,
  output logic [7:0][31:0] window_limit,
  output logic [7:0][7:0] window_node_base,
  output logic [7:0][3:0] window_node_log2,
  output logic [7:0][4:0] window_block_log2
);

endmodule
