// Request arbiter at the east edge. Each bank's requests arrive from the north
// strip into a credited FIFO, which is bypassed when empty so that an idle unit
// adds no cycle. A rotating priority picks one bank's head whenever the east
// output stage has a free place, and the picked bank gets its credit back. The
// output stage is the register on the pins plus one spare, so a request picked
// in a cycle where the router holds rt_req_ready low waits in the spare.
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
  logic             fire;
  logic             handshake;
  logic             shown_load;
  logic             shown_valid;
  logic             spare_valid;
  logic [37:0]      picked;
  logic [1:0]       picked_bank;
  logic [41:0]      request;
  logic [41:0]      spare;
  logic             shown_clk;
  logic             spare_clk;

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

  // The arbiter fires only when the spare place is free, so rt_req_ready
  // reaches no further than the two output registers.
  assign fire = (|head_valid) & !spare_valid;
  assign pop = grant & {4{fire}};
  assign handshake = shown_valid & rt_req_ready;
  assign shown_load = !shown_valid | handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 4'b0001;
      strip_credit <= '0;
    end else begin
      if (fire) begin
        first <= {grant[2:0], grant[3]};
      end
      strip_credit <= pop;
    end
  end

  assign request = {picked[37:30], picked[29:6], picked_bank ^ picked[31:30], picked_bank, picked[5:0]};

  // east output register and its spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (shown_load) begin
      shown_valid <= spare_valid | fire;
      spare_valid <= 1'b0;
    end else if (fire) begin
      spare_valid <= 1'b1;
    end
  end

  clock_gate u_shown_gate (
    .clk         (clk),
    .enable      ((shown_load & (spare_valid | fire)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    {rt_req_node, rt_req_line, rt_req_tag} <= spare_valid ? spare : request;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((fire & !shown_load) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= request;
  end

  assign rt_req_valid = shown_valid & rst_core_n;

endmodule
