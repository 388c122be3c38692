ferrite_glu third route
=======================

This run finished the top's detailed route of commit 70e9fd2 (lane-bank rows
on whole M4 pitches), from the global-route database of the last attempt in
``runs/top_second_route.rst``. Then came the final stage, the GDS with the
partitions' layout, a whole ``signoff run`` and the own checks. The
partition's views and GDS are those of its third route
(``runs/merge_bank_third_route.rst``). Twelve threads in routing, eight in
the final stage and in sign-off. The sign-off configuration gained
``patience = 4`` (commit of this record), because the top holds four
partitions' layouts and over a million vias.

Detailed route
--------------

With the rows on the tracks the router met no DRT-0255 and ended with no
marker after six passes, in 42 minutes (peak 34.8 GB)::

  [INFO DRT-0199]   Number of violations = 33301.
  [INFO DRT-0199]   Number of violations = 6681.
  [INFO DRT-0199]   Number of violations = 5367.
  [INFO DRT-0199]   Number of violations = 250.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1116643 um.
  Total number of vias = 1064962.

Global route had ended with no overflow (22.1% of the resources used, M2 the
fullest at 33.3%).

Final timing
------------

The flow's own sessions on the final database and its extraction, one
corner and mode each::

  slow     func   setup_wns_ps  -234.8  setup_violators  399  hold_wns_ps  -332.3  hold_violators 1662
  slow     shift  setup_wns_ps  1081.5  setup_violators    0  hold_wns_ps  -127.5  hold_violators   23
  typical  func   setup_wns_ps    44.3  setup_violators    0  hold_wns_ps  -267.5  hold_violators 2028
  fast     func   setup_wns_ps   131.5  setup_violators    0  hold_wns_ps  -246.7  hold_violators 3325
  fast     shift  setup_wns_ps  1169.1  setup_violators    0  hold_wns_ps  -108.8  hold_violators   93

======================  ===================  ====================
figure                  placed (SS aged)     final, extracted
======================  ===================  ====================
setup WNS at SS         -3.9 ps (2 paths)    -234.8 ps (399)
hold WNS at FF          +13.2 ps             -246.7 ps (3,325)
register clock at SS    \-                   270.1 to 771.9 ps
register clock at FF    \-                   166.3 to 554.9 ps
======================  ===================  ====================

Hold was already lost after the clock tree: repair stopped (RSZ-0064) at
-234.4 ps with 9,767 hold buffers. Setup repair after the tree had ended
at +1.7 ps, so setup is lost in the route. The worst path launches at 564 ps and captures at 345 ps::

  clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)   20.90  102.41
  clkbuf_1_0_1_clk_core/Y (BUFx12f_ASAP7_75t_L)  151.32  253.73
  ...
  wire71953/Y (BUFx12f_ASAP7_75t_SL)             111.00  461.89
  u_addr_gen.beat_valid$_SDFF_PN0_/CLK                   564.44

The cause is the partition row. The four partitions own M1 to M6 over
x = 92 to 445 um and y = 40 to 210 um, and above them the top has only M7,
which runs north-south. The tree builder puts its branch points in the
channels between the partitions and takes the wires between them as
straight lines. Routed, the first-level net from x = 266 um to x = 181 um
at y = 121 um goes 80 um south, 80 um west under the row on M2, and 80 um
north on M7, 245 um for 85 um of distance, 163 um of it on M2 and M3::

  clknet_1_0_0_clk_core     routed 244.7 um, buffers 85.4 um apart
  clknet_3_0_0_clk_core     routed 221.8 um, 96.0 um apart
  clknet_2_2_0_clk_core     routed 177.9 um, 115.7 um apart
  clknet_3_5_0_clk_core     routed 248.2 um, 201.4 um apart

The same detours give the data slews. One drain FIFO (bank 2, word 1) was
placed along the 7 um channel between the first two partitions, and its
gated clock leaf reaches 667 ps of slew at SS.

Sign-off
--------

``signoff run signoff/ferrite_glu.toml --record`` took 40 minutes and
ended::

  SIGNOFF FAIL ferrite_glu (not signed off): 24 passed; failed: ir, slack, clocks, electrical; open: levels

The run wrote the top's rows of ``runs/signoff.csv``. It failed rather than
stood open because the pending list still held the single row for the
unrouted top, and the command asks for a row for each miss. The rows are
in ``signoff/pending`` now. These passed: lock, size, placement, design,
structure, crossings, grid, equiv, coverage, bench, parasitics, corners,
macros, gatesim, power (155.8 mW), lvs, exceptions, constrained, sdc,
mutants, routing, rtl, drc and goals.

==========  ======================================================================
check       misses
==========  ======================================================================
slack       setup -234.8 ps at SS (397 endpoints), output setup -125.4 ps
            (``rst_core_n`` to ``rt_rsp_ready``), hold -332.3 ps at SS and
            -246.7 ps at FF, output hold -31.1 ps at FF (``u_bank2/scan_out[12]``),
            pulse width -56.0 ps at FF (five registers of the drain FIFO above)
clocks      port registers 129.1 ps from their mean at SS (at most 62.5 ps),
            clock slew 659.0 ps at TT
electrical  1,917 pins over the 100 ps slew at SS, worst 848.2 ps
ir          VDD 5.46%, VSS 7.56% (at most 1.5%), at the lane-store register
            files (estimate, their power is not characterized)
levels      the partition's own run is open
==========  ======================================================================

The drop sits at the lane store. Each register file is 8.4 um wide and
brings its supplies as M4 straps, which only one or two of the top's
0.12 um M5 straps cross. Counted on the final database, the west column's
register files have two M5 straps of each supply over them, the east
column's one, and the worst drops are in the east column (lanes 5 and 7)::

  u_lane_store.g_lane\[4\].u_bank.u_ram 15.12 177.12 23.48 205.12  VDD M5 2, M6 5   VSS M5 2, M6 5, M7 1
  u_lane_store.g_lane\[5\].u_bank.u_ram 23.48 177.12 31.84 205.12  VDD M5 1, M6 5, M7 1   VSS M5 1, M6 5, M7 1

Own checks
----------

==================  ======  ==========================================================
check               result  figure
==================  ======  ==========================================================
flat timing         fail    setup -234.8 ps at SS, hold -332.3 ps at SS, -246.7 ps
                            at FF, every net annotated
hierarchy skew      fail    2,748 register pairs over 100 ps, worst 241.9 ps
                            (``u_rsp_input`` into ``u_bank2``)
top clock trunk     fail    4,723.7 um of trunk wire off M6-M7
top clock slew      fail    339 pins over 60 ps at SS, worst 667.0 ps
top SLVT share      pass    7.9% of 98,996 cells
top scan shift      pass    112 of 112 chains, 29,953 flops
combined IR drop    fail    VSS 2.15% (0.21% partition plus 1.94% top at the
                            partition's pins), VDD 1.84%, at most 2% (estimate)
==================  ======  ==========================================================

Flat timing reads the same worst paths as the flow's sessions, so the
partitions' timing views agree with their netlists and parasitics here.

Clock tree study
----------------

Three changes to the tree were judged at the clock-tree stage on this run's
placed database, one corner a session with placement parasitics, in a
separate build: delay buffers in front of each root-tree sink to the
registers' 0.9 quantile below it, the top's scan chains stitched again leaf
by leaf after the tree (ends and lengths kept), and the eight clock gates of
the drain FIFO of bank 2 word 1 cloned, because their registers span
125 x 220 um. Register clock arrival in ps, hold buffers inserted:

=================================  ===============  ===============  ======  ===============  ================  =============
tree                               FF min-max       SS min-max       margin  hold buffers     hold FF / SS      setup SS
=================================  ===============  ===============  ======  ===============  ================  =============
this run's                         182-422          318-696          20 ps   9,767, stopped   -152.6 / -234.6   -107.1 ps
chains stitched again              as above         as above         5 ps    11,142           -1.0 / +8.2       -108.2 ps
balanced and stitched again        298-364          525-617          5 ps    8,352            +6.5 / +9.9       -220.3 ps
the same, eight gates cloned       291-357          519-587          5 ps    6,058            +5.5 / +8.2       -158.1 ps
=================================  ===============  ===============  ======  ===============  ================  =============

Balancing alone did not cut the hold buffers. At SS, 8,849 of the 10,776
endpoints under the margin are scan inputs between registers on different
leaf nets, which the placement stitch strings through every leaf cluster.
Stitched again after the tree, 10,278 of the remaining 11,120 scan links lie
on one leaf net, with 0 to 10 ps of slack. The best tree still misses setup
by 158.1 ps at SS, on the cloned gates' enables and on 67 lane-store SRAM
inputs, whose clock taps leave no room between the SRAMs' hold and setup.
None of this was routed, and the study was read before the detours above
were known, so its trees still draw links across the partition row. Its
scripts are not in the repository, and the flow is unchanged.

Channel trunk study
-------------------

A second study, in another separate build from this run's placed database,
built the root of the tree by hand so that its horizontal runs keep to the
south strip: 11 BUFx12f trunk buffers from the pin to three region drivers
(west 686 sinks, south 160, north 126, the north reached by a riser up the
channel at x = 268 um), TritonCTS below each region driver, the eight wide
drain FIFO gates copied once per region, and delay buffers in front of the
region drivers and the sinks. Judged after global route, one corner a session
with global-route parasitics:

==============================  ===============  ===============
register clock (ps)             this run         trunk study
==============================  ===============  ===============
FF min / p10 / p90 / max        207/287/522/623  323/342/408/449
SS min / p10 / p90 / max        349/484/752/851  559/589/818/850
setup WNS at SS                 -312.7 (732)     -219.2 (511)
hold WNS at FF                  -260.2 (3,614)   -82.6 (1,031)
worst clock-net detour          159.9 um         100.0 um
==============================  ===============  ===============

The trunk routes nearly as drawn, and FF narrows to 126 ps. At SS the south
region's registers arrive some 200 ps late: the partitions were hooked onto
the south region's BUFx2 delay buffers, one of which drives three partition
taps over 270 um of route (348 ps of slew at SS). Hold repair after that tree
needed 16,723 buffers. Letting the partitions tap only the trunk buffers is
the next change. The study was not routed, and its scripts are not in the
repository.

Repair after global route
-------------------------

The flow skips repair after global route, a choice made when the scan
enable was still timed. It was judged afterwards on this run's global-route
database, in a session of its own at SS aged in the functional mode with
global-route parasitics (``repair_design`` with 10% slew margin, then
``repair_timing -setup``)::

  grt_repair: before  setup_wns_ps  -312.7 setup_violators   732 hold_wns_ps  -333.4 slew_violators  1441
  grt_repair: design  setup_wns_ps  -437.4 setup_violators   762 hold_wns_ps  -333.4 slew_violators   336
  grt_repair: setup   setup_wns_ps  -234.0 setup_violators   682 hold_wns_ps  -305.4 slew_violators   387

Repair removes three quarters of the slew misses but leaves setup where the
clock tree puts it. It belongs in the next run together with a new tree, and
is not a fix by itself. The study script is not part of the flow.

.. image:: top_third_route.png

The final top: flops red, clock gates orange, buffers green, other cells
blue, filler grey. The four partitions stand in one row across the middle,
the lane store at the north-west.

Open after this run: a clock tree whose horizontal runs keep to the north
and south channels and which is balanced across them, repair with the
routed detours seen (repair after global route is still skipped), a denser
grid over the lane store, and everything that the sign-off table lists.
