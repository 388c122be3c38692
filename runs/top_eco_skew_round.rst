ferrite_glu ECO with moved leaf buffers and a skew round on the seventh route
=============================================================================

This run takes the seventh route's routed and filled database
(``runs/top_seventh_route.rst``, the partition's fifth route merged) through
the ECO stage again, with two changes read from the last run's final
database (``runs/top_eco_rounds.rst``): leaf buffers that stand far from
their registers move to them, and a third round brings the register pairs
that miss the 100 ps skew through the hierarchy back inside it. Timing
sessions with 8 threads, detailed routes with 10, final stage with 8.

Causes
------

**Clock slew at TT.** The lookup clock of the lane crossbar's
``g_lookup[0].g_port[1]`` has four leaf buffers, all placed by the tree
builder beside their parent (``clkbuf_0`` at 165.6, 30.4 um). Read on the
last run's final database at TT:

================  ==============  ========================  =====  =====================
leaf              buffer at (um)  its sinks' centroid (um)  sinks  worst sink slew at TT
================  ==============  ========================  =====  =====================
``clkbuf_2_0_0``  (140.0, 29.0)   (118.6, 25.4)             15     75.4 ps
``clkbuf_2_2_0``  (174.4, 39.3)   (143.8, 34.0)             11     68.2 ps
``clkbuf_2_3_0``  (177.7, 39.3)   (201.0, 36.1)             9      58.9 ps
``clkbuf_2_1_0``  (140.0, 29.8)   sinks 118.5 to 141.7      12     under 50 ps
================  ==============  ========================  =====  =====================

The buffers' outputs switch in about 16 ps; the rest is the leaf wire. The
leaves pass now moves a leaf buffer that stands more than 10 um from its
registers' centroid (``ECO_LEAF_MOVE_UM``) to that centroid, where it is
legalized with the other new cells; a leaf with a macro sink keeps its
buffer (commits fc94bd4 and cb022a5).

**Skew through the hierarchy.** Every register pair over 100 ps in the last
run's flat timing, and every pair over 90 ps, ends at a clock gate's clock
pin; no pair of two registers is over 100 ps. At SS (flat timing's clock
arrival, the mean of early and late):

- ``g_strip[k].u_lookup_strip.bank_valid[p]`` (top, 470 to 516 ps) to
  ``u_bank<k>/g_port[p].u_fifo.u_input_gate.u_icg/CLK`` (349 to 407 ps):
  8 pairs, 106.4 to 136.8 ps. The same registers are within 16 ps of the
  partition's registers behind that gate (``input_valid``, 471 to 528 ps),
  as the top's tree intends; the partition's gate stands at the root of its
  gated subtree, 113 to 136 ps before them.
- ``u_bank0/u_request.pin_valid`` and ``u_bank<k>/u_drain.pin_valid[w]``
  (partition) to the top's strip gates ``g_strip[k].u_req_strip.u_gate``
  and ``g_strip[k].u_drain_strip.g_word[w].u_gate`` (376 to 427 ps): 2 pairs
  over 100 ps (116.8 and 106.9 ps) and 6 more between 93.6 and 100.0 ps.

The top registers and gates in these pairs each hang at the end of a chain
of BUFx2 balance buffers (``clkbuf_balance_*``, 19 to 25 ps each at SS),
which the tree stage adds to bring them to the partitions' arrival. So the
skew pass (commit 52b2020) reads the pairs of a flat timing session at SS on
the round's own database and, for a target of 92 ps (the limit less 8 ps):

- gives a top register that launches too late a leaf of its own, a
  BUFx4f hung on its clock path above as many balance buffers as it needs,
  and never further than the pairs in which that register captures from a
  partition allow; only buffers lie between that net and the old leaf, so
  the register keeps its gate;
- puts BUFx2 balance buffers ahead of a top clock gate that captures too
  early, one at a time, until the gate is late enough.

The stage's clock-net comparison accepts the skew pass's new nets: a leaf
net that drives registers, or a net whose one load is a clock gate or the
next balance buffer ahead of it.

Rounds one and two
------------------

``make top-eco`` at commit cb022a5 (two rounds) on a copy of the seventh
route's build. Round one's passes on the seventh route's wires::

  eco: leaf clknet_2_0_0_u_lane_xbar.g_lookup\[0\].g_port\[1\].lookup_clk, its buffer clkbuf_2_0_0_u_lane_xbar.g_lookup[0].g_port[1].lookup_clk moved 25.7 um to its 15 sinks' centroid (118.02, 25.37), worst sink slew 87.4 ps, buffer input 76.9 ps
  eco: leaf clknet_2_2_0_u_lane_xbar.g_lookup\[0\].g_port\[1\].lookup_clk, its buffer clkbuf_2_2_0_u_lane_xbar.g_lookup[0].g_port[1].lookup_clk moved 40.0 um to its 10 sinks' centroid (140.19, 33.61), worst sink slew 72.0 ps, buffer input 63.5 ps
  eco: leaf clknet_2_3_0_u_lane_xbar.g_lookup\[0\].g_port\[1\].lookup_clk, its buffer clkbuf_2_3_0_u_lane_xbar.g_lookup[0].g_port[1].lookup_clk moved 29.0 um to its 8 sinks' centroid (203.38, 35.88), worst sink slew 64.5 ps, buffer input 63.8 ps
  eco: leaves slow func, 0 clock leaves split, 3 leaf buffers moved, 7 clock buffers stronger, 12 leaves to be routed off M2 and M3
  eco: setup slow func, 30 drivers stronger, 22 wires cut, 46 nets to be routed off M2 and M3: setup WNS -8.9 ps (1)
  eco: relocate slow func, 1 cells moved: setup WNS 3.5 ps (0)
  eco: hold fast func, 176 hold buffers: hold WNS 8.6 ps (0)
  eco: hold fast shift, 3 hold buffers: hold WNS 9.1 ps (0)

The seven register files' leaves, whose sinks all lie in the far half, are
left to their new guides (commit ab6ec71), where the last run had split
them. The route placed 253 cells and routed 402 nets (85 off M2 and M3) and
converged in 10 passes, from 3,840 markers to none, in 35 minutes with a
peak of 37.4 GB.

Round two on round one's routed database and its own extraction (setup
+6.1 ps at SS, hold +8.4 ps at FF, 6 slew pins at SS)::

  eco: leaves slow func, 0 clock leaves split, 0 leaf buffers moved, 1 clock buffers stronger, 4 leaves to be routed off M2 and M3
  eco: slew wire77435/A at 140.5 ps, BUFx4f_ASAP7_75t_L at (90.83, 32.27) between wire77436 and wire77435/A
  eco: slew wire77216/A at 118.8 ps, BUFx4f_ASAP7_75t_L at (90.51, 27.41) between wire77217 and wire77216/A
  eco: slew wire77325/A at 115.1 ps, BUFx4f_ASAP7_75t_L at (91.36, 39.28) between wire77326 and wire77325/A
  eco: setup slow func, 3 drivers stronger, 3 wires cut, 6 nets to be routed off M2 and M3
  eco: hold fast func, 0 hold buffers: hold WNS 8.4 ps (0)

Its route placed 7 cells and routed 18 nets, from 372 markers to none in 6
passes and 24 minutes (peak 37.3 GB). The clock-net comparison passed this
time::

  eco_clock: 0 leaf nets added by leaf splits
  eco_clock: 41 of 3476 clock nets rerouted, 19 of them trunk nets, 2058.0 um of their wire before and 1965.5 um after

Final timing of the two rounds, one corner and mode a session:

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +6.1 ps                 +19.3 ps                0
SS shift       +1,073.6 ps             +32.1 ps                0
TT func        +175.3 ps               +18.4 ps                0
TT shift       +1,133.8 ps             +19.9 ps                0
FF func        +238.4 ps               +8.3 ps                 0
FF shift       +1,163.6 ps             +9.1 ps                 0
=============  ======================  ======================  ==========

Clock pins at TT on the final extraction (an STA session that reads every
register and clock gate clock pin, as sign-off's clock slew item does): none
over 60 ps, worst 59.4 ps at ``u_lane_xbar.u_younger_gate.u_icg/CLK``; the
lookup registers are under 55 ps (75.4 ps on the last run). Flat timing at
SS on the same wires, read by the third round: 11 pairs over 100 ps, worst
136.4 ps, the same pairs as before.

Round three, the skew round
---------------------------

Commit 52b2020 makes the skew round the stage's third round. It was run
with the commands that ``make top-eco`` gives for it (``make -n``), on the
two rounds' routed database renamed to the third round's input; rounds one
and two ran before the third was added, with the same passes.

The round's flat timing session at SS on its own input (netlist written from
the database, the round's extraction, the partitions' netlists and
parasitics) passed (setup +6.1 ps, hold +19.3 ps) and held the 11 pairs
above. The skew pass::

  eco: skew 136.4 ps at g_strip[1].u_lookup_strip.bank_valid[0]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1229, 3 levels up: needs 44.4 ps, gains 58.5 ps (mean arrival 501.7 to 440.4 ps)
  eco: skew 130.6 ps at g_strip[3].u_lookup_strip.bank_valid[1]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1116, 2 levels up: needs 38.6 ps, gains 41.9 ps (mean arrival 488.0 to 439.4 ps)
  eco: skew 128.0 ps at g_strip[2].u_lookup_strip.bank_valid[1]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1127, 2 levels up: needs 36.0 ps, gains 40.7 ps (mean arrival 476.9 to 436.5 ps)
  eco: skew 108.1 ps at g_strip[0].u_lookup_strip.bank_valid[0]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1165, 1 levels up: needs 16.1 ps, gains 22.7 ps (mean arrival 516.9 to 491.9 ps)
  eco: skew 118.1 ps at g_strip[0].u_req_strip.u_gate.u_icg/CLK, 2 BUFx2_ASAP7_75t_L ahead of it: needs 26.1 ps, gains 34.4 ps
  eco: skew 107.3 ps at g_strip[1].u_drain_strip.g_word[0].u_gate.u_icg/CLK, 1 BUFx2_ASAP7_75t_L ahead of it: needs 15.3 ps, gains 17.5 ps
  eco: skew slow func, 8 registers on leaves of their own, 8 clock gates later: setup WNS 6.1 ps (0), hold WNS -14.1 ps (1), slew pins 0

(four lines of each kind shown; the other four registers needed 14.0 to
38.6 ps, the other six gates 1.6 to 8.2 ps.) The gains are read on the old
wires, where the new leaves and the taps have no wire yet. Launching earlier
cost hold on the registers' scan hops; the hold pass at FF mended them::

  eco: hold u_lane_xbar.g_lookup[1].g_port[1].tag_reg[4]$_DFF_P_/SI -12.7 ps, now 9.6 ps, setup at SS over 150 ps, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  eco: hold g_strip[3].u_lookup_strip.g_port[0].tag[20]$_DFF_P_/SI -7.7 ps, now 14.4 ps, setup at SS over 150 ps, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R
  eco: hold fast func, 8 hold buffers: setup WNS 238.4 ps (0), hold WNS 6.0 ps (0), slew pins 0

The other passes found nothing to do. The first route attempt stopped
after 25 minutes with DRT-1231 on ``u_lane_xbar.g_lookup[2].g_port[0].tag_reg[24]/SI``,
a scan hop beside a new cell; the stage's second attempt routed that net
again too and converged in 4 passes, from 238 markers to none, in 23
minutes (peak 37.5 GB). The route placed 25 cells and routed 52 nets. The
clock-net comparison passed::

  eco_clock: 17 clock nets added by leaf splits and the skew pass
  eco_clock: 59 of 3493 clock nets rerouted, 33 of them trunk nets, 2282.6 um of their wire before and 2252.3 um after

On a bad input, the same routed database with one register's clock pin
moved onto a net between the skew pass's buffers and a strip gate
(a scratch copy written by a ten-line odb script), the
comparison fails as it should::

  eco_clock: the clock network changed, 0 nets gone and 1 new nets that are no leaf split (eco_skew_net98686)

Final timing of the three rounds, one corner and mode a session:

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +6.1 ps                 +7.5 ps                 0
SS shift       +1,073.6 ps             +32.1 ps                0
TT func        +176.8 ps               +8.7 ps                 0
TT shift       +1,133.8 ps             +19.8 ps                0
FF func        +240.8 ps               +2.3 ps                 0
FF shift       +1,163.6 ps             +9.1 ps                 0
=============  ======================  ======================  ==========

Hold at FF fell from +8.3 to +2.3 ps and at SS from +19.3 to +7.5 ps, on
paths from the registers that now launch earlier. Clock pins at TT: none over
60 ps, worst 59.4 ps at ``u_lane_xbar.u_younger_gate.u_icg/CLK``, as after
two rounds. The top's registers arrive 408.8 to 612.2 ps at SS (mean
553.8 ps) and 244.2 to 377.3 ps at FF (mean 335.2 ps); the partitions'
registers +31.4, -14.9, -31.1 and -25.7 ps from that mean at SS and +22.9,
-2.8, -17.5 and -10.8 ps at FF.

Sign-off and own checks
-----------------------

``signoff run signoff/ferrite_glu.toml --record`` on the third round's
database (ten cores, 31 minutes), with the pending row of clock slew at TT
removed first::

  SIGNOFF PASS ferrite_glu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clocks pass (16 of 16): clock slew at TT 53.9 ps at worst, 0 of 14,327 pins
over 60 ps (75.4 ps and 24 pins on the last run), port skew and pulse width
pass. Slack passes (36 of 36): setup +6.1 ps at SS, hold +2.3 ps at FF and
+7.5 ps at SS, both on the scan hop from ``u_req_arbiter.strip_credit[1]``
to ``g_strip[0].u_req_strip.arbiter_node[1]/SI``, whose capture clock comes
from the strip gate that the skew round made 40 ps later. Electrical 13 of
13, routing 6 of 6, drc 3 of 3 (258 rules on 231 of 1,152 windows; 271,589
markers in 18 rules that stock blocks break too, not judged), lvs 7 of 7,
levels, goals, ir (VDD 1.02%, VSS 1.21%, estimates) and the rest pass. The
partition's fifth route passes too (``runs/merge_bank_fifth_route.rst``), so
both levels end ``signoff run`` with SIGNOFF PASS.

Own checks on the final layouts (inner ``make`` targets with every stage
held):

======================  ======  ===============================================
check                   result  figure
======================  ======  ===============================================
flat timing             PASS    setup +6.1 ps at SS, hold +0.6 ps at FF (a
                                boundary path), +7.5 ps at SS
hierarchy skew          FAIL    8 register pairs over 100 ps, worst 113.8 ps
                                (``g_strip[1].u_lookup_strip.bank_valid[1]`` to
                                ``u_bank1``'s port 1 input gate); 20 pairs and
                                136.8 ps on the last run
combined IR drop        PASS    0.81% at worst, estimates
top clock trunk         FAIL    1,604.4 um off M6-M7 away from pins, over
                                2,058 trunk nets, and ``clknet_balance_35``
                                without wire (see below)
top clock slew          FAIL    every pin of the tree: 124 over 60 ps at SS
                                (99.3 ps at ``clkbuf_trunk_west_0/A``), 57 at TT
                                (96.0 ps), 49 at FF (95.7 ps); 144, 72 and 63 on
                                the last run
top SLVT share          PASS    9.3% of 97,089 cells
scan shift, top         PASS    112 of 112 chains, 29,953 flops
======================  ======  ===============================================

Clock arrival of the skew round's registers and gates in flat timing at SS,
before (the round's own session) and after (the final layout):

==================================================  ============  ============
pin                                                 before (ps)   after (ps)
==================================================  ============  ============
``g_strip[0]`` ``bank_valid[0]``, ``[1]``           516.9, 516.6  508.2, 508.5
``g_strip[1]`` ``bank_valid[0]``                    501.7         455.8
``g_strip[1]`` ``bank_valid[1]``                    470.3         478.1
``g_strip[2]`` ``bank_valid[0]``, ``[1]``           476.8, 476.9  449.3, 448.9
``g_strip[3]`` ``bank_valid[0]``, ``[1]``           482.1, 484.6  458.6, 459.5
``g_strip[0].u_req_strip.u_gate`` (two buffers)     400.2         440.6
drain strip gates (one buffer each, six of them)    369 to 428    +17.9 to +20.9
==================================================  ============  ============

The gates came as late as the pass read. The registers came 8 ps later to
46 ps earlier, where the pass expected 23 to 59 ps earlier: it reads the old
wires, on which the net from the tap to the new leaf buffer has no wire yet,
and the taps stand up to 45 um from the registers (``g_strip[1]``'s
``bank_valid[1]`` at (220.2, 27.9) um hangs on a chain at (265, 38) um,
driven by a BUFx2).

.. image:: top_eco_skew_round.png

The final top after the third round: partitions and the lane store grey,
flops red, clock gates yellow, buffers green, other logic blue, filler light
grey.

What is left
------------

- Skew through the hierarchy: 8 pairs, 0.6 to 13.8 ps over. The skew pass
  should count the wire from its tap to the new leaf buffer (its length
  from the placement, at the layer's resistance) or stand the new buffer
  beside its tap and drive the register's longer wire from there; a fourth
  round on this database would then take the registers one balance buffer
  further up. The cause itself lies in the partition: its port input gates
  stand at the root of their gated subtrees.
- ``clknet_balance_35``: the skew pass moved both of its registers, so its
  leaf buffer and the two balance buffers above it now clock nothing. The
  pass should remove such a chain up to its tap; the clock-net comparison
  would then need to accept those nets as gone.
- The top's clock slew over every pin of the tree and its trunk wire off
  M6-M7 belong to the tree, so each needs a new top tree and route.
