module input_stage #(
  parameter int PLACES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            rst_core_n,
  input  logic            core_ready,

  input  logic            vc_idx_valid,
  output logic            vc_idx_ready,
  input  logic [255:0]    vc_idx_data,
  input  logic [3:0]      vc_idx_slot,
  input  logic [2:0]      vc_idx_window,
  input  logic [1:0]      vc_idx_beat,

  input  logic            slot_free_valid,
  input  logic [3:0]      slot_free_id,
  input  logic [1:0]      place_free,

  output logic            issue_valid,
  output logic [7:0][31:0] issue_index,
  output logic [3:0]      issue_slot,
  output logic [2:0]      issue_window,
  output logic [1:0]      issue_beat
);

endmodule
