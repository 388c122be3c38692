ferrite_glu second route
========================

This run carried the top from synthesis through placement, clock tree and
global route into detailed routing with the flow of commit 3818702, then
through three more routes with the lane-store changes of commits fdc444d,
e155d10 and 70e9fd2. The partition's views and GDS are those of its third route
(``runs/merge_bank_third_route.rst``). Eight threads in placement, four in
the clock tree, twelve in routing.

Changes
-------

The first route (``runs/top_first_route.rst``) left three causes, and this
run changes each:

- The tree builder counts a clock gate as a macro sink. It had built the
  partitions and the 261 clock gates one tree and delayed the ungated
  registers' tree by the partitions' insertion delay. It now runs with
  ``-no_insertion_delay``, the partitions come off the net with the SRAMs,
  and each partition is hung on the finished tree at the tap nearest the
  top's mean arrival.
- The flow timed ``scan_en`` and ``scan_mode``, which both sign-off modes
  hold constant. The flow's SDC now gives them a false path, with the reason
  in the constraints, and the integration notes state that the tester
  changes them only while both clocks are stopped.
- A placement blockage keeps cells 8 um off the east lane-store column's pin
  edge. Made in the floorplan's macro script, it broke legalization, since
  tapcell ends the rows at a blockage's edge but puts the end caps at the
  macro halo's (431 end caps outside any row). It is made after the power
  grid now.

Placement
---------

::

  mode func, corner SS with aged derates, placement parasitics
  setup_wns_ps -2.7
  setup_tns_ps -2.7
  setup_violators 1
  hold_wns_ps 13.1
  placed_cells 73589
  utilization_pct 58.7

Clock tree
----------

One tree of 956 sinks (the clock gates, 693 ungated registers and the
pclk side), with 16 SRAM and 4 partition clock pins hung afterwards. The
partitions' registers came within 44 ps of the top mean
(``flow/ferrite_glu/partition_skew.tcl``)::

  slow u_bank0 ... skew to the top mean -3.7 ps
  slow u_bank1 ... skew to the top mean -43.1 ps
  slow u_bank2 ... skew to the top mean 26.1 ps
  slow u_bank3 ... skew to the top mean -5.6 ps
  fast partition_skew_ps 44.4

Repair of the design rules after the tree (new in this flow) fixed 1,416
slew misses with 2,691 buffers. Setup repair ended at +0.4 ps. Hold repair
found 18,065 endpoints under its 20 ps margin, inserted 271 buffers and
stopped (RSZ-0064) at -345.2 ps, TNS -46,264 ps. The scan enable is no
longer among them: the endpoints are the scan inputs of neighbouring
registers and data inputs whose clocks differ by up to 300 ps.

The tree itself is the cause. At FF fresh, on the tree database with
placement parasitics::

  clock gate CLK arrival   p10 208  p50 239  p90 275  max 318 ps
  register CLK arrival     min 184  p10 255  p50 288  p90 329  max 462 ps
  hold WNS -244.3 ps, 3,917 endpoints (no margin)

The worst path runs from an ungated register at 199 ps to a drain FIFO
register at 457 ps, whose gated leaf net carries 221 ps of slew and 73 ps of
wire delay. The root tree's own sinks spread over 110 ps at FF, because the
long-wire buffers of ``-repair_clock_nets`` land on some branches only.

Three changes to the tree were judged at the clock tree stage, in sessions
of their own on the placed database, with both corners loaded:

======================================  ==============================  ================
tree                                    hold at FF / SS, endpoints      register p10-p90
======================================  ==============================  ================
this run's (``-no_insertion_delay``)    -244 ps at FF, 3,917 at FF      427-544 ps at SS
``-balance_levels`` added               identical tree                  \-
``-obstruction_aware`` added            identical tree                  427-544 ps at SS
``-distance_between_buffers 60``        -251 / -369 ps, 5,053           \-
ungated leaves delayed to the gated     -269 / -388 ps, 5,191           \-
registers' mean (116 buffers)
``-sink_clustering_max_diameter 30``    not timed                       421-558 ps at SS
======================================  ==============================  ================

Delaying the ungated leaves brought their mean from 369 to 469 ps against
483 ps for the gated registers, and changed nothing in hold, so the spread
inside the root tree and the gated subtrees, not the gated-ungated offset,
sets the misses. None of the changes was kept.

Global route
------------

The route ended with no overflow in 15 minutes::

  Total          8736348       1942381           22.23%             0 /  0 /  0

Detailed route
--------------

Detailed routing stopped in its first pass after 17 minutes, at 60% of the
die with 15,426 markers, on 14 nets, as in the first route::

  [ERROR DRT-0255] Maze Route cannot find path of net u_lane_store.g_lane\[5\].u_bank.read_data\[11\] in worker of routeBox ( 27930 175560 ) ( 31920 179550 ).
  Failed to find a path between pin u_lane_store.g_lane\[5\].u_bank.u_ram/wclk and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_5 in worker of routeBox ( 27930 199500 ) ( 31920 203490 ).

The failing boxes are one 3.99 um worker each, seven along the pin edge of
each column (x = 12.0 to 16.0 um and 27.9 to 31.9 um) from y = 151.6 to
203.5 um, and the pins are those of lane banks 2 to 5, the middle two rows of
both columns. The 8 um kept free of cells east of the east column did not
help. Two more attempts followed, each on a reading of the east column
alone, which the first route's record had given:

- The east column moved 0.288 um east before the global route (commit
  fdc444d), because the points the router reported lay on a worker boundary.
  The global route stayed at 0 overflow, and detailed routing stopped after
  4 minutes on 7 nets of lane banks 3 and 5, now in the next worker. The
  reported points are where each net enters a worker, so the boundary was
  not the cause.
- Both columns in R0, facing west, each onto a 14 um channel (commit
  e155d10), built again from the floorplan in a build folder of its own. It
  placed at -5.0 ps at SS aged (5 endpoints, hold +13.7 ps). After its tree,
  hold repair inserted 14,320 buffers and stopped (RSZ-0064) at -195.1 ps,
  TNS -101,882 ps. The global route ended with no overflow, and detailed
  routing stopped after 15 minutes on 14 nets of lane banks 2 to 5::

    [ERROR DRT-0255] Maze Route cannot find path of net u_lane_store.g_lane\[2\].u_bank.read_data\[35\] in worker of routeBox ( 11970 151620 ) ( 15960 155610 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_lane_store.g_lane\[5\].u_bank.read_data\[0\] in worker of routeBox ( 35910 175560 ) ( 39900 179550 ).

======================  ======================  ==============  ====================
run                     lane store              hold buffers    DRT-0255 nets
                                                after the tree
======================  ======================  ==============  ====================
first route             east column mirrored,   16,934          14, lane banks 2-5
                        2 um halo
second route            same, 8 um free of      271             14, lane banks 2-5
                        cells east of it
second route, again     same, east column       271             7, lane banks 3, 5
                        0.288 um east
both columns west       R0, 14 um channels      14,320          14, lane banks 2-5
======================  ======================  ==============  ====================

In every run the middle rows fail in either orientation, while the top and
bottom rows route, and the cells do not crowd the channels: in the last run
they cover 16 to 29% of the channel area in front of the middle rows, 49% at
most in front of the bottom row. The cause is the rows' pitch. The banks were
stacked at their 28 um height, which is not a whole number of the 48 nm M4
pitch, so with the bottom row on the top's M4 tracks the next two rows lay
16 and 32 nm off them and the top row, 84 um up, on them again. A bank's
pins are 24 nm M4 squares, so an off-track pin has no clean access. The
rows now step by 28.08 um, 13 SRAM steps of 2.16 um (commit 70e9fd2), with
the lane store of commit 3818702 otherwise (commit 51e37ea restored it).

With that pitch the top was built again from its floorplan in a build folder
of its own, fourteen threads. It placed at -3.9 ps at SS aged (2 endpoints,
hold +13.2 ps). The partitions came to -32.1 to +20.7 ps from the top mean at
SS, and hold repair after the tree inserted 9,767 buffers and stopped
(RSZ-0064) at -234.4 ps, TNS -100,589 ps. The global route ended with no
overflow::

  Total          8741488       1931211           22.09%             0 /  0 /  0

Detailed routing went past the lane store with no DRT-0255. Its first pass
ended after 16 minutes with 33,301 markers (peak memory 34 GB), and the
second pass stood at 13,145 markers at 70% when the run was stopped for the
end of the session::

  [INFO DRT-0199]   Number of violations = 33301.
      Completing 70% with 13145 violations.

So the pin access is fixed. The route was not finished, and the top still
has no routed database.

.. image:: top_second_route.png

The global-route database of the last attempt (both columns west): flops
red, clock gates orange, buffers green (most of them hold buffers), other
cells blue. The two lane-store columns stand at the north-west, each with
its channel to the west.

Open after this run: the end of the top's detailed route and everything after it (final
stage, GDS, sign-off run, flat timing, skew through the hierarchy from flat
timing, the combined IR drop, the top's own checks on a final layout), and
the clock tree's spread, which hold repair cannot cover.
