// Router port of the tile: takes line requests and returns lines after a set latency
module router_model
  import glu_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         rt_req_valid,
  output logic         rt_req_ready,
  input  logic [7:0]   rt_req_node,
  input  logic [25:0]  rt_req_line,
  input  logic [7:0]   rt_req_tag,

  output logic         rt_rsp_valid,
  input  logic         rt_rsp_ready,
  output logic [7:0]   rt_rsp_tag,
  output logic [511:0] rt_rsp_data
);

  typedef struct packed {
    longint      due_cycle;
    logic [7:0]  tag;
    logic [7:0]  node;
    logic [25:0] line;
  } request_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [511:0] data;
  } response_t;

  request_t outstanding [$];
  response_t injected [$];
  bit tag_busy [256];

  longint cycle = 0;
  longint requests_accepted = 0;
  longint responses_sent = 0;
  longint responses_dropped = 0;
  longint request_cycles [$];

  // Latency in cycles from the request handshake to the response handshake
  int latency_min = 90;
  int latency_max = 90;
  int ready_percent = 100;
  bit hold_responses = 1'b0;

  initial begin
    rt_req_ready = 1'b0;
    rt_rsp_valid = 1'b0;
    rt_rsp_tag = '0;
    rt_rsp_data = '0;
  end

  function automatic void inject(logic [7:0] tag, logic [511:0] data);
    response_t response;
    response.tag = tag;
    response.data = data;
    injected.push_back(response);
  endfunction

  // Answer one held request at once, sent copies times in consecutive cycles
  function automatic bit answer_now(logic [7:0] tag, int copies);
    for (int position = 0; position < outstanding.size(); position++) begin
      if (outstanding[position].tag == tag) begin
        for (int copy = 0; copy < copies; copy++) begin
          inject(tag, line_data(outstanding[position].node, outstanding[position].line));
        end
        tag_busy[tag] = 1'b0;
        outstanding.delete(position);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int pending();
    return outstanding.size() + injected.size() + int'(rt_rsp_valid);
  endfunction

  function automatic int earliest_due(longint limit);
    int pick = -1;
    for (int position = 0; position < outstanding.size(); position++) begin
      if (outstanding[position].due_cycle <= limit && (pick < 0 || outstanding[position].due_cycle < outstanding[pick].due_cycle)) begin
        pick = position;
      end
    end
    return pick;
  endfunction

  // Responses to requests accepted before a reset of the port are dropped.
  always @(posedge clk_core) begin
    request_t request;
    int pick;

    cycle++;

    if (!rst_core_n) begin
      responses_dropped += outstanding.size() + int'(rt_rsp_valid);
      outstanding.delete();
      for (int tag = 0; tag < 256; tag++) begin
        tag_busy[tag] = 1'b0;
      end
      rt_rsp_valid <= 1'b0;
      rt_req_ready <= 1'b0;
    end else begin
      if (rt_rsp_valid && rt_rsp_ready) begin
        responses_sent++;
      end

      if (rt_req_valid && rt_req_ready) begin
        if (tag_busy[rt_req_tag]) begin
          bench_error($sformatf("router: request tag %02h reused while its line is outstanding (node %02h line %07h)", rt_req_tag, rt_req_node, rt_req_line));
        end
        tag_busy[rt_req_tag] = 1'b1;
        request.due_cycle = cycle + longint'($urandom_range(latency_max, latency_min));
        request.tag = rt_req_tag;
        request.node = rt_req_node;
        request.line = rt_req_line;
        outstanding.push_back(request);
        requests_accepted++;
        request_cycles.push_back(cycle);
      end

      if (!rt_rsp_valid || rt_rsp_ready) begin
        pick = hold_responses ? -1 : earliest_due(cycle + 1);
        if (injected.size() > 0) begin
          rt_rsp_valid <= 1'b1;
          rt_rsp_tag <= injected[0].tag;
          rt_rsp_data <= injected[0].data;
          void'(injected.pop_front());
        end else if (pick >= 0) begin
          rt_rsp_valid <= 1'b1;
          rt_rsp_tag <= outstanding[pick].tag;
          rt_rsp_data <= line_data(outstanding[pick].node, outstanding[pick].line);
          tag_busy[outstanding[pick].tag] = 1'b0;
          outstanding.delete(pick);
        end else begin
          rt_rsp_valid <= 1'b0;
        end
      end

      rt_req_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
