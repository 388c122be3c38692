ferrite_glu fifth route
=======================

These runs rebuilt the top from its floorplan with the lane-store supply
grid of commit 08380c9 and the flow of commit 9e29dfc, against the
partition's fourth-route views (``runs/merge_bank_fourth_route.rst`` and,
from its ECO on, ``runs/merge_bank_fourth_route_eco.rst``; same abstract,
clock arcs within 0.3 ps). Six threads at placement and in the clock-tree stage, eight in
global route. None of them reached detailed routing: every placement that
gathered the split drain FIFO overflowed at global route, and the gathering
was taken out of the flow again (commit ef13cf7).

Changes
-------

- The drain FIFO of bank 2 word 1, which the fourth route's placer had split
  over three regions, is gathered whole after global placement
  (``flow/ferrite_glu/fifo_gather.tcl`` of commit 1cec0e6, since removed).
- The delay chains in front of each partition's clock buffer were tuned
  again on a trial global route, because the fourth route's u_bank0 came out
  75 ps late after being tuned to 23 ps at the tree (taken out again, see
  Global route). Unused trunk ends are removed, and each register file's
  clock buffer stands 8.5 um outside its pin edge.
- From global route on, hold is repaired to 12 ps (was 5 ps), slew and load
  a quarter inside their limits, slew once more after the last reroute, and
  the trunk nets' guides are lifted to M6-M7 as in the partition.
- The scan re-stitch after the tree follows hold delay cells (``HB*``), since
  placement's hold repair had put one between ``scan_in[77]`` and its first
  register and the re-stitch stopped there.

Drain FIFO placement
--------------------

The fourth route's FIFO had 163 registers in the west beside the crossbar,
349 in the south strip and 115 in the north strip. The gathering moved each
stray register beside its counterpart in another storage place, took up the
gates on its nets that stood outside the new region and put them down at
the mean of their neighbours. Each way of gathering was judged at placement
(the starting and final WNS of placement's setup repair at SS):

=================================================  ===========  ===========
gathering                                          start (ps)   placed (ps)
=================================================  ===========  ===========
storage and control each into their majority       -563.6       stopped
region (heads went south, away from the crossbar)
control of every FIFO into the crossbar's region   -1,411.6     stopped
storage south, control west                        -648.7       stopped
whole FIFO into the region of its flags and        -180.2       -9.0
pointers (west), placement slew margin 25%
the same without the placement margin              \-           -3.9
whole FIFO into its majority region (south)        -527.8       -4.9
=================================================  ===========  ===========

Storage in one region and its write pointer in another makes every storage
gate's enable cross the die, and a FIFO's heads belong with its flags. Both
gatherings of the whole FIFO placed well, but neither routed.

Global route
------------

Each run's trial global route was stopped when its congestion iterations
did not converge (the fourth route needed six), and a route of three
iterations on the same tree showed where the overflow lay. Overflow from
the congestion reports, summed in 40 um squares (x from the west edge, y
from the south edge, um):

===========================================  ========  =====================================
placement                                    total     where
===========================================  ========  =====================================
west, placement slew margin 25% (14,991      5,279     3,901 of the 4,697 listed within
buffers at placement against 3,830)                    x = 80 to 160, y = 0 to 80
west, margin from global route on            5,542     3,815 of 4,244 within the same
                                                       square; 1,490 over u_bank0's
                                                       south-west corner, where the
                                                       horizontal layers have no capacity
south                                        11,823    9,100 of 10,854 within x = 160 to
                                                       200, y = 0 to 80, the south strip
                                                       below the channel between u_bank0
                                                       and u_bank1
===========================================  ========  =====================================

The west gathering crowded the west region, where the strips' drain traffic
already meets the crossbar, and nets then cut the corner over u_bank0. The
south gathering put 291 registers and 418 gates into the 40 um strip where
all the drain data runs west. The placement margin alone had not caused the
overflow: without it, the west gathering still overflowed. A split FIFO
therefore needs its place before global placement, for example a region that
the floorplan draws for each receive FIFO, so that the placer spreads the
rest around it. That is the next step, and the gathering is out of the flow.

The slew margin stays at global route and after (commit 9e29dfc), since
placement's repair with it inserted four times the buffers.

Clock tree
----------

On the south-gathered placement the clock-tree stage read, with placement
parasitics:

==============================  ===========================  ===========================
figure                          fourth route (tree stage)    this run (tree stage)
==============================  ===========================  ===========================
setup at SS after repair        -564.2 ps (7)                -64.4 ps (1), the gathered
                                                             FIFO
hold buffers                    7,731                        5,422
top registers at SS             405 to 570 ps                435.8 to 647.0 ps
top registers at FF             237 to 323 ps                250.9 to 357.5 ps
partitions from the top mean    within 23 ps (predicted)     +14.5 to +27.0 ps at SS,
                                                             +22.0 to +34.8 ps at FF
==============================  ===========================  ===========================

The trial global route's tuning of the partition chains was first tried on
the fourth route's tree (``runs/top_fourth_route.rst``): after the real route
the partitions stood +12.4, +10.0, +5.5 and -2.1 ps from the top mean,
against +29.2, -10.8, +4.8 and -22.2 ps before the tuning. That test did not
run the repair after the real route.

Flow without the gathering
--------------------------

With the gathering out, the same floorplan and flow (commit ef13cf7) placed
at -6.6 ps on 6 endpoints (73,685 cells, about the fourth route's count).
At the tree, setup repair ended at -318.8 ps on the split FIFO's two gate
enables, hold repair added 9,543 buffers, the top's registers arrived within
453.0 to 686.0 ps at SS and 259.8 to 377.4 ps at FF, and the partitions'
registers stood +20.4 to +28.3 ps (SS) and +17.3 to +32.7 ps (FF) from the
top mean. The trial global route converged after ten iterations with no
overflow (22.2% of resources, as on the fourth route, so the lane-store
grid costs no routability), and the tuning moved the partitions to +4.8 to
+8.5 ps from the mean. The flow's own global route then also ended without
overflow, but the repair after it stopped at once with EST-0104
(inconsistent parasitics state), so the trial route left the estimator in a
state that the next repair does not accept. The tuning is out of the flow
again (commit 69716d0).

The global route of the same tree without the tuning also ended without
overflow (22.3% of resources), and its repair ran past the point where the
tuned run had stopped, which confirms the trial route as the cause of
EST-0104. The repair with the 25% slew margin was slow: it had worked
through 54,000 nets with 2,446 buffers after 12 minutes, where the fourth
route's whole repair after global route took 6 minutes, and the run was
stopped there at the end of the session, before hold repair. So the 12 ps
hold margin, the slew repair after the last reroute and the trunk guides
have not run on this top yet.

Repair after global route, run to its end
------------------------------------------

The same global route was run again from the tree with the committed flow,
eight threads, and its repair ended this time. The whole stage took 90
minutes, of which the slew repair with the 25% margins took 31 (2,556 slew
misses, 4,319 buffers on 2,373 nets, 471 cells resized) and the hold repair
to 12 ps took 44 (3,375 buffers). Setup repair ended at -281.6 ps on six
endpoints, all the split FIFO's gate enables
(``u_drain_xbar.g_bank[2].g_word[1].u_fifo.g_place[5].u_gate.u_icg/ENA``
worst). The slew repair after the last reroute added 414 buffers on 284 nets
and left no gcell over capacity, and the trunk guides of 2,106 nets were
lifted. The route had no overflow (22.3%).

Read afterwards on the global-route database, one corner a session with
global-route parasitics and the functional mode's case analysis (the flow's
own session, with both corners loaded, had ended at -281.6 ps and +12.0 ps)::

  slow  setup  290 endpoints, worst -347.0 ps at the split FIFO's g_place[5] gate enable
  slow  hold   108 endpoints, worst -25.9 ps at u_lane_xbar.younger[114]
  fast  hold    69 endpoints, worst -19.6 ps
  slow  top registers 436.4 to 613.7 ps, fast 250.2 to 334.4 ps
  slow  partitions +28.7 to +60.2 ps from the top mean, fast +34.0 to +46.9 ps

Besides the split FIFO, bank 2 word 0's head feeds the lane store's write
data at -190.9 ps, the reset input misses at the router's ``rt_req_valid``
by 114.9 ps and ``vc_vec_ready`` at a lane bank's read address by 139.9 ps.
Most of the hold misses are the lane crossbar's waiting beats behind the
address lanes' tags. Their hold had been repaired to +12 ps, and the slew
repair after the last reroute then buffered the tags' long nets, so that the
near sinks got their data earlier. Commit ae7a279 repairs hold once more
after that slew repair. This top was not routed: the FIFO regions of
*ferrite_glu drain FIFO regions* took setup at the same point to -89.4 ps,
and that top was routed in its place.

Not done
--------

No run of this record reached detailed routing, so the clock slew of the
register files' new buffer places, the trunk guides, the 12 ps hold margin
and the slew repair after the last reroute are not yet judged on a routed
top. The new grid's drop was not analysed on a routed top either; its DRC
was checked on three windows of the floorplan database only (commit
08380c9).

.. image:: top_fifth_route.png

The placed top without the gathering (commit ef13cf7): partitions and the
lane store grey, flops red, clock gates yellow, buffers green, other logic
blue, taps light grey. The FIFO of bank 2 word 1 again lies in three places
(151 registers in the west, 344 in the south strip, 132 in the north strip).
