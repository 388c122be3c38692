// Request arbiter at the east edge. Each bank's requests arrive from the north
// strip into a credited FIFO, which is bypassed when empty so that an idle unit
// adds no cycle. A rotating priority picks one bank's head for the east output
// register whenever that register is empty or its request is taken, and the
// picked bank gets its credit back.
module req_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_core_n,
  input  logic            scan_en,

  input  logic [3:0]      strip_valid,
  input  logic [3:0][7:0] strip_node,
  input  logic [3:0][23:0] strip_line,
  input  logic [3:0][5:0] strip_entry,
  output logic [3:0]      strip_credit,

  output logic            rt_req_valid,
  input  logic            rt_req_ready,
  output logic [7:0]      rt_req_node,
  output logic [25:0]     rt_req_line,
  output logic [7:0]      rt_req_tag
);

  localparam int REQUEST_DEPTH = 6;

  logic [3:0]       head_valid;
  logic [3:0][37:0] head_data;
  logic [3:0]       grant;
  logic [3:0]       first;
  logic [3:0]       pop;
  logic             take;
  logic             fire;
  logic             out_valid;
  logic [37:0]      picked;
  logic [1:0]       picked_bank;
  logic             gated_clk;

  // bank FIFOs
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    request_fifo #(
      .WIDTH (38),
      .DEPTH (REQUEST_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (strip_valid[bank]),
      .in_data    ({strip_node[bank], strip_line[bank], strip_entry[bank]}),
      .head_valid (head_valid[bank]),
      .head_data  (head_data[bank]),
      .pop        (pop[bank])
    );
  end

  // pick
  round_robin u_pick (
    .request (head_valid),
    .first   (first),
    .grant   (grant)
  );

  always_comb begin
    picked = '0;
    picked_bank = '0;
    for (int bank = 0; bank < 4; bank++) begin
      picked = picked | (head_data[bank] & {38{grant[bank]}});
      picked_bank = picked_bank | (2'(bank) & {2{grant[bank]}});
    end
  end

  assign take = !out_valid | rt_req_ready;
  assign fire = take & (|head_valid);
  assign pop = grant & {4{take}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 4'b0001;
      strip_credit <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fire) begin
        first <= {grant[2:0], grant[3]};
      end
      strip_credit <= pop;
      if (take) begin
        out_valid <= |head_valid;
      end
    end
  end

  // east output register
  clock_gate u_gate (
    .clk         (clk),
    .enable      (fire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rt_req_node <= picked[37:30];
    rt_req_line <= {picked[29:6], picked_bank ^ picked[31:30]};
    rt_req_tag <= {picked_bank, picked[5:0]};
  end

  assign rt_req_valid = out_valid & rst_core_n;

endmodule
