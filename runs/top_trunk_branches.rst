ferrite_glu trunk branches split by the ECO stage
=================================================

This run tries a new step of the ECO stage's leaves pass on the top's best
routed database: trunk nets whose buffers and gates see too slow a clock
edge are split by place. It runs as one extra ECO round on the database of
``runs/top_skew_wire_models.rst`` (the seventh route after its three
rounds, commit 716e085), with the commands that ``make -n top-eco`` gives
for a round, so that the clean build's ECO stage, which has not run yet,
can take the step up. Timing sessions with 6 threads, the detailed route
with 7, the final stage with 6, the own checks with 4.

Cause
-----

The top's own clock slew check read 121 pins over 60 ps at SS on that
database (99.3 ps at worst), 57 at TT and 49 at FF, on 30 nets. Nearly all
of them are inputs of clock buffers on trunk nets, which the ECO stage had
left as the tree builder made them; the leaves pass split only leaf nets,
and it gave a trunk net a stronger driver only above the data slew target
(90 ps). Read on that database:

- ``clknet_1_0__leaf_u_lane_xbar.older_clk``: one BUFx12f drives twelve
  leaf buffers in a box of 31 x 28 um over 112 um of M6 and M7 (49 um of
  M6, 54 um of M7, 111 vias), 70 to 90 ps at SS. The other gated trunks of
  the lane crossbar are alike (8 to 12 leaf buffers, 60 to 90 ps).
- ``clknet_trunk_root``: the BUFx24 root drives five trunk buffers over
  238 um (182 um of M6), 99.3 ps at the west trunk's first buffer, 100 um
  away.
- The west region's subtree (``clknet_3_*_0_clknet_trunk_west``), the
  south trunk's branches and the response input's gated trunk: 7 to 12
  loads each, 55 to 89 ps.
- The eight register files' own buffers: 65 ps at their outputs (the
  leaves pass judged only their sinks, 48 to 55 ps).

A stronger driver alone left the trunk nets over 60 ps (last run's
record): their wire, not their driver, sets the slew.

Change
------

Commit 9baef53, in ``flow/ferrite_glu/eco.tcl``, ``eco_edits_top.tcl``,
``eco_guides.tcl`` and ``eco_clock.py``:

- Branch step (leaves pass, after the trunk drivers): a trunk net with a
  load over the clock slew target (55 ps) has its loads put in two to four
  groups of about ``ECO_BRANCH_LOADS`` (5) by k-means on their places. The
  group nearest the driver stays on it; each other group gets a buffer of
  the driver's size, hung on the net, at the group's centroid, or at the
  wire's midpoint for a group of one load, where a row lies. Each net is
  split once a round; the next round judges the routed result.
- The skew round (the third) splits nothing (``TOP_ECO_ROUND_3 =
  ECO_BRANCH_LOADS=0``), so that its hold passes time no new branch.
- A leaf whose sinks all lie in its far half, such as a register file's
  own buffer, gets the smallest stronger buffer that brings its output and
  sinks under the target; the leaf's worst slew counts the leaf buffer's
  own output.
- Every trunk net that the ECO route touches has its guides moved onto
  M6 and M7 (``ECO_TRUNK_LAYERS``), as the flow's trunk guides do after
  global route.
- The clock-net comparison accepts new nets named ``eco_branch_net`` that
  drive clock buffers and gates only. ``make eco-clock-fault`` gets a
  third bad input (``branch_load``: a register moved onto a branch net);
  on this run's database, against its input, the comparison fails on it,
  as it must::

    eco_clock: the clock network changed, 1 nets gone, new or turned from trunk to leaf that are no leaf split, trunk branch, skew-pass leaf or removed dead branch (eco_branch_net98701)

- The comparison also fails a net that drove clock buffers and gates only
  and drives a register or macro after the ECO. Planted on this run's
  database and compared against its input, the ``gate_load`` bad input (a
  register on a skew-pass gate net) had passed, because that net already
  stood in the input; with the rule it fails::

    eco_clock: the clock network changed, 1 nets gone, new or turned from trunk to leaf that are no leaf split, trunk branch, skew-pass leaf or removed dead branch (eco_skew_net98687)

  The comparison of the last run's three rounds (the router's database
  against their output) and of this round still pass with it.
- Wire models: a split net and its new branch get a pi model and Elmore
  delays from a spanning tree over their pins at the trunk layers'
  resistance and capacitance, stretched by the router's detour on the old
  net (its wire capacitance over the tree's length), with the delays
  scaled to the old net's extracted ones.

How it ran
----------

The round's passes ran at an earlier state of the wire models, without the
delay scaling and with Elmore delays that did not take effect, and without
the register files' buffers; the route and everything after it do not
depend on the models. The passes' edits, the route and the final stage
are this run's; the models' later state was checked in a second leaves
pass on the same input (below).

Leaves pass (excerpt)::

  eco: trunk clknet_1_0__leaf_u_lane_xbar.older_clk, 90.0 ps at SS over 12 loads: 4 stay on its BUFx12f_ASAP7_75t_L, buffers for 5 at (133.62, 26.92), 3 at (160.71, 10.49)
  eco: trunk clknet_1_0__leaf_u_lane_xbar.g_waiting\[0\].place_clk, 84.1 ps at SS over 12 loads: 3 stay on its BUFx12f_ASAP7_75t_L, buffers for 7 at (128.59, 25.51), 2 at (157.89, 7.15)
  eco: trunk clknet_3_2_0_clknet_trunk_west, 89.4 ps at SS over 8 loads: 3 stay on its BUFx16f_ASAP7_75t_L, buffers for 5 at (62.35, 18.01)
  eco: trunk clknet_trunk_root, 99.3 ps at SS over 5 loads: 3 stay on its BUFx24_ASAP7_75t_SL, buffers for 2 at (163.58, 20.93)
  eco: trunk clknet_trunk_west_0, 67.1 ps at SS over 2 loads: 1 stay on its BUFx12f_ASAP7_75t_L, buffers for 1 at (90.90, 20.93)
  eco: clock slew left at net76619 (trunk, 77.9 ps, no row for a buffer of 1 loads)
  eco: leaves slow func, 31 trunk branches split, 1 clock leaves split, 0 leaf buffers moved, 0 clock buffers stronger, 2 leaves to be routed off M2 and M3: setup WNS 3.7 ps (0), hold WNS 7.5 ps (0), slew pins 0

The hold pass at FF added 32 hold buffers; the other passes found nothing
to do. The route placed 65 cells and routed 125 nets, 58 of them trunk
nets on M6 and M7, from 795 markers to none in 6 passes and 44 minutes,
peak 36.3 GB. The clock-net comparison passed::

  eco_clock: 32 clock nets added by leaf splits and the skew pass, 0 removed with the branches that clocked nothing
  eco_clock: 34 of 3522 clock nets rerouted, 27 of them trunk nets, 3391.9 um of their wire before and 2581.1 um after

Result
------

Own clock checks on the final layout, against the input database:

============================  ========================  =========================
check                         input (three rounds)      this round
============================  ========================  =========================
clock slew, SS                121 pins, 99.3 ps         25 pins, 97.5 ps
clock slew, TT                57 pins, 96.0 ps          7 pins, 91.1 ps
clock slew, FF                49 pins, 95.7 ps          7 pins, 89.7 ps
trunk wire off M6-M7          1,599.4 um                1,556.1 um (80.9% of
                                                        15,481.4 um on M6-M7)
============================  ========================  =========================

The worst pin is now ``clkbuf_leaf_8_u_lane_xbar.g_waiting[0].place_clk/A``
(97.5 ps at SS), a load of a group of seven that a new buffer drives; the
eight register files' outputs (65 ps) and ``net76619`` (77.9 ps, no row
for a buffer) follow.

Final timing, one corner and mode a session:

=============  ======================  ======================
corner, mode   setup WNS (violators)   hold WNS (violators)
=============  ======================  ======================
SS func        -17.1 ps (13)           +10.6 ps
SS shift       +1,073.6 ps             +32.1 ps
TT func        +175.9 ps               +3.5 ps
TT shift       +1,133.8 ps             +17.0 ps
FF func        +239.9 ps               -14.0 ps (80)
FF shift       +1,163.6 ps             -0.5 ps (1)
=============  ======================  ======================

The setup misses end at the lane crossbar's lookup registers
(``g_lookup[2].g_port[1]``), the hold misses at its waiting beats
(``g_waiting[1].beat``, from the address lanes' tags): the new branches
moved those clocks, and the round's passes, with the earlier models,
read the clocks below the split nets 5 to 68 ps earlier than before the
edits (median 28 ps), where a new buffer level makes most of them later.
With the final models the same leaves pass, followed by the check pass at
SS, reads them between 29 ps earlier and 26.5 ps later (median 6.5 ps
later), and also gives the eight register files' buffers a BUFx16f
(65 ps to 54 ps at their outputs)::

  eco: leaf clknet_macro_0, its buffer clkbuf_macro_0 from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, worst slew at its output and sinks 65.3 to 54.1 ps, buffer input 51.4 ps
  eco: leaves slow func, 31 trunk branches split, 1 clock leaves split, 0 leaf buffers moved, 0 clock buffers stronger, 9 leaves to be routed off M2 and M3: setup WNS -2.9 ps (2), hold WNS 7.5 ps (0), slew pins 0

This round's database is no candidate for sign-off: a round that splits
branches needs the rounds after it, which time the routed branches, to
mend setup and hold. In ``make top-eco`` the first two rounds split and
the skew round repairs on the second round's extraction.

Flat timing across both levels (``scripts/flat_timing.tcl``, the own
check) reads the same: setup -17.1 ps at SS (13 violators), hold -14.0 ps
at FF (90 violators), both shift modes pass. Skew through the hierarchy
fails again: 8 register pairs over 100 ps, worst 116.8 ps
(``u_bank2/u_fill.pin_stray`` to ``g_strip[2].u_req_strip.status_stray``),
where the input read 93.5 ps at worst. The branches moved the strips'
clocks against the partitions' registers; in ``make top-eco`` the skew
round, which comes after the two splitting rounds, mends such pairs.

.. image:: top_trunk_branches.png

The final top after this round: partitions and the lane store grey, flops
red, clock gates yellow, buffers green, other logic blue, filler light
grey.

What is left
------------

- The clean build's ECO stage runs the step in its first two rounds; its
  figures decide the pending rows of the top's clock slew and trunk.
- Elmore delays set on a net that keeps its extracted network did not
  change its loads' arrivals in a timing session; the split nets lose
  theirs, and the check pass above reads their loads' clocks apart. The
  cause was not traced further.
- ``net76619``, a repeater of the tree in a channel, has no row for a
  buffer within 5 um of its wire's midpoint.
