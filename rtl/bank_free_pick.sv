// Lowest and second lowest free entry of a free vector, and whether one or two are free
module bank_free_pick #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0] free,
  output logic [ENTRIES-1:0] lowest,
  output logic [ENTRIES-1:0] second,
  output logic               any_free,
  output logic               two_free
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [LEVELS:0][ENTRIES-1:0] one_upto;
  logic [LEVELS:0][ENTRIES-1:0] two_upto;

  // Whether one or two entries are free up to each position comes from a prefix tree, because a ripple chain over the array is too slow.
  assign one_upto[0] = free;
  assign two_upto[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      if (entry < DISTANCE) begin : g_copy
        assign one_upto[level+1][entry] = one_upto[level][entry];
        assign two_upto[level+1][entry] = two_upto[level][entry];
      end else begin : g_merge
        assign one_upto[level+1][entry] = one_upto[level][entry] || one_upto[level][entry-DISTANCE];
        assign two_upto[level+1][entry] = two_upto[level][entry] || two_upto[level][entry-DISTANCE]
                                          || (one_upto[level][entry] && one_upto[level][entry-DISTANCE]);
      end
    end
  end

  // picks
  assign lowest[0] = free[0];
  assign second[0] = 1'b0;

  for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_pick
    assign lowest[entry] = free[entry] && !one_upto[LEVELS][entry-1];
    assign second[entry] = free[entry] && one_upto[LEVELS][entry-1] && !two_upto[LEVELS][entry-1];
  end

  assign any_free = one_upto[LEVELS][ENTRIES-1];
  assign two_free = two_upto[LEVELS][ENTRIES-1];

endmodule
