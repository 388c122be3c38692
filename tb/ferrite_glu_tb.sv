// Top-level testbench of ferrite_glu
module ferrite_glu_tb;
  import glu_tb_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam real WATCHDOG_NS = 250_000.0;

  // Gather patterns
  localparam int PATTERN_INTERLEAVED = 0;
  localparam int PATTERN_BLOCK = 1;
  localparam int PATTERN_SINGLE_BANK = 2;
  localparam int PATTERN_SLIDING = 3;
  localparam int PATTERN_RANDOM = 4;

  // Windows of the directed runs
  localparam int WINDOW_UNIT_A = 0;
  localparam int WINDOW_UNIT_B = 1;
  localparam int WINDOW_BLOCK = 2;
  localparam int WINDOW_BANK0 = 3;
  localparam int WINDOW_CLOSED = 4;
  localparam int WINDOW_LIMITED = 5;
  localparam int WINDOW_MODEL = 6;
  localparam int WINDOW_SPARE = 7;

  // Index of the model-checking cases that falls past every limit
  localparam logic [31:0] OUT_OF_BOUNDS = 32'hFFFF_FFF0;

  real core_period = 1.25;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic         vc_idx_valid;
  logic         vc_idx_ready;
  logic [255:0] vc_idx_data;
  logic [3:0]   vc_idx_slot;
  logic [2:0]   vc_idx_window;
  logic [1:0]   vc_idx_beat;
  logic         vc_vec_valid;
  logic         vc_vec_ready;
  logic [511:0] vc_vec_data;
  logic [3:0]   vc_vec_slot;
  logic [1:0]   vc_vec_beat;
  logic [7:0]   vc_vec_error;
  logic         rt_req_valid;
  logic         rt_req_ready;
  logic [7:0]   rt_req_node;
  logic [25:0]  rt_req_line;
  logic [7:0]   rt_req_tag;
  logic         rt_rsp_valid;
  logic         rt_rsp_ready;
  logic [7:0]   rt_rsp_tag;
  logic [511:0] rt_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [111:0] scan_out;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // pclk starts at an odd offset, since the two clocks are asynchronous
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  ferrite_glu dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .vc_idx_valid (vc_idx_valid),
    .vc_idx_ready (vc_idx_ready),
    .vc_idx_data  (vc_idx_data),
    .vc_idx_slot  (vc_idx_slot),
    .vc_idx_window(vc_idx_window),
    .vc_idx_beat  (vc_idx_beat),
    .vc_vec_valid (vc_vec_valid),
    .vc_vec_ready (vc_vec_ready),
    .vc_vec_data  (vc_vec_data),
    .vc_vec_slot  (vc_vec_slot),
    .vc_vec_beat  (vc_vec_beat),
    .vc_vec_error (vc_vec_error),
    .rt_req_valid (rt_req_valid),
    .rt_req_ready (rt_req_ready),
    .rt_req_node  (rt_req_node),
    .rt_req_line  (rt_req_line),
    .rt_req_tag   (rt_req_tag),
    .rt_rsp_valid (rt_rsp_valid),
    .rt_rsp_ready (rt_rsp_ready),
    .rt_rsp_tag   (rt_rsp_tag),
    .rt_rsp_data  (rt_rsp_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (112'd0),
    .scan_out     (scan_out)
  );

  core_model u_core (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .vc_idx_valid (vc_idx_valid),
    .vc_idx_ready (vc_idx_ready),
    .vc_idx_data  (vc_idx_data),
    .vc_idx_slot  (vc_idx_slot),
    .vc_idx_window(vc_idx_window),
    .vc_idx_beat  (vc_idx_beat),
    .vc_vec_valid (vc_vec_valid),
    .vc_vec_ready (vc_vec_ready)
  );

  router_model u_router (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rt_req_valid(rt_req_valid),
    .rt_req_ready(rt_req_ready),
    .rt_req_node (rt_req_node),
    .rt_req_line (rt_req_line),
    .rt_req_tag  (rt_req_tag),
    .rt_rsp_valid(rt_rsp_valid),
    .rt_rsp_ready(rt_rsp_ready),
    .rt_rsp_tag  (rt_rsp_tag),
    .rt_rsp_data (rt_rsp_data)
  );

  apb_driver u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  scoreboard u_scoreboard (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .vc_idx_valid (vc_idx_valid),
    .vc_idx_ready (vc_idx_ready),
    .vc_idx_data  (vc_idx_data),
    .vc_idx_slot  (vc_idx_slot),
    .vc_idx_window(vc_idx_window),
    .vc_idx_beat  (vc_idx_beat),
    .vc_vec_valid (vc_vec_valid),
    .vc_vec_ready (vc_vec_ready),
    .vc_vec_data  (vc_vec_data),
    .vc_vec_slot  (vc_vec_slot),
    .vc_vec_beat  (vc_vec_beat),
    .vc_vec_error (vc_vec_error),
    .rt_req_valid (rt_req_valid),
    .rt_req_ready (rt_req_ready),
    .rt_req_node  (rt_req_node),
    .rt_req_line  (rt_req_line),
    .rt_req_tag   (rt_req_tag),
    .rt_rsp_valid (rt_rsp_valid),
    .rt_rsp_ready (rt_rsp_ready),
    .rt_rsp_tag   (rt_rsp_tag),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  string test_name;
  int seed;

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    bench_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, WATCHDOG_NS));
    finish_bench();
  end

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s), first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // Resets and waiting

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  realtime core_release_time = 0.0;
  longint core_release_cycle = 0;

  // Assertion and release fall between clock edges, as an asynchronous reset may.
  task automatic release_core_reset();
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = u_core.cycle;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic apb_reset_pulse(int cycles);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b1;
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    pclk_cycles(6);
    #2.0;
    presetn = 1'b1;
    core_cycles(2 * CORE_RESET_CYCLES);
    release_core_reset();
    settle_after_core_reset();
  endtask

  // An access whose setup phase comes 8 or more pclk cycles after the release of the
  // core reset must be performed normally.
  task automatic settle_after_core_reset();
    logic [31:0] value;
    while ($realtime < core_release_time + 8.0 * PCLK_PERIOD) begin
      @(posedge pclk);
    end
    u_apb.read_ok(ADDR_ID, value);
  endtask

  task automatic drain(string where, int limit);
    for (int count = 0; count < limit; count++) begin
      @(posedge clk_core);
      if (u_core.pending() == 0 && u_scoreboard.live_beats() == 0 && u_router.pending() == 0) begin
        return;
      end
    end
    bench_error($sformatf("%s: not drained after %0d cycles (%0d beats queued, %0d beats in flight, %0d responses due)", where, limit, u_core.pending(), u_scoreboard.live_beats(), u_router.pending()));
  endtask

  // Registers

  function automatic logic [31:0] node_word(window_t window);
    return {11'd0, window.block_log2, 4'd0, window.node_log2, window.node_base};
  endfunction

  task automatic program_window(int window, window_t fields);
    u_apb.write_ok(window_address(window, 0), 32'(fields.base_line));
    u_apb.write_ok(window_address(window, 1), fields.limit);
    u_apb.write_ok(window_address(window, 2), node_word(fields));
    u_apb.write_ok(window_address(window, 3), 32'(fields.enable));
  endtask

  task automatic read_status(output logic [31:0] status);
    u_apb.read_ok(ADDR_STATUS, status);
  endtask

  task automatic expect_status(logic [3:0] expected, string where);
    logic [31:0] status;
    read_status(status);
    if (status != 32'(expected)) begin
      bench_error($sformatf("%s: STATUS %08h, expected %08h", where, status, 32'(expected)));
    end
  endtask

  function automatic window_t block_window(logic [25:0] base_line, logic [7:0] node_base, logic [3:0] node_log2, logic [4:0] block_log2);
    window_t window;
    window.base_line = base_line;
    window.limit = 32'hFFFF_FFFF;
    window.node_base = node_base;
    window.node_log2 = node_log2;
    window.block_log2 = block_log2;
    window.enable = 1'b1;
    return window;
  endfunction

  task automatic program_directed_windows();
    window_t limited;
    program_window(WINDOW_UNIT_A, unit_window(26'h001_0000, 8'h21));
    program_window(WINDOW_UNIT_B, unit_window(26'h020_0000, 8'h5A));
    program_window(WINDOW_BLOCK, block_window(26'h000_1000, 8'h40, 4'd6, 5'd3));
    program_window(WINDOW_BANK0, unit_window(26'h000_4000, 8'h10));
    limited = unit_window(26'h030_0000, 8'h33);
    limited.limit = 32'd4096;
    program_window(WINDOW_LIMITED, limited);
    program_model_window();
  endtask

  // Window of the model-checking cases: index i is word i % 8 of line i / 8 at node 0,
  // so line L is in bank L % 4.
  task automatic program_model_window();
    window_t window = block_window(26'd0, 8'd0, 4'd0, 5'd31);
    window.limit = 32'h0000_1000;
    program_window(WINDOW_MODEL, window);
  endtask

  // One beat of the model window with the given lanes live and the rest out of bounds
  function automatic logic [255:0] model_beat(logic [7:0] live, logic [31:0] first_index);
    logic [255:0] indices;
    for (int lane = 0; lane < 8; lane++) begin
      indices[32 * lane +: 32] = live[lane] ? first_index + 32'(lane) : OUT_OF_BOUNDS;
    end
    return indices;
  endfunction

  task automatic push_single_beat(logic [3:0] slot, logic [1:0] beat, logic [255:0] indices);
    u_core.push_beat(slot, 3'(WINDOW_MODEL), beat, indices);
  endtask

  // The rest of a gather whose beat 0 was sent alone: every element out of bounds
  task automatic push_error_beats(logic [3:0] slot);
    for (int beat = 1; beat < 4; beat++) begin
      u_core.push_beat(slot, 3'(WINDOW_MODEL), 2'(beat), model_beat(8'h00, 32'd0));
    end
  endtask

  // Gathers

  // Four distinct words of each of eight lines, one word per beat
  function automatic void pick_words(output logic [2:0] words [8][4]);
    int order [8];
    for (int line = 0; line < 8; line++) begin
      for (int word = 0; word < 8; word++) begin
        order[word] = word;
      end
      order.shuffle();
      for (int beat = 0; beat < 4; beat++) begin
        words[line][beat] = 3'(order[beat]);
      end
    end
  endfunction

  // One index of each of eight lines in every beat, four per line over the gather
  function automatic logic [1023:0] interleaved_gather(logic [31:0] first_line);
    logic [1023:0] indices;
    logic [2:0] words [8][4];
    int line;
    pick_words(words);
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        line = (lane + beat) % 8;
        indices[32 * (8 * beat + lane) +: 32] = (first_line + 32'(line)) * 8 + 32'(words[line][beat]);
      end
    end
    return indices;
  endfunction

  // Block-distributed window with 64 nodes and 8-element blocks: eight gathers in a row
  // use the same line number on all 64 nodes.
  function automatic logic [1023:0] block_gather(int number);
    logic [1023:0] indices;
    logic [2:0] words [8][4];
    logic [31:0] block;
    int line;
    pick_words(words);
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        line = (lane + beat) % 8;
        block = 32'(64 * (number / 8) + 8 * (number % 8) + line);
        indices[32 * (8 * beat + lane) +: 32] = block * 8 + 32'(words[line][beat]);
      end
    end
    return indices;
  endfunction

  // Every beat is one whole line, and every line maps to bank 0
  function automatic logic [1023:0] single_bank_gather(int number);
    logic [1023:0] indices;
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        indices[32 * (8 * beat + lane) +: 32] = 32'(4 * (4 * number + beat)) * 8 + 32'(lane);
      end
    end
    return indices;
  endfunction

  // Elements 8n to 8n+31, so each gather overlaps the three before it
  function automatic logic [1023:0] sliding_gather(int number);
    logic [1023:0] indices;
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(8 * number + element);
    end
    return indices;
  endfunction

  function automatic logic [1023:0] make_gather(int pattern, int number, output logic [2:0] window);
    case (pattern)
      PATTERN_BLOCK: begin
        window = 3'(WINDOW_BLOCK);
        return block_gather(number);
      end
      PATTERN_SINGLE_BANK: begin
        window = 3'(WINDOW_BANK0);
        return single_bank_gather(number);
      end
      PATTERN_SLIDING: begin
        window = 3'(WINDOW_UNIT_A);
        return sliding_gather(number);
      end
      default: begin
        window = 3'(number % 2);
        return interleaved_gather(32'(8 * (number % 65536)));
      end
    endcase
  endfunction

  // Random traffic: a few hot lines so that entries merge and fill, some far indices,
  // and some past the window's limit.
  int random_windows = 6;
  logic [31:0] hot_elements [16];

  function automatic logic [31:0] random_index();
    int choice = $urandom_range(99);
    if (choice < 45) begin
      return hot_elements[$urandom_range(15)] + 32'($urandom_range(7));
    end else if (choice < 85) begin
      return 32'($urandom_range(4095));
    end else if (choice < 95) begin
      return $urandom();
    end
    return 32'hFFFF_FFF0 + 32'($urandom_range(15));
  endfunction

  function automatic void refresh_hot_elements();
    for (int position = 0; position < 16; position++) begin
      hot_elements[position] = 32'($urandom_range(1023)) * 8;
    end
  endfunction

  task automatic push_random_gather(logic [3:0] slot);
    logic [255:0] indices;
    logic [2:0] window;
    for (int beat = 0; beat < 4; beat++) begin
      window = 3'($urandom_range(random_windows - 1));
      for (int lane = 0; lane < 8; lane++) begin
        indices[32 * lane +: 32] = random_index();
      end
      u_core.push_beat(slot, window, 2'(beat), indices);
    end
  endtask

  // Two gathers of different slots with their beats interleaved
  task automatic push_random_pair();
    logic [3:0] first_slot = 4'($urandom_range(15));
    logic [3:0] second_slot = first_slot + 4'($urandom_range(14) + 1);
    logic [255:0] indices;
    for (int beat = 0; beat < 4; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        indices[32 * lane +: 32] = random_index();
      end
      u_core.push_beat(first_slot, 3'($urandom_range(random_windows - 1)), 2'(beat), indices);
      for (int lane = 0; lane < 8; lane++) begin
        indices[32 * lane +: 32] = random_index();
      end
      u_core.push_beat(second_slot, 3'($urandom_range(random_windows - 1)), 2'(beat), indices);
    end
  endtask

  function automatic window_t random_window();
    window_t window;
    window.base_line = 26'($urandom());
    window.limit = ($urandom_range(3) == 0) ? 32'($urandom_range(8191)) : 32'hFFFF_FFFF;
    window.node_base = 8'($urandom());
    window.node_log2 = 4'($urandom_range(9));
    window.block_log2 = 5'($urandom_range(6));
    window.enable = ($urandom_range(7) != 0);
    return window;
  endfunction

  task automatic program_random_windows();
    for (int window = 0; window < random_windows; window++) begin
      program_window(window, random_window());
    end
  endtask

  // Background feeder
  bit feeding = 1'b0;
  int feed_pattern = PATTERN_INTERLEAVED;
  int feed_number = 0;

  task automatic feeder();
    logic [1023:0] indices;
    logic [2:0] window;
    while (feeding) begin
      @(posedge clk_core);
      while (feeding && u_core.pending() < 16) begin
        if (feed_pattern == PATTERN_RANDOM) begin
          if ($urandom_range(3) == 0) begin
            push_random_pair();
          end else begin
            push_random_gather(4'($urandom_range(15)));
          end
        end else begin
          indices = make_gather(feed_pattern, feed_number, window);
          u_core.push_gather(4'(feed_number % 16), window, indices);
        end
        feed_number++;
      end
    end
  endtask

  task automatic start_feeding(int pattern);
    feed_pattern = pattern;
    feeding = 1'b1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    @(posedge clk_core);
  endtask

  // Indices per cycle accepted at the west link over a window of cycles
  task automatic measure_rate(int cycles, output real rate);
    longint first_cycle = u_core.cycle;
    longint first_beats = u_core.beats_accepted;
    longint last_progress = u_core.cycle;
    longint seen = first_beats;
    while (u_core.cycle - first_cycle < longint'(cycles)) begin
      @(posedge clk_core);
      if (u_core.beats_accepted != seen) begin
        seen = u_core.beats_accepted;
        last_progress = u_core.cycle;
      end
      if (u_core.cycle - last_progress > 2000) begin
        bench_error("no index beat accepted in 2000 cycles");
        break;
      end
    end
    rate = 8.0 * real'(u_core.beats_accepted - first_beats) / real'(u_core.cycle - first_cycle);
  endtask

  // Runs

  // Sustained workload: four indices per line, router at 90 cycles. The waiter write
  // ports are counted over the same cycles as the rate.
  task automatic test_workload();
    real rate;
    real occupancy;
    real worst = 0.0;
    real total = 0.0;
    longint first_cycle;
    longint cycles;

    program_directed_windows();
    start_feeding(PATTERN_INTERLEAVED);
    core_cycles(800);

    for (int bank = 0; bank < 4; bank++) begin
      waiter_busy[bank] = 0;
    end
    first_cycle = u_core.cycle;
    waiter_counting = 1'b1;
    measure_rate(4096, rate);
    waiter_counting = 1'b0;
    cycles = u_core.cycle - first_cycle;

    stop_feeding();
    $display("FIGURE indices_per_cycle %0.3f", rate);

    if (waiter_taps == 0) begin
      $display("waiter write occupancy not measured, since this build has no SRAM taps");
      drain("workload", 4000);
      return;
    end
    for (int bank = 0; bank < 4; bank++) begin
      occupancy = real'(waiter_busy[bank]) / real'(cycles);
      $display("waiter write port of bank %0d: %0d words in %0d cycles, occupancy %0.3f", bank, waiter_busy[bank], cycles, occupancy);
      total += occupancy;
      if (occupancy > worst) begin
        worst = occupancy;
      end
    end
    $display("FIGURE waiter_write_occupancy %0.3f", worst);
    $display("FIGURE waiter_write_occupancy_mean %0.3f", total / 4.0);
    drain("workload", 4000);
  endtask

  // First request of each beat on an idle unit. Every lane names a line not used before,
  // so every live lane misses. In the limited window the lanes below first_live fall past
  // the limit, so the first request comes from a later lane.
  task automatic test_latency();
    int worst = 0;
    int latency;
    int beats = 0;
    int fresh = 1;
    int first_live;
    int requests_before;
    int beats_before;
    logic [255:0] indices;
    logic [2:0] window;

    program_directed_windows();
    u_router.latency_min = 20;
    u_router.latency_max = 20;

    for (int gather = 0; gather < 8; gather++) begin
      for (int beat = 0; beat < 4; beat++) begin
        case (gather % 4)
          0: window = 3'(WINDOW_UNIT_A);
          2: window = 3'(WINDOW_BLOCK);
          default: window = 3'(WINDOW_LIMITED);
        endcase
        first_live = (window == 3'(WINDOW_LIMITED)) ? (beat * 2 + gather / 2) % 8 : 0;
        for (int lane = 0; lane < 8; lane++) begin
          indices[32 * lane +: 32] = 32'(fresh % 512) * 8 + 32'(lane);
          if (lane < first_live) begin
            indices[32 * lane +: 32] = 32'd5000 + 32'(lane);
          end
          fresh++;
        end

        drain_requests();
        requests_before = u_router.request_cycles.size();
        beats_before = u_core.handshake_cycles.size();
        u_core.push_beat(4'(gather), window, 2'(beat), indices);
        wait_handshake();
        wait_first_request(beats_before, requests_before, latency);
        beats++;
        if (latency > worst) begin
          worst = latency;
        end
      end
    end

    $display("first request latency measured on %0d beats", beats);
    $display("FIGURE request_latency_cycles %0d", worst);
    drain("latency", 2000);
  endtask

  task automatic drain_requests();
    for (int count = 0; count < 1000; count++) begin
      @(posedge clk_core);
      if (u_router.pending() == 0 && u_core.pending() == 0) begin
        core_cycles(30);
        return;
      end
    end
    bench_error("requests still outstanding after 1000 cycles");
  endtask

  task automatic wait_handshake();
    for (int count = 0; count < 1000; count++) begin
      @(posedge clk_core);
      if (u_core.pending() == 0) begin
        return;
      end
    end
    bench_error("index beat not accepted in 1000 cycles");
  endtask

  // Cycles from the handshake of beat number beat to the request number position
  task automatic wait_first_request(input int beat, input int position, output int latency);
    for (int count = 0; count < 200; count++) begin
      @(posedge clk_core);
      if (u_router.request_cycles.size() > position && u_core.handshake_cycles.size() > beat) begin
        latency = int'(u_router.request_cycles[position] - u_core.handshake_cycles[beat]);
        return;
      end
    end
    bench_error("beat caused no request in 200 cycles");
    latency = 999;
  endtask

  // Random traffic with back-pressure on both ready inputs and random router latency
  task automatic test_random();
    program_random_windows();
    refresh_hot_elements();
    u_core.valid_percent = (seed % 2 == 1) ? 80 : 95;
    u_core.ready_percent = (seed % 2 == 1) ? 55 : 85;
    u_router.ready_percent = (seed % 2 == 1) ? 60 : 90;
    u_router.latency_min = (seed % 2 == 1) ? 5 : 60;
    u_router.latency_max = (seed % 2 == 1) ? 250 : 140;
    start_feeding(PATTERN_RANDOM);
    for (int phase = 0; phase < 6; phase++) begin
      core_cycles(1500);
      refresh_hot_elements();
    end
    stop_feeding();
    drain("random", 8000);
    $display("random: %0d vector beats and %0d requests checked", u_scoreboard.vectors_checked, u_scoreboard.requests_checked);
  endtask

  // Bank spreading, a burst to one bank, and windows at the carry limits
  task automatic test_banks();
    real rate;
    int latency;
    int requests_before;
    int beats_before;

    program_directed_windows();

    // Block-distributed window over 64 nodes
    feed_number = 0;
    start_feeding(PATTERN_BLOCK);
    core_cycles(600);
    measure_rate(2048, rate);
    stop_feeding();
    $display("FIGURE block_window_indices_per_cycle %0.3f", rate);
    if (rate < 2.5) begin
      bench_error($sformatf("block-distributed window reached %0.3f indices per cycle, bound 2.5", rate));
    end
    drain("block window", 4000);

    // Burst to bank 0, first beat on an idle unit
    drain_requests();
    requests_before = u_router.request_cycles.size();
    beats_before = u_core.handshake_cycles.size();
    feed_number = 0;
    start_feeding(PATTERN_SINGLE_BANK);
    wait_first_request(beats_before, requests_before, latency);
    $display("single bank: first request %0d cycles after the first beat", latency);
    if (latency > 11) begin
      bench_error($sformatf("first request of a burst to one bank came after %0d cycles, bound 11", latency));
    end
    core_cycles(200);
    measure_rate(1024, rate);
    stop_feeding();
    $display("FIGURE single_bank_indices_per_cycle %0.3f", rate);
    if (rate < 1.0) begin
      bench_error($sformatf("burst to one bank reached %0.3f indices per cycle, bound 1.0", rate));
    end
    drain("single bank", 4000);

    test_entry_exhaustion();
    test_carries();
  endtask

  // Forty-eight lines of bank 0 while the router holds every response. Line X takes 12
  // indices and line Y 10, starting with odd groups of seven so that some entries are hit
  // twice in one cycle just below FULL. The bank must use all its entries and then wait
  // for a free entry without losing or repeating an index.
  function automatic logic [1023:0] exhaustion_gather(int number);
    logic [1023:0] indices;
    int line;
    int beat;
    int lane;
    for (int element = 0; element < 32; element++) begin
      beat = element / 8;
      lane = element % 8;
      case (beat)
        0: line = (lane < 7) ? 0 : -1;
        1: line = (lane < 5) ? 0 : 1;
        2: line = (lane < 7) ? 1 : -1;
        default: line = 2;
      endcase
      indices[32 * element +: 32] = (line < 0) ? OUT_OF_BOUNDS : 32'(8 * 4 * (3 * number + line) + lane);
    end
    return indices;
  endfunction

  task automatic test_entry_exhaustion();
    int requests;
    int line;
    int expected;

    drain_requests();
    u_scoreboard.clear_logs();
    u_router.hold_responses = 1'b1;
    for (int gather = 0; gather < 16; gather++) begin
      u_core.push_gather(4'(gather), 3'(WINDOW_BANK0), exhaustion_gather(1000 + gather));
    end
    core_cycles(300);
    requests = u_scoreboard.request_log.size();
    $display("entry exhaustion: %0d requests with every response held", requests);
    if (requests != ENTRIES) begin
      bench_error($sformatf("bank 0 with every response held made %0d requests, expected one for each of its %0d entries", requests, ENTRIES));
    end
    u_router.hold_responses = 1'b0;
    drain("entry exhaustion", 4000);

    for (int number = 0; number < 48; number++) begin
      line = 4 * (3 * 1000 + number);
      expected = (number % 3 == 2) ? 1 : 2;
      requests = u_scoreboard.requests_for(line_key(8'h10, 26'h000_4000 + 26'(line)));
      if (requests != expected) begin
        bench_error($sformatf("entry exhaustion: line %0d requested %0d times, expected %0d", line, requests, expected));
      end
    end
  endtask

  // Address and node sums at their limits
  task automatic test_carries();
    window_t window;
    logic [1023:0] indices;

    // Highest line: words 0 to 7 are in range, element 8 carries out of the address
    window = unit_window(26'h3FF_FFFF, 8'hFE);
    program_window(0, window);
    // Node sum: 252 plus offsets 0 to 7 carries from offset 4
    program_window(1, block_window(26'h000_0100, 8'hFC, 4'd3, 5'd0));
    // Block size 2^31, NODE_LOG2 above 8 acts as 8
    program_window(2, block_window(26'h000_0000, 8'h00, 4'd12, 5'd31));
    // NODE_LOG2 of 8 from node 1
    program_window(3, block_window(26'h000_0040, 8'h01, 4'd8, 5'd2));
    window = unit_window(26'h000_2000, 8'h07);
    window.limit = 32'd1000;
    program_window(4, window);

    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = (element < 9) ? 32'(element) : (element < 12) ? 32'h1FFF_FFF8 + 32'(element) : (element < 16) ? 32'h2000_0000 + 32'(element) : 32'hFFFF_FFF0 + 32'(element - 16);
    end
    u_core.push_gather(4'd0, 3'd0, indices);

    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(element % 12) + ((element >= 12) ? 32'(1 << 20) : 32'd0);
    end
    u_core.push_gather(4'd1, 3'd1, indices);

    for (int element = 0; element < 32; element++) begin
      case (element % 8)
        0: indices[32 * element +: 32] = 32'h1FFF_FFFF;
        1: indices[32 * element +: 32] = 32'h2000_0000;
        2: indices[32 * element +: 32] = 32'h7FFF_FFFF;
        3: indices[32 * element +: 32] = 32'h8000_0000;
        4: indices[32 * element +: 32] = 32'h8000_0007;
        5: indices[32 * element +: 32] = 32'h9FFF_FFFF;
        6: indices[32 * element +: 32] = 32'hFFFF_FFFF;
        default: indices[32 * element +: 32] = 32'(element);
      endcase
    end
    u_core.push_gather(4'd2, 3'd2, indices);

    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(element * 4 + 1) | ((element % 2 == 1) ? 32'h0000_03FC : 32'd0);
    end
    u_core.push_gather(4'd3, 3'd3, indices);

    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'd990 + 32'(element % 16);
    end
    u_core.push_gather(4'd4, 3'd4, indices);

    drain("carries", 3000);
  endtask

  // Merging: a full waiter list, equal and overlapping gathers, the model cases and the output order
  task automatic test_merge();
    logic [1023:0] indices;
    logic [33:0] key;
    int requests;
    int low;
    int high;
    longint first_cycle;
    longint beats_before;
    real rate;

    program_directed_windows();

    // Sixteen indices to one line in beats 0 and 1
    u_scoreboard.clear_logs();
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = (element < 16) ? 32'(8 * 700 + element % 8) : 32'(8 * (701 + element / 8) + element % 8);
    end
    u_core.push_gather(4'd5, 3'(WINDOW_UNIT_A), indices);
    drain("sixteen to one line", 1000);
    key = line_key(8'h21, 26'h001_0000 + 26'd700);
    requests = u_scoreboard.requests_for(key);
    low = (16 + ENTRY_CAPACITY - 1) / ENTRY_CAPACITY;
    high = (16 + FULL_WAITERS - 1) / FULL_WAITERS;
    $display("sixteen to one line: %0d requests", requests);
    if (requests < low || requests > high) begin
      bench_error($sformatf("sixteen indices to one line made %0d requests, expected %0d to %0d", requests, low, high));
    end
    check_requests_close(key, 30, "sixteen to one line");

    // Thirty-two equal indices
    u_scoreboard.clear_logs();
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(8 * 900 + 3);
    end
    beats_before = u_core.beats_accepted;
    u_core.push_gather(4'd6, 3'(WINDOW_UNIT_A), indices);
    while (u_core.beats_accepted == beats_before) begin
      @(posedge clk_core);
    end
    first_cycle = u_core.cycle;
    drain("thirty-two equal", 1000);
    key = line_key(8'h21, 26'h001_0000 + 26'd900);
    requests = u_scoreboard.requests_for(key);
    low = (32 + ENTRY_CAPACITY - 1) / ENTRY_CAPACITY;
    high = (32 + FULL_WAITERS - 1) / FULL_WAITERS;
    $display("thirty-two equal indices: %0d requests, done in %0d cycles", requests, u_core.cycle - first_cycle);
    if (requests < low || requests > high) begin
      bench_error($sformatf("thirty-two equal indices made %0d requests, expected %0d to %0d", requests, low, high));
    end
    if (u_core.cycle - first_cycle > 200) begin
      bench_error($sformatf("gather of thirty-two equal indices took %0d cycles, bound 200", u_core.cycle - first_cycle));
    end

    // Overlapping sliding windows
    feed_number = 0;
    start_feeding(PATTERN_SLIDING);
    core_cycles(300);
    measure_rate(1024, rate);
    stop_feeding();
    $display("FIGURE sliding_indices_per_cycle %0.3f", rate);
    if (rate < 1.0) begin
      bench_error($sformatf("overlapping gathers reached %0.3f indices per cycle, bound 1.0", rate));
    end
    drain("sliding", 4000);

    test_completion_order();
    test_model_cases();
  endtask

  // All requests for a line must come within a few cycles of the first, well before its fill
  task automatic check_requests_close(logic [33:0] key, int bound, string where);
    longint first = -1;
    longint cycle;
    for (int position = 0; position < u_scoreboard.request_log.size(); position++) begin
      if (u_scoreboard.request_log[position].key == key) begin
        cycle = u_scoreboard.request_log[position].cycle;
        if (first < 0) begin
          first = cycle;
        end else if (cycle - first > bound) begin
          bench_error($sformatf("%s: request %0d cycles after the first for the same line, bound %0d", where, cycle - first, bound));
        end
      end
    end
  endtask

  // Counterexamples of the merge models. Case A fills an entry with two lookups a cycle,
  // case B moves the FULL boundary over every pairing, and case C puts a lookup within six
  // cycles either side of its line's fill.
  task automatic test_model_cases();
    logic [1023:0] indices;
    logic [255:0] beat_indices;
    int requests;
    int line;
    int background;
    longint start;
    longint offset_low = 1000;
    longint offset_high = -1000;

    // Case A: elements e index e % 8, all in line 0
    u_scoreboard.clear_logs();
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(element % 8);
    end
    u_core.push_gather(4'd0, 3'(WINDOW_MODEL), indices);
    drain("model case A", 1000);
    requests = u_scoreboard.requests_for(line_key(8'd0, 26'd0));
    if (requests < (32 + ENTRY_CAPACITY - 1) / ENTRY_CAPACITY || requests > (32 + FULL_WAITERS - 1) / FULL_WAITERS) begin
      bench_error($sformatf("model case A: %0d requests for line 0", requests));
    end

    // Case B: the first n elements in line 0, n = 1 to 32
    for (int count = 1; count <= 32; count++) begin
      for (int element = 0; element < 32; element++) begin
        indices[32 * element +: 32] = (element < count) ? 32'(element % 8) : OUT_OF_BOUNDS;
      end
      u_core.push_gather(4'((count - 1) % 16), 3'(WINDOW_MODEL), indices);
    end
    drain("model case B", 4000);

    // Case C: gather B looks up line L near the fill of gather A's request for it. A
    // gather in slot 2 first takes a growing number of other entries of the bank, so that
    // A's line is not always in the lowest entry.
    line = 16;
    for (int hits = 1; hits <= 2; hits++) begin
      for (int bank = 0; bank <= 2; bank += 2) begin
        for (int delay = 0; delay <= 12; delay++) begin
          line = 4 * (line / 4 + 1) + bank;
          background = (26 * (hits - 1) + 13 * (bank / 2) + delay) % (ENTRIES - 1);
          for (int element = 0; element < 32; element++) begin
            indices[32 * element +: 32] = (element < background) ? 32'(8 * (4 * (64 + element) + bank)) : OUT_OF_BOUNDS;
          end
          u_core.push_gather(4'd2, 3'(WINDOW_MODEL), indices);
          u_scoreboard.clear_logs();
          push_single_beat(4'd0, 2'd0, model_beat(8'h01, 32'(8 * line)));
          push_error_beats(4'd0);
          start = -1;
          for (int count = 0; count < 200 && start < 0; count++) begin
            @(posedge clk_core);
            for (int position = 0; position < u_scoreboard.request_log.size(); position++) begin
              if (u_scoreboard.request_log[position].key == line_key(8'd0, 26'(line))) begin
                start = u_scoreboard.request_log[position].cycle;
              end
            end
          end
          if (start < 0) begin
            bench_error($sformatf("model case C: no request for line %0d", line));
          end
          while (u_core.cycle < start + 78 + longint'(delay)) begin
            @(posedge clk_core);
          end
          beat_indices = model_beat((hits == 2) ? 8'h03 : 8'h01, 32'(8 * line + 1));
          push_single_beat(4'd1, 2'd0, beat_indices);
          wait_handshake();
          if (u_core.last_handshake_cycle - start < offset_low) begin
            offset_low = u_core.last_handshake_cycle - start;
          end
          if (u_core.last_handshake_cycle - start > offset_high) begin
            offset_high = u_core.last_handshake_cycle - start;
          end
          push_error_beats(4'd1);
          drain("model case C", 1000);
        end
      end
    end
    $display("model case C: second beat %0d to %0d cycles after the first request", offset_low, offset_high);
  endtask

  // Slots whose indices are all errors complete without any response, in the order in
  // which their fourth beats pass the address stages, so they must leave in that order.
  // Slots 9 and 2 then wait on one line with one element each. Their waiters form one
  // pair, which drains in one step, so they complete in one cycle and slot 2 must leave
  // first.
  task automatic test_completion_order();
    int order [4] = '{12, 7, 3, 1};
    int position [16];
    logic [255:0] indices;

    u_scoreboard.clear_logs();
    for (int beat = 0; beat < 3; beat++) begin
      foreach (order[number]) begin
        u_core.push_beat(4'(order[number]), 3'(WINDOW_CLOSED), 2'(beat), '0);
      end
    end
    foreach (order[number]) begin
      u_core.push_beat(4'(order[number]), 3'(WINDOW_CLOSED), 2'd3, '0);
    end
    drain("error-only slots", 1000);
    for (int number = 0; number < 4; number++) begin
      if (u_scoreboard.completion_order.size() != 4 || int'(u_scoreboard.completion_order[number]) != order[number]) begin
        bench_error("error-only slots did not leave in the order of their fourth beats");
        break;
      end
    end

    u_scoreboard.clear_logs();
    for (int slot = 9; slot >= 2; slot -= 7) begin
      for (int beat = 0; beat < 3; beat++) begin
        u_core.push_beat(4'(slot), 3'(WINDOW_CLOSED), 2'(beat), '0);
      end
      indices = {8{32'd5000}};
      indices[32 * (slot == 9 ? 3 : 5) +: 32] = 32'(8 * 300 + slot % 8);
      u_core.push_beat(4'(slot), 3'(WINDOW_LIMITED), 2'd3, indices);
    end
    drain("slots waiting on one line", 1000);
    foreach (position[slot]) begin
      position[slot] = -1;
    end
    for (int number = 0; number < u_scoreboard.completion_order.size(); number++) begin
      position[u_scoreboard.completion_order[number]] = number;
    end
    $display("slots 9 and 2 waiting on one line left %s", (position[2] < position[9]) ? "lowest first" : "slot 9 first");
    if (position[2] < 0 || position[9] < 0 || position[2] > position[9]) begin
      bench_error($sformatf("slots 9 and 2, drained as one waiter pair, left at places %0d and %0d", position[9], position[2]));
    end

    test_forced_ties();
    test_completion_ties();
  endtask

  // Two slots whose only words are the two waiters of one entry. The bank drains the
  // pair in one step and its two words go to two lane banks, so the slots complete in
  // one cycle and the lower must leave first. The pairs of a round are eight beats
  // apart, so no other drain meets them.
  localparam int PAIR_ROUNDS = 12;

  task automatic test_forced_ties();
    int deal [16];
    int position [16];
    int first;
    int second;
    int line;
    int lane;
    int judged = 0;
    logic [255:0] indices;

    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      foreach (deal[number]) begin
        deal[number] = number;
      end
      deal.shuffle();
      u_scoreboard.clear_logs();

      for (int pair = 0; pair < 8; pair++) begin
        first = deal[2 * pair];
        second = deal[2 * pair + 1];
        line = 4 * (40 + pair) + round % 4;
        lane = $urandom_range(7);
        indices = model_beat(8'h00, 32'd0);
        indices[32 * lane +: 32] = 32'(8 * line + $urandom_range(7));
        push_single_beat(4'(first), 2'd0, indices);
        lane = (lane + 1 + $urandom_range(6)) % 8;
        indices = model_beat(8'h00, 32'd0);
        indices[32 * lane +: 32] = 32'(8 * line + $urandom_range(7));
        push_single_beat(4'(second), 2'd0, indices);
        for (int beat = 1; beat < 4; beat++) begin
          u_core.push_beat(4'(first), 3'(WINDOW_MODEL), 2'(beat), model_beat(8'h00, 32'd0));
          u_core.push_beat(4'(second), 3'(WINDOW_MODEL), 2'(beat), model_beat(8'h00, 32'd0));
        end
      end
      drain("forced ties", 2000);

      foreach (position[slot]) begin
        position[slot] = -1;
      end
      for (int number = 0; number < u_scoreboard.completion_order.size(); number++) begin
        position[u_scoreboard.completion_order[number]] = number;
      end
      for (int pair = 0; pair < 8; pair++) begin
        first = (deal[2 * pair] < deal[2 * pair + 1]) ? deal[2 * pair] : deal[2 * pair + 1];
        second = deal[2 * pair] + deal[2 * pair + 1] - first;
        judged++;
        if (position[first] < 0 || position[second] < 0 || position[first] > position[second]) begin
          bench_error($sformatf("slots %0d and %0d, drained as one waiter pair, left at places %0d and %0d", first, second, position[first], position[second]));
        end
      end
    end
    $display("forced ties: %0d pairs of slots drained in one step, each judged lowest first", judged);
  endtask

  // Sixteen slots with one live element each, four to a line in every bank, so the last
  // pair of one bank's entry can drain in the cycle of the first pair of the next bank's.
  // Waiter j of bank k's line sits in lane 4k + j (mod 8), which keeps the four words of
  // such a cycle in four lane banks. The slots are dealt to the lines afresh every round,
  // so the slots that complete together arrive in every order. Only the lane-bank taps
  // of make sim show these ties.
  localparam int TIE_ROUNDS = 12;

  task automatic test_completion_ties();
    int deal [16];
    int line;
    int lane;
    logic [255:0] indices;
    longint ties_before = u_scoreboard.tie_cycles;
    longint judged_before = u_scoreboard.tie_orders_judged;
    int sizes_before [17];
    int wide_ties = 0;

    sizes_before = u_scoreboard.tie_sizes;
    for (int round = 0; round < TIE_ROUNDS; round++) begin
      foreach (deal[number]) begin
        deal[number] = number;
      end
      deal.shuffle();

      for (int waiter = 0; waiter < 4; waiter++) begin
        for (int bank = 0; bank < 4; bank++) begin
          line = 4 * (100 + round) + bank;
          lane = (4 * bank + waiter) % 8;
          indices = model_beat(8'h00, 32'd0);
          indices[32 * lane +: 32] = 32'(8 * line + $urandom_range(7));
          push_single_beat(4'(deal[4 * waiter + bank]), 2'd0, indices);
        end
      end
      for (int beat = 1; beat < 4; beat++) begin
        foreach (deal[number]) begin
          u_core.push_beat(4'(deal[number]), 3'(WINDOW_MODEL), 2'(beat), model_beat(8'h00, 32'd0));
        end
      end
      drain("completion ties", 2000);
    end

    for (int size = 4; size <= 16; size++) begin
      wide_ties += u_scoreboard.tie_sizes[size] - sizes_before[size];
    end
    if (lane_taps == 0) begin
      return;
    end
    $display("completion ties: %0d cycles with two or more slots completing together, %0d of them with four or more, %0d tied orders judged", u_scoreboard.tie_cycles - ties_before, wide_ties, u_scoreboard.tie_orders_judged - judged_before);
    $display("FIGURE completion_ties %0d", u_scoreboard.tie_cycles);
    if (u_scoreboard.tie_cycles - ties_before < longint'(TIE_ROUNDS)) begin
      bench_error($sformatf("completion ties: %0d ties in %0d rounds, so the tie rule was hardly exercised", u_scoreboard.tie_cycles - ties_before, TIE_ROUNDS));
    end
  endtask

  // Core reset with responses outstanding, stray responses, and a handshake on every link
  task automatic test_core_reset();
    logic [7:0] tag;
    bit found;

    program_directed_windows();

    // Mid-traffic, shorter than a round trip
    start_feeding(PATTERN_INTERLEAVED);
    core_cycles(400);
    feeding = 1'b0;
    if (u_router.outstanding.size() < 8) begin
      bench_error($sformatf("core reset: only %0d requests outstanding at the reset", u_router.outstanding.size()));
    end
    $display("core reset with %0d responses outstanding", u_router.outstanding.size());
    core_reset_pulse(CORE_RESET_CYCLES);
    first_accesses_after_core_reset();
    drain("after core reset", 1000);
    expect_status(4'h0, "after core reset");

    program_directed_windows();
    feed_number = 0;
    start_feeding(PATTERN_INTERLEAVED);
    core_cycles(600);
    stop_feeding();
    drain("traffic after core reset", 4000);
    expect_status(4'h0, "traffic after core reset");

    // Stray responses to free entries
    u_scoreboard.clear_logs();
    for (int bank = 0; bank < 4; bank++) begin
      u_router.inject({2'(bank), 6'd5}, {8{64'hDEAD_BEEF_0000_0000 + 64'(bank)}});
    end
    core_cycles(60);
    expect_status(4'hF, "stray responses to free entries");
    u_apb.write_ok(ADDR_STATUS, 32'h5);
    expect_status(4'hA, "STATUS after clearing bits 0 and 2");
    u_apb.write_ok(ADDR_STATUS, 32'hA);
    expect_status(4'h0, "STATUS after clearing bits 1 and 3");

    // Stray with an out-of-range entry while the aliased entry is pending
    u_scoreboard.clear_logs();
    u_router.hold_responses = 1'b1;
    u_core.push_gather(4'd9, 3'(WINDOW_UNIT_B), interleaved_gather(32'd4000));
    core_cycles(60);
    if (u_scoreboard.request_log.size() == 0) begin
      bench_error("out-of-range stray: gather made no request");
    end else begin
      tag = u_scoreboard.request_log[0].tag;
      u_router.inject({tag[7:6], tag[5:0] + 6'd32}, '1);
      core_cycles(40);
      expect_status(4'(1 << tag[7:6]), "stray response with an out-of-range entry");
    end
    u_router.hold_responses = 1'b0;
    drain("out-of-range stray", 1000);
    u_apb.write_ok(ADDR_STATUS, 32'hF);
    expect_status(4'h0, "STATUS cleared");

    model_case_reset();

    // Out-of-range strays during full traffic, one for each bank
    feed_number = 0;
    start_feeding(PATTERN_INTERLEAVED);
    for (int bank = 0; bank < 4; bank++) begin
      core_cycles(150);
      u_router.inject({2'(bank), 6'($urandom_range(63, ENTRIES))}, {16{32'hA5A5_5A5A}});
    end
    stop_feeding();
    drain("out-of-range strays in traffic", 4000);
    expect_status(4'hF, "out-of-range strays in traffic");
    u_apb.write_ok(ADDR_STATUS, 32'hF);

    // Reset in a cycle with a handshake pending on every link
    feed_number = 0;
    start_feeding(PATTERN_INTERLEAVED);
    found = 1'b0;
    for (int count = 0; count < 5000 && !found; count++) begin
      @(posedge clk_core);
      #(core_period * 0.3);
      if (vc_idx_valid && vc_idx_ready && vc_vec_valid && vc_vec_ready && rt_req_valid && rt_req_ready && rt_rsp_valid && rt_rsp_ready) begin
        found = 1'b1;
      end
    end
    feeding = 1'b0;
    if (!found) begin
      bench_error("core reset: no cycle with a handshake pending on all four links");
    end else begin
      rst_core_n = 1'b0;
      core_cycles(CORE_RESET_CYCLES);
      release_core_reset();
      $display("core reset asserted with a handshake pending on all four links");
    end
    first_accesses_after_core_reset();
    drain("after reset with handshakes pending", 1000);
    program_directed_windows();
    feed_number = 0;
    start_feeding(PATTERN_INTERLEAVED);
    core_cycles(400);
    stop_feeding();
    drain("traffic after reset with handshakes pending", 4000);
    expect_status(4'h0, "end of core reset run");
  endtask

  // Model case D: a core reset 20 cycles after a beat whose request is outstanding, and
  // that request's old response sent again 5 cycles after the release. It must find its
  // entry free, be dropped and set STATUS bit 0, and a new gather to a line of the same
  // bank must return its own data.
  task automatic model_case_reset();
    logic [7:0] tag;
    longint start;

    drain_requests();
    u_scoreboard.clear_logs();
    push_single_beat(4'd0, 2'd0, model_beat(8'h01, 32'd0));
    wait_handshake();
    start = u_core.last_handshake_cycle;
    push_error_beats(4'd0);
    while (u_core.cycle < start + 20) begin
      @(posedge clk_core);
    end
    if (u_scoreboard.request_log.size() != 1 || u_router.outstanding.size() != 1) begin
      bench_error($sformatf("model case D: %0d requests made and %0d outstanding at the reset", u_scoreboard.request_log.size(), u_router.outstanding.size()));
    end
    tag = u_scoreboard.request_log[0].tag;
    core_reset_pulse(CORE_RESET_CYCLES);
    core_cycles(5);
    u_router.inject(tag, line_data(8'd0, 26'd0));
    settle_after_core_reset();
    expect_status(4'(1 << tag[7:6]), "model case D, old response after the reset");
    u_apb.write_ok(ADDR_STATUS, 32'hF);
    program_directed_windows();
    push_single_beat(4'd0, 2'd0, model_beat(8'h01, 32'd32));
    push_error_beats(4'd0);
    drain("model case D", 1000);
  endtask

  // A gather and an APB write offered in the first cycle after rst_core_n is released.
  // The windows are disabled by the reset, so every element returns as an error.
  task automatic first_accesses_after_core_reset();
    logic [1023:0] indices;
    logic [31:0] value;
    longint beats_before = u_core.beats_accepted;
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(element);
    end
    u_core.push_gather(4'd3, 3'(WINDOW_UNIT_A), indices);
    fork
      begin
        while (u_core.beats_accepted == beats_before && u_core.cycle - core_release_cycle < 100) begin
          @(posedge clk_core);
        end
        if (u_core.beats_accepted == beats_before || u_core.last_handshake_cycle - core_release_cycle > 17) begin
          bench_error($sformatf("beat offered at the core reset release taken %0d cycles after it, bound 16", u_core.last_handshake_cycle - core_release_cycle - 1));
        end
      end
      u_apb.write(window_address(WINDOW_SPARE, 0), 32'h0123_4567);
    join
    $display("first write after core reset: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error);
    settle_after_core_reset();

    // The scoreboard holds this read to the outcome of the write above
    u_apb.read_ok(window_address(WINDOW_SPARE, 0), value);
  endtask

  // Entry use in every bank

  // Requests that n indices to one line may cause while it is in flight
  function automatic int fewest_requests(int indices);
    return (indices + ENTRY_CAPACITY - 1) / ENTRY_CAPACITY;
  endfunction

  function automatic int most_requests(int indices);
    return (indices + FULL_WAITERS - 1) / FULL_WAITERS;
  endfunction

  task automatic wait_requests(int count, int limit);
    for (int cycle = 0; cycle < limit && u_scoreboard.request_log.size() < count; cycle++) begin
      @(posedge clk_core);
    end
  endtask

  // Seven lines of one bank take one index each from every beat, 32 in all, while the
  // router holds every response. Each entry then turns FULL by a single hit, and the lines
  // need exactly all of the bank's entries.
  localparam int LINES_PER_BANK = ENTRIES / ((32 + ENTRY_CAPACITY - 1) / ENTRY_CAPACITY);

  function automatic logic [31:0] single_hit_line(int bank, int line);
    return 32'(4 * (100 + line) + bank);
  endfunction

  task automatic single_hit_entries(int bank);
    logic [1023:0] indices;
    int requests;
    int held_low = LINES_PER_BANK * fewest_requests(32);
    int held_high = LINES_PER_BANK * most_requests(32);

    drain_requests();
    u_scoreboard.clear_logs();
    u_router.hold_responses = 1'b1;
    for (int gather = 0; gather < 8; gather++) begin
      for (int element = 0; element < 32; element++) begin
        if (element % 8 < LINES_PER_BANK) begin
          indices[32 * element +: 32] = 8 * single_hit_line(bank, element % 8) + 32'((element + gather) % 8);
        end else begin
          indices[32 * element +: 32] = OUT_OF_BOUNDS;
        end
      end
      u_core.push_gather(4'(gather), 3'(WINDOW_MODEL), indices);
    end

    wait_requests(held_low, 2000);
    core_cycles(100);
    requests = u_scoreboard.request_log.size();
    $display("bank %0d single hits: %0d requests with every response held", bank, requests);
    if (requests < held_low || requests > held_high) begin
      bench_error($sformatf("bank %0d, %0d lines of 32 single hits with every response held: %0d requests, expected %0d to %0d", bank, LINES_PER_BANK, requests, held_low, held_high));
    end
    u_router.hold_responses = 1'b0;
    drain("single hits", 4000);

    for (int line = 0; line < LINES_PER_BANK; line++) begin
      requests = u_scoreboard.requests_for(line_key(8'd0, 26'(single_hit_line(bank, line))));
      if (requests < fewest_requests(32) || requests > most_requests(32)) begin
        bench_error($sformatf("bank %0d single hits: line %0d requested %0d times, expected %0d to %0d", bank, single_hit_line(bank, line), requests, fewest_requests(32), most_requests(32)));
      end
    end
  endtask

  // One held line for every entry of every bank, then each entry answered twice in
  // consecutive cycles. The second copy finds its entry filled and is a stray.
  task automatic repeated_responses();
    logic [1023:0] indices;
    logic [31:0] line;

    drain_requests();
    u_scoreboard.clear_logs();
    u_router.hold_responses = 1'b1;
    for (int gather = 0; gather < (4 * ENTRIES + 31) / 32; gather++) begin
      for (int element = 0; element < 32; element++) begin
        line = 32'(32 * gather + element);
        indices[32 * element +: 32] = (line < 4 * ENTRIES) ? 8 * (200 + line) + 32'(element % 8) : OUT_OF_BOUNDS;
      end
      u_core.push_gather(4'(8 + gather), 3'(WINDOW_MODEL), indices);
    end

    wait_requests(4 * ENTRIES, 2000);
    core_cycles(50);
    if (u_scoreboard.request_log.size() != 4 * ENTRIES) begin
      bench_error($sformatf("one line for every entry: %0d requests with every response held, expected %0d", u_scoreboard.request_log.size(), 4 * ENTRIES));
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!u_router.answer_now({2'(bank), 6'(entry)}, 2)) begin
          bench_error($sformatf("no request outstanding with tag %02h", {2'(bank), 6'(entry)}));
        end
      end
      core_cycles(40);
      expect_status(4'hF, $sformatf("entry %0d of every bank answered twice", entry));
      u_apb.write_ok(ADDR_STATUS, 32'hF);
    end
    u_router.hold_responses = 1'b0;
    drain("repeated responses", 2000);
  endtask

  task automatic test_entries();
    program_directed_windows();
    u_core.ready_after_valid = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      single_hit_entries(bank);
    end
    repeated_responses();
  endtask

  // APB and reset runs

  // Register map basics
  task automatic test_register_map();
    logic [31:0] value;
    u_apb.read(12'h008);
    if (!u_apb.last_completed || !u_apb.last_error || u_apb.last_data != 32'd0) begin
      bench_error($sformatf("read of unmapped 008: completed %0d pslverr %0d data %08h", u_apb.last_completed, u_apb.last_error, u_apb.last_data));
    end
    u_apb.read(12'hFFC);
    if (!u_apb.last_completed || !u_apb.last_error || u_apb.last_data != 32'd0) begin
      bench_error($sformatf("read of unmapped FFC: completed %0d pslverr %0d data %08h", u_apb.last_completed, u_apb.last_error, u_apb.last_data));
    end
    for (int position = 0; position < 4; position++) begin
      u_apb.read(position == 0 ? 12'h101 : position == 1 ? 12'h10E : position == 2 ? 12'h180 : 12'h800);
      if (!u_apb.last_completed || !u_apb.last_error) begin
        bench_error($sformatf("read of unmapped %03h: completed %0d pslverr %0d", apb_paddr, u_apb.last_completed, u_apb.last_error));
      end
    end
    u_apb.write(12'h008, 32'hFFFF_FFFF);
    if (!u_apb.last_completed || !u_apb.last_error) begin
      bench_error($sformatf("write to unmapped 008: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error));
    end
    u_apb.write(12'h105, 32'hFFFF_FFFF);
    if (!u_apb.last_completed || !u_apb.last_error) begin
      bench_error($sformatf("write to unaligned 105: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error));
    end
    u_apb.read_ok(window_address(0, 0), value);
    u_apb.write(ADDR_ID, 32'h1234_5678);
    if (!u_apb.last_completed || !u_apb.last_error) begin
      bench_error($sformatf("write to ID: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error));
    end
    u_apb.read_ok(ADDR_ID, value);
    u_apb.write_ok(window_address(6, 0), 32'hFFFF_FFFF);
    u_apb.write_ok(window_address(6, 1), 32'h8765_4321);
    u_apb.write_ok(window_address(6, 2), 32'hFFFF_FFFF);
    for (int field = 0; field < 4; field++) begin
      u_apb.read_ok(window_address(6, field), value);
    end
    u_apb.write_ok(window_address(6, 3), 32'h1);
    u_apb.read_ok(window_address(6, 3), value);
    if (value[0] != 1'b1) begin
      bench_error("WIN_CTRL(6) read 0 after writing 1");
    end
    expect_status(4'h0, "register map");
  endtask

  // Cycles of one undisturbed write, from its setup edge to its last edge
  int transfer_cycles = 0;

  task automatic measure_transfer();
    u_apb.write_ok(window_address(WINDOW_SPARE, 0), 32'h0000_0042);
    transfer_cycles = u_apb.last_wait_states + 2;
    $display("APB write takes %0d pclk cycles", transfer_cycles);
  endtask

  // A write to WIN_BASE(7) that a reset of one kind meets after a delay. Kind 0 is presetn
  // alone, 1 rst_core_n alone, 2 both together.
  task automatic write_under_reset(int kind, real delay_ns, int pclk_delay, output bit completed, output bit slverr, output int waits);
    logic [31:0] old_value = 32'($urandom()) & 32'h03FF_FFFF;
    logic [31:0] new_value = old_value ^ 32'h02A5_5A5A;
    logic [31:0] value;
    logic [31:0] later_value;

    u_apb.write_ok(window_address(WINDOW_SPARE, 0), old_value);
    fork
      u_apb.write(window_address(WINDOW_SPARE, 0), new_value);
      begin
        @(posedge pclk);
        repeat (pclk_delay) @(posedge pclk);
        #(delay_ns);
        if (kind != 1) begin
          presetn = 1'b0;
        end
        if (kind != 0) begin
          rst_core_n = 1'b0;
        end
        fork
          if (kind != 1) begin
            pclk_cycles(APB_RESET_CYCLES);
            #(PCLK_PERIOD * 0.3);
            presetn = 1'b1;
          end
          if (kind != 0) begin
            core_cycles(CORE_RESET_CYCLES);
            release_core_reset();
          end
        join
      end
    join
    completed = u_apb.last_completed;
    slverr = u_apb.last_error;
    waits = u_apb.last_wait_states;

    // First access right after the reset ends, then until the core answers
    u_apb.read(window_address(WINDOW_SPARE, 0));
    if (!u_apb.last_completed) begin
      bench_error($sformatf("reset kind %0d: first read after the reset did not complete", kind));
    end
    value = u_apb.last_data;
    if (kind == 0 && u_apb.last_error) begin
      bench_error("first read after presetn ended with pslverr");
    end
    if (u_apb.last_error) begin
      settle_after_core_reset();
      u_apb.read_ok(window_address(WINDOW_SPARE, 0), value);
    end

    if (kind == 0) begin
      if (completed && !slverr && value != new_value) begin
        bench_error($sformatf("presetn after write completed: WIN_BASE(7) %08h, expected %08h", value, new_value));
      end else if (completed && slverr) begin
        bench_error("presetn alone: write ended with pslverr");
      end else if (value != old_value && value != new_value) begin
        bench_error($sformatf("presetn during write: WIN_BASE(7) %08h, neither old %08h nor new %08h", value, old_value, new_value));
      end
    end else if (value != 32'd0) begin
      bench_error($sformatf("core reset during write: WIN_BASE(7) %08h, expected 0", value));
    end

    // Nothing left over may perform the write again later
    later_value = 32'($urandom()) & 32'h03FF_FFFF;
    u_apb.write_ok(window_address(WINDOW_SPARE, 0), later_value);
    pclk_cycles(20);
    u_apb.read_ok(window_address(WINDOW_SPARE, 0), value);
    if (value != later_value) begin
      bench_error($sformatf("reset kind %0d: WIN_BASE(7) changed to %08h after writing %08h", kind, value, later_value));
    end
  endtask

  task automatic test_apb_reset();
    bit completed;
    bit slverr;
    int waits;
    int errors_seen = 0;
    int worst_waits = 0;

    test_register_map();
    measure_transfer();

    // Each reset in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle <= transfer_cycles + 1; cycle++) begin
        write_under_reset(kind, 2.5, cycle, completed, slverr, waits);
        if (kind == 1) begin
          if (!completed) begin
            bench_error($sformatf("rst_core_n in cycle %0d: the write did not complete", cycle));
          end
          if (cycle == 0 && !slverr) begin
            bench_error("rst_core_n asserted in the setup cycle: the write ended without pslverr");
          end
          errors_seen += int'(slverr);
          if (waits > worst_waits) begin
            worst_waits = waits;
          end
        end
      end
    end
    $display("rst_core_n during a write: %0d of %0d ended with pslverr, at most %0d wait states", errors_seen, transfer_cycles + 2, worst_waits);

    // presetn falling around the edges that start the transfer, in 1 ns steps
    for (int offset = 0; offset < 30; offset++) begin
      write_under_reset(0, real'(offset % 10) + 0.5, offset / 10, completed, slverr, waits);
    end

    // Core reset at its minimum length, in each core cycle of the first two pclk cycles
    for (int offset = 0; offset < 16; offset++) begin
      write_under_reset(1, core_period * real'(offset) + 0.3, 0, completed, slverr, waits);
      if (!completed) begin
        bench_error($sformatf("rst_core_n %0d core cycles into a write: the write did not complete", offset));
      end
    end

    access_during_core_reset();
  endtask

  // While the core domain is in reset an access completes with pslverr and no effect.
  task automatic access_during_core_reset();
    logic [31:0] value;
    u_apb.write_ok(window_address(WINDOW_SPARE, 1), 32'h0000_1111);
    fork
      core_reset_pulse(CORE_RESET_CYCLES * 2);
      begin
        core_cycles(32);
        u_apb.write(window_address(WINDOW_SPARE, 1), 32'h0000_2222);
        if (!u_apb.last_completed || !u_apb.last_error) begin
          bench_error($sformatf("write during core reset: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error));
        end
        $display("write during core reset: %0d wait states", u_apb.last_wait_states);
        u_apb.read(ADDR_ID);
        if (!u_apb.last_completed || !u_apb.last_error) begin
          bench_error($sformatf("read during core reset: completed %0d pslverr %0d", u_apb.last_completed, u_apb.last_error));
        end
      end
    join
    settle_after_core_reset();
    u_apb.read_ok(window_address(WINDOW_SPARE, 1), value);
    if (value != 32'd0) begin
      bench_error($sformatf("WIN_LIMIT(7) %08h after a core reset, expected 0", value));
    end
  endtask

  // Window rewritten while gathers use it
  task automatic test_window_rewrite();
    window_t fields;
    program_directed_windows();
    program_window(WINDOW_BLOCK, unit_window(26'h001_0000, 8'h44));
    u_core.ready_percent = 70;
    random_windows = 3;
    refresh_hot_elements();
    start_feeding(PATTERN_RANDOM);
    for (int rewrite = 0; rewrite < 24; rewrite++) begin
      core_cycles($urandom_range(40, 200));
      fields = random_window();
      fields.enable = (rewrite % 6 != 5);
      fields.limit = ($urandom_range(1) == 0) ? 32'hFFFF_FFFF : 32'($urandom_range(4095));
      u_apb.write_ok(window_address(WINDOW_BLOCK, 0), 32'(fields.base_line));
      core_cycles($urandom_range(30));
      u_apb.write_ok(window_address(WINDOW_BLOCK, 1), fields.limit);
      core_cycles($urandom_range(30));
      u_apb.write_ok(window_address(WINDOW_BLOCK, 2), node_word(fields));
      core_cycles($urandom_range(30));
      u_apb.write_ok(window_address(WINDOW_BLOCK, 3), 32'(fields.enable));
    end
    stop_feeding();
    drain("window rewrite", 8000);
    $display("window rewrite: %0d vector beats checked", u_scoreboard.vectors_checked);
  endtask

  // Beats that wait ahead of the address stages across a window rewrite. Each beat of the
  // list is judged by its requests against the old and the new set. A beat accepted before
  // the WIN_CTRL write's setup phase must ask for the old set's lines, and one accepted
  // after its apb_pready for the new set's. No two beats of these runs share a line under
  // either set, so a request for a line of the other set shows the wrong set.
  task automatic check_window_sets(string run, beat_t sent [$], window_t old_set, window_t new_set, longint setup, longint ready);
    bit wanted [logic [33:0]];
    bit use_old;
    int judged = 0;
    int right = 0;
    int wrong_lanes;
    int missing_lanes;
    int first_lane;
    logic [31:0] index;
    target_t expected;
    target_t other;
    string moment;
    string expected_name;
    string other_name;

    foreach (sent[position]) begin
      if (sent[position].handshake_cycle <= setup || sent[position].handshake_cycle > ready) begin
        for (int lane = 0; lane < 8; lane++) begin
          expected = map_index((sent[position].handshake_cycle <= setup) ? old_set : new_set, sent[position].indices[32 * lane +: 32]);
          wanted[line_key(expected.node, expected.line)] = 1'b1;
        end
      end
    end

    foreach (sent[position]) begin
      if (sent[position].handshake_cycle <= setup) begin
        use_old = 1'b1;
        moment = $sformatf("%0d cycles before the WIN_CTRL write's setup phase", setup - sent[position].handshake_cycle);
      end else if (sent[position].handshake_cycle > ready) begin
        use_old = 1'b0;
        moment = $sformatf("%0d cycles after the WIN_CTRL write's apb_pready", sent[position].handshake_cycle - ready);
      end else begin
        continue;
      end
      expected_name = use_old ? "old set" : "new set";
      other_name = use_old ? "new set" : "old set";

      judged++;
      wrong_lanes = 0;
      missing_lanes = 0;
      first_lane = -1;
      for (int lane = 0; lane < 8; lane++) begin
        index = sent[position].indices[32 * lane +: 32];
        expected = map_index(use_old ? old_set : new_set, index);
        other = map_index(use_old ? new_set : old_set, index);
        if (!other.error && u_scoreboard.requests_for(line_key(other.node, other.line)) > 0 && !wanted.exists(line_key(other.node, other.line))) begin
          wrong_lanes++;
          if (first_lane < 0) begin
            first_lane = lane;
          end
        end else if (!expected.error && u_scoreboard.requests_for(line_key(expected.node, expected.line)) == 0) begin
          missing_lanes++;
        end
      end

      if (wrong_lanes > 0) begin
        index = sent[position].indices[32 * first_lane +: 32];
        expected = map_index(use_old ? old_set : new_set, index);
        other = map_index(use_old ? new_set : old_set, index);
        bench_error($sformatf("%s: slot %0d beat %0d (window %0d, accepted in cycle %0d, %s) used the %s in %0d of 8 lanes: lane %0d index %08h asked for node %02h line %07h (%s), expected node %02h line %07h (%s)", run, sent[position].slot, sent[position].beat, sent[position].window, sent[position].handshake_cycle, moment, other_name, wrong_lanes, first_lane, index, other.node, other.line, other_name, expected.node, expected.line, expected_name));
      end else if (missing_lanes > 0) begin
        bench_error($sformatf("%s: slot %0d beat %0d (accepted in cycle %0d, %s): %0d lanes caused no request for their line of the %s", run, sent[position].slot, sent[position].beat, sent[position].handshake_cycle, moment, missing_lanes, expected_name));
      end else begin
        right++;
      end
    end
    $display("%s: %0d of %0d beats judged against the WIN_CTRL write (setup phase after cycle %0d, apb_pready in cycle %0d) asked for the lines of the right set", run, right, judged, setup, ready);
  endtask

  // Handshake cycle of each sent beat, from the core's handshake number first on
  task automatic take_handshakes(string run, int first, ref beat_t sent [$]);
    if (u_core.handshake_cycles.size() != first + sent.size()) begin
      bench_error($sformatf("%s: %0d of %0d beats accepted", run, u_core.handshake_cycles.size() - first, sent.size()));
      return;
    end
    foreach (sent[position]) begin
      sent[position].handshake_cycle = u_core.handshake_cycles[first + position];
    end
  endtask

  // Window 0 rewritten while beats accepted long before wait for a free place in the lane
  // crossbar. Every index is on a line of its own in bank 0 and the router holds every
  // response, so the bank runs out of entries, its lookup queues fill and the link stops.
  // Index 32n + word maps to line 0x10000 + 4n under the old set.
  task automatic test_window_stall();
    window_t old_set = unit_window(26'h001_0000, 8'h00);
    window_t new_set = unit_window(26'h200_0000, 8'h00);
    beat_t sent [$];
    beat_t entry;
    int first;
    int number;
    int accepted;
    longint setup;
    longint ready;

    program_window(0, old_set);
    drain_requests();
    u_scoreboard.clear_logs();
    u_router.hold_responses = 1'b1;

    first = u_core.handshake_cycles.size();
    for (int slot = 0; slot < 8; slot++) begin
      for (int beat = 0; beat < 4; beat++) begin
        entry.slot = 4'(slot);
        entry.window = 3'd0;
        entry.beat = 2'(beat);
        for (int lane = 0; lane < 8; lane++) begin
          number = 8 * (4 * slot + beat) + lane;
          entry.indices[32 * lane +: 32] = 32'(32 * number + (number + 5) % 8);
        end
        sent.push_back(entry);
        u_core.push_beat(entry.slot, entry.window, entry.beat, entry.indices);
      end
    end

    core_cycles(300);
    accepted = u_core.handshake_cycles.size() - first;
    $display("window stall: link stopped after %0d beats, the last in cycle %0d, with %0d requests held", accepted, u_core.last_handshake_cycle, u_scoreboard.request_log.size());
    if (accepted == 0 || accepted == sent.size()) begin
      bench_error($sformatf("window stall: %0d of %0d beats accepted with every response held, so no beat waited across the rewrite", accepted, sent.size()));
    end

    program_window(0, new_set);
    setup = u_scoreboard.versions[0][$].setup;
    ready = u_scoreboard.versions[0][$].finish;
    core_cycles(20);
    u_router.hold_responses = 1'b0;
    drain("window stall", 6000);

    take_handshakes("window stall", first, sent);
    check_window_sets("window stall", sent, old_set, new_set, setup, ready);
  endtask

  // The beat taken in the cycle after a held beat waits behind it. Slot 0's vector is
  // complete and the core does not take it, slot 0's next gather is held, and slot 1's
  // first beat comes right after it on the link.
  task automatic test_window_skid();
    window_t old_set = unit_window(26'h000_1000, 8'h00);
    window_t new_set = unit_window(26'h020_0000, 8'h00);
    logic [1023:0] indices;
    beat_t sent [$];
    beat_t entry;
    int first;
    int accepted;
    longint setup;
    longint ready;

    program_window(0, old_set);
    u_scoreboard.clear_logs();
    u_core.ready_percent = 0;
    for (int element = 0; element < 32; element++) begin
      indices[32 * element +: 32] = 32'(element);
    end
    u_core.push_gather(4'd0, 3'd0, indices);
    for (int count = 0; count < 1000 && !vc_vec_valid; count++) begin
      @(posedge clk_core);
    end
    if (!vc_vec_valid) begin
      bench_error("window skid: slot 0 did not complete");
    end
    core_cycles(10);

    // Beat 0 of slot 0 and of slot 1 first, then the rest of both gathers
    first = u_core.handshake_cycles.size();
    entry.window = 3'd0;
    for (int beat = 0; beat < 4; beat++) begin
      for (int slot = 0; slot < 2; slot++) begin
        entry.slot = 4'(slot);
        entry.beat = 2'(beat);
        for (int lane = 0; lane < 8; lane++) begin
          entry.indices[32 * lane +: 32] = 32'(64 * (slot + 1) + 8 * beat + lane);
        end
        sent.push_back(entry);
        u_core.push_beat(entry.slot, entry.window, entry.beat, entry.indices);
      end
    end

    core_cycles(50);
    accepted = u_core.handshake_cycles.size() - first;
    $display("window skid: %0d beats taken while slot 0 was busy, in cycles %0d and %0d", accepted, (accepted > 0) ? u_core.handshake_cycles[first] : -1, (accepted > 1) ? u_core.handshake_cycles[first + 1] : -1);
    if (accepted != 2 || u_core.handshake_cycles[first + 1] != u_core.handshake_cycles[first] + 1) begin
      bench_error($sformatf("window skid: %0d beats taken while slot 0 was busy, expected its held beat and the next one in the following cycle", accepted));
    end

    program_window(0, new_set);
    setup = u_scoreboard.versions[0][$].setup;
    ready = u_scoreboard.versions[0][$].finish;
    core_cycles(20);
    u_core.ready_percent = 100;
    drain("window skid", 2000);

    take_handshakes("window skid", first, sent);
    check_window_sets("window skid", sent, old_set, new_set, setup, ready);
  endtask

  // An APB read of a window register with rst_core_n asserted at each offset from the
  // setup phase. It must end with pslverr, or normally with the value that the register
  // held. The outcome of every offset is printed as E (pslverr), V (value) or X (other).
  task automatic test_apb_read_core_reset();
    logic [11:0] addresses [2] = '{12'h104, 12'h10C};
    logic [31:0] values [2] = '{32'hA5A5_A5A5, 32'h0000_0001};
    string outcomes;
    string failed;
    int errors;
    int normal;
    int wrong;

    foreach (addresses[which]) begin
      outcomes = "";
      failed = "";
      errors = 0;
      normal = 0;
      wrong = 0;
      for (int offset = 20; offset <= 50; offset++) begin
        u_apb.write_ok(window_address(0, 1), values[0]);
        u_apb.write_ok(window_address(0, 3), values[1]);
        fork
          u_apb.read(addresses[which]);
          begin
            @(posedge apb_psel);
            core_cycles(offset);
            #(core_period * 0.4);
            rst_core_n = 1'b0;
            core_cycles(CORE_RESET_CYCLES);
            release_core_reset();
          end
        join

        if (!u_apb.last_completed) begin
          outcomes = {outcomes, "-"};
          bench_error($sformatf("read of %03h with rst_core_n %0d cycles after its setup phase did not complete", addresses[which], offset));
        end else if (u_apb.last_error) begin
          outcomes = {outcomes, "E"};
          errors++;
        end else if (u_apb.last_data == values[which]) begin
          outcomes = {outcomes, "V"};
          normal++;
        end else begin
          outcomes = {outcomes, "X"};
          if (failed == "") begin
            failed = " at offsets";
          end
          failed = {failed, $sformatf(" %0d", offset)};
          wrong++;
          bench_error($sformatf("read of %03h with rst_core_n asserted %0d clk_core cycles after its setup phase ended with pslverr 0 and data %08h, expected pslverr 1 or the value %08h", addresses[which], offset, u_apb.last_data, values[which]));
        end
        settle_after_core_reset();
      end
      $display("read of %03h, rst_core_n 20 to 50 cycles after the setup phase: %s", addresses[which], outcomes);
      $display("read of %03h: %0d ended with pslverr, %0d with the value, %0d with other data%s", addresses[which], errors, normal, wrong, failed);
    end
  endtask

  // Resets at their minimum length, alone and together, from the state random traffic leaves
  bit apb_traffic = 1'b0;

  task automatic apb_background();
    logic [11:0] address;
    while (apb_traffic) begin
      if (!presetn) begin
        @(posedge presetn);
        continue;
      end
      case ($urandom_range(3))
        0: address = ADDR_ID;
        1: address = ADDR_STATUS;
        default: address = window_address(WINDOW_SPARE, $urandom_range(3));
      endcase
      if (address != ADDR_ID && address != ADDR_STATUS && $urandom_range(1) == 0) begin
        u_apb.write(address, $urandom());
      end else begin
        u_apb.read(address);
      end
      pclk_cycles($urandom_range(3));
    end
  endtask

  task automatic test_reset_random();
    int kind;
    real skew;
    string names [3] = '{"presetn", "rst_core_n", "both resets"};
    logic [1023:0] indices;

    for (int round = 0; round < 9; round++) begin
      program_random_windows();
      refresh_hot_elements();
      u_core.ready_percent = 75;
      u_router.ready_percent = 80;
      u_router.latency_min = 20;
      u_router.latency_max = 160;
      start_feeding(PATTERN_RANDOM);
      apb_traffic = 1'b1;
      fork
        apb_background();
      join_none
      core_cycles($urandom_range(200, 900));

      kind = round % 3;
      skew = real'($urandom_range(400)) / 10.0;
      $display("round %0d: %s at %0t", round, names[kind], $time);
      if (kind == 0) begin
        apb_reset_pulse(APB_RESET_CYCLES);
        core_cycles(300);
        apb_traffic = 1'b0;
        stop_feeding();
        pclk_cycles(250);
        drain("presetn in mid-traffic", 8000);
      end else begin
        feeding = 1'b0;
        fork
          core_reset_pulse(CORE_RESET_CYCLES);
          if (kind == 2) begin
            #(skew);
            apb_reset_pulse(APB_RESET_CYCLES);
          end
        join
        apb_traffic = 1'b0;
        for (int element = 0; element < 32; element++) begin
          indices[32 * element +: 32] = $urandom();
        end
        u_core.push_gather(4'($urandom_range(15)), 3'($urandom_range(7)), indices);
        pclk_cycles(250);
        settle_after_core_reset();
        drain("after reset", 2000);
      end
      program_window(WINDOW_SPARE, random_window());
    end
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("run %s seed %0d clk_core %0.3f ns", test_name, seed, core_period);

    initial_reset();

    // SRAM taps, present in make sim only
    if ((lane_taps != 0 || $test$plusargs("sram_taps")) && lane_taps != 8) begin
      bench_error($sformatf("%0d lane banks tapped, expected 8", lane_taps));
    end
    if ((waiter_taps != 0 || $test$plusargs("sram_taps")) && waiter_taps != 4) begin
      bench_error($sformatf("%0d waiter lists tapped, expected one in each of the 4 partitions", waiter_taps));
    end
    if (lane_taps == 0) begin
      $display("no SRAM taps in this build, so completion order is judged only where the ports force it");
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "banks": test_banks();
      "merge": test_merge();
      "entries": test_entries();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "window_rewrite": begin
        test_window_stall();
        test_window_skid();
        test_window_rewrite();
      end
      "window_stall": test_window_stall();
      "window_skid": test_window_skid();
      "apb_read_core_reset": test_apb_read_core_reset();
      "reset_random": test_reset_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run", 4000);
    $display("checked %0d vector beats, %0d requests, %0d index beats", u_scoreboard.vectors_checked, u_scoreboard.requests_checked, u_scoreboard.beats_recorded);
    if (lane_taps > 0) begin
      $display("completion order: %0d pairs of slots judged, %0d cycles with slots completing together, %0d tied orders judged", u_scoreboard.completion_orders_judged, u_scoreboard.tie_cycles, u_scoreboard.tie_orders_judged);
    end
    finish_bench();
  end

endmodule
