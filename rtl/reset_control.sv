module reset_control (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       pclk,
  input  logic       presetn,

  output logic       core_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       core_ready,

  output logic       apb_rst_n,
  output logic       apb_core_ready
);

endmodule
