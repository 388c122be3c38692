make signoff from a clean checkout, in parts
============================================

``make signoff NUM_CORES=8 DRT_LOCK=<lock file>`` on a fresh clone of
commit 79dddfb with an empty ``build/`` (a link to an empty folder),
started at 21:45 UTC. At the stage times of the last runs the whole build
takes longer than a session, so it runs in parts, with make's own targets,
and ``make signoff`` at the end runs ``signoff run`` at both levels and
every own check on the stages it finds built. A stage is built again only
where the content of its inputs changed. The route lock kept this build's
detailed routes and those of the skew-round run
(``runs/top_skew_wire_models.rst``) apart, since each takes 13 to 38 GB of
the machine's 47.

Stops and what they found
-------------------------

The first part stopped three times, each on a fault of the flow or the
build's place, none of which the runs on copied databases had met:

1. **The partition's ECO route.** Its first attempt stopped with DRT-1231
   on ``g_port[1].u_fifo.g_store[6].word[30]$_DFF_P_/SE``, a scan pin beside
   a new cell; the stage routes that pin's net again on a second attempt.
   The second attempt stopped at once::

     Error: eco_route.tcl, 53 eco_route: no pin g_port\[1\].u_fifo.g_store\[6\].word\[30\]/usr/bin/flockDFF_P_/SE

   The pin names went to the router's script on make's command line, where
   make expanded the flop name's ``$_`` (to ``/usr/bin/flock``, the
   command that held the route lock). Commit 4933d31 reads them from the
   stage's ``reroute.txt`` file, as the top's ECO route already did; the
   second attempt then routed 49 nets to 0 markers. make went on at commit
   716e085 and built only the partition's ECO stage and those after it
   again.
2. **The lock.** The clone's first folder gave ``signoff run`` no locked
   limits to compare (its lock item read not applicable), so the clone
   moved to a folder where it does. The top's grade file names the
   partition's views by absolute path, so it was written again (the
   partition's is unchanged).
3. **The level verdict.** ``make signoff`` compared the text of the verdict
   line before its colon with ``SIGNOFF PASS``, but the line reads
   ``SIGNOFF PASS merge_bank: 29 passed; ...``, so it wrote FAIL for a
   level that had passed (and, through a shell variable of the same name,
   FAIL as the figure too). Commit 264d48f passes a level on ``SIGNOFF PASS
   <level>: `` and keeps the line as the figure. Run with a stand-in
   command that prints one verdict line, the recipe passed on ``SIGNOFF PASS
   merge_bank: ...`` and failed on ``SIGNOFF OPEN merge_bank: ...`` and on
   ``SIGNOFF PASS ferrite_glu: ...``.

Another fault showed when the partition's own checks ran on this build
ahead of ``make signoff`` (``make bank-check-clock-slew``): the clock slew
check printed ``FAIL clock slew: 13 clock pins over 60 ps at slow func,
worst 64.3 ps`` and still exited 0. Its make definition of one session
ended with a blank line, so each of the six sessions ran in a shell of its
own and the check's status was that of the last session (FF shift, which
passes); at the top, whose FF sessions fail too, it had failed as it
should. Commit db5d29d puts the sessions on one shell line and ends the
check with one verdict line for all corners and modes. On this build the
check now exits 2 with ``FAIL clock slew: 13 clock pins over 60 ps at slow
func, worst 64.3 ps``, and with a 70 ps limit given on make's command line
(a test of the pass path only) it exits 0 with ``PASS clock slew: every
corner and mode``.

Partition
---------

Stage times at 8 threads: synthesis to global route 16 minutes, detailed
route 40 minutes (9 passes, peak 14.9 GB), ECO stage 61 minutes (its
second route attempt included), final 6.5 minutes, views 2 minutes,
``signoff run`` 13.5 minutes. Own checks on this build: clock trunk
224.0 um off M5-M6 (219.4 um on the fifth route), clock slew 13 pins over
60 ps at SS (64.3 ps; 64.6 ps), SLVT share 10.9%, scan shift through
16 of 16 chains (3,909 flops) and four-state simulation pass. The
synthesis gives 22,649 logic cells and
3,909 flops, as in the signed-off fifth route.

Final timing, one corner and mode a session, against the fifth route
(``runs/merge_bank_fifth_route.rst``, built by hand on 4 threads):

=============  ==================  ==================  ==================  ==================
corner, mode   setup, clean build  hold, clean build   setup, fifth route  hold, fifth route
=============  ==================  ==================  ==================  ==================
SS func        +6.5 ps             +19.7 ps            +6.1 ps             +21.6 ps
SS shift       +2,174.3 ps         +30.3 ps            +2,168.4 ps         +31.0 ps
TT func        +103.8 ps           +16.1 ps            +105.2 ps           +17.1 ps
FF func        +148.5 ps           +7.1 ps             +146.5 ps           +7.9 ps
FF shift       +2,314.2 ps         +7.1 ps             +2,312.6 ps         +9.0 ps
=============  ==================  ==================  ==================  ==================

``signoff run signoff/merge_bank.toml``, with the lock compared::

  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slack 36 of 36 (setup +6.5 ps at SS, hold +7.1 ps at FF on a scan hop in
``u_fill``), clocks 10 of 10 (port skew 58.7 ps at SS against 62.5 ps,
clock slew at TT 25.4 ps), electrical 13 of 13, routing 6 of 6, drc 3 of
3, lvs 7 of 7, ir (VDD 0.21%, VSS 0.21%, estimates). The partition's own
checks run with ``make signoff`` at the end.

Top
---

``make top-cts`` at commit 264d48f, on the partition built above: synthesis
to the clock tree in 47 minutes at 8 threads (synthesis 2, floorplan 2,
global placement 11, placement and its repair 11, clock tree and the
partitions' taps 21). The stage stops before global route, which takes
about 2 h 15 min, so that no stage runs when this part ends.

=========================================  =================  =======================
figure                                     this build         the seventh route's
                                                              build, tree against the
                                                              fourth route's views
=========================================  =================  =======================
logic cells after synthesis                50,898             50,898
placed cells                               76,188             72,518
setup at SS after placement                -9.0 ps (2)        +5.6 ps (0)
hold at SS after placement                 +13.0 ps           +12.9 ps
setup at SS after the tree's repair        -53.8 ps (8)       -43.0 ps (8)
hold buffers of the tree's repair          7,605              8,969
top registers' clock arrival at SS         402.5 to 589.5 ps  421.8 to 632.7 ps
partitions' registers from the top's mean  -14.2 to +36.2 ps  +14.5 to +35.9 ps
=========================================  =================  =======================

The seventh route's build is recorded in ``runs/top_seventh_route.rst``.
The worst setup endpoint after the tree's repair is
``u_rsp_input.u_gate.u_icg/ENA`` in both builds; on the seventh route the
ECO stage mended it. The partitions' taps come from this build's
partition views (clock arcs 141.7 to 286.2 ps at SS).

Top route
---------

``make top-route`` at commit 5bf96ff (the stages before it held as built
above; the later commits changed no input of them), 8 threads, the
detailed route under the route lock. The global route with its repairs
took 2 hours 0 minutes:

=========================================  =================  =======================
figure                                     this build         the seventh route's
                                                              build
=========================================  =================  =======================
global-route overflow                      0 (26.2% used)     0 (24.2% used)
repair after global route, buffers         3,570 and 362      \-
hold buffers after global route            40 and 33          \-
setup WNS at global route (flow session)   -37.9 ps           -56.2 ps
setup TNS at global route (flow session)   -468.3 ps          -414.8 ps
=========================================  =================  =======================

The flow's session loads SS and FF together and reads the top's setup
better than sign-off does (README, Known weaknesses); the ECO stage times
one corner and mode a session. The detailed route waited for the route
lock while the branch trial of ``runs/top_trunk_branches.rst`` routed, and
then converged in 9 passes in 1 hour 39 minutes with pin access, peak
38.5 GB (the seventh route: 27 passes, 81 minutes at 10 threads)::

  markers  40004 10030 8474 404 43 5 4 4 0

``make top-route`` ended at 07:18 UTC, 4 hours after it started, with the
filled database.

.. image:: clean_make_signoff_top_route.png

The clean build's routed top before its ECO stage: partitions and the lane
store grey, flops red, clock gates yellow, buffers green, other logic blue,
filler light grey.

First round's passes, read ahead
--------------------------------

The extraction and the first round's guard, leaves and setup passes were
run by hand on the routed database, at commit 33c9703, with the commands
that ``make -n top-eco`` gives, into a folder of their own (make starts
the stage afresh, so nothing of them is kept). Each reads the routed
wires, one corner and mode a session:

==========================  =====================  ======================
pass, corner and mode       setup WNS (violators)  hold WNS (violators)
==========================  =====================  ======================
routed, FF func             +246.8 ps              +6.6 ps
routed, SS func             -88.6 ps (77)          -5.5 ps (16)
after the leaves pass, SS   -116.0 ps (102)        +6.9 ps
after the setup pass, SS    +2.8 ps                +6.9 ps
==========================  =====================  ======================

The seventh route read -64.6 ps (25) at SS and -25.6 ps (70) of hold at FF
on its routed wires. The leaves pass split 34 trunk nets (the lane
crossbar's gated trunks at 64 to 85 ps, the west region's branches, the
root at 84.9 ps), split 2 leaves, moved 3 leaf buffers and gave seven
register files' buffers a BUFx16f or BUFx24; it left three nets
(``clknet_macro_2`` with its two sinks, and two one-load nets without a
row for a buffer). The setup pass then made 883 cells one flavour faster
and 14 drivers stronger and cut 7 wires. These are the passes' own
estimates on the old wires; the round's route and the rounds after it
decide.

Next part
---------

``make top-eco`` (three rounds; from commit 9baef53 on, the first two
split slow trunk nets), then ``make signoff``, which signs both levels off
again, runs every own check and writes the hand-off views.
