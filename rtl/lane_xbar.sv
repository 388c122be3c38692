module lane_xbar #(
  parameter int PLACES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [3:0]            beat_slot,
  input  logic [1:0]            beat_number,
  input  logic [7:0][31:0]      lane_tag,
  input  logic [7:0][2:0]       lane_word,
  input  logic [7:0][1:0]       lane_bank,
  input  logic [7:0]            lane_error,
  output logic [1:0]            place_free,

  output logic [3:0][1:0]       lookup_valid,
  output logic [3:0][1:0][31:0] lookup_tag,
  output logic [3:0][1:0][11:0] lookup_waiter,
  input  logic [3:0][1:0]       lookup_credit
);

endmodule
