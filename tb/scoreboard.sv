// Port monitor and reference model of ferrite_glu
module scoreboard
  import glu_tb_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         pclk,
  input logic         presetn,

  input logic         vc_idx_valid,
  input logic         vc_idx_ready,
  input logic [255:0] vc_idx_data,
  input logic [3:0]   vc_idx_slot,
  input logic [2:0]   vc_idx_window,
  input logic [1:0]   vc_idx_beat,

  input logic         vc_vec_valid,
  input logic         vc_vec_ready,
  input logic [511:0] vc_vec_data,
  input logic [3:0]   vc_vec_slot,
  input logic [1:0]   vc_vec_beat,
  input logic [7:0]   vc_vec_error,

  input logic         rt_req_valid,
  input logic         rt_req_ready,
  input logic [7:0]   rt_req_node,
  input logic [25:0]  rt_req_line,
  input logic [7:0]   rt_req_tag,

  input logic         rt_rsp_valid,
  input logic         rt_rsp_ready,
  input logic [7:0]   rt_rsp_tag,

  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  typedef struct packed {
    window_t fields;
    longint  setup;
    longint  start;
    longint  finish;
    logic    maybe;
    logic    unknown;
  } version_t;

  typedef struct packed {
    longint      cycle;
    logic [33:0] key;
    logic [7:0]  tag;
  } request_record_t;

  longint cycle = 0;
  longint core_reset_first = -1;
  bit core_in_reset = 1'b0;

  // Window fields are kept as versions, one for each control write. A beat accepted before
  // a control write's setup phase must use an older version, one accepted after its
  // apb_pready this version or a newer one, and one accepted in between either. Held beats
  // get no more room than others.
  version_t versions [8][$];
  window_t shadow [8];
  bit shadow_known [8];

  // Gathers in flight, per slot in arrival order
  beat_t slot_beats [16][$];

  // Whether each of those beats came while its slot still held a whole earlier gather
  bit slot_held [16][$];

  // Requests at the router
  int outstanding [logic [33:0]];
  int requests_per_key [logic [33:0]];
  logic [33:0] tag_key [256];
  bit tag_outstanding [256];
  request_record_t request_log [$];

  logic [3:0] strays_seen = '0;
  longint strays_count = 0;

  // Output sequence
  bit output_open = 1'b0;
  logic [3:0] output_slot;
  logic [1:0] output_next_beat;
  logic [3:0] completion_order [$];

  // Slot completion, judged from the lane-bank writes where make sim taps them. A slot
  // is open while it collects words, complete once every element is written or an
  // error, and leaving from its first vector beat to its fourth.
  localparam int SLOT_OPEN = 0;
  localparam int SLOT_COMPLETE = 1;
  localparam int SLOT_LEAVING = 2;

  // A bounds error is marked in the lane store within this many cycles of its beat's
  // handshake. Orders that rest on an error mark are judged only outside that spread.
  localparam int ERROR_MARK_CYCLES = 16;

  int slot_state [16];
  int slot_words [16];
  longint slot_last_write [16];
  int words_needed [16];
  bit words_needed_fixed [16];
  longint complete_first [16];
  longint complete_last [16];
  bit written_now [16];

  longint tie_cycles = 0;
  int tie_sizes [17];
  longint tie_orders_judged = 0;
  longint completion_orders_judged = 0;

  longint vectors_checked = 0;
  longint requests_checked = 0;
  longint beats_recorded = 0;
  longint unknown_versions_used = 0;

  // Port values of the previous cycle, for the hold rule of valid/ready
  bit vec_stalled = 1'b0;
  logic [525:0] vec_held;
  bit req_stalled = 1'b0;
  logic [41:0] req_held;
  int cycles_out_of_reset = 0;

  // APB access under way
  int apb_reset_edges = 0;
  bit apb_open = 1'b0;
  bit apb_open_write;
  logic [11:0] apb_open_address;
  logic [31:0] apb_open_data;
  longint apb_open_start;

  // Core cycle at the last pclk edge, where the setup phase of the next access begins
  longint pclk_edge_cycle = 0;

  function automatic void reset_windows();
    version_t version;
    version.fields = '0;
    version.setup = cycle;
    version.start = cycle;
    version.finish = cycle;
    version.maybe = 1'b0;
    version.unknown = 1'b0;
    for (int window = 0; window < 8; window++) begin
      versions[window].delete();
      versions[window].push_back(version);
      shadow[window] = '0;
      shadow_known[window] = 1'b1;
    end
  endfunction

  function automatic int live_beats();
    int count = 0;
    for (int slot = 0; slot < 16; slot++) begin
      count += slot_beats[slot].size();
    end
    return count;
  endfunction

  function automatic int outstanding_requests();
    int count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      count += int'(tag_outstanding[tag]);
    end
    return count;
  endfunction

  function automatic int requests_for(logic [33:0] key);
    return requests_per_key.exists(key) ? requests_per_key[key] : 0;
  endfunction

  function automatic void clear_logs();
    requests_per_key.delete();
    request_log.delete();
    completion_order.delete();
    strays_seen = '0;
  endfunction

  // Versions of a window that a beat accepted in cycle handshake may have used
  function automatic void candidate_versions(input int window, input longint handshake, output version_t list [$]);
    longint superseded;
    list.delete();
    for (int position = 0; position < versions[window].size(); position++) begin
      superseded = -1;
      for (int later = position + 1; later < versions[window].size(); later++) begin
        if (!versions[window][later].maybe && (superseded < 0 || versions[window][later].finish < superseded)) begin
          superseded = versions[window][later].finish;
        end
      end
      if (versions[window][position].setup < handshake && (superseded < 0 || superseded > handshake)) begin
        list.push_back(versions[window][position]);
      end
    end
  endfunction

  // Live indices that may need the line of this key
  function automatic int live_demand(logic [33:0] key);
    int count = 0;
    version_t list [$];
    beat_t entry;
    target_t target;
    bit needs;
    for (int slot = 0; slot < 16; slot++) begin
      for (int position = 0; position < slot_beats[slot].size(); position++) begin
        entry = slot_beats[slot][position];
        candidate_versions(int'(entry.window), entry.handshake_cycle, list);
        for (int lane = 0; lane < 8; lane++) begin
          needs = 1'b0;
          foreach (list[choice]) begin
            if (!list[choice].unknown) begin
              target = map_index(list[choice].fields, entry.indices[32 * lane +: 32]);
              if (!target.error && line_key(target.node, target.line) == key) begin
                needs = 1'b1;
              end
            end
          end
          count += int'(needs);
        end
      end
    end
    return count;
  endfunction

  // For a line that no live index needs: a live index that would need it with a version
  // of its window that it must not use, and the line that it should ask for instead
  function automatic string misused_version(logic [33:0] key);
    version_t list [$];
    beat_t entry;
    target_t target;
    target_t expected;
    for (int slot = 0; slot < 16; slot++) begin
      for (int position = 0; position < slot_beats[slot].size(); position++) begin
        entry = slot_beats[slot][position];
        candidate_versions(int'(entry.window), entry.handshake_cycle, list);
        for (int lane = 0; lane < 8; lane++) begin
          foreach (versions[entry.window][version]) begin
            target = map_index(versions[entry.window][version].fields, entry.indices[32 * lane +: 32]);
            if (!target.error && line_key(target.node, target.line) == key) begin
              if (list.size() == 0) begin
                return $sformatf(": index %08h of slot %0d beat %0d (window %0d, accepted in cycle %0d, %s) gets it from the set whose WIN_CTRL write began after cycle %0d, and no set is allowed for it", entry.indices[32 * lane +: 32], slot, entry.beat, entry.window, entry.handshake_cycle, held_note(slot_held[slot][position]), versions[entry.window][version].setup);
              end
              expected = map_index(list[0].fields, entry.indices[32 * lane +: 32]);
              if (expected.error) begin
                return $sformatf(": index %08h of slot %0d beat %0d (window %0d, accepted in cycle %0d, %s) gets it from the set whose WIN_CTRL write began after cycle %0d, but is a bounds error in the set in force from cycle %0d", entry.indices[32 * lane +: 32], slot, entry.beat, entry.window, entry.handshake_cycle, held_note(slot_held[slot][position]), versions[entry.window][version].setup, list[0].setup);
              end
              return $sformatf(": index %08h of slot %0d beat %0d (window %0d, accepted in cycle %0d, %s) gets it from the set whose WIN_CTRL write began after cycle %0d, but must use the set in force from cycle %0d, node %02h line %07h", entry.indices[32 * lane +: 32], slot, entry.beat, entry.window, entry.handshake_cycle, held_note(slot_held[slot][position]), versions[entry.window][version].setup, list[0].setup, expected.node, expected.line);
            end
          end
        end
      end
    end
    return "";
  endfunction

  function automatic void open_slot(int slot);
    slot_state[slot] = SLOT_OPEN;
    slot_words[slot] = 0;
    slot_last_write[slot] = -1;
    words_needed_fixed[slot] = 1'b0;
  endfunction

  // Words that the four beats of a slot must write. Not known while a beat may have
  // used either of two windows that differ in its error lanes.
  function automatic int expected_words(int slot, output bit known, output longint last_error);
    version_t list [$];
    beat_t entry;
    target_t target;
    logic [7:0] mask;
    logic [7:0] first_mask;
    bit have_mask;
    int words = 0;

    known = 1'b1;
    last_error = -1;
    if (slot_beats[slot].size() != 4) begin
      known = 1'b0;
      return 0;
    end
    for (int position = 0; position < 4; position++) begin
      entry = slot_beats[slot][position];
      candidate_versions(int'(entry.window), entry.handshake_cycle, list);
      have_mask = 1'b0;
      first_mask = '0;
      foreach (list[choice]) begin
        if (list[choice].unknown) begin
          known = 1'b0;
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            target = map_index(list[choice].fields, entry.indices[32 * lane +: 32]);
            mask[lane] = target.error;
          end
          if (!have_mask) begin
            first_mask = mask;
            have_mask = 1'b1;
          end else if (mask != first_mask) begin
            known = 1'b0;
          end
        end
      end
      if (!have_mask) begin
        known = 1'b0;
      end
      words += 8 - $countones(first_mask);
      if (first_mask != '0) begin
        last_error = entry.handshake_cycle;
      end
    end
    return words;
  endfunction

  // A slot completes with its last word, or with its last error mark if that is later.
  function automatic bit try_complete(int slot);
    bit known;
    longint last_error;
    int needed;

    if (slot_state[slot] != SLOT_OPEN || slot_beats[slot].size() != 4) begin
      return 1'b0;
    end
    if (words_needed_fixed[slot]) begin
      needed = words_needed[slot];
    end else begin
      needed = expected_words(slot, known, last_error);
      if (!known) begin
        return 1'b0;
      end
      words_needed[slot] = needed;
      words_needed_fixed[slot] = (cycle > slot_beats[slot][3].handshake_cycle + 8);
    end
    if (slot_words[slot] > needed) begin
      bench_error($sformatf("slot %0d took %0d words into its lane banks for %0d elements without a bounds error", slot, slot_words[slot], needed));
    end
    if (slot_words[slot] < needed) begin
      return 1'b0;
    end

    void'(expected_words(slot, known, last_error));
    complete_first[slot] = slot_last_write[slot];
    complete_last[slot] = slot_last_write[slot];
    if (last_error >= 0 && last_error > complete_first[slot]) begin
      complete_first[slot] = last_error;
    end
    if (last_error >= 0 && last_error + ERROR_MARK_CYCLES > complete_last[slot]) begin
      complete_last[slot] = last_error + ERROR_MARK_CYCLES;
    end
    slot_state[slot] = SLOT_COMPLETE;
    return 1'b1;
  endfunction

  // Lane-bank writes of the last rising edge. Slots whose last word came in this
  // cycle complete together, and the lowest of them must leave first.
  function automatic void take_lane_writes();
    int slot;
    int together = 0;

    for (int number = 0; number < 16; number++) begin
      written_now[number] = 1'b0;
    end
    foreach (lane_writes[position]) begin
      slot = int'(lane_writes[position].address[5:2]);
      if (lane_writes[position].nonzero) begin
        if (slot_state[slot] != SLOT_OPEN) begin
          bench_error($sformatf("lane-bank write to slot %0d row %0d after the slot completed", slot, lane_writes[position].address[1:0]));
        end
        slot_words[slot]++;
        slot_last_write[slot] = cycle;
        written_now[slot] = 1'b1;
      end
    end
    lane_writes.delete();

    for (int number = 0; number < 16; number++) begin
      if (written_now[number] && try_complete(number) && complete_first[number] == cycle && complete_last[number] == cycle) begin
        together++;
      end
    end
    if (together >= 2) begin
      tie_cycles++;
      tie_sizes[together]++;
    end
  endfunction

  // At the first vector beat of a slot, no slot still waiting may have completed
  // before it, and no lower slot may have completed in the same cycle.
  function automatic void check_completion_order(int slot);
    bit known;
    longint last_error;
    int needed;
    bit exact;

    if (slot_state[slot] != SLOT_COMPLETE) begin
      needed = expected_words(slot, known, last_error);
      if (known && slot_words[slot] < needed) begin
        bench_error($sformatf("slot %0d sent its vector with %0d of its %0d words written", slot, slot_words[slot], needed));
      end
      slot_state[slot] = SLOT_LEAVING;
      return;
    end

    exact = (complete_first[slot] == complete_last[slot]);
    for (int other = 0; other < 16; other++) begin
      if (other != slot && slot_state[other] == SLOT_COMPLETE) begin
        completion_orders_judged++;
        if (complete_last[other] < complete_first[slot]) begin
          bench_error($sformatf("slot %0d completed by cycle %0d and slot %0d not before cycle %0d, but slot %0d left first", other, complete_last[other], slot, complete_first[slot], slot));
        end else if (exact && complete_first[other] == complete_first[slot] && complete_last[other] == complete_last[slot]) begin
          tie_orders_judged++;
          if (other < slot) begin
            bench_error($sformatf("slots %0d and %0d completed together in cycle %0d, and slot %0d left first", other, slot, complete_first[slot], slot));
          end
        end
      end
    end
    slot_state[slot] = SLOT_LEAVING;
  endfunction

  function automatic void flush_core_state();
    for (int slot = 0; slot < 16; slot++) begin
      slot_beats[slot].delete();
      slot_held[slot].delete();
    end
    outstanding.delete();
    for (int tag = 0; tag < 256; tag++) begin
      tag_outstanding[tag] = 1'b0;
    end
    output_open = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      open_slot(slot);
    end
    lane_writes.delete();
    vec_stalled = 1'b0;
    req_stalled = 1'b0;
    cycles_out_of_reset = 0;
  endfunction

  function automatic string held_note(bit held);
    if (held) begin
      return "held";
    end
    return "not held";
  endfunction

  // Index beat
  function automatic void record_beat();
    beat_t entry;
    bit held = 1'b0;
    foreach (slot_beats[vc_idx_slot][position]) begin
      if (slot_beats[vc_idx_slot][position].beat == 2'd3) begin
        held = 1'b1;
      end
    end
    entry.handshake_cycle = cycle;
    entry.slot = vc_idx_slot;
    entry.window = vc_idx_window;
    entry.beat = vc_idx_beat;
    entry.indices = vc_idx_data;
    slot_beats[vc_idx_slot].push_back(entry);
    slot_held[vc_idx_slot].push_back(held);
    beats_recorded++;
    void'(try_complete(int'(vc_idx_slot)));
  endfunction

  // Line request
  function automatic void check_request();
    logic [33:0] key;
    int demand;
    int already;

    key = line_key(rt_req_node, rt_req_line);
    requests_checked++;

    if (rt_req_tag[7:6] != bank_of(rt_req_node, rt_req_line)) begin
      bench_error($sformatf("request node %02h line %07h carries bank %0d, expected bank %0d", rt_req_node, rt_req_line, rt_req_tag[7:6], bank_of(rt_req_node, rt_req_line)));
    end
    if (int'(rt_req_tag[5:0]) >= ENTRIES) begin
      bench_error($sformatf("request node %02h line %07h carries entry %0d of %0d", rt_req_node, rt_req_line, rt_req_tag[5:0], ENTRIES));
    end

    demand = live_demand(key);
    already = outstanding.exists(key) ? outstanding[key] : 0;
    if (demand == 0) begin
      bench_error($sformatf("request for node %02h line %07h, which no index in flight needs%s", rt_req_node, rt_req_line, misused_version(key)));
    end else if (demand < FULL_WAITERS * already + 1) begin
      bench_error($sformatf("node %02h line %07h requested again (tag %02h) while %0d request(s) for it are outstanding and only %0d indices need it", rt_req_node, rt_req_line, rt_req_tag, already, demand));
    end

    outstanding[key] = already + 1;
    requests_per_key[key] = requests_for(key) + 1;
    tag_key[rt_req_tag] = key;
    tag_outstanding[rt_req_tag] = 1'b1;
    request_log.push_back({cycle, key, rt_req_tag});
  endfunction

  // Line response
  function automatic void record_response();
    logic [33:0] key;
    if (tag_outstanding[rt_rsp_tag]) begin
      key = tag_key[rt_rsp_tag];
      tag_outstanding[rt_rsp_tag] = 1'b0;
      outstanding[key] = outstanding[key] - 1;
      if (outstanding[key] == 0) begin
        outstanding.delete(key);
      end
    end else begin
      strays_seen[rt_rsp_tag[7:6]] = 1'b1;
      strays_count++;
    end
  endfunction

  function automatic void expected_beat(window_t fields, logic [255:0] indices, output logic [511:0] data, output logic [7:0] error);
    target_t target;
    for (int lane = 0; lane < 8; lane++) begin
      target = map_index(fields, indices[32 * lane +: 32]);
      error[lane] = target.error;
      data[64 * lane +: 64] = target.error ? 64'd0 : line_word(target.node, target.line, target.word);
    end
  endfunction

  // Vector beat
  function automatic void check_vector();
    beat_t entry;
    version_t list [$];
    logic [511:0] data;
    logic [7:0] error;
    bit matched;
    bit unknown;
    string detail;

    vectors_checked++;

    if (output_open && (vc_vec_slot != output_slot || vc_vec_beat != output_next_beat)) begin
      bench_error($sformatf("vector beat slot %0d beat %0d came while slot %0d beat %0d was due", vc_vec_slot, vc_vec_beat, output_slot, output_next_beat));
    end

    if (slot_beats[vc_vec_slot].size() == 0) begin
      bench_error($sformatf("vector beat for slot %0d, which holds no gather", vc_vec_slot));
      return;
    end

    entry = slot_beats[vc_vec_slot][0];
    if (entry.beat != vc_vec_beat) begin
      bench_error($sformatf("slot %0d sent beat %0d, expected beat %0d", vc_vec_slot, vc_vec_beat, entry.beat));
    end

    if (vc_vec_beat == 2'd0 && lane_taps > 0) begin
      check_completion_order(int'(vc_vec_slot));
    end
    if (vc_vec_beat == 2'd0) begin
      completion_order.push_back(vc_vec_slot);
      if (slot_beats[vc_vec_slot].size() < 4 || slot_beats[vc_vec_slot][3].beat != 2'd3) begin
        bench_error($sformatf("slot %0d sent its vector before all four index beats were accepted", vc_vec_slot));
      end
    end

    output_open = (vc_vec_beat != 2'd3);
    output_slot = vc_vec_slot;
    output_next_beat = vc_vec_beat + 2'd1;

    candidate_versions(int'(entry.window), entry.handshake_cycle, list);
    matched = 1'b0;
    unknown = 1'b0;
    detail = "";
    foreach (list[choice]) begin
      if (list[choice].unknown) begin
        unknown = 1'b1;
      end else begin
        expected_beat(list[choice].fields, entry.indices, data, error);
        if (data == vc_vec_data && error == vc_vec_error) begin
          matched = 1'b1;
        end else if (detail == "") begin
          for (int lane = 0; lane < 8; lane++) begin
            if (data[64 * lane +: 64] != vc_vec_data[64 * lane +: 64] || error[lane] != vc_vec_error[lane]) begin
              detail = {detail, $sformatf(" lane %0d index %08h: got %016h error %0d, expected %016h error %0d;", lane, entry.indices[32 * lane +: 32], vc_vec_data[64 * lane +: 64], vc_vec_error[lane], data[64 * lane +: 64], error[lane])};
            end
          end
        end
      end
    end
    if (!matched && unknown) begin
      unknown_versions_used++;
      bench_error($sformatf("slot %0d beat %0d may have used window %0d while the bench did not know its fields", vc_vec_slot, vc_vec_beat, entry.window));
    end else if (!matched) begin
      bench_error($sformatf("slot %0d beat %0d (window %0d, accepted in cycle %0d, %s, %0d window version(s) possible):%s", vc_vec_slot, vc_vec_beat, entry.window, entry.handshake_cycle, held_note(slot_held[vc_vec_slot][0]), list.size(), detail));
    end

    void'(slot_beats[vc_vec_slot].pop_front());
    void'(slot_held[vc_vec_slot].pop_front());
    if (vc_vec_beat == 2'd3) begin
      open_slot(int'(vc_vec_slot));
    end
  endfunction

  // Handshake outputs must drop as soon as the raw reset is asserted.
  function automatic void check_forced_outputs(string moment);
    if (vc_idx_ready || vc_vec_valid || rt_req_valid || rt_rsp_ready) begin
      bench_error($sformatf("%s with rst_core_n asserted: vc_idx_ready %0d vc_vec_valid %0d rt_req_valid %0d rt_rsp_ready %0d", moment, vc_idx_ready, vc_vec_valid, rt_req_valid, rt_rsp_ready));
    end
  endfunction

  always @(negedge rst_core_n) begin
    #0.1;
    if (!rst_core_n) begin
      check_forced_outputs("0.1 ns after the fall");
    end
  end

  // Core clock side
  always @(posedge clk_core) begin
    cycle++;

    if (!rst_core_n) begin
      check_forced_outputs("clock edge");
      if ((vc_idx_valid && vc_idx_ready) || (vc_vec_valid && vc_vec_ready) || (rt_req_valid && rt_req_ready) || (rt_rsp_valid && rt_rsp_ready)) begin
        bench_error("handshake in a cycle with rst_core_n asserted");
      end
      flush_core_state();
      reset_windows();
      if (!core_in_reset) begin
        core_reset_first = cycle;
      end
      core_in_reset = 1'b1;
    end else begin
      core_in_reset = 1'b0;

      if (vec_stalled && (!vc_vec_valid || vec_held != {vc_vec_slot, vc_vec_beat, vc_vec_error, vc_vec_data})) begin
        bench_error("vc_vec_valid or its fields changed before vc_vec_ready took the beat");
      end
      if (req_stalled && (!rt_req_valid || req_held != {rt_req_node, rt_req_line, rt_req_tag})) begin
        bench_error("rt_req_valid or its fields changed before rt_req_ready took the request");
      end

      if (vc_idx_valid && vc_idx_ready) begin
        record_beat();
      end
      if (rt_req_valid && rt_req_ready) begin
        check_request();
      end
      if (rt_rsp_valid && rt_rsp_ready) begin
        record_response();
      end
      if (vc_vec_valid && vc_vec_ready) begin
        check_vector();
      end

      cycles_out_of_reset++;
      if (cycles_out_of_reset >= 17 && !rt_rsp_ready) begin
        bench_error($sformatf("rt_rsp_ready low %0d cycles after the core reset", cycles_out_of_reset));
      end

      vec_stalled = vc_vec_valid && !vc_vec_ready;
      vec_held = {vc_vec_slot, vc_vec_beat, vc_vec_error, vc_vec_data};
      req_stalled = rt_req_valid && !rt_req_ready;
      req_held = {rt_req_node, rt_req_line, rt_req_tag};
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      lane_writes.delete();
    end else begin
      take_lane_writes();
    end
  end

  // Register writes as the model sees them
  function automatic bit is_window_register(logic [11:0] address);
    return address >= 12'h100 && address <= 12'h17C && address[1:0] == 2'd0;
  endfunction

  // A control write may take effect at any time while it is under way, so its version is
  // a candidate for beats accepted from its setup phase on, and holds for certain only
  // once it completes.
  function automatic void open_control_write(logic [11:0] address, logic [31:0] data);
    int window = int'(address[6:4]);
    version_t version;
    version.fields = shadow[window];
    version.fields.enable = data[0];
    version.setup = pclk_edge_cycle;
    version.start = cycle;
    version.finish = cycle;
    version.maybe = 1'b1;
    version.unknown = !shadow_known[window];
    versions[window].push_back(version);
  endfunction

  // A write pending when the core reset was asserted is either cleared by it or never performed.
  function automatic void close_write(logic [11:0] address, logic [31:0] data, longint start, bit completed, bit error);
    int window = int'(address[6:4]);
    int last = versions[window].size() - 1;
    window_t changed;

    if (!is_window_register(address) || core_reset_first > start) begin
      return;
    end

    if (address[3:2] == 2'd3) begin
      if (versions[window][last].start != start) begin
        return;
      end
      if (completed && error) begin
        versions[window].delete(last);
      end else begin
        versions[window][last].finish = cycle;
        versions[window][last].maybe = !completed;
      end
      return;
    end

    if (completed && error) begin
      return;
    end
    changed = shadow[window];
    case (address[3:2])
      2'd0: changed.base_line = data[25:0];
      2'd1: changed.limit = data;
      default: begin
        changed.node_base = data[7:0];
        changed.node_log2 = data[11:8];
        changed.block_log2 = data[20:16];
      end
    endcase
    if (!completed && changed != shadow[window]) begin
      shadow_known[window] = 1'b0;
    end
    shadow[window] = changed;
  endfunction

  // Bits outside the fields read as zero
  function automatic void check_read(logic [11:0] address, logic [31:0] data);
    int window;
    int last;
    logic [31:0] expected;
    if (address == ADDR_ID) begin
      if (data != ID_VALUE) begin
        bench_error($sformatf("ID read %08h", data));
      end
      return;
    end
    if (address == ADDR_STATUS) begin
      if (data[31:4] != '0) begin
        bench_error($sformatf("STATUS read %08h, bits 31:4 must be zero", data));
      end
      return;
    end
    if (!is_window_register(address) || core_reset_first > apb_open_start) begin
      return;
    end
    window = int'(address[6:4]);
    last = versions[window].size() - 1;
    case (address[3:2])
      2'd0: expected = 32'(shadow[window].base_line);
      2'd1: expected = shadow[window].limit;
      2'd2: expected = {11'd0, shadow[window].block_log2, 4'd0, shadow[window].node_log2, shadow[window].node_base};
      default: expected = 32'(versions[window][last].fields.enable);
    endcase
    if (address[3:2] == 2'd3 && (versions[window][last].maybe || versions[window][last].unknown)) begin
      return;
    end
    if (address[3:2] != 2'd3 && !shadow_known[window]) begin
      return;
    end
    if (data != expected) begin
      bench_error($sformatf("read of %03h gave %08h, expected %08h", address, data, expected));
    end
  endfunction

  // The APB outputs are reset through the synchronizer, so they are low from the third
  // pclk edge after presetn falls.
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges > 3 && (apb_pready || apb_pslverr)) begin
        bench_error($sformatf("apb_pready %0d apb_pslverr %0d on the pclk edge %0d after presetn fell", apb_pready, apb_pslverr, apb_reset_edges));
      end
      if (apb_open && apb_open_write) begin
        close_write(apb_open_address, apb_open_data, apb_open_start, 1'b0, 1'b0);
      end
      apb_open = 1'b0;
    end else if (apb_psel && !apb_penable && !apb_open) begin
      apb_reset_edges = 0;
      apb_open = 1'b1;
      apb_open_write = apb_pwrite;
      apb_open_address = apb_paddr;
      apb_open_data = apb_pwdata;
      apb_open_start = cycle;
      if (apb_pwrite && is_window_register(apb_paddr) && apb_paddr[3:2] == 2'd3) begin
        open_control_write(apb_paddr, apb_pwdata);
      end
    end else if (apb_psel && apb_penable && apb_pready && apb_open) begin
      apb_reset_edges = 0;
      apb_open = 1'b0;
      if (apb_open_write) begin
        close_write(apb_open_address, apb_open_data, apb_open_start, 1'b1, apb_pslverr);
      end else if (!apb_pslverr) begin
        check_read(apb_open_address, apb_prdata);
      end else if (apb_prdata != '0) begin
        bench_error($sformatf("read of %03h ended with pslverr and data %08h", apb_open_address, apb_prdata));
      end
    end else begin
      apb_reset_edges = 0;
    end
    pclk_edge_cycle = cycle;
  end

  initial begin
    reset_windows();
    for (int slot = 0; slot < 16; slot++) begin
      open_slot(slot);
    end
    foreach (tie_sizes[size]) begin
      tie_sizes[size] = 0;
    end
  end

endmodule
