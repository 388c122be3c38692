merge_bank fifth route
======================

This run rebuilt the partition from its floorplan to find and remove the
misses that the sign-off of the fourth route after its ECO left open
(``runs/merge_bank_fourth_route_eco.rst``): the VDD drop, the port skew,
the slew at one clock gate and the clock trunk wire off M5 and M6. The
synthesized netlist and the placement are those of the fourth route
(``1_2_yosys.v`` byte-identical, placed +65.8 ps setup and +14.0 ps hold at
SS, 29,042 cells). Four threads, four in detailed routing.

Supply drop
-----------

The drop map of the fourth route falls along one row only. Every supply
pin of row 370 at y = 100.71 um reads lower the farther west it stands,
from 0.6931 V at x = 15 um to 0.6922 V at ``wire21926`` (x = 2.27 um). That
VDD rail, the top rail of the last row below the north-west line buffer,
has no via to M5 for its first 35.7 um::

  VDD rail y=100.710 x=0.000..79.920, first VIA23 at x=35.736

The core grid keeps the SRAM grid's halo of 2 um clear, and pdngen ended
its M5 straps there at the rail below (y = 100.19 um), since a via on the
rail at 100.71 um would have reached into the halo. The rail was then fed
along M1 and M2 from x = 35.7 um, which did not matter while the row was
nearly empty (0.21% in the third route). The repair after global route and
the ECO put about a dozen repeaters into that row. A scan of every rail
found one more of the kind, the VSS rail at y = 36.18 um above the waiter
list, without a via over its last 12 um.

The SRAM grid now keeps 1 um above and below a macro and 2 um at its sides
(``-halo {2 1 2 1}`` in ``flow/merge_bank/pdn.tcl``), inside the 2 um that
the rows keep. The straps are the same 112, and every rail has a via at
least every 2.16 um.

Port skew
---------

Sign-off measures each port register's clock arrival against the mean of
all 3,909 registers, midway between early and late. At SS the mean was
234.0 ps, and the 35 registers on ``clknet_leaf_22_clk_core_regs`` and
``clknet_leaf_23_clk_core_regs`` (the request port) stood at 320.9 and
321.8 ps, 4 registers behind a split of ``clknet_leaf_43`` at 299.6 ps, and
the next leaves at 285 ps. The tree builder had hung the two request
leaves, at y = 120 to 127 um, on ``clkbuf_2_1__f_clk_core_regs`` of the
south half (65 and 72 um away), and the wire split after the tree put two
buffers into that branch::

  clkbuf_2_1__f_clk_core_regs  BUFx12f  (43.6, 60.8)   220.4 ps
  max_length17344              BUFx3    (39.3, 61.0)   259.3 ps
  wire17343                    BUFx6f   (39.3, 92.3)   303.1 ps
  clkbuf_leaf_22_clk_core_regs BUFx12f  (37.1, 126.6)  349.1 ps  (late arrivals at SS)

The post-tree hook now moves a leaf buffer that lies more than 40 um from
its driver to the nearest branch buffer of the same clock domain and depth,
moves a register that lies more than 30 um from its leaf buffer to a nearer
leaf of its domain, and only then splits the long wires
(``flow/merge_bank/clock_leaves.tcl``). In this run that moved the two
request leaves to ``clkbuf_2_2__f_clk_core_regs`` (15 and 23 um away) and
three registers (``reset_pin`` and two credit registers). Tree variants
were compared on the placed fourth route, with placement parasitics and
late arrivals at SS, so the figures run higher than sign-off's midway
arrivals but show the order:

=============================================  =====================
tree                                           port skew (late, SS)
=============================================  =====================
fourth route                                   62.8 ps (3 over)
split buffers upsized to BUFx12f               56.5 ps
builder with balanced levels                   62.8 ps (3 over)
builder with four static levels                79.4 ps (21 over)
builder with clusters of 12 registers          59.7 ps
buffer distance 40 um, no split                34.7 ps, but 124 ps
                                               of clock slew
leaves moved                                   54.0 ps
leaves and registers moved, gates split        51.6 ps
this run, after hold repair                    51.7 ps
=============================================  =====================

A macro cluster size of 1 stopped the builder (signal 11).

Clock gate slew
---------------

The 65.7 ps pin was one of a pair of clock gates 57.6 um apart on one leaf
buffer (``u_lookup.g_entry[22].u_entry.u_state_gate`` and
``g_entry[26].u_entry.u_tag_gate``), whose net the trunk guides held on M5
and M6 over 137 um of wire. A pair of gates farther apart than 40 um now
gets a copy of its buffer beside the farther gate. Two pairs were split.

Trunk wire
----------

Of the 284.1 um off M5 and M6, 239.1 um were left by the detailed route
itself and the rest by the ECO's route. The guides of the worst net
(``clknet_2_2_0_clk_core``, 7.74 um on M4 at (5.43, 57.65)) were all on M5
and M6 there, but the gcell row lies under a VDD strap of M6, and the
router left the guide. The ECO's route now also takes every trunk net with
wire off the trunk layers away from its pins, clears its wire and routes
it again on lifted guides (``flow/merge_bank/eco_route.tcl``). This did
not help: the 168 nets came back with 219.4 um off M5 and M6 (215.2 um
before the ECO), mostly on M4 in the same places, so the cause lies in the
guides under the straps, which the lift does not change.

Global route
------------

With 3,583 hold buffers from the tree, the first global route stopped with
33 gcells over capacity among the response pins at the north-west edge
(M6 25, M5 5, M3 3). M5 and M6 now keep 15% of their tracks for the
detailed router instead of 25%, and the global route ended without
overflow after 12 extra iterations.

Detailed route and ECO
----------------------

The detailed route ended with no marker after eight passes (13,780, 3,169,
2,568, 127, 10, 1, 1, 0) in 71.5 minutes and 12.8 GB, with 252,443 um of
wire. It left 215.2 um of trunk wire off M5 and M6 (239.1 um in the fourth
route at the same stage).

The ECO's timing passes, on the parasitics of the routed database::

  eco: setup slow, before: setup WNS -21.7 ps (28), hold WNS 12.3 ps (0), slew pins 4
  eco: req_line[11] BUFx4_ASAP7_75t_L to BUFx24_ASAP7_75t_L, the strongest, 94.3 ps on its net and 53.1 ps at its input
  eco: setup slow, 56 cells swapped, 15 drivers resized, 0 wires cut: setup WNS 8.9 ps (0), hold WNS 12.3 ps (0), slew pins 0
  eco: hold fast, 10 hold buffers: setup WNS 145.2 ps (0), hold WNS 8.1 ps (0), slew pins 0

The output port ``req_line[11]`` read 128.1 ps at SS. No driver brought it
under the 90 ps target, and a port is not cut, so the first pass left it
over the 100 ps limit. The slew pass now takes the strongest driver where
that keeps the net within the limit (``flow/merge_bank/eco.tcl``).

The ECO's route had 46 nets of the edits and 168 trunk nets to route, and
it ended with no marker after eight passes (3,009, 521, 379, 83, 4, 3, 3,
0) in 40 minutes and 13.0 GB.

Results
-------

The flow's final timing, one session for each corner and mode:

============  ======================  =====================  ===============
corner, mode  setup WNS (violators)   hold WNS (violators)   slew > 100 ps
============  ======================  =====================  ===============
SS func       +6.1 ps (0)             +21.6 ps (0)           0
SS shift      +2,168.4 ps (0)         +31.0 ps (0)           0
TT func       +105.2 ps (0)           +17.1 ps (0)           0
TT shift      +2,270.8 ps (0)         +18.0 ps (0)           0
FF func       +146.5 ps (0)           +7.9 ps (0)            0
FF shift      +2,312.6 ps (0)         +9.0 ps (0)            0
============  ======================  =====================  ===============

======================================  ======================  ======================
figure                                  fourth route, ECO       this run
======================================  ======================  ======================
VDD drop (sign-off ``ir``)              1.108%                  0.21% (1.46 mV)
VSS drop (sign-off ``ir``)              0.21%                   0.21%
port skew at SS (sign-off ``clocks``)   88.2 ps                 57.1 ps
clock pins over 60 ps at SS             1 (65.7 ps)             0 (48.6 ps worst)
trunk wire off M5-M6                    284.1 um                219.4 um
SLVT share                              11.3%                   10.9%
setup at SS, hold at FF                 +1.6 ps, +7.5 ps        +6.1 ps, +7.9 ps
hold buffers from the tree              3,318                   3,583
view arcs ``clk_core`` at SS            144.6 to 314.4 ps       141.8 to 284.9 ps
view arcs ``clk_core`` at FF            91.2 to 192.3 ps        89.3 to 182.4 ps
======================================  ======================  ======================

The abstract did not change (``merge_bank.lef`` byte-identical to the
fourth route's). The views' latest clock arc moved 29.5 ps earlier at SS
and 9.9 ps at FF, so the top must be balanced against these views before
it takes them.

Sign-off
--------

Only the two groups that had failed were run,
with ``--only ir,clocks`` (so no verdict), from a copy of the checkout
whose ``build/merge_bank`` is this run's build folder and whose pending
list has no ``merge_bank`` row::

  PASS  ir           2 of 2 items passed, 312 s
  PASS  clocks       10 of 10 items passed, 618 s
  SIGNOFF PARTIAL merge_bank (not signed off): 2 passed

The latest port register is now ``u_fill.line_data[273]`` at 288.8 ps
against a mean of 231.7 ps at SS (57.1 ps), with 47.7 ps at TT and
43.4 ps at FF. Clock slew at TT is 26.0 ps at most.

Own checks: clock slew passes at every corner and mode (48.6 ps at SS),
SLVT 10.9% passes, and the clock trunk check fails with 219.4 um off M5 and
M6 on 169 nets.

.. image:: merge_bank_fifth_route.png

The routed partition before the ECO: flops red, clock gates yellow,
buffers green, other cells blue, filler grey, the SRAMs dark grey.

Sign-off
--------

With the partition's two pending rows and the clock slew row removed,
``signoff run signoff/merge_bank.toml --record`` (six threads) on this
database ended::

  SIGNOFF PASS merge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +6.1 ps at SS and hold +7.9 ps at FF as above, no slew pin over its
limit, drc, lvs and routing clean. The scan shift simulation passes (16 of
16 chains, 3,909 flops).

Not done
--------

Flat timing and the early checks were not run on this database, and no top
has been built with its views yet. The trunk wire stays off M5 and M6 where
the trunk guides run in gcell rows under the M6 straps (219.4 um, own check
fails).
