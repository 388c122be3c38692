// Vector core side of the west link: sends index beats, takes vector beats
module core_model
  import glu_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  output logic         vc_idx_valid,
  input  logic         vc_idx_ready,
  output logic [255:0] vc_idx_data,
  output logic [3:0]   vc_idx_slot,
  output logic [2:0]   vc_idx_window,
  output logic [1:0]   vc_idx_beat,

  input  logic         vc_vec_valid,
  output logic         vc_vec_ready
);

  beat_t queue [$];

  longint cycle = 0;
  longint beats_accepted = 0;
  longint last_handshake_cycle = -1;
  longint handshake_cycles [$];
  longint vectors_taken = 0;

  // Percent of cycles in which a waiting beat is offered, and vc_vec_ready is high
  int valid_percent = 100;
  int ready_percent = 100;

  // Raise vc_vec_ready only in the cycle after vc_vec_valid is seen, as valid/ready allows
  bit ready_after_valid = 1'b0;

  initial begin
    vc_idx_valid = 1'b0;
    vc_idx_data = '0;
    vc_idx_slot = '0;
    vc_idx_window = '0;
    vc_idx_beat = '0;
    vc_vec_ready = 1'b1;
  end

  function automatic void push_beat(logic [3:0] slot, logic [2:0] window, logic [1:0] beat, logic [255:0] indices);
    beat_t entry;
    entry.handshake_cycle = 0;
    entry.slot = slot;
    entry.window = window;
    entry.beat = beat;
    entry.indices = indices;
    queue.push_back(entry);
  endfunction

  function automatic void push_gather(logic [3:0] slot, logic [2:0] window, logic [1023:0] indices);
    for (int beat = 0; beat < 4; beat++) begin
      push_beat(slot, window, 2'(beat), indices[256 * beat +: 256]);
    end
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  // A handshake with the reset asserted is no transfer, and the core drops what it had queued.
  always @(posedge clk_core) begin
    cycle++;

    if (!rst_core_n) begin
      queue.delete();
      vc_idx_valid <= 1'b0;
    end else begin
      if (vc_idx_valid && vc_idx_ready) begin
        void'(queue.pop_front());
        beats_accepted++;
        last_handshake_cycle = cycle;
        handshake_cycles.push_back(cycle);
      end
      if (vc_vec_valid && vc_vec_ready) begin
        vectors_taken++;
      end

      if (queue.size() > 0 && ((vc_idx_valid && !vc_idx_ready) || $urandom_range(99) < valid_percent)) begin
        vc_idx_valid <= 1'b1;
        vc_idx_data <= queue[0].indices;
        vc_idx_slot <= queue[0].slot;
        vc_idx_window <= queue[0].window;
        vc_idx_beat <= queue[0].beat;
      end else begin
        vc_idx_valid <= 1'b0;
      end
    end

    if (ready_after_valid) begin
      vc_vec_ready <= vc_vec_valid && !vc_vec_ready && $urandom_range(99) < ready_percent;
    end else begin
      vc_vec_ready <= $urandom_range(99) < ready_percent;
    end
  end

endmodule
