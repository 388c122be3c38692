ferrite_glu ECO in two rounds on the seventh route
==================================================

This run takes the seventh route's routed and filled database
(``runs/top_seventh_route.rst``, the partition's fifth route merged) through
the ECO stage of commit 7c08695 and the final stage. It asks whether the
seventh route's last misses (hold -0.1 ps at FF, 9 data slew pins, the
lookup clock's slew at TT) come from the ECO itself. Timing sessions with
8 threads, detailed routes with 10, final stage with 8.

Cause of the seventh route's slew misses
----------------------------------------

The final DEF of the seventh route, read net by net, puts every remaining
slew miss on a wire that the router ran on M2 and M3, whose resistance per
micron is 46 and 36 against 20 and 19 on M4 and M5 and 12 on M6 and M7
(the platform's layer RC):

==========================================  ==========  =====================================
pin (SS slew)                               wire        layers
==========================================  ==========  =====================================
``wire97872/A``, channel crossing (109.3)   172.9 um    M3 172.3 um
``wire97454/A``, channel crossing (107.4)   172.8 um    M3 172.3 um
``wire77435/A``, strip repeater (222.9)     141.2 um    M2 19.0, M3 28.6, M4 26.1, M5 53.8 um
                                                        in short steps (the ECO's reroute
                                                        after a stronger driver)
split net before an arbiter input (125.8)   99.7 um     M2 89.1 um
``net79276``, east region (106.0)           143.0 um    M2 72.2, M3 70.2 um
lookup clock leaf ``clknet_2_0_0`` (84.8    73.7 um     M2 25.9, M3 47.7 um
at TT on its registers)
==========================================  ==========  =====================================

The passes read these nets on their old wires, and the nets that the ECO
routes anew get their guides from an incremental global route that gives
them M2 and M3 where they are free.

What commit 7c08695 changes
---------------------------

- Every net that the ECO routes again and that spans 30 um or more, every
  net with a data slew pin over its limit, and every clock leaf with a sink
  over 55 ps is routed with its guides below M4 moved to M4 (horizontal)
  or M5 (vertical); the gcells over its own pins keep theirs and get the
  layers up to M5 (``flow/ferrite_glu/eco_guides.tcl``).
- A split buffer stands at the wire's midpoint where a row lies within
  5 um of it, or else at a corner of the wire's bounding box that splits it
  no worse than a quarter to three quarters, never within 2 um of a
  partition or register file. Commit 22ea4be's midpoint test had refused
  four cuts at ``u_bank0``'s pins.
- The leaves pass changes only nets with a register or macro sink; a net
  that feeds clock gates alone is trunk. A trunk net with a pin over 90 ps
  gets the smallest stronger driver that brings it under 55 ps, else 90,
  else under the 100 ps limit.
- Hold is repaired to 10 ps, not 5, at a register file's input and on
  paths that start at a partition's pin.
- The stage runs twice: the second round runs the same passes on the first
  round's routed database and its own extraction.

Round one
---------

The first round was run with this commit's passes before the second
round was added to the stage (the same scripts; only the input database's
name and the log names differ). The passes, on the seventh route's wires::

  eco: trunk clknet_trunk_root, clkbuf_trunk_root from BUFx12f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL, 108.4 to 99.0 ps
  eco: leaves slow func, 8 clock leaves split, 7 clock buffers stronger, 12 leaves to be routed off M2 and M3
  eco: setup slow func, 142 flavour steps, 9 of 35 drive steps kept: setup WNS -8.9 ps (1)
  eco: setup slow func, 30 drivers stronger, 22 wires cut, 46 nets to be routed off M2 and M3
  eco: relocate _89797_ from (398.0, 214.5) beside u_rsp_input.u_gate.u_icg/ENA, 6 repeaters turned round, -8.9 ps, now 24.3 ps
  eco: hold fast func, 177 hold buffers: hold WNS 8.6 ps (0)
  eco: hold fast shift, 3 hold buffers: hold WNS 9.1 ps (0)
  eco: check slow func, all edits: setup WNS 3.5 ps (0), hold WNS 19.0 ps (0), slew pins 15

Six trunk drivers became stronger (the root, the west trunk's third level,
two lane crossbar gated clocks and two balance buffers of the register
files' clocks). The three channel crossings were left to their new
guides, since no row lies near them. The route placed 259 cells and
routed 411 nets; 78 of them got guides off M2 and M3 (58 named by the
passes, 946 guides moved up, 582 added over pins). The detailed route
converged in 22 passes, from 3,749 markers to none, in 51 minutes with a
peak of 37.1 GB. The clock-net comparison passed: 8 new leaf nets, 38 of
3,484 clock nets routed again, 26 of them trunk nets (the stronger
drivers' nets).

Final timing of round one, one corner and mode a session:

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +3.6 ps                 +19.3 ps                5
SS shift       +1,073.6 ps             +32.1 ps                5
TT func        +176.1 ps               +18.4 ps                3
TT shift       +1,133.8 ps             +19.9 ps                3
FF func        +239.7 ps               +1.9 ps                 3
FF shift       +1,163.6 ps             +1.9 ps                 3
=============  ======================  ======================  ==========

Hold meets at every corner and mode. The channel crossings and the west
trunk's first buffer are under 100 ps. Left at SS: three repeaters that run
from the south strip round ``u_bank0``'s south-west corner into the west
region (``wire77435/A`` 157.8 ps on 146 um, ``wire77325/A`` 126.2 ps,
``wire77216/A`` 121.0 ps, now on M4 to M7 but each over 100 um for one
driver), the split arbiter input (101.8 ps) and a relocated gate's
repeater input (100.7 ps, a BUFx2 driving seven loads).

Round two
---------

The second round ran the same passes on round one's routed database with
its own extraction (the commands of commit 7c08695's second round, run by
hand on round one's database; they are the ones ``make top-eco`` runs)::

  eco: trunk clknet_1_0__leaf_u_lane_xbar.older_clk, clkbuf_1_0__f_u_lane_xbar.older_clk from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 92.3 to 84.0 ps
  eco: trunk clknet_trunk_root left at 97.1 ps, no stronger driver brings it under 100 ps
  eco: leaves slow func, 3 clock leaves split, 2 clock buffers stronger, 7 leaves to be routed off M2 and M3
  eco: slew wire77435/A at 157.8 ps, BUFx4f_ASAP7_75t_L at (90.83, 32.27) between wire77436 and wire77435/A
  eco: slew wire77325/A at 126.2 ps, BUFx4f_ASAP7_75t_L at (91.36, 39.28) between wire77326 and wire77325/A
  eco: slew wire77216/A at 121.0 ps, BUFx4f_ASAP7_75t_L at (90.51, 27.41) between wire77217 and wire77216/A
  eco: setup slow func, 2 drivers stronger, 3 wires cut, 5 nets to be routed off M2 and M3
  eco: hold fast func, 51 hold buffers: hold WNS 5.1 ps (0)
  eco: check fast func, all edits: setup WNS 239.7 ps (0), hold WNS 5.1 ps (0), slew pins 0

The three long repeater wires were cut at the south-west corner of
``u_bank0``'s bounding box, the corner that the midpoint rule alone could
not use. The route placed 61 cells and routed 125 nets (15 off M2 and M3)
and converged in 6 passes, from 592 markers to none, in 26 minutes with a
peak of 37.8 GB.

The stage's clock-net comparison then failed::

  eco_clock: the clock network changed, 0 nets gone and 3 new nets that are no leaf split (eco_leaf_net98482 eco_leaf_net98484 eco_leaf_net98486)

The leaves pass had given three register files' leaves from round one a
second buffer that took both of their sinks, so that each of those nets
drives one buffer alone, which the trunk report counts as trunk. Round
one had done the same to seven register files' leaves (``clknet_macro_0``
to ``clknet_macro_6``) and one of the address generator's, which the
comparison does not flag because those nets existed before. Commit ab6ec71
leaves a leaf whose sinks all lie in its far half to its new guides; it has
not run yet. The final stage was run with the ECO stage held, as on the
seventh route, and ``make`` would stop at that check.

Final timing
------------

One corner and mode a session on the final extraction of the second round:

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +3.5 ps                 +19.3 ps                0
SS shift       +1,073.6 ps             +32.1 ps                0
TT func        +176.2 ps               +17.9 ps                0
TT shift       +1,133.8 ps             +19.9 ps                0
FF func        +240.2 ps               +0.4 ps                 0
FF shift       +1,163.6 ps             +4.3 ps                 0
=============  ======================  ======================  ==========

Setup and hold meet at every corner and mode, and no data pin is over
100 ps at any corner (the seventh route: hold -0.1 ps at FF, 9 slew pins at
SS). The thinnest hold is again a lane-store register file's write data
(``u_lane_store.g_lane[3].u_bank.u_ram`` from the drain FIFO's
``head_data[37]``, +0.4 ps at FF): the second round split that register
file's leaf once more, and the new wire made its clock about 10 ps later
than the passes' 10 ps target allowed for.

Clock through the hierarchy, from the final stage's report: the top's
registers arrive 415.4 to 612.1 ps at SS (mean 551.9 ps) and 249.7 to
382.7 ps at FF (mean 334.0 ps); the partitions' registers +31.8, -13.6,
-29.3 and -23.9 ps from that mean at SS and +23.1, -1.9, -16.3 and -9.6 ps
at FF, within 0.4 ps of the seventh route.

Sign-off and own checks
-----------------------

``signoff run signoff/ferrite_glu.toml --record`` on the second round's
database (ten cores, 33 minutes) ended::

  SIGNOFF OPEN ferrite_glu (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Slack passes (36 of 36 items, hold +0.4 ps at FF) and electrical passes (13
of 13, no pin over its limit), both failed or open on the seventh route.
Routing (6 of 6), drc (3 of 3, 258 rules on 231 windows), lvs (7 of 7),
levels, goals, ir (VDD 1.02%, VSS 1.21%, estimates), power and the rest
pass. The pending rows of slack and electrical were removed before the
run. Open:

- clocks: slew at TT in both modes, 24 register pins over 60 ps, worst
  75.4 ps at ``u_lane_xbar.g_lookup[0].g_port[1].tag_reg[0]/CLK`` (84.8 ps
  on the seventh route). The leaves below the lookup gate now run on M4
  and M5; the cause is the leaf's own wire (see below). Port skew and
  pulse width pass.

Own checks on the final layouts (inner ``make`` targets with every stage
held):

======================  ======  ===============================================
check                   result  figure
======================  ======  ===============================================
flat timing             PASS    setup +3.5 ps at SS, hold +0.3 ps at FF (the
                                seventh route: hold -2.8 ps at FF on five
                                partition-to-strip paths)
hierarchy skew          FAIL    20 register pairs over 100 ps, worst 136.8 ps
                                (``g_strip[1].u_lookup_strip.bank_valid[0]`` to
                                ``u_bank1``'s port 0 input gate)
combined IR drop        PASS    0.81% at worst, estimates
top clock trunk         FAIL    1,580.8 um off M6-M7 away from pins, over
                                1,022 nets (1,617.1 um on the seventh route)
top clock slew          FAIL    every pin of the tree: 144 over 60 ps at SS
                                (97.0 ps at ``clkbuf_trunk_west_0/A``), 72 at TT
                                (93.8 ps), 63 at FF (93.5 ps)
top SLVT share          PASS    9.3% of 97,127 cells
scan shift, top         PASS    112 of 112 chains, 29,953 flops
======================  ======  ===============================================

.. image:: top_eco_rounds.png

The final top after the second round: partitions and the lane store grey,
flops red, clock gates yellow, buffers green, other logic blue, filler light
grey.

What is left and where it is fixed
----------------------------------

- The lookup clock's slew, read again on the final database at TT with
  the final extraction: the leaf buffer ``clkbuf_2_0_0`` of
  ``g_lookup[0].g_port[1].lookup_clk`` stands at (140, 29) um, 22 um east
  of its 15 registers (117 to 120, 23 to 28 um), and its net routes 76 um
  for a box of 23 x 6 um. Its output slew is 16.3 ps; the registers' pins
  see 75.4 ps after 24.4 ps of wire delay. A stronger buffer on the gate's
  first net (BUFx12f to BUFx16f or BUFx24, tried in STA) takes the leaf
  buffers' inputs from 70.0 to 65.9 ps and leaves the registers' pins at
  75.3 ps, so the slow input is not the cause. The leaf buffer belongs
  beside its registers: a move in the ECO's leaves pass or a tree that
  places leaf buffers at their sinks.
- The west trunk's first buffer (97.0 ps at SS,
  under the 100 ps data limit but over the tree's 60 ps), the hierarchy
  skew (the top's own registers spread over 196.7 ps at SS) and the trunk
  wire off M6-M7 belong to the tree, so each needs a new top tree and
  route: a buffer at the lookup gate's output beside its registers, a
  second driver for the west trunk, and leaves whose wires the router keeps
  on M4 and above.
- The stage's clock-net comparison: commit ab6ec71, to be run with the
  next ECO. Its guard and leaves sessions alone, run on the seventh route's
  filled database with round one's extraction (no route, no later pass),
  split no leaf: the seven register files' leaves and the address
  generator's ``clknet_2_1_0_u_addr_gen.clk_a`` are left with all their
  sinks in the far half, the same 12 leaves get new guides and the same
  seven clock buffers a stronger size. Whether the register files' clock
  pins then stay under 60 ps at TT is not known until a route.
