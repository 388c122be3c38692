ferrite_glu drain FIFO regions
==============================

The floorplan now draws a placement region for each of the drain crossbar's
eight receive FIFOs, so that global placement can no longer split a FIFO and
spreads the other cells around them. Two runs rebuilt the top from its
floorplan with the flow of commit 3f6511a and this change, on the synthesized
netlist of *ferrite_glu fifth route* and the views of the partition's
fourth-route ECO. The first kept cells off the lane store's east pin edge by
cutting its rows back and ran through global route. The second is the flow as
committed, with that keep-out made by a blockage after global placement, and
ran through the clock-tree stage. Six threads (four in the second run's
placement and tree). Detailed routing was not run.

Where the FIFOs stand
---------------------

A FIFO lies on two paths of very different kinds. Its input comes from the
bank's drain strip register, register to register with only the push that
selects a storage place in between. Its heads meet the lane banks'
arbitration beside the lane store in the west, where all eight FIFOs compete
in the same cycle, and the registered grant comes back in the next cycle to
shift the heads and gate the storage. So the heads, the storage and the
arbitration belong together, and only the strip segment may be long.

Beside its partition's drain pins in the south strip, a FIFO would send its
head and its next head west (159 wires) in place of its incoming word (74
wires), so the strip at bank 0 would carry about 680 wires more than its 964.
The eight FIFOs would also take about 5,500 um2 of the strip at half density,
where the fifth route's gathering of a single FIFO already overflowed the
global route. And each head would cross the die into the arbitration, and the
registered grant would cross it back to the storage gates' enables, which is
how the split FIFO missed by 318.8 ps at the tree. The FIFOs therefore stand
in the west, in one column along ``u_bank0``'s west edge (x = 59.4 to 92.0 um)
between the south and north strips, and the placer puts the arbitration and
the write multiplexers between that column and the lane store.

``flow/ferrite_glu/drain_regions.tcl`` finds each FIFO's registers and clock
gates by name and gives every unnamed gate the FIFO that most of its labelled
neighbours belong to. Each FIFO then has 1,628 to 1,962 cells and 325.3 to
363.5 um2, 2,727.7 um2 for all eight. The column is as tall as the partition
row (167.4 um) and 32.6 um wide, which holds the cells at half density, and
each FIFO takes a height in proportion to its area. The FIFOs whose drain pins
lie farthest east sit lowest, nearest the strip:

=========  ================  ================
bank       y (um)            cells, words 0/1
=========  ================  ================
3          41.6 to 82.1      1,653 / 1,647
2          82.1 to 124.5     1,628 / 1,962
1          124.5 to 167.1    1,768 / 1,778
0          167.1 to 209.0    1,765 / 1,778
=========  ================  ================

The placer then put each bank's drain strip register beside the bank's drain
pins, so the long hop is the one from the strip register to the FIFO (about
345 um for bank 3). It meets timing at placement, but it is longer than the
220 um segments of the plan.

Regions in the flow
-------------------

The first global placement with the regions stopped before it began::

  [INFO GPL-0014] Region name: drain_fifo_2_1.
  [INFO GPL-0015] Region area:                   730.925 um^2
  [INFO GPL-0017] Fixed instances area:          680.244 um^2
  [ERROR GPL-0301] Utilization 747.976 % exceeds 100%.

The 680.2 um2 are the placement blockage at the lane store's east pin edge,
which the global placer counts against every region wherever it lies (the
three regions before this one read negative utilizations). The first run cut
the 432 rows there back to 8 um off the pin edge instead, but the floorplan
check then found the east lane banks' pins facing no rows
(``scripts/check_floorplan.py``, macro orientation). The blockage now comes in
after global placement, before the first repair and legalization
(``flow/ferrite_glu/pre_resize.tcl``).

Timing-driven global placement ran with the regions and did not crash, but
its own repair left about 3,000 buffers inside the regions, which belong to no
group, and detailed placement failed on 870 of them (DPL-0034). The regions
only need to steer global placement, so the same hook removes them.

Results
-------

Against the flow without the regions (*ferrite_glu fifth route*, the same
netlist and partition views), at SS aged and FF fresh with the flow's own
parasitics:

================================  ==================  ==================  ==================
figure                            without regions     first run           second run
================================  ==================  ==================  ==================
drain FIFO registers              bank 2 word 1       all 5,016 in the    all 5,016 in the
                                  split over the      west, 5,011 in      west, 5,002 in
                                  west and both       their own region    their own region
                                  strips
placed setup                      -6.6 ps (6)         +7.4 ps (0)         +5.6 ps (0)
placed hold                       13.5 ps             13.1 ps             12.9 ps
placed cells                      73,685              72,480              72,518
setup after repair at the tree    -318.8 ps (2)       -49.8 ps (8)        -43.0 ps (8)
hold buffers at the tree          9,543               7,954               8,969
top registers at SS (tree)        453.0 to 686.0 ps   421.5 to 616.2 ps   421.8 to 632.7 ps
top registers at FF (tree)        259.8 to 377.4 ps   259.5 to 348.4 ps   256.6 to 364.1 ps
partitions from the top mean      +20.4 to +28.3 ps   +17.8 to +31.4 ps   +14.5 to +35.9 ps
(SS)
global route overflow             0 (22.3%)           0 (24.3%)           not run
global route wire length          1,298,530 um        1,404,003 um        not run
================================  ==================  ==================  ==================

At the tree no FIFO endpoint is left among the misses. The first run's repair
began at -460.8 ps on scan hops into the window registers and ended at
-49.8 ps on eight endpoints, and the second run's ended at -43.0 ps on eight,
in both led by the response input's clock-gate enable
(``u_rsp_input.u_gate.u_icg/ENA``).

Global route
------------

The first run's global route converged after ten congestion iterations
without overflow, and so did each incremental route after the repairs (none
wrote a congestion report)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1573085        512762           32.60%             0 /  0 /  0
  M3             2048878        601544           29.36%             0 /  0 /  0
  M4             1580622        446573           28.25%             0 /  0 /  0
  M5             1521340        276891           18.20%             0 /  0 /  0
  M6             1015060        222062           21.88%             0 /  0 /  0
  M7              979779         57879            5.91%             0 /  0 /  0
  Total          8718764       2117711           24.29%             0 /  0 /  0

The extra use is on the vertical layers M5 and M7 (18.2% and 5.9% against
12.5% and 2.1% without regions), which fits the drain words that now climb
the column to the upper FIFOs. The repair after the route then inserted 5,183
slew buffers on 2,804 nets (41 minutes), took setup from -243.5 ps on 298
endpoints to -53.0 ps on two, both the response input's clock-gate enable,
and repaired hold to +12.0 ps with 2,484 buffers (47 minutes). The fourth route had read -406.0 ps on 28 endpoints at
the same point (``runs/top_fourth_route.rst``), and the fifth route's repair
without regions never finished.

After the last reroute the flow repaired slew once more (565 buffers on 357
nets, and no gcell over capacity after it) and hold once more (136 buffers, to
+12.0 ps), and lifted 1,744 guides of 1,927 trunk nets to M6 and M7. Read
afterwards on the global-route database in a session of its own for each
corner, with global-route parasitics and the functional mode's case
analysis::

  slow  setup  31 endpoints, worst -89.4 ps at u_rsp_input.u_gate.u_icg/ENA
  slow  hold   38 endpoints, worst -26.7 ps at u_lane_xbar.held_pending[10]
  fast  setup  none
  fast  hold   128 endpoints, worst -23.7 ps at u_lane_xbar.held_pending[11]
  slow  top registers 438.7 to 540.4 ps, fast 244.3 to 321.7 ps

The flow's own session, with both corners loaded, had ended at -53.0 ps and
+12.0 ps. The twelve worst setup endpoints at SS are the response input's and
output sequencer's clock-gate enables, the window registers' scan hops, the
lane store's slot gates, the lane crossbar and the router handshake outputs,
and none of them belongs to a drain FIFO. The twelve worst hold endpoints
are the lane crossbar's ``held_pending`` flags and one credit count, and the
data of the bank 1 drain strip register.

.. image:: top_drain_regions.png

The second run's placement: partitions and the lane store grey, flops red,
clock gates yellow, buffers green, other logic blue, taps light grey. The
eight FIFOs fill the column west of ``u_bank0``, and the arbitration and write
multiplexers stand between it and the lane store.

Not done
--------

Detailed routing was not run, so the column's routed congestion and the hold
and slew after routing are not judged. The second run, which is the flow as
committed, was not routed globally. Its placement and tree figures are close
to the first run's, and the two differ only in how the lane store's pin edge
is kept free during global placement. The strip hop
from bank 3's drain strip register to its FIFO is about 345 um, longer than
the plan's 220 um segments, and meets timing at placement and at the tree
only. The floorplan check's scan-chain item fails on both runs as on the
fifth route (13 chains open here, 22 there), and was not looked at here.
