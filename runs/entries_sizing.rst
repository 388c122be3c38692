Sizing ENTRIES from the first synthesis
=======================================

The partition's size parameter ``ENTRIES`` is set from synthesis to come
nearest the planned 22,000 cells, within 24 to 64 and at least the 26 that
the throughput needs. We ran the partition's flow synthesis (``make
bank-synth``, the same script, corner and cell flavours as every later run)
on the RTL of commit a153bf2 with ``ENTRIES`` changed in a copy of
``merge_bank.sv``, one build folder for each value. Nothing else differed.

Counts are those of ``flow/common/cell_count.py`` on the synthesis report.
Logic cells leave out buffers and tie cells, as the size bar does.

=========  ============  ===========  =====  ===========  =========
ENTRIES    logic cells   all cells    flops  clock gates  SLVT share
=========  ============  ===========  =====  ===========  =========
32         24,487        26,847       4,163  100          23.3%
30         23,063        25,284       4,035  96           18.0%
28         22,173        24,255       3,909  92           17.8%
=========  ============  ===========  =====  ===========  =========

Each entry costs about 580 logic cells (a 32-bit key, its state, count and
unpaired waiter in flops, and a compare for each lookup port). At 28 the
partition lies 173 cells above the plan, and at 27 it would lie about 400
below, so 28 is the nearest. It keeps W = 4 words per entry, a capacity of 9
waiters and FULL at 8. The four banks then hold 112 lines against the 102
that one line per cycle over an entry's life needs.

The top-level bench was run again at 28 (``signoff run
signoff/ferrite_glu.toml --only design,bench`` at commit 1286403): every run
passes, with ``indices_per_cycle`` 4.000 and ``request_latency_cycles`` 10.

Not checked here: placed area and timing at 28, which come from the
partition's own runs.
