// Ferrite-GLU top level: front end, strips, back end and the four merge banks
module ferrite_glu (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         vc_idx_valid,
  output logic         vc_idx_ready,
  input  logic [255:0] vc_idx_data,
  input  logic [3:0]   vc_idx_slot,
  input  logic [2:0]   vc_idx_window,
  input  logic [1:0]   vc_idx_beat,

  output logic         vc_vec_valid,
  input  logic         vc_vec_ready,
  output logic [511:0] vc_vec_data,
  output logic [3:0]   vc_vec_slot,
  output logic [1:0]   vc_vec_beat,
  output logic [7:0]   vc_vec_error,

  output logic         rt_req_valid,
  input  logic         rt_req_ready,
  output logic [7:0]   rt_req_node,
  output logic [25:0]  rt_req_line,
  output logic [7:0]   rt_req_tag,

  input  logic         rt_rsp_valid,
  output logic         rt_rsp_ready,
  input  logic [7:0]   rt_rsp_tag,
  input  logic [511:0] rt_rsp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [111:0] scan_in,
  output logic [111:0] scan_out
);

  // resets
  logic       core_rst_n;
  logic [3:0] bank_rst_n;
  logic       core_ready;
  logic       apb_rst_n;
  logic       apb_core_ready;

  reset_control u_reset_control (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .core_rst_n     (core_rst_n),
    .bank_rst_n     (bank_rst_n),
    .core_ready     (core_ready),
    .apb_rst_n      (apb_rst_n),
    .apb_core_ready (apb_core_ready)
  );

  // registers
  logic                   access_valid;
  logic                   access_write;
  logic [11:0]            access_address;
  logic [31:0]            access_write_data;
  logic [31:0]            access_read_data;
  logic                   access_error;
  logic [3:0]             bank_stray;
  logic [7:0]             window_enable;
  logic [7:0][25:0]       window_base_line;
  logic [7:0][31:0]       window_limit;
  logic [7:0][7:0]        window_node_base;
  logic [7:0][3:0]        window_node_log2;
  logic [7:0][4:0]        window_block_log2;

  apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_core_ready    (apb_core_ready),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  window_regs u_window_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .bank_stray        (bank_stray),
    .window_enable     (window_enable),
    .window_base_line  (window_base_line),
    .window_limit      (window_limit),
    .window_node_base  (window_node_base),
    .window_node_log2  (window_node_log2),
    .window_block_log2 (window_block_log2)
  );

  // input and address generation
  logic                   slot_free_valid;
  logic [3:0]             slot_free_id;
  logic [1:0]             place_free;
  logic                   issue_valid;
  logic [7:0][31:0]       issue_index;
  logic [3:0]             issue_slot;
  logic [1:0]             issue_beat;
  logic                   issue_enable;
  logic [25:0]            issue_base_line;
  logic [31:0]            issue_limit;
  logic [7:0]             issue_node_base;
  logic [3:0]             issue_node_log2;
  logic [4:0]             issue_block_log2;
  logic                   beat_valid;
  logic [3:0]             beat_slot;
  logic [1:0]             beat_number;
  logic [7:0][31:0]       lane_tag;
  logic [7:0][2:0]        lane_word;
  logic [7:0][1:0]        lane_bank;
  logic [7:0]             lane_error;
  logic                   error_valid;
  logic [3:0]             error_slot;
  logic [1:0]             error_beat;
  logic [7:0]             error_mask;

  input_stage u_input_stage (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rst_core_n        (rst_core_n),
    .core_ready        (core_ready),
    .vc_idx_valid      (vc_idx_valid),
    .vc_idx_ready      (vc_idx_ready),
    .vc_idx_data       (vc_idx_data),
    .vc_idx_slot       (vc_idx_slot),
    .vc_idx_window     (vc_idx_window),
    .vc_idx_beat       (vc_idx_beat),
    .window_enable     (window_enable),
    .window_base_line  (window_base_line),
    .window_limit      (window_limit),
    .window_node_base  (window_node_base),
    .window_node_log2  (window_node_log2),
    .window_block_log2 (window_block_log2),
    .slot_free_valid   (slot_free_valid),
    .slot_free_id      (slot_free_id),
    .place_free        (place_free),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .issue_slot        (issue_slot),
    .issue_beat        (issue_beat),
    .issue_enable      (issue_enable),
    .issue_base_line   (issue_base_line),
    .issue_limit       (issue_limit),
    .issue_node_base   (issue_node_base),
    .issue_node_log2   (issue_node_log2),
    .issue_block_log2  (issue_block_log2)
  );

  addr_gen u_addr_gen (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_index       (issue_index),
    .issue_slot        (issue_slot),
    .issue_beat        (issue_beat),
    .issue_enable      (issue_enable),
    .issue_base_line   (issue_base_line),
    .issue_limit       (issue_limit),
    .issue_node_base   (issue_node_base),
    .issue_node_log2   (issue_node_log2),
    .issue_block_log2  (issue_block_log2),
    .beat_valid        (beat_valid),
    .beat_slot         (beat_slot),
    .beat_number       (beat_number),
    .lane_tag          (lane_tag),
    .lane_word         (lane_word),
    .lane_bank         (lane_bank),
    .lane_error        (lane_error),
    .error_valid       (error_valid),
    .error_slot        (error_slot),
    .error_beat        (error_beat),
    .error_mask        (error_mask)
  );

  // lane crossbar
  logic [3:0][1:0]        lookup_valid;
  logic [3:0][1:0][31:0]  lookup_tag;
  logic [3:0][1:0][11:0]  lookup_waiter;
  logic [3:0][1:0]        lookup_credit;

  lane_xbar u_lane_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_number   (beat_number),
    .lane_tag      (lane_tag),
    .lane_word     (lane_word),
    .lane_bank     (lane_bank),
    .lane_error    (lane_error),
    .place_free    (place_free),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_waiter (lookup_waiter),
    .lookup_credit (lookup_credit)
  );

  // bank pins
  logic [3:0][1:0]        bank_lookup_valid;
  logic [3:0][1:0][31:0]  bank_lookup_tag;
  logic [3:0][1:0][11:0]  bank_lookup_waiter;
  logic [3:0][1:0]        bank_lookup_credit;
  logic [3:0][1:0]        bank_drain_valid;
  logic [3:0][1:0][63:0]  bank_drain_data;
  logic [3:0][1:0][3:0]   bank_drain_slot;
  logic [3:0][1:0][4:0]   bank_drain_element;
  logic [3:0]             bank_drain_credit;
  logic [3:0]             bank_req_valid;
  logic [3:0][7:0]        bank_req_node;
  logic [3:0][23:0]       bank_req_line;
  logic [3:0][5:0]        bank_req_entry;
  logic [3:0]             bank_req_credit;
  logic [3:0]             bank_rsp_valid;
  logic [3:0][5:0]        bank_rsp_entry;
  logic [3:0][511:0]      bank_rsp_data;
  logic [3:0]             bank_rsp_stray;

  // strips and drain receive side
  logic [3:0][1:0]        drain_valid;
  logic [3:0][1:0][63:0]  drain_data;
  logic [3:0][1:0][3:0]   drain_slot;
  logic [3:0][1:0][4:0]   drain_element;
  logic [3:0]             drain_credit;
  logic [3:0]             request_valid;
  logic [3:0][7:0]        request_node;
  logic [3:0][23:0]       request_line;
  logic [3:0][5:0]        request_entry;
  logic [3:0]             request_credit;

  for (genvar bank = 0; bank < 4; bank++) begin : g_strip
    lookup_strip u_lookup_strip (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .xbar_valid  (lookup_valid[bank]),
      .xbar_tag    (lookup_tag[bank]),
      .xbar_waiter (lookup_waiter[bank]),
      .xbar_credit (lookup_credit[bank]),
      .bank_valid  (bank_lookup_valid[bank]),
      .bank_tag    (bank_lookup_tag[bank]),
      .bank_waiter (bank_lookup_waiter[bank]),
      .bank_credit (bank_lookup_credit[bank])
    );

    drain_strip u_drain_strip (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .bank_valid   (bank_drain_valid[bank]),
      .bank_data    (bank_drain_data[bank]),
      .bank_slot    (bank_drain_slot[bank]),
      .bank_element (bank_drain_element[bank]),
      .bank_credit  (bank_drain_credit[bank]),
      .xbar_valid   (drain_valid[bank]),
      .xbar_data    (drain_data[bank]),
      .xbar_slot    (drain_slot[bank]),
      .xbar_element (drain_element[bank]),
      .xbar_credit  (drain_credit[bank])
    );

    req_strip u_req_strip (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .bank_valid     (bank_req_valid[bank]),
      .bank_node      (bank_req_node[bank]),
      .bank_line      (bank_req_line[bank]),
      .bank_entry     (bank_req_entry[bank]),
      .bank_credit    (bank_req_credit[bank]),
      .bank_stray     (bank_rsp_stray[bank]),
      .arbiter_valid  (request_valid[bank]),
      .arbiter_node   (request_node[bank]),
      .arbiter_line   (request_line[bank]),
      .arbiter_entry  (request_entry[bank]),
      .arbiter_credit (request_credit[bank]),
      .status_stray   (bank_stray[bank])
    );
  end

  // responses
  logic [3:0]             line_valid;
  logic [5:0]             line_entry;
  logic [511:0]           line_data;
  logic [1:0]             middle_valid;
  logic [5:0]             middle_entry;
  logic [511:0]           middle_data;

  rsp_input u_rsp_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .rt_rsp_valid (rt_rsp_valid),
    .rt_rsp_ready (rt_rsp_ready),
    .rt_rsp_tag   (rt_rsp_tag),
    .rt_rsp_data  (rt_rsp_data),
    .line_valid   (line_valid),
    .line_entry   (line_entry),
    .line_data    (line_data)
  );

  rsp_strip u_rsp_strip (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .east_valid (line_valid[1:0]),
    .east_entry (line_entry),
    .east_data  (line_data),
    .west_valid (middle_valid),
    .west_entry (middle_entry),
    .west_data  (middle_data)
  );

  // Banks 2 and 3 take the east input register directly, and banks 0 and 1
  // take the middle register one cycle later.
  assign bank_rsp_valid = {line_valid[3:2], middle_valid};
  assign bank_rsp_entry = {line_entry, line_entry, middle_entry, middle_entry};
  assign bank_rsp_data = {line_data, line_data, middle_data, middle_data};

  // requests
  req_arbiter u_req_arbiter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .strip_valid  (request_valid),
    .strip_node   (request_node),
    .strip_line   (request_line),
    .strip_entry  (request_entry),
    .strip_credit (request_credit),
    .rt_req_valid (rt_req_valid),
    .rt_req_ready (rt_req_ready),
    .rt_req_node  (rt_req_node),
    .rt_req_line  (rt_req_line),
    .rt_req_tag   (rt_req_tag)
  );

  // drain crossbar and lane store
  logic [7:0]             write_valid;
  logic [7:0][3:0]        write_slot;
  logic [7:0][1:0]        write_row;
  logic [7:0][63:0]       write_data;
  logic                   complete_valid;
  logic [3:0]             complete_slot;
  logic                   complete_take;
  logic                   read_enable;
  logic [3:0]             read_slot;
  logic [1:0]             read_beat;
  logic [7:0][63:0]       read_data;
  logic [3:0]             vector_slot;
  logic [1:0]             vector_beat;
  logic [7:0]             vector_error;
  logic                   release_valid;
  logic [3:0]             release_slot;

  drain_xbar u_drain_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_slot    (drain_slot),
    .drain_element (drain_element),
    .drain_credit  (drain_credit),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  lane_store u_lane_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_row      (write_row),
    .write_data     (write_data),
    .error_valid    (error_valid),
    .error_slot     (error_slot),
    .error_beat     (error_beat),
    .error_mask     (error_mask),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .complete_take  (complete_take),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_beat      (read_beat),
    .read_data      (read_data),
    .vector_slot    (vector_slot),
    .vector_beat    (vector_beat),
    .vector_error   (vector_error),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  output_sequencer u_output_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .complete_valid  (complete_valid),
    .complete_slot   (complete_slot),
    .complete_take   (complete_take),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .vector_slot     (vector_slot),
    .vector_beat     (vector_beat),
    .vector_error    (vector_error),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .vc_vec_valid    (vc_vec_valid),
    .vc_vec_ready    (vc_vec_ready),
    .vc_vec_data     (vc_vec_data),
    .vc_vec_slot     (vc_vec_slot),
    .vc_vec_beat     (vc_vec_beat),
    .vc_vec_error    (vc_vec_error),
    .slot_free_valid (slot_free_valid),
    .slot_free_id    (slot_free_id)
  );

  // merge banks
  merge_bank u_bank0 (
    .clk_core      (clk_core),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0]),
    .lookup_valid  (bank_lookup_valid[0]),
    .lookup_tag    (bank_lookup_tag[0]),
    .lookup_waiter (bank_lookup_waiter[0]),
    .lookup_credit (bank_lookup_credit[0]),
    .drain_valid   (bank_drain_valid[0]),
    .drain_data    (bank_drain_data[0]),
    .drain_slot    (bank_drain_slot[0]),
    .drain_element (bank_drain_element[0]),
    .drain_credit  (bank_drain_credit[0]),
    .req_valid     (bank_req_valid[0]),
    .req_node      (bank_req_node[0]),
    .req_line      (bank_req_line[0]),
    .req_entry     (bank_req_entry[0]),
    .req_credit    (bank_req_credit[0]),
    .rsp_valid     (bank_rsp_valid[0]),
    .rsp_entry     (bank_rsp_entry[0]),
    .rsp_data      (bank_rsp_data[0]),
    .rsp_stray     (bank_rsp_stray[0])
  );

  merge_bank u_bank1 (
    .clk_core      (clk_core),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16]),
    .lookup_valid  (bank_lookup_valid[1]),
    .lookup_tag    (bank_lookup_tag[1]),
    .lookup_waiter (bank_lookup_waiter[1]),
    .lookup_credit (bank_lookup_credit[1]),
    .drain_valid   (bank_drain_valid[1]),
    .drain_data    (bank_drain_data[1]),
    .drain_slot    (bank_drain_slot[1]),
    .drain_element (bank_drain_element[1]),
    .drain_credit  (bank_drain_credit[1]),
    .req_valid     (bank_req_valid[1]),
    .req_node      (bank_req_node[1]),
    .req_line      (bank_req_line[1]),
    .req_entry     (bank_req_entry[1]),
    .req_credit    (bank_req_credit[1]),
    .rsp_valid     (bank_rsp_valid[1]),
    .rsp_entry     (bank_rsp_entry[1]),
    .rsp_data      (bank_rsp_data[1]),
    .rsp_stray     (bank_rsp_stray[1])
  );

  merge_bank u_bank2 (
    .clk_core      (clk_core),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32]),
    .lookup_valid  (bank_lookup_valid[2]),
    .lookup_tag    (bank_lookup_tag[2]),
    .lookup_waiter (bank_lookup_waiter[2]),
    .lookup_credit (bank_lookup_credit[2]),
    .drain_valid   (bank_drain_valid[2]),
    .drain_data    (bank_drain_data[2]),
    .drain_slot    (bank_drain_slot[2]),
    .drain_element (bank_drain_element[2]),
    .drain_credit  (bank_drain_credit[2]),
    .req_valid     (bank_req_valid[2]),
    .req_node      (bank_req_node[2]),
    .req_line      (bank_req_line[2]),
    .req_entry     (bank_req_entry[2]),
    .req_credit    (bank_req_credit[2]),
    .rsp_valid     (bank_rsp_valid[2]),
    .rsp_entry     (bank_rsp_entry[2]),
    .rsp_data      (bank_rsp_data[2]),
    .rsp_stray     (bank_rsp_stray[2])
  );

  merge_bank u_bank3 (
    .clk_core      (clk_core),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48]),
    .lookup_valid  (bank_lookup_valid[3]),
    .lookup_tag    (bank_lookup_tag[3]),
    .lookup_waiter (bank_lookup_waiter[3]),
    .lookup_credit (bank_lookup_credit[3]),
    .drain_valid   (bank_drain_valid[3]),
    .drain_data    (bank_drain_data[3]),
    .drain_slot    (bank_drain_slot[3]),
    .drain_element (bank_drain_element[3]),
    .drain_credit  (bank_drain_credit[3]),
    .req_valid     (bank_req_valid[3]),
    .req_node      (bank_req_node[3]),
    .req_line      (bank_req_line[3]),
    .req_entry     (bank_req_entry[3]),
    .req_credit    (bank_req_credit[3]),
    .rsp_valid     (bank_rsp_valid[3]),
    .rsp_entry     (bank_rsp_entry[3]),
    .rsp_data      (bank_rsp_data[3]),
    .rsp_stray     (bank_rsp_stray[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[111:64] = '0;

endmodule
