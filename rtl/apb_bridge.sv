// APB slave in pclk that carries each access into clk_core for window_regs.
// The pclk side holds the access and raises a request level, the core side
// performs it once on a rising request and answers with an acknowledge level,
// and the pclk side completes when the acknowledge arrives and drops the
// request. Both levels cross through sync_2ff, and the held fields and the
// read data are sampled only under the synchronized levels. None of the
// registers that cross is loaded during a reset, because the other side may
// still be sampling them.
module apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_core_ready,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // pin registers
  logic        select;
  logic        enable;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        busy;
  logic        hold_clk;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  // The access fields follow the pins while idle and out of reset, and freeze
  // for the request.
  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (!busy && apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= apb_pwrite;
    held_address <= apb_paddr;
    held_write_data <= apb_pwdata;
  end

  // request and completion
  logic        request;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        armed;
  logic        core_error;
  logic        start;
  logic        complete;
  logic        abandon;
  logic        finish;

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // A completed access still shows in the pin registers for two cycles, so a
  // new one is taken only after the registers have seen penable low.
  assign start = select && enable && armed && !busy && !acknowledge_synced;
  assign complete = busy && acknowledge_synced;
  assign abandon = busy && !acknowledge_synced && !apb_core_ready;
  assign finish = (start && !apb_core_ready) || complete || abandon;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      armed <= 1'b1;
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!(select && enable)) begin
        armed <= 1'b1;
      end

      if (start) begin
        busy <= apb_core_ready;
        request <= apb_core_ready;
      end else if (complete || abandon) begin
        busy <= 1'b0;
        request <= 1'b0;
      end

      apb_pready <= finish;
      apb_pslverr <= complete ? core_error : finish;
    end
  end

  // read data
  logic        read_clk;
  logic [31:0] core_read_data;

  clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (finish || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (complete && apb_rst_n) begin
      apb_prdata <= core_read_data;
    end else begin
      apb_prdata <= '0;
    end
  end

  // core side: edge detector resets high, so a request left high across a
  // core reset is never performed
  logic request_synced;
  logic request_seen;
  logic capture;
  logic access_clk;
  logic result_clk;

  sync_2ff u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_synced)
  );

  assign capture = request_synced && !request_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced;
      access_valid <= capture;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (capture && core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_write_data <= held_write_data;
  end

  clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (access_valid && core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_read_data <= access_read_data;
    core_error <= access_error;
  end

endmodule
