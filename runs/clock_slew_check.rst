Clock slew over the whole tree
==============================

The SDC limits the slew on clock paths to 60 ps (``set_max_transition
-clock_path``), and ``scripts/check_clock_slew.tcl`` measures it on the final
layout of each level, one corner and mode a session. Until now the check
collected its pins by OpenSTA's ``is_clock`` property. That property is
true only for the clock pins of registers, clock gates and macros, so the
inputs and outputs of the tree's buffers and inverters were never read. On
the top's sixth route ``clkbuf_balance_310/Y`` has 125.2 ps at SS and was not
counted.

Fix
---

The check now finds the tree by walking the netlist. It starts at each
clock's source port and takes every pin on each net that the clock reaches.
From an input pin it goes on through the cell's combinational arcs, which
covers buffers, inverters, muxes and the CLK to GCLK arc of a clock gate,
unless case analysis or ``set_disable_timing`` cuts the arc. Registers end
the walk because their clock pins have no combinational arc, and SRAMs and
partitions end it because they are blocks. Every pin found, the source port
included, has its worst slew read and compared with the limit, as before.

The report keeps its form. The first line now counts every pin of the tree
as ``clock_pins`` and adds ``buffer_pins``, the pins of buffers and
inverters among them, for example::

  slow     func   clock_pins  23055 worst_slew_ps  129.4 at clkbuf_macro_4/A over_60_ps 161 buffer_pins 8184

The verdict lines (``PASS clock slew`` and ``FAIL clock slew``) are
unchanged, and an error in the walk fails the check as a missing input does.
In a diagnostic session at SS func on both levels, every pin that OpenSTA
marks with ``is_clock`` lay inside the walked tree. The walked tree holds
5,666 pins on the partition (4,004 were read before) and 23,055 on the top
(14,610 before).

Seen to fail
------------

The top's sixth route is the bad input (``ferrite_glu_final.odb`` and its
``6_final.spef``, read with the partition views it was built with, from
*merge_bank fourth route ECO*). At SS the check now fails on 161 pins
against 12 before. The register clock pins over the limit are the same 12
(worst 69.1 ps at ``g_strip[1].u_lookup_strip.bank_valid[0]$_SDFF_PN0_/CLK``),
and 148 buffer and inverter pins and one gate output come on top::

  clkbuf_macro_4/A                                              129.4
  clkbuf_macro_5/A                                              127.1
  clkbuf_leaf_27_clknet_trunk_west/A                            125.2
  clkbuf_balance_310/Y                                          125.2
  clkbuf_macro_6/A                                              114.2
  ...
  u_output_sequencer.u_gate.u_icg/GCLK                           65.1
  FAIL clock slew: 161 clock pins over 60 ps at slow func, worst 129.4 ps

A session with a missing parasitics file stopped with ``FAIL clock slew: no
file ...``.

Results
-------

Each session used two threads, with the libraries, SDC and environment of
``make bank-check-clock-slew`` and ``make top-check-clock-slew``. The shift
mode gave the same figures as the functional mode at every corner.

=========  ======  ==============================  ==============================  ======================================
level      corner  before (pins over, worst)       after (pins over, worst)        worst pin after
=========  ======  ==============================  ==============================  ======================================
partition  SS      0, 48.6 ps                      13, 64.6 ps                     ``clkbuf_leaf_43_clk_core/A``
partition  TT      0, 42.7 ps                      0, 51.8 ps                      ``clkbuf_leaf_43_clk_core/A``
partition  FF      0, 41.2 ps                      0, 47.6 ps                      ``clkbuf_leaf_43_clk_core/A``
top        SS      12, 69.1 ps                     161, 129.4 ps                   ``clkbuf_macro_4/A``
top        TT      11, 64.8 ps                     73, 98.5 ps                     ``clkbuf_leaf_50_clknet_trunk_west/A``
top        FF      8, 63.7 ps                      57, 98.4 ps                     ``clkbuf_leaf_50_clknet_trunk_west/A``
=========  ======  ==============================  ==============================  ======================================

The partition is its fifth route (``merge_bank_final.odb``), which passed
sign-off and its own check before. It now fails at SS. Twelve of its 13 pins
are leaf buffer inputs on ``clknet_2_0_0_clk_core``, where one BUFx12f
drives 16 loads. The BUFx12f's output has 58.0 ps and the farthest inputs
64.6 ps. The thirteenth is ``clkbuf_macro_2/Y`` (62.7 ps), which drives the two
clock pins of the waiter list's register file.

On the top, most of the pins over the limit at SS are leaf buffer inputs on
the lane crossbar's clocks (``older_clk``, ``place_clk`` and
``u_younger_gate``, 77 pins), on the response input's gated clock (14) and
on ``clknet_trunk_west`` (8). The eight register file clock buffers
(``clkbuf_macro_*``) are over at their outputs and six of them at their
inputs as well. Six balance buffers are over at their inputs and three at
their outputs (``clkbuf_balance_310``, ``500`` and ``550``). No partition
clock pin is over (11.4 ps at most).

Not checked
-----------

The top was read only as routed, without the ECO stage, and with the older
partition views that it was built with. The ECO stage's leaves pass starts
from nets whose register, gate or macro clock pins are over its target, so
it does not judge the buffer pins on the nets above the leaves. The planted fault of ``make bank-own-checks-faults``,
which sets every clock buffer to BUFx2, was not run again.
