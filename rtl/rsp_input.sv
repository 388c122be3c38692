// East input register of the router's response link
module rsp_input (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_core_n,
  input  logic           scan_en,
  input  logic           core_ready,

  input  logic           rt_rsp_valid,
  output logic           rt_rsp_ready,
  input  logic [7:0]     rt_rsp_tag,
  input  logic [511:0]   rt_rsp_data,

  output logic [3:0]     line_valid,
  output logic [5:0]     line_entry,
  output logic [511:0]   line_data
);

  logic ready;
  logic accept;
  logic gated_clk;

  // ready once every stage is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready;
    end
  end

  // The raw reset only masks the pin. Inside we act on the registered ready,
  // so an asynchronous edge never reaches a flop or a clock gate.
  assign rt_rsp_ready = ready & rst_core_n;

  assign accept = rt_rsp_valid & ready;

  // bank select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        line_valid[bank] <= accept & (rt_rsp_tag[7:6] == 2'(bank));
      end
    end
  end

  // line register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line_entry <= rt_rsp_tag[5:0];
    line_data <= rt_rsp_data;
  end

endmodule
