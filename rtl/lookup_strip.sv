// South strip register stage for one bank's two lookup ports and their credits
module lookup_strip (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       xbar_valid,
  input  logic [1:0][31:0] xbar_tag,
  input  logic [1:0][11:0] xbar_waiter,
  output logic [1:0]       xbar_credit,

  output logic [1:0]       bank_valid,
  output logic [1:0][31:0] bank_tag,
  output logic [1:0][11:0] bank_waiter,
  input  logic [1:0]       bank_credit
);

  // lookups east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= xbar_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic        gated_clk;
    logic [31:0] tag;
    logic [11:0] waiter;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (xbar_valid[port] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag <= xbar_tag[port];
      waiter <= xbar_waiter[port];
    end

    assign bank_tag[port] = tag;
    assign bank_waiter[port] = waiter;
  end

  // credits west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_credit <= '0;
    end else begin
      xbar_credit <= bank_credit;
    end
  end

endmodule
