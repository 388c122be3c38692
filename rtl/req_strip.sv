// North strip register stage for one bank's requests, request credit and stray pulse
module req_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bank_valid,
  input  logic [7:0]  bank_node,
  input  logic [23:0] bank_line,
  input  logic [5:0]  bank_entry,
  output logic        bank_credit,
  input  logic        bank_stray,

  output logic        arbiter_valid,
  output logic [7:0]  arbiter_node,
  output logic [23:0] arbiter_line,
  output logic [5:0]  arbiter_entry,
  input  logic        arbiter_credit,

  output logic        status_stray
);

  logic gated_clk;

  // requests east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arbiter_valid <= 1'b0;
    end else begin
      arbiter_valid <= bank_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    arbiter_node <= bank_node;
    arbiter_line <= bank_line;
    arbiter_entry <= bank_entry;
  end

  // credit west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= arbiter_credit;
    end
  end

  // stray response pulse toward STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_stray <= 1'b0;
    end else begin
      status_stray <= bank_stray;
    end
  end

endmodule
