Repaired top, seventh build, on the partition's new views
=========================================================

The top of the repaired RTL (commit ae77e24) built again on the partition
of commit 391a18a (``runs/merge_bank_clock_slew.rst``), whose clock
arrivals differ from those of the views that the top's earlier builds
took. The machine kept its build folder from the partition's build, so
``make bank-views`` found every stage's hash unchanged and built nothing,
and the top started from synthesis. Commit 395fa79 (the top's flow of
commit c481236; the later commits change the partition's flow and
documents), on a machine of 15 cores, one ``make`` at a time with
``NUM_CORES=14`` and ``TOP_ECO_ROUTE_CORES=14``, from 00:44 UTC.

Partition hand-off and planted faults
-------------------------------------

The partition's hand-off views were written from its build of commit
391a18a with ``make build/handoff/merge_bank.done``, its views stage held
by ``make -o`` so that the run beside the top's computed no hash (2
minutes 22 seconds): GDS, LEF, Liberty at SS, TT and FF, both netlists,
SPEF, an SDC for each mode and corner, and the trunk report, which reads
``FAIL clock trunk: 214.4 um of trunk wire on other layers, away from
pins``. The manifest is written only with both levels, so ``make
handoff`` has not run.

``make bank-own-checks-faults NUM_CORES=4`` ran the partition's three own
checks on a copy of this build with one fault for each (536 clock
buffers at BUFx2, 68,338 cells on SLVT, ``clknet_leaf_19_clk_core`` on
M3). All three failed, as they must (3 minutes 21 seconds)::

  FAIL clock trunk: 260.8 um of trunk wire on other layers, away from pins
  FAIL clock slew: 2448 clock pins over 60 ps at slow func, worst 268.8 ps
  FAIL clock slew: 875 clock pins over 60 ps at typical func, worst 181.7 ps
  FAIL clock slew: 59 clock pins over 60 ps at fast func, worst 134.2 ps
  FAIL vt share: SLVT is 100.0% of 34464 cells, above 32%

The shift mode's lines repeat the functional ones.

Synthesis, placement and clock tree
-----------------------------------

``make top-cts``, 40 minutes (00:44 to 01:25 UTC). Against the fourth
build (``runs/window_set_repair.rst``), the same top flow on the
partition's earlier views:

==========================================  ===================  ===================
figure                                      this build           fourth build
==========================================  ===================  ===================
logic cells after synthesis                 50,659               50,659
flops after synthesis                       14,475               14,475
placed cells                                71,127               71,086
setup at SS after placement                 +15.1 ps (0)         +12.7 ps (0)
hold at SS after placement                  +13.0 ps             +12.9 ps
utilization                                 58.4%                58.4%
hold buffers of the tree's repair           4,803                5,078
top registers' clock arrival at SS          436.1 to 606.9 ps    443.6 to 604.0 ps
top registers' clock arrival at FF          261.4 to 375.0 ps    264.2 to 372.8 ps
skew of a partition to the top mean, SS     56.9 ps (u_bank0)    57.9 ps (u_bank0)
skew of a partition to the top mean, FF     49.0 ps (u_bank0)    47.5 ps (u_bank0)
==========================================  ===================  ===================

The partitions' clock pins are reached at 239.6 to 327.4 ps at SS, and
their registers at 383.1 to 608.4 ps (``u_bank3`` earliest, 13.7 ps from
the top mean). The delay pads that fed the lane store's SRAM clock
buffers took the tree's buffer as the stage provides
(``clkbuf_balance_297``, ``304``, ``305``, ``564`` and ``385``).

Global route
------------

``make top-global-route``, 2 hours 2 minutes (01:25 to 03:27 UTC):

==========================================  ===================  ===================
figure                                      this build           fourth build
==========================================  ===================  ===================
resources used, overflow                    22.74%, 0            22.70%, 0
wire length                                 1,320,056 um         1,319,140 um
repair_design                               3,002 s, 4,770       3,511 s, 4,817
                                            buffers in 2,623     buffers in 2,647
                                            nets                 nets
setup repair                                321 endpoints,       not recorded
                                            291 s, ends at
                                            -37.2 ps
hold before repair, 12 ps margin            2,682 endpoints,     3,294 endpoints,
                                            20,751.9 ps short    30,163.4 ps short
after pass 1                                56 endpoints,        65 endpoints,
                                            328.1 ps             499.2 ps
after pass 2                                1 endpoint, 0.2 ps   1 endpoint, 5.8 ps
after pass 3                                1 endpoint, 0.2 ps:  none
                                            stopped
antenna violations                          0 nets, 0 pins       0 nets, 0 pins
flow's report after repair                  setup -37.19 ps,     setup -9.83 ps,
                                            30 endpoints, TNS    2 endpoints
                                            -342.27 ps
post-route slew repair                      410 buffers in 294   485 buffers in 359
                                            nets                 nets
post-route hold repair                      198 buffers          61 buffers
==========================================  ===================  ===================

The setup repair ends on the clock gate of the router response port's
input register, ``u_rsp_input.u_gate.u_icg/ENA``. Its enable comes from
the input ``rt_rsp_valid``, whose input delay counts from a drain FIFO
register clocked at 635.5 ps at SS, through two repeaters and an AO21x2
whose 27 fF output net reads 128 ps of slew at the driver and 203 ps at
its far end. The gate's own clock arrives at 381.5 ps down the north
trunk, and its check wants the enable 49.8 ps ahead of that edge. The
clean build's setup repair ended on the same gate, and its ECO rounds
mended it. The trunk guide step moved
1,763 guides of 1,921 trunk nets to the trunk layers and added 9,971 over
pins.

Detailed route
--------------

``make top-route``, 48 minutes 26 seconds at 14 threads, peak 39.5 GB
(03:27 to 04:16 UTC). Violations by pass: 43,466; 12,347; 10,834; 1,454;
443; 153; 60; 24; 21; 21; 6; 2; 2; 0 (the fourth build: 0 after 15
passes). Routed wire 1,162,140 um (M2 257,463, M3 347,254, M4 273,284,
M5 134,405, M6 125,463, M7 24,267 um) with 1,118,937 vias.

.. image:: repaired_top_seventh_build_route.png

The top after detailed route and fill: partitions and register files dark
grey, flops red, clock gates yellow, buffers green, other logic blue,
filler light grey.

ECO rounds
----------

``make top-eco`` from 04:16 UTC. Round one's passes, one corner and mode
a session on the route's extraction::

  eco: guard fast func, routed: setup WNS 210.7 ps (0), hold WNS -10.8 ps (131), slew pins 11
  eco: leaves slow func, routed: setup WNS -98.1 ps (39), hold WNS -43.6 ps (438), slew pins 55
  eco: leaves slow func, 25 trunk branches split, 0 clock leaves split, 3 leaf buffers moved, 0 clock buffers stronger, 12 leaves to be routed off M2 and M3: setup WNS -86.7 ps (30), hold WNS -33.7 ps (145), slew pins 55
  eco: setup slow func, 346 flavour steps, 39 of 50 drive steps kept: setup WNS -0.1 ps (1), hold WNS -25.3 ps (85), slew pins 53
  eco: setup slow func, 19 drivers stronger, 17 wires cut, 33 nets to be routed off M2 and M3: setup WNS -0.1 ps (1), hold WNS -25.3 ps (85), slew pins 10
  eco: relocate slow func, 1 cells moved: setup WNS 10.8 ps (0), hold WNS -25.3 ps (85), slew pins 10
  eco: hold fast func, 310 hold buffers: setup WNS 226.7 ps (0), hold WNS 3.9 ps (0), slew pins 2
  eco: hold fast shift, 3 hold buffers: setup WNS 1162.6 ps (0), hold WNS 5.8 ps (0), slew pins 2
  eco: hold slow func, 10 hold buffers: setup WNS 10.8 ps (0), hold WNS 5.8 ps (0), slew pins 10
  eco: hold slow shift, 0 hold buffers: setup WNS 1070.6 ps (0), hold WNS 26.0 ps (0), slew pins 10

The routed database, before any edit, reads setup -98.1 ps on 39
endpoints at SS, the flow's two-corner report having read -37.19 ps on
30 at global route. The branch step split 25 trunk nets over 55 ps at
SS, among them ``clknet_trunk_south`` at 135.9 ps, which no stronger
driver brings under 100 ps; it moved three leaf buffers to their sinks
and gave six of the lane store's SRAM clock buffers the next size. It
left five clock nets over its target: two trunk nets with no row for a
buffer (``clknet_balance_297``, 61.9 ps, and ``net73163``, 77.0 ps), one
whose three sinks all lie in its far half (``clknet_balance_36``), and
the nets of two SRAM clock buffers whose inputs read 58.9 and 61.9 ps.
The slew pass left two wires with no row near them (``wire92303``, 112.9 ps, and ``wire92601``,
106.5 ps) to their new guides. The checks of all edits, each corner and
mode in a session of its own::

  eco: check slow func, all edits: setup WNS 10.8 ps (0), hold WNS 5.8 ps (0), slew pins 10
  eco: check typical func, all edits: setup WNS 151.7 ps (0), hold WNS 12.6 ps (0), slew pins 2
  eco: check fast func, all edits: setup WNS 226.7 ps (0), hold WNS 1.9 ps (0), slew pins 2
  eco: check slow shift, all edits: setup WNS 1070.6 ps (0), hold WNS 26.0 ps (0), slew pins 10
  eco: check typical shift, all edits: setup WNS 1132.1 ps (0), hold WNS 15.6 ps (0), slew pins 2
  eco: check fast shift, all edits: setup WNS 1162.6 ps (0), hold WNS 5.8 ps (0), slew pins 2

The passes and checks took 24 minutes; the round's route started at
04:40 UTC.

The route placed 436 cells and routed 647 nets, 136 of them off M2 and
M3 and 53 trunk nets on M6 and M7. Its first attempt stopped in the
second pass with DRT-1231 at ``u_lane_xbar.younger[45]``'s scan input,
a pin of a net that the round had not touched, so the second attempt
routed that pin's net as well. It went from 8,416 markers through 1,805;
1,352; 514; 276; 163; 90; 88; 88; 8; 6; 6 to 1, and kept that one
through its last 16 passes (30 in all, 04:40 to 05:41 UTC)::

  violation type: Metal Spacing
        srcs: inst:u_bank0 net:net73872
        bbox = (94.0670, 71.4240) - (94.1280, 71.4480) on Layer M4

``net73872`` runs from the repeater ``wire73873`` south of ``u_bank0``
(135.1, 37.0 um), whose size the slew pass had raised from BUFx4f to
BUFx6f, so that the route laid the net anew, round the partition's
south-west corner to ``wire73872`` west of it (88.7, 78.0 um). The marker
lies on the partition's west edge (x = 94.128 um). The round writes its
database before it stops on markers, so this one is kept.

Where the build stopped
-----------------------

A round stops on any routing marker, so ``make top-eco`` failed at
05:41 UTC and did not write the first round's stage marker
(``eco_round1.done``). The build stopped there, in
the first ECO round at commit 395fa79. Its build folder holds the
partition's stages and the top's through the detailed route, and the
first round's database with the one marker.

A trial on that database, in a session outside the flow, took the wire
off ``net73872``, gave it new guides by the incremental global route and
routed it again with the detailed route of the stage's finish at 14
threads (without the stage's layer guides)::

  trial: detailed route markers 1

  violation type: Metal Spacing
        srcs: inst:u_bank0 net:net73872
        bbox = (94.0670, 60.0480) - (94.1280, 60.0720) on Layer M4

The route went from 32 markers to 2, then 1, and kept that one to its
end. The new wire of the same net
breaks the same rule against the same edge, 11.4 um further south, so
taking the wire off and routing it again does not clear it.

Commit cea9b87 had made this a step of the ECO stage, after any route
that ends with markers, and commit beb8605 took it out again on this
result, so the flow is as at commit 395fa79. The cause is open: the
marker is an M4 wire within spacing of the partition's abstract at its
west edge, on a net that the slew pass's stronger driver made the route
lay anew. The stage's inputs are unchanged, so the next ``make top-eco`` runs the
first round again from its start; if its passes and route repeat at the
same thread count, as the placement and route of earlier builds did, it
stops on the same marker unless the cause is mended.

Not run on this build: the second and third ECO rounds, the crossing,
feed and port stages, the final stage and views, ``signoff run`` at the
top, and the top's own checks (flat timing, hierarchy skew, combined IR,
clock slew and trunk, scan shift, SLVT share). The crossing check has
therefore not judged the APB bridge's crossing reason.
