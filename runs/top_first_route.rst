ferrite_glu first route
=======================

This run carried the second placement (``runs/top_second_placement.rst``)
through the clock tree and global routing into detailed routing, which
stopped, with the partition's early views (from its global route) as in
placement. The
clock tree stage is that of commit 116e9b2, the global-route hook that of
commit fcd931e. Seven threads in routing.

Clock tree
----------

The partitions stayed on the clock net, so the tree builder gave them a tree
of their own and delayed the registers' tree by their insertion delay (16
delay buffers, about 160 ps at SS). It counts a clock gate as a macro sink,
so the top's 259 clock gates sat on the partitions' tree, ahead of that
delay, and every gated register was clocked early against the ungated ones::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 263 sinks.
  [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 697 sinks.

Repair after the tree then found 19,139 hold endpoints and inserted 16,934
hold buffers in 36 minutes, and still left -160.0 ps at a scan input. Most
endpoints are scan enable pins: the flow leaves ``scan_en`` free, so its
paths to 14,000 scan flops are timed against the mean clock arrival, though
both sign-off modes hold ``scan_en`` constant. Setup after repair read
-357.5 ps on ``scan_en`` into the APB bridge's read gate, a path that no
sign-off mode times.

A timing session at FF fresh on the tree database, placement parasitics,
showed the real misses::

  MODE func hold wns -186.3 tns -166228.7 viol 4189
  MODE shift hold wns -205.1 tns -3515.6 viol 113

The worst runs from a register behind a request FIFO clock gate (clock at
504 ps) to an ungated register (clock at 661 ps through the delay chain).

The partitions' registers came within 49 ps of the top registers' mean
arrival (``flow/ferrite_glu/partition_skew.tcl``)::

  slow u_bank0 ... skew to the top mean -27.0 ps
  slow u_bank1 ... skew to the top mean -9.9 ps
  slow u_bank2 ... skew to the top mean -48.2 ps
  slow u_bank3 ... skew to the top mean -48.8 ps

A second tree was tried in a build of its own: the partitions came off the
net with the SRAMs and each was hung afterwards on the tap that brought its
registers nearest the top mean (-26.8 to +60.8 ps). Repair then found 18,208
hold endpoints and inserted 14,943 buffers, with -233.5 ps left, so the change
was not kept. What remains to do is to time the scan enable as it is used
(held in both modes), and to balance the clock gates with the registers.

Global route
------------

The first global route stopped in pin access::

  [ERROR DRT-0073] No access point for u_bank1/clk_core (merge_bank).
  [ERROR DRT-0073] No access point for u_bank2/clk_core (merge_bank).

The partition pitch (89.92 um) is not a whole number of M5 pitches, so the
pins of the middle partitions lay 16 and 32 nm off the top's tracks. A hook
now moves each partition onto the tracks before the route (commit 357d630).

The next route converged slowly: after 25 iterations 36 tiles still
overflowed, most by one track, but some clock roots of gated branches
counted 200 tracks in one tile. The router then dropped the non-default rule
of one such net and started its 30 iterations again. With the rule taken off
every clock net before the route (commit fcd931e), the global route ended
clean::

  M2             1573004        517707           32.91%             0 /  0 /  0
  M5             1535053        212233           13.83%             0 /  0 /  0
  M7              990066         26178            2.64%             0 /  0 /  0
  Total          8742147       1952754           22.34%             0 /  0 /  0

Repair after global route is skipped at the top, as it is in the partition.

Detailed route
--------------

Detailed routing stopped in its first pass, 19 minutes in, with 16,120
markers at 60% of the die and 15 nets that the maze router could not reach::

  [ERROR DRT-0255] Maze Route cannot find path of net u_lane_store.g_lane\[5\].u_bank.read_data\[24\] in worker of routeBox ( 27930 175560 ) ( 31920 179550 ).
  Failed to find a path between pin u_lane_store.g_lane\[5\].u_bank.u_ram/rclk and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_5 in worker of routeBox ( 27930 199500 ) ( 31920 203490 ).

The failing boxes lie at y = 151.6 to 203.5 um, seven along the pin edge of
the lane store's east column (x = 27.9 to 31.9 um) and seven along that of
the west column (x = 12.0 to 16.0 um), and the pins named in the log belong
to lane banks 2 to 5, the middle two rows of both columns. This record first
named the east column alone. Each fakeregfile_64x64 has its pins on one 28 um
edge. The later attempts are in ``runs/top_second_route.rst``.

.. image:: top_first_route.png

The global-route database: flops red, clock gates orange, buffers green
(most of them hold buffers), other cells blue. The lane store is the grey
column at the west edge; the flops that crowd its east side stand where the
router failed.

So the top has no routed database, no final stage, no GDS and no sign-off
run. Its clock tree and global route figures above stand as the last
measured.

======================  ===============================  =========================
figure                  after the tree                   after global route
======================  ===============================  =========================
setup WNS (flow)        -357.5 ps (scan_en, not timed    not read
                        in sign-off)
hold at FF, func        -186.3 ps, 4,189 endpoints       not read
hold buffers            16,934                           \-
overflow                \-                               0
======================  ===============================  =========================
