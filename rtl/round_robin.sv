// Four-way rotating priority pick, with the first place given as a one-hot vector
module round_robin (
  input  logic [3:0] request,
  input  logic [3:0] first,
  output logic [3:0] grant
);

  always_comb begin
    logic blocked;
    grant = '0;
    for (int start = 0; start < 4; start++) begin
      blocked = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        if (first[start] && request[(start + offset) % 4] && !blocked) begin
          grant[(start + offset) % 4] = 1'b1;
        end
        blocked = blocked | request[(start + offset) % 4];
      end
    end
  end

endmodule
