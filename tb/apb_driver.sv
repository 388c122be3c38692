// APB requester on pclk, reset with presetn like the rest of the bus
module apb_driver
  import glu_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 200;

  // A mapped access with the core running completes within 12 cycles of its setup phase
  localparam int ACCESS_CYCLES = 12;

  // Inputs change 1 ns after the clock edge, so every process samples them in the same cycle.
  localparam real DRIVE_DELAY = 1.0;

  // Outcome of the last access
  bit last_completed;
  bit last_error;
  logic [31:0] last_data;
  int last_wait_states;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // The bus drops an access at once when presetn is asserted.
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    last_completed = 1'b0;
    last_error = 1'b0;
    last_data = '0;
    last_wait_states = 0;

    @(posedge pclk);
    #(DRIVE_DELAY);
    if (!presetn) begin
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      return;
    end
    #(DRIVE_DELAY);
    if (!presetn) begin
      return;
    end
    apb_penable = 1'b1;

    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        return;
      end
      if (apb_pready) begin
        break;
      end
      last_wait_states++;
      if (last_wait_states > WAIT_LIMIT) begin
        bench_error($sformatf("apb: access to %03h hung, no apb_pready in %0d cycles", address, WAIT_LIMIT));
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end

    last_completed = 1'b1;
    last_error = apb_pslverr;
    last_data = apb_prdata;
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] write_data);
    access(1'b1, address, write_data);
  endtask

  task automatic read(input logic [11:0] address);
    access(1'b0, address, '0);
  endtask

  function automatic void check_length(logic [11:0] address);
    if (last_wait_states + 1 > ACCESS_CYCLES) begin
      bench_error($sformatf("apb: access to %03h had apb_pready %0d cycles after its setup cycle", address, last_wait_states + 1));
    end
  endfunction

  // Write that must complete without an error
  task automatic write_ok(input logic [11:0] address, input logic [31:0] write_data);
    access(1'b1, address, write_data);
    if (!last_completed || last_error) begin
      bench_error($sformatf("apb: write %08h to %03h ended with completed %0d pslverr %0d", write_data, address, last_completed, last_error));
    end
    check_length(address);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] read_data);
    access(1'b0, address, '0);
    if (!last_completed || last_error) begin
      bench_error($sformatf("apb: read of %03h ended with completed %0d pslverr %0d", address, last_completed, last_error));
    end
    check_length(address);
    read_data = last_data;
  endtask

endmodule
