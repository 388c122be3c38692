// Reset synchronizers and the core reset pipeline to the merge banks.
// Each raw reset is taken through a plain two-flop synchronizer, so both its
// assertion and its release are synchronous to the reset's own clock. The banks
// get the core reset RESET_STAGES registers later and register it once more at
// their pins, and core_ready rises only after that last stage has released.
module reset_control (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       pclk,
  input  logic       presetn,

  output logic       core_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       core_ready,

  output logic       apb_rst_n,
  output logic       apb_core_ready
);

  localparam int RESET_STAGES = 2;
  localparam int READY_STAGES = RESET_STAGES + 2;

  // core reset
  logic core_synced;

  sync_2ff u_core_sync (
    .clk      (clk_core),
    .async_in (rst_core_n),
    .sync_out (core_synced)
  );

  always_ff @(posedge clk_core) begin
    core_rst_n <= core_synced;
  end

  // bank reset pipelines, one per bank so each can be placed near its bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [RESET_STAGES-1:0] stages;

    always_ff @(posedge clk_core) begin
      stages <= {stages[RESET_STAGES-2:0], core_synced};
    end

    assign bank_rst_n[bank] = stages[RESET_STAGES-1];
  end

  // reset done, one stage past the banks' pin registers
  logic [READY_STAGES-1:0] ready_stages;

  always_ff @(posedge clk_core) begin
    if (!core_synced) begin
      ready_stages <= '0;
    end else begin
      ready_stages <= {ready_stages[READY_STAGES-2:0], 1'b1};
    end
  end

  assign core_ready = ready_stages[READY_STAGES-1];

  // APB reset, which drives only the bridge's few registers at 100 MHz, so
  // the synchronizer output serves as the reset without a further register
  sync_2ff u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

  // core reset state seen from pclk
  sync_2ff u_ready_sync (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (apb_core_ready)
  );

endmodule
