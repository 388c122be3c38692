ferrite_glu seventh route
=========================

This run takes the committed drain-FIFO regions flow (the flow files of
commit ae7a279, with the blockage at the lane store's pin edge after global
placement) through detailed routing, the ECO stage and the final stage,
with the partition's signed-off fifth route merged. Its floorplan,
placement, tree and global route were made with the views of the
partition's fourth route with its ECO, whose LEF is the same file; from the
detailed route on, every stage reads the fifth route's views, whose clock
arcs are 29.5 ps earlier at SS. The bump plan is the one of
*ferrite_glu bump plan* (commit 8af1bbe). Detailed route with 10 threads,
final stage with 8.

The routed database went through two ECO stages: the stage of commit
87a32a1 (first section below), and the stage with the leaves and relocate
passes of commit 4bb7fa0 and the row test of commit 22ea4be (second
section). Each starts from the same routed and filled database.

Detailed route
--------------

The router converged in 27 passes, from 43,061 markers after the first to
none, in 81 minutes with a peak of 36.8 GB. One marker stood from the
17th to the 26th pass::

  markers  43061 11444 10443 1380 465 282 177 148 142 142 69 29 18 10 10 10 1 ... 1 0
  Total wire length = 1244641 um
  Total number of vias = 1162510

Global-route overflow was 0 (24.2% of resources used).

ECO stage of commit 87a32a1
---------------------------

The passes, each one corner and mode a session on the routed wires'
parasitics, gave 147 flavour steps and 9 drive steps for setup, 134 hold
buffers at FF in the functional mode and 3 in shift, 30 stronger drivers
and 25 split wires for slew. The check passes read setup -10.0 ps at SS
(one endpoint, the response input's gate enable), hold +5.2 ps or more and
17 slew pins at SS. Its detailed route placed 201 cells, routed 326 nets
and ended with 0 markers in 15 passes (3,777 after the first) and 53
minutes, with a peak of 37.2 GB; it is the first top ECO route that
completed.

Final timing, one corner and mode a session on the final extraction:

=============  ======================  ======================
corner, mode   setup WNS (violators)   hold WNS (violators)
=============  ======================  ======================
SS func        -171.2 ps (2)           +19.7 ps
SS shift       +1,073.6 ps             +32.1 ps
TT func        +171.0 ps               +18.4 ps
TT shift       +1,133.8 ps             +19.9 ps
FF func        +240.0 ps               +6.4 ps
FF shift       +1,163.6 ps             +9.1 ps
=============  ======================  ======================

Hold passes in every corner and mode (the sixth route missed by 13.4 ps at
SS and on one shift endpoint a corner). The worst setup path is a scan hop
that crosses the partition row in a channel:
``u_window_regs.g_window[5].active_base_line[5]`` to
``g_strip[3].u_req_strip.arbiter_node[0]/SI``. The slew pass had cut the
crossing wire with a buffer halfway, but the channels have no rows, so the
legalizer put the buffer 89 um to the west (at 88.8, 124.2 um, for a
midpoint at 177.6, 125.1 um). The routed detour costs the path 360 ps, and
the buffer's input reads 454 ps of slew. The second miss (-9.6 ps) is the
gate enable. Commit 22ea4be lets the slew pass cut a wire only where a row
lies at its midpoint.

A sign-off run on this database (``signoff run`` without ``--record``, six
cores, in its own folder) served only to read the groups: lvs, power,
gatesim, rtl, sdc, corners, macros and the rest passed, ir passed with the
new bump plan (its pending row then fails the run), slack failed on the
setup path above while every hold item passed, electrical had 14 pins over
100 ps at SS (the split buffer's input first), and clocks missed slew at TT
(24 pins, 84.8 ps at ``u_lane_xbar.g_lookup[0].g_port[1].tag_reg[0]/CLK``).
Its routing group was stopped by the out-of-memory handler when the second
ECO stage's router started beside it, so the run ended without a verdict.

ECO stage with the leaves and relocate passes
---------------------------------------------

The second ECO stage started again from the routed and filled database.
Its leaves pass split nine clock nets over 55 ps at SS (seven of the
lane-store register files' and two others) with a BUFx12f beside their
sinks and made three balance buffers stronger. Three lookup-clock nets of the
lane crossbar and one of the response input were left, since their
buffers' inputs were already slow (58 to 77 ps). The setup pass made 157 flavour steps and 9 drive steps, 30
stronger drivers and 17 cut wires; the new row test refused eight cuts (four
at ``u_bank0``'s pins, four on repeater wires that cross the row). The relocate pass moved the
enable's AO21 beside ``u_rsp_input.u_gate.u_icg`` and turned six repeaters
round (-10.0 to +22.6 ps). Hold took 134 buffers at FF in the functional
mode and 3 in shift. The check passes read setup +5.1 ps at SS and hold
+5.2 ps or more, with 17 slew pins at SS.

Its detailed route placed 208 cells, routed 345 nets and ended with 0
markers in 14 passes (3,951 after the first), 45 minutes, 37.2 GB. The
clock-net comparison that follows it then failed::

  eco_clock: the clock network changed, 0 nets gone and 1 new nets that are no leaf split (eco_leaf_net98481)

One of the nine splits, ``clknet_4_4__leaf_clknet_trunk_south``, feeds four
clock gates of the lane crossbar and no register, so by the trunk report's
rule it and its new net belong to the trunk, which the ECO must not touch.
The leaves pass must leave nets without a register or macro sink. The
final stage was run on the routed database with the ECO stage held, to read
the rest of the result.

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +5.9 ps                 +19.7 ps                9
SS shift       +1,073.6 ps             +32.1 ps                9
TT func        +175.3 ps               +18.4 ps                9
TT shift       +1,133.8 ps             +19.9 ps                9
FF func        +239.4 ps               -0.1 ps (1)             7
FF shift       +1,163.6 ps             +1.9 ps                 7
=============  ======================  ======================  ==========

Setup meets at every corner. The one hold miss is a lane-store register
file's write data (``u_lane_store.g_lane[3].u_bank.u_ram/wdata_in[44]``
from ``u_drain_xbar.g_bank[0].g_word[1].u_fifo.next_data[44]``), -0.14 ps
against the register file's 50 ps hold time. The leaf split had made that
register file's clock about 12 ps later before the hold passes ran, and
they left it at +5.2 ps on the old wires. The slew pins over 100 ps at SS
are repeater inputs on long strip wires (``wire77435/A`` 222.9 ps first),
the four crossings whose cut the row test refused, one scan input and
the west trunk's first buffer (``clkbuf_trunk_west_0/A``, 108.4 ps).

Sign-off and own checks
-----------------------

``signoff run signoff/ferrite_glu.toml --record`` on the second ECO's
database (ten cores, 36 minutes) ended::

  SIGNOFF FAIL ferrite_glu (not signed off): 26 passed; failed: slack; open: clocks, electrical

Routing, drc (3 of 3), lvs (7 of 7), levels, ir, power, gatesim, equiv
and the rest pass. The levels group passes for the first time, since the
top merges the partition's signed-off fifth route. Port skew and pulse
width pass in the clocks group. Left:

- slack: hold -0.144 ps at FF in both modes on the register file input
  above; setup and every other hold item pass.
- clocks: slew at TT in both modes, 24 register pins over 60 ps, worst
  84.8 ps at ``u_lane_xbar.g_lookup[0].g_port[1].tag_reg[0]/CLK``.
- electrical: 9 slew pins over 100 ps at SS and TT, 7 at FF, worst 222.8 ps
  at ``wire77435/A``.
- ir passes: VDD 7.14 mV (1.02%), VSS 8.50 mV (1.21%), estimates.

The hold miss fails the slack group rather than standing open because the
pending row written before the run named only the functional mode at FF,
and sign-off reads the same path in shift mode too (-0.144 ps in both).
The row now covers every hold item.

Own checks on the final layouts (inner ``make`` targets with every stage
held):

======================  ======  ===============================================
check                   result  figure
======================  ======  ===============================================
flat timing             FAIL    hold -2.8 ps at FF in the functional mode (5
                                endpoints, ``u_bank2`` and ``u_bank3`` request
                                registers into the request strips' arbiter
                                lines); setup +5.9 ps at SS; the other three
                                sessions pass
hierarchy skew          FAIL    22 register pairs over 100 ps, worst 135.7 ps
                                (``g_strip[1].u_lookup_strip.bank_valid[0]`` to
                                ``u_bank1``'s port 0 input gate); sixth route:
                                73 pairs, 171.6 ps
combined IR drop        PASS    0.81% on VSS, 0.77% on VDD at the partitions'
                                pins (partition 0.21%), estimates
top clock trunk         FAIL    1,617.1 um off M6-M7 away from pins
top clock slew          FAIL    every pin of the tree: 158 over 60 ps at SS
                                (108.4 ps at ``clkbuf_trunk_west_0/A``), 81 at
                                TT (101.0 ps), 70 at FF (98.7 ps)
top SLVT share          PASS    9.3% of 97,023 cells
scan shift, top         PASS    112 of 112 chains, 29,953 flops
======================  ======  ===============================================

.. image:: top_seventh_route.png

The final top after the second ECO: partitions and the lane store grey,
flops red, clock gates yellow, buffers green, other logic blue, filler light
grey.

Clock through the hierarchy
---------------------------

From the final stage's own report on the second ECO's database at SS aged,
the partitions' registers arrive +31.7, -14.2, -30.1 and -24.7 ps from the
top's register mean (552.1 ps, registers 414.0 to 613.1 ps), against +42.8,
+38.1, +5.1 and -11.7 ps on the sixth route. At FF they are +23.3, -2.1,
-16.8 and -10.1 ps from the mean (331.8 ps, registers 246.9 to 383.7 ps).
The first ECO's database reads within 0.6 ps of these.

Clock slew
----------

The lane crossbar's lookup clock of ``g_lookup[0].g_port[1]`` is the worst:
its gate drives a first net whose global route runs 131 um for a box of
48 um, and the buffers below it see 64 to 77 ps at their inputs, so the
registers' clock pins reach 84.8 ps at TT and 87.4 ps at SS. The ECO's
leaves pass leaves such a leaf, since a buffer copy cannot mend a slow
input. The fix belongs in the tree (a buffer at the gate's output beside
the lookup registers, or the gate beside them).

Global route with the fifth route's views
-----------------------------------------

Beside this run, the tree and global route were built again from the same
placement with the fifth route's views (so that the partition taps are
chosen and tuned for them). The global route took 2 hours 19 minutes with
0 overflow. Read at global route with one corner a session:

=======================  ====================  ====================
figure                   SS aged               FF fresh
=======================  ====================  ====================
top registers            396.7 to 610.6 ps     224.7 to 343.0 ps
u_bank0 from the mean    +16.9 ps              +23.3 ps
u_bank1                  +32.2 ps              +31.9 ps
u_bank2                  +11.9 ps              +21.1 ps
u_bank3                  +54.8 ps              +41.9 ps
setup WNS                -146.6 ps (114)       +193.5 ps
hold WNS                 -23.9 ps (2)          -15.1 ps (34)
=======================  ====================  ====================

Its setup at global route is no better than the database that was routed,
and ``u_bank3`` sits 54.8 ps after the mean, so it was not routed in this
session.
