// South strip register stage for one bank's drain words and its drain credit
module drain_strip (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       bank_valid,
  input  logic [1:0][63:0] bank_data,
  input  logic [1:0][3:0]  bank_slot,
  input  logic [1:0][4:0]  bank_element,
  output logic             bank_credit,

  output logic [1:0]       xbar_valid,
  output logic [1:0][63:0] xbar_data,
  output logic [1:0][3:0]  xbar_slot,
  output logic [1:0][4:0]  xbar_element,
  input  logic             xbar_credit
);

  // drain words west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= bank_valid;
    end
  end

  for (genvar word = 0; word < 2; word++) begin : g_word
    logic        gated_clk;
    logic [63:0] data;
    logic [3:0]  slot;
    logic [4:0]  element;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_valid[word] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= bank_data[word];
      slot <= bank_slot[word];
      element <= bank_element[word];
    end

    assign xbar_data[word] = data;
    assign xbar_slot[word] = slot;
    assign xbar_element[word] = element;
  end

  // credit east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= xbar_credit;
    end
  end

endmodule
