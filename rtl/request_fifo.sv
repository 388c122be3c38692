// Receive FIFO of one bank's requests, passed straight through when empty
module request_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            write_pointer;
  logic [DEPTH-1:0]            read_pointer;
  logic [$clog2(DEPTH+1)-1:0]  count;
  logic                        empty;
  logic                        push;
  logic                        stored_pop;
  logic [WIDTH-1:0]            stored_head;

  assign empty = (count == '0);

  // head, or the incoming request when empty
  always_comb begin
    stored_head = '0;
    for (int place = 0; place < DEPTH; place++) begin
      stored_head = stored_head | (storage[place] & {WIDTH{read_pointer[place]}});
    end
  end

  assign head_valid = in_valid | !empty;
  assign head_data = empty ? in_data : stored_head;

  assign push = in_valid & !(empty & pop);
  assign stored_pop = pop & !empty;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (stored_pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (push != stored_pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // storage places
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_pointer[place]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
    end

    assign storage[place] = data;
  end

endmodule
