// Two-flop synchronizer for a level signal from another clock domain.
// The stages have no reset and are kept out of the scan chains.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
