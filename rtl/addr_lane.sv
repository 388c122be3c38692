// One lane of address generation, stage A and stage B.
// Stage A removes the node bits from the index, i[B+N-1:B], to form the local
// element in one step, (i mod 2^B) | ((i >> N) with bits B-1:0 cleared), which
// equals ((i >> B) >> N) << B | (i mod 2^B) and never exceeds 32 bits. It also
// takes the node offset and compares against LIMIT. Stage B adds NODE_BASE and
// BASE_LINE with their carries and forms the lookup tag, word and bank.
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

  // stage A
  logic [31:0] low_mask;
  logic [31:0] shifted;
  logic [7:0]  block;
  logic [7:0]  node_mask;
  logic [31:0] local_next;
  logic [7:0]  offset_next;
  logic        beyond_next;

  assign low_mask = ~(32'hFFFF_FFFF << block_log2);
  assign shifted = index >> node_log2;
  assign block = 8'(index >> block_log2);
  assign node_mask = ~(8'hFF << node_log2);
  assign local_next = (index & low_mask) | (shifted & ~low_mask);
  assign offset_next = block & node_mask;
  assign beyond_next = index >= limit;

  logic        clk_a;
  logic [31:0] local_element;
  logic [7:0]  node_offset;
  logic        beyond_limit;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (load_a || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    local_element <= local_next;
    node_offset <= offset_next;
    beyond_limit <= beyond_next;
  end

  // stage B
  logic [8:0]  node_sum;
  logic [26:0] line_sum;
  logic        error_next;

  // We split the line sum in halves and form the upper half for both carries,
  // because a plain 26-bit add mapped as a ripple chain filled the stage.
  logic [13:0] low_sum;
  logic [13:0] high_sum;
  logic [13:0] high_sum_carry;

  assign node_sum = {1'b0, node_base} + {1'b0, node_offset};
  assign low_sum = {1'b0, base_line[12:0]} + {1'b0, local_element[15:3]};
  assign high_sum = {1'b0, base_line[25:13]} + {1'b0, local_element[28:16]};
  assign high_sum_carry = {1'b0, base_line[25:13]} + {1'b0, local_element[28:16]} + 14'd1;
  assign line_sum = {low_sum[13] ? high_sum_carry : high_sum, low_sum[12:0]};
  assign error_next = !window_enable || beyond_limit || node_sum[8] || line_sum[26]
                   || local_element[31:29] != 3'b0;

  logic clk_b;

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (load_b || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    tag <= {node_sum[7:0], line_sum[25:2]};
    word <= local_element[2:0];
    bank <= line_sum[1:0] ^ node_sum[1:0];
    error <= error_next;
  end

endmodule
