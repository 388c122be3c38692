// APB register file in clk_core: ID, STATUS and the eight windows.
// Window fields are written into shadow registers and copied into the active
// set, together with ENABLE, when the window's control word is written, so a
// beat never sees a partly written window. Accesses come from apb_bridge as a
// one-cycle access_valid, and the result is returned in the same cycle.
module window_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  input  logic [3:0]       bank_stray,

  output logic [7:0]       window_enable,
  output logic [7:0][25:0] window_base_line,
  output logic [7:0][31:0] window_limit,
  output logic [7:0][7:0]  window_node_base,
  output logic [7:0][3:0]  window_node_log2,
  output logic [7:0][4:0]  window_block_log2
);

  localparam logic [31:0] IDENTITY = 32'h474C_5501;

  // address decode
  logic       id_hit;
  logic       status_hit;
  logic       window_hit;
  logic [2:0] window_select;
  logic [1:0] field_select;

  assign id_hit = access_address == 12'h000;
  assign status_hit = access_address == 12'h004;
  assign window_hit = access_address[11:7] == 5'b00010 && access_address[1:0] == 2'b00;
  assign window_select = access_address[6:4];
  assign field_select = access_address[3:2];

  // status
  logic [3:0] status;
  logic [3:0] status_clear;

  assign status_clear = (access_valid && access_write && status_hit) ? access_write_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | bank_stray;
    end
  end

  // windows
  logic [7:0][25:0] shadow_base_line;
  logic [7:0][31:0] shadow_limit;
  logic [7:0][7:0]  shadow_node_base;
  logic [7:0][3:0]  shadow_node_log2;
  logic [7:0][4:0]  shadow_block_log2;

  for (genvar window = 0; window < 8; window++) begin : g_window
    logic [3:0]  field_write;
    logic        base_clk;
    logic        limit_clk;
    logic        node_clk;
    logic        active_clk;
    logic [25:0] base_line;
    logic [31:0] limit;
    logic [7:0]  node_base;
    logic [3:0]  node_log2;
    logic [4:0]  block_log2;
    logic        enable;
    logic [25:0] active_base_line;
    logic [31:0] active_limit;
    logic [7:0]  active_node_base;
    logic [3:0]  active_node_log2;
    logic [4:0]  active_block_log2;

    always_comb begin
      field_write = '0;
      if (access_valid && access_write && window_hit && window_select == window) begin
        field_write[field_select] = 1'b1;
      end
    end

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (field_write[0] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (field_write[1] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    clock_gate u_node_gate (
      .clk         (clk),
      .enable      (field_write[2] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      (field_write[3] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    // shadow fields
    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base_line <= '0;
      end else begin
        base_line <= access_write_data[25:0];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit <= '0;
      end else begin
        limit <= access_write_data;
      end
    end

    always_ff @(posedge node_clk) begin
      if (!rst_n) begin
        node_base <= '0;
        node_log2 <= '0;
        block_log2 <= '0;
      end else begin
        node_base <= access_write_data[7:0];
        node_log2 <= access_write_data[11:8];
        block_log2 <= access_write_data[20:16];
      end
    end

    assign shadow_base_line[window] = base_line;
    assign shadow_limit[window] = limit;
    assign shadow_node_base[window] = node_base;
    assign shadow_node_log2[window] = node_log2;
    assign shadow_block_log2[window] = block_log2;

    // active set, NODE_LOG2 above 8 acts as 8
    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        active_base_line <= '0;
        active_limit <= '0;
        active_node_base <= '0;
        active_node_log2 <= '0;
        active_block_log2 <= '0;
      end else begin
        enable <= access_write_data[0];
        active_base_line <= base_line;
        active_limit <= limit;
        active_node_base <= node_base;
        active_node_log2 <= node_log2 > 4'd8 ? 4'd8 : node_log2;
        active_block_log2 <= block_log2;
      end
    end

    assign window_enable[window] = enable;
    assign window_base_line[window] = active_base_line;
    assign window_limit[window] = active_limit;
    assign window_node_base[window] = active_node_base;
    assign window_node_log2[window] = active_node_log2;
    assign window_block_log2[window] = active_block_log2;
  end

  // read data and errors
  always_comb begin
    access_read_data = '0;
    access_error = 1'b0;

    if (id_hit) begin
      access_read_data = IDENTITY;
      access_error = access_write;
    end else if (status_hit) begin
      access_read_data = {28'b0, status};
    end else if (window_hit) begin
      case (field_select)
        2'd0: access_read_data = {6'b0, shadow_base_line[window_select]};
        2'd1: access_read_data = shadow_limit[window_select];
        2'd2: access_read_data = {11'b0, shadow_block_log2[window_select], 4'b0,
                                  shadow_node_log2[window_select], shadow_node_base[window_select]};
        default: access_read_data = {31'b0, window_enable[window_select]};
      endcase
    end else begin
      access_error = 1'b1;
    end

    if (access_write || access_error) begin
      access_read_data = '0;
    end
  end

endmodule
