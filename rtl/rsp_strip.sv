// North strip register near the middle of the die for responses to banks 0 and 1
module rsp_strip (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [1:0]     east_valid,
  input  logic [5:0]     east_entry,
  input  logic [511:0]   east_data,

  output logic [1:0]     west_valid,
  output logic [5:0]     west_entry,
  output logic [511:0]   west_data
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      west_valid <= east_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      ((|east_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    west_entry <= east_entry;
    west_data <= east_data;
  end

endmodule
