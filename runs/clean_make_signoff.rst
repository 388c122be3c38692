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

The release run of the partition, ``signoff run signoff/merge_bank.toml
--release`` at commit 3adac0b on the same build, in a folder of its own
(8 minutes, 6.4 GB at most), with the lock compared and the record within
2% of ``runs/signoff.csv``::

  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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

ECO stage
---------

``make top-eco`` at commit 3adac0b (the stages before it held as built;
the later commits changed none of their inputs, checked by recomputing
each stage's content hash), 8 threads, started at 08:28 UTC. It remade
the first round's passes from the start. Each round's passes time one
corner and mode a session on the round's own extraction; the figures are
the passes' estimates on the round's input wires, then after its edits.

=====  ======================================  ======================================  ==============================
round  routed input, SS func / FF func         after the passes, SS func / FF func     route
=====  ======================================  ======================================  ==============================
1      setup -88.6 ps (77); hold +6.6 ps       setup +2.8 ps; hold +5.0 ps             80 cells, 194 nets; markers
                                                                                       8,724 to 0 in 7 passes, 47 min,
                                                                                       peak 38.7 GB
2      setup -32.9 ps (24); hold -4.3 ps (9)   setup -10.7 ps (1); hold +5.1 ps        47 cells, 143 nets; markers
                                                                                       2,036 to 0 in 4 passes, 48 min
3      setup -10.8 ps (1); hold +1.5 ps        setup -10.8 ps (1); hold +5.1 ps        73 cells, 193 nets; markers
                                                                                       341 to 0 in 4 passes, 39 min,
                                                                                       peak 38.4 GB
=====  ======================================  ======================================  ==============================

Round one split 34 trunk nets, as read ahead above, and routed 67
touched trunk nets on M6-M7; round two split 9 more (the lane crossbar's
lookup and waiting trunks at 56 to 66 ps, ``clknet_trunk_root`` at
74.1 ps, ``clknet_balance_998`` at 86.7 ps with one load), gave two
register files' buffers a stronger size, and left two trunk nets with
one load and no row for a buffer (``net81168`` at 83.6 ps, up the
channel between ``u_bank1`` and ``u_bank2`` on M7, and
``clknet_1_0__leaf_u_output_sequencer.gated_clk`` at 61.3 ps). The skew
round gave 6 registers leaves of their own and made 9 clock gates later
(its own flat timing at SS had read setup -10.8 ps and hold -14.2 ps on
one endpoint each before its edits), and its hold pass at FF added 57
hold buffers. The stage's clock-net comparison passed::

  eco_clock: 61 clock nets added by leaf splits, trunk branches and the skew pass, 0 removed with the branches that clocked nothing
  eco_clock: 66 of 3546 clock nets rerouted, 46 of them trunk nets, 4015.9 um of their wire before and 2965.8 um after

``make top-eco`` ended at 13:26 UTC, 4 hours 58 minutes after it
started (each round about 1 h 40 min, its detailed route 39 to 48
minutes of it; every detailed route reads the whole top).

``make top-final`` then ran on the three rounds' layout at the same
commit (before the crossing stage was added), one corner and mode a
session on the final extraction:

=============  ======================  ======================  =================
corner, mode   setup WNS (violators)   hold WNS                data slew pins
                                                               over 100 ps
=============  ======================  ======================  =================
SS func        -10.8 ps (1)            +12.4 ps                60
SS shift       +1,081.2 ps             +28.3 ps                60
TT func        +204.6 ps               +11.7 ps                50
TT shift       +1,138.6 ps             +17.6 ps                50
FF func        +272.8 ps               +3.9 ps                 49
FF shift       +1,165.7 ps             +7.0 ps                 49
=============  ======================  ======================  =================

At SS, 49 of the 60 pins are the far ends of the chains below (up to
364.8 ps); the other 11 came with the third round's route: eight outputs
of the ECO's own split buffers (``eco_split*``, 101.1 to 159.1 ps) and
three write data pins of ``u_lane_store.g_lane[4]`` (102.3 to 125.8 ps).
The crossing stage's setup pass reads them on its own extraction of this
layout. This final layout is not a sign-off candidate, and the stage's
final is built again after the crossing stage.

Two misses stayed through all three rounds:

1. **Data slew up the channels** (49 pins over 100 ps at SS after round
   two, 183 to 365 ps; 89 on the routed input, up to 483 ps). Each is
   the far end of a repeater chain that crosses the partition row up a
   channel, a single wire of the row's height (168 to 174 um) that the
   route put on M3 and the first round's lift on M5. The channels have
   no rows, so the slew pass found no site on the wire, and no driver is
   strong enough for it::

     eco: slew wire101029/A at 365.1 ps left to its new guides, no row near the wire's midpoint or corners from wire101030

   A count of signal wires that run through the row from one strip to
   the other gives 55 nets on the first round's database (51 on M5, 4
   on M3; 52 up the channel between ``u_bank0`` and ``u_bank1``, 2
   between ``u_bank2`` and ``u_bank3``, 1 between ``u_bank1`` and
   ``u_bank2``) and 3 on the seventh route's final database. 51 of the
   55 carry a bit of a drain strip's word (``g_strip[*].u_drain_strip.g_word[*]``,
   its data, slot and element registers); of the chains read one by one,
   they run from the south strip at x 195 to 218 um to the lane
   crossbar's inputs at x 76 to 93 um in the north-west. The placement's repeater paths
   (``flow/ferrite_glu/repeater_paths.tcl``) take the shortest path
   whose vertical run goes up a channel or past an end of the row, and
   for these chains the path up the channel is as long as the one past
   the west end, where rows would have taken repeaters. The repairs after
   the global route then stacked more buffers at each mouth (six to eight
   a mouth in all), which cannot cut the wire. This build's
   placement moved 807 repeaters of 225 chains out of the row, the
   seventh route's 336 of 25. The cause is therefore in the placement
   stage; changing it would start this build again from placement, so
   the fix for this build is a stage after the ECO (below), and the
   placement's tie stays open.
2. **Setup at SS on one reset path**, -10.8 ps at
   ``g_strip[0].u_lookup_strip.g_port[1].u_gate.u_icg/ENA``. The path
   leaves ``u_reset_control.g_bank[0].stages[0]`` at (40, 65) in the west
   region, runs north and east along the north strip to the inverter
   ``_50309_`` at (312, 217), whose other loads lie at x 313 to 388 um,
   and returns west along the north strip and south through the west
   region to the gate at (120, 34): 28 cells, all SLVT, 982 ps of data
   path against a gate clock 178 ps earlier than the launch. No flavour
   or drive step was left to take (``0 of 24 drive steps kept``), and the
   relocate pass moves registers only. The fix is a driver of its own for
   the west branch beside the chain's start; it is not written yet.

Crossing stage
--------------

``flow/ferrite_glu/eco_crossing.tcl`` (commit 46750c8) runs after
the three rounds as a stage of its own (``make top-crossing``), so that the
ECO stage's rounds do not run again. Its pass finds every data net over
the slew limit at SS whose driver and load stand on opposite sides of the
row within its span, takes the chain from the last cell before the
channel's mouth (the buffers stacked at the mouth belong to the chain) to
the first load past the far mouth that is no single-load repeater in the
strip, and spreads the chain's repeaters evenly along the shortest path
whose vertical run lies outside the row, at least 8 um from it, each in
the nearest row clear of the partitions and register files. The netlist
stays as it is. Each chain net gets a wire model from its new places
(``eco_crossing_edits.tcl``), since a moved net would otherwise keep its
extracted wire in the timing sessions; the setup and hold passes and the
six checks follow, and the route, as in a round.

The pass was tried twice on the second round's output with the third
round's extraction (the third round's input; its own input, the third
round's output, is extracted by the stage). The first try, without the
wire models and the loop step, turned 48 chains, 657 repeaters, 47 of
them past the west end (paths of 261 to 277 um) and one past the east
end (459 um), and left one chain whose far end fans out to seven loads
(``wire101003/A``); the pass now ends such a chain at its last
repeater. The second try, with both, at commit 46750c8::

  eco: crossing wire101003/A at 113.0 ps, 4 repeaters from wire101006 to wire81551/A turned round past x = 86.0, a path of 397 um, worst slew on its wire models 46.3 ps
  eco: crossing slow func, 49 chains turned round past an end of the row, 661 repeaters moved: setup WNS -10.8 ps (2), hold WNS 7.4 ps (0), slew pins 0
  eco: loop at g_strip[0].u_lookup_strip.g_port[1].u_gate.u_icg/ENA -10.8 ps: eco_loop1, a copy of _50309_ at (40.56, 63.72) fed from _01252_, drives wire77050/A, skips 976 um of path, 1 buffers taken out
  eco: loop at g_strip[3].u_lookup_strip.g_port[0].u_gate.u_icg/ENA -5.8 ps: eco_loop2, a copy of _50309_ at (209.62, 212.49) fed from net101184, drives wire101006/A, skips 241 um of path, 1 buffers taken out
  eco: crossing slow func, 2 paths given a driver of their own, 2 buffers taken out: setup WNS 7.1 ps (0), hold WNS 7.4 ps (0), slew pins 0

(the slack after each loop edit printed in the wrong unit there; commit
3f44475 prints it as the pass reads it). On the wire models no data pin is
over the limit, the second new miss at SS is the path that the turned
``wire101003`` chain lengthened, and both reset paths end with a copy of
the inverter ``_50309_`` beside their own end: setup +7.1 ps at SS in the
pass's own estimate. The setup and hold passes, the checks and the route
of the stage have not run; the route and the final timing decide.

Crossing stage run
------------------

``make top-crossing`` ran at commit df8d6e4 from 14:25 to 16:10 UTC
(1 h 45 min). No stage before it was due. The copy of the rounds'
database and its extraction took a minute, the crossing pass 14 minutes::

  eco: crossing slow func, 49 chains turned round past an end of the row, 661 repeaters moved: setup WNS -10.8 ps (2), hold WNS 12.4 ps (0), slew pins 11
  eco: loop at g_strip[0].u_lookup_strip.g_port[1].u_gate.u_icg/ENA -10.8 ps: eco_loop1, a copy of _50309_ at (40.56, 63.72) fed from _01252_, drives wire77050/A, skips 976 um of path, 1 buffers taken out; now 731.2 ps
  eco: loop at g_strip[3].u_lookup_strip.g_port[0].u_gate.u_icg/ENA -5.9 ps: eco_loop2, a copy of _50309_ at (209.62, 212.49) fed from net101184, drives wire101006/A, skips 241 um of path, 1 buffers taken out; now 130.0 ps
  eco: crossing slow func, 2 paths given a driver of their own, 2 buffers taken out: setup WNS 7.1 ps (0), hold WNS 12.4 ps (0), slew pins 11

The 11 pins left were the eight split buffers' outputs and three that the
turned chains had loaded; the setup pass gave the eight split buffers a
stronger size (``8 drivers stronger``, slew pins 0), and the hold pass at
FF added 12 hold buffers (hold +3.9 to +5.1 ps). The six checks read, on
the wire models, setup +7.1 ps at SS, hold +5.1 ps at FF and no data pin
over the limit at any corner.

The route (757 nets, 683 cells placed) stopped in its third iteration
with DRT-1231 on ``u_lane_xbar.older[173]$_DFF_P_/SI``, a pin of a net the
stage had not touched (3,833 and 408 markers before it, 34 minutes); the
second attempt, with that net's wires taken out too (``reroute.txt``),
routed to 0 markers in 8 iterations (3,833, 414, 262, 22, 6, 1, 1, 0) in
38 minutes, at a peak of 38.3 GB. The clock-net comparison passed::

  eco_clock: 70 of 3546 clock nets rerouted, 46 of them trunk nets, 4087.5 um of their wire before and 3037.7 um after

``make top-final`` on that layout (16:11 to 16:34):

=============  ======================  ======================  =================
corner, mode   setup WNS (violators)   hold WNS                data slew pins
                                                               over 100 ps
=============  ======================  ======================  =================
SS func        -25.6 ps (6)            +12.4 ps                2
SS shift       +1,081.2 ps             +27.8 ps                2
TT func        +204.6 ps               +11.7 ps                0
TT shift       +1,138.6 ps             +17.6 ps                0
FF func        +272.7 ps               +5.0 ps                 0
FF shift       +1,165.7 ps             +7.0 ps                 0
=============  ======================  ======================  =================

The crossing chains are mended: at SS two data pins are over the limit,
by 0.6 and 0.03 ps (``place70284/A`` 100.60 ps, ``_69062_/B1``
100.03 ps), against 60 before the stage. The six setup misses all start
at the reset register ``u_reset_control.g_bank[0].stages[0]`` and run
through the far inverter ``_50309_`` to seven clock gates of the address
lanes and the output sequencer and one credit register. The same path to
``u_addr_gen.g_lane[6].u_lane.u_gate_b.u_icg/ENA``, timed at SS on the
rounds' routed database and on the final one, differs at its start::

  u_reset_control.g_bank[0].stages[0]$_DFF_P_/QN  before: fanout 2, 1.9 fF, slew 31.7 ps, delay 56.5 ps
                                                  after:  fanout 3, 6.6 fF, slew 77.7 ps, delay 81.6 ps

The loop step had fed its copy ``eco_loop1``, an INVx8, from the
register's own output, an SDFHx1, since that is the nearest point of the
path that carries the signal; the register's other paths lost 33.6 ps by
the first buffer after it (``place74006``), and 4.0 ps of slack became
-25.6 ps. The crossing pass's wire model of that net read the load as
smaller than the route made it. The fix is the feed stage below; the
crossing stage's loop step itself still feeds its copy from the nearest
point and is listed in the README.

Feed stage
----------

``flow/ferrite_glu/eco_feed.tcl`` (commit e3e2cf2, ``make top-feed``)
runs on the crossing stage's routed database as a stage of its own. For
each endpoint below the setup target at SS, where the worst path leaves a
register's output into a buffer, it moves every other load of that output
that the ECO added to the buffer's output, which carries the same signal,
and gives both nets wire models; the setup, hold and check passes and the
route follow, as in a round. Its pass::

  eco: feed at u_addr_gen.g_lane[6].u_lane.u_gate_b.u_icg/ENA -25.6 ps: eco_loop1/A moved from _01252_ (SDFHx1_ASAP7_75t_SL) to net74005 (place74006); now 10.7 ps
  eco: feed slow func, 1 loads moved off a register's output: setup WNS 6.0 ps (0), hold WNS 12.4 ps (0), slew pins 2

The setup pass then gave the two drivers of the pins just over the limit
a stronger size (``place70285`` BUFx3 to BUFx4, ``place59324`` BUFx5 to
BUFx8), and the hold pass at FF added 5 hold buffers. The six checks read
setup +6.0 ps at SS, hold +5.2 ps at FF, no data pin over the limit, and
a worst clock sink slew of 64.2 ps at SS, 55.8 ps at TT and 51.8 ps at FF.
The passes took 18 minutes (16:40 to 16:58 UTC). The route (16 nets, 7
cells placed) reached 0 markers in 4 iterations (148, 16, 10, 0) in 30
minutes, and the clock-net comparison passed as after the crossing stage
(70 of 3,546 clock nets rerouted). ``make top-feed`` took 49 minutes.

``make top-final`` and ``make top-views`` on that layout (17:29 to 17:50):

=============  ======================  ======================  =================
corner, mode   setup WNS (violators)   hold WNS                data slew pins
                                                               over 100 ps
=============  ======================  ======================  =================
SS func        +5.3 ps (0)             +12.4 ps                0
SS shift       +1,081.2 ps             +27.8 ps                0
TT func        +204.6 ps               +11.7 ps                0
TT shift       +1,138.6 ps             +17.6 ps                0
FF func        +272.7 ps               +5.2 ps                 0
FF shift       +1,165.7 ps             +7.0 ps                 0
=============  ======================  ======================  =================

The worst setup path at SS is the reset path of the crossing stage's
table, now at +5.3 ps; the next is ``u_addr_gen.beat_number[1]`` to the
clock gate of lane-store slot 7 at +6.3 ps. The worst hold path at FF
runs from ``u_rsp_strip.west_data[124]`` to a request strip's arbiter
register (+5.2 ps). The partitions' ``clk_core`` pins lie 3.1 to 17.4 ps
from the top registers' mean at FF (``partition_skew_ps``).

The layouts of this build's final databases: the top
(``runs/clean_make_signoff_final.png``), with the four partitions in one
row and the crossing chains' repeaters now in the west region's rows
beside the first partition instead of in the channel between the first
two, and the partition (``runs/clean_make_signoff_merge_bank.png``), its
SRAM and register files at the east and west edges and logic between
them.

Record run
----------

``signoff run signoff/ferrite_glu.toml --record --only
placement,routing,power,slack,constrained,exceptions,size -j 13`` on that
layout at commit e3e2cf2 (17:50 to 18:07 UTC), since this build's routed
wire and cell area lay more than 2% from the figures recorded for the
seventh route. Each check it ran passed (7 of 7, SIGNOFF PARTIAL because
of ``--only``), and it wrote the top's figures to ``runs/signoff.csv``::

  figures: synth_cells=55415 die_area_um2=1.1497e+05 core_area_um2=1.1342e+05 cell_area_um2=13696 wire_length_um=1.3353e+06 power_mw=161.09 period_ns=1.25 setup_slack_ns=0.005341 hold_slack_ns=0.005199 timed_endpoints=65512 exceptions=11 excepted_endpoints=336 max_delays_ns=1.25

Commit b21d9b5 holds that file.

Release run
-----------

``make signoff -j2 NUM_CORES=12 OWN_THREADS=2 SIGNOFF_RUN_FLAGS=--release
TOP_HANDOFF_RUN="release 1.0" BANK_HANDOFF_RUN="release 1.0"`` at commit
b21d9b5, from 18:07 UTC. It computed every stage's hash again and rebuilt
none, so it judged the databases built above: the partition's stages from
commits 79dddfb (synthesis to route) and 716e085 (ECO stage to views), the
top's from 264d48f (synthesis to the tree), 5bf96ff (route), 3adac0b (the
ECO rounds), df8d6e4 (crossing stage) and e3e2cf2 (feed stage, final stage
and views). Its results (``build/signoff/results``)::

  merge_bank       PASS  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ferrite_glu      FAIL  SIGNOFF FAIL ferrite_glu (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults
  flat_timing      FAIL  setup WNS 5.3 ps, hold WNS -4.7 ps over 4 sessions
  hierarchy_skew   PASS  worst 92.7 ps over 6680 register pairs, limit 100 ps
  combined_ir_drop PASS  worst 0.81% of 0.7 V, limit 2% per rail
  check_clock_trunk FAIL  FAIL clock trunk: 224.0 um of trunk wire on other layers, away from pins
  check_clock_slew FAIL  FAIL clock slew: 13 clock pins over 60 ps at slow func, worst 64.3 ps
  vt_share         PASS  PASS vt share: SLVT is 10.9% of 34487 cells, limit 32%
  top_clock_trunk  FAIL  FAIL clock trunk: 1627.7 um of trunk wire on other layers, away from pins
  top_clock_slew   FAIL  FAIL clock slew: 3 clock pins over 60 ps at fast func, worst 80.1 ps
  top_vt_share     PASS  PASS vt share: SLVT is 10.2% of 98900 cells, limit 32%
  four_state       PASS  FOUR-STATE PASS: 20 control outputs known in 400 clk_core cycles, 2 in 50 pclk cycles
  scan_shift_bank  PASS  SCAN-SHIFT PASS: 16 of 16 chains shift 3909 flops, 128 or more bits compared per chain
  scan_shift_top   PASS  SCAN-SHIFT PASS: 112 of 112 chains shift 29953 flops, 128 or more bits compared per chain
  handoff          PASS  handoff: 30 files of 2 levels in /work/clean/build/handoff/manifest.csv

The partition's release run passes. The top's release run fails on one
item of the clocks group, and release 1.0 is therefore not made. Every
other group of the top passes with the release bars, the lock compared
and the record within 2% (record 20 of 20): slack 36 of 36 (setup
+5.3 ps at SS, hold +5.2 ps at FF), electrical 13 of 13, routing 6 of 6,
drc 3 of 3 (0 violations), lvs 7 of 7, ir (1.22%, estimate), power
161.1 mW, clock slew at TT 43.9 ps over 14,327 pins::

  FAIL  clocks       15 of 16 items passed, 1136 s
          fail port_skew/func/SS/clk_core: 0.069095 ns (at most 0.0625), u_rsp_input.line_valid[1]$_SDFF_PN0_/CLK at 0.4408, mean 0.5099; 126 of 2272 port registers over

**Port skew at SS.** The port registers must lie within 62.5 ps of their
mean clock arrival. At TT and FF they do (41.9 and 31.2 ps, the latest
being ``u_output_sequencer.flight_beat[1]``), at SS 126 of 2,272 lie
more than 62.5 ps before the mean of 509.9 ps, down to 440.8 ps. Of the
registers that arrive that early at SS, 126 belong to ``u_rsp_input``
(the router's response port), whose 523 registers arrive at 440.8 to
498.2 ps. The ECO rounds moved them there: the first round's branch step
split both trunk nets of ``u_rsp_input.gated_clk`` (69.7 and 79.9 ps of
slew at SS) and its leaves pass split one leaf, which took its 25 leaves
18.1 to 44.1 ps earlier at SS, and the second round took all of them
another 8.6 ps earlier::

  eco: trunk clknet_1_1__leaf_u_rsp_input.gated_clk, 79.9 ps at SS over 15 loads: 6 stay on its BUFx12f_ASAP7_75t_L, buffers for 6 at (463.62, 216.95), 3 at (468.64, 174.64)
  eco: clock arrival moved at 22 sinks of clknet_leaf_2_u_rsp_input.gated_clk, -44.1 to -44.1 ps
  eco: clock arrival moved at 22 sinks of clknet_leaf_2_u_rsp_input.gated_clk, -8.6 to -8.6 ps

A faster clock edge gives an earlier arrival, and no pass of the ECO
judges port skew: the skew round judges register pairs across the
partition boundary only. The seventh route's tree, signed off with the
same rounds but without the branch step, passed at SS. The fix is a pass
that delays the leaves of port registers that lie more than the limit
less a margin from the mean, at SS, as the skew round delays a clock
gate; it is not written yet.

**Flat timing.** Flat timing across both levels reads hold -4.7 ps at FF
on five paths from the input ``vc_vec_ready`` to the read address pins of
three lane-store register files (``u_lane_store.g_lane[4]``, ``[1]`` and
``[0]``), where the top's own final timing reads +5.2 ps at worst. The
paths are the top's own. Timed alone at FF, the worst of them meets by
+10.2 ps; the two sessions differ in the input delay's reference only.
The constraints count the budgets from the register nearest the mean
clock arrival of the registers that the session sees: timed alone, the
top sees its own registers and picks
``u_drain_xbar.g_bank[0].g_word[0].u_fifo.g_place[1].word[60]`` (284.1 ps
at FF); flat, it sees the partitions' registers too and picks
``u_addr_gen.g_lane[7].u_lane.word[0]`` (269.2 ps), so the input's
launch comes 14.9 ps earlier and hold loses as much. In the seventh
route's flat timing hold was +0.6 ps. A hold margin of 15 ps on the
input paths into the lane store, or a reference that is the same in
both sessions, would close it; neither is made yet.

**Clock slew over every pin of the top's tree.** 10 pins over 60 ps at SS
(89.0 ps), 3 at TT (80.5 ps) and 3 at FF (80.1 ps), against 121, 57 and
49 on the seventh route: the first two rounds' branch step split the slow
trunk nets. Left at SS: the output net of the clock gate clone
``clkgate_clone_0`` (89.0 ps at ``clkbuf_0_clknet_gate_clone_0/A``), the
new leaf ``eco_leaf101353`` (84.1 ps), ``wire81168`` (83.6 ps, the one-load
trunk net up the channel between ``u_bank1`` and ``u_bank2``, which has no
row for a buffer), the root's branch ``eco_branch101351`` (69.0 ps), the
clock pins of lane-store register file 1 (64.2 and 63.3 ps) and three
leaf buffer inputs of the lane crossbar's waiting lists (60.1 to
60.8 ps). The check's verdict line named the first failing log by file
name (FF) rather than the worst corner (SS); the make recipe now names the
worst.

The clock trunk reports that ``make handoff`` writes with the views
(``build/handoff/<level>/clock_trunk.txt``), totals::

  level ferrite_glu, trunk layers M6 M7, 2078 trunk nets
  on M6 and M7: 13462.0 of 16468.8 um (81.7%), pin access 1379.1 um (8.4%), outside 1627.7 um (9.9%)
  level merge_bank, trunk layers M5 M6, 261 trunk nets
  on M5 and M6: 2806.9 of 3273.7 um (85.7%), pin access 242.8 um (7.4%), outside 224.0 um (6.8%)

The top's trunk wire off M6-M7 is 1,627.7 um over 1,027 nets, the
longest 31.4 um (``clknet_balance_998``, on M4), against 1,599.4 um on the
seventh route; the partition's reads as on its first part (224.0 um off
M5-M6 over 169 nets), and its clock slew check too (13 pins over 60 ps at
SS, 64.3 ps).

``make signoff`` ended at 18:46 UTC, 38 minutes after it started (the
partition's sign-off run first, then the top's at 12 cores with the own
checks beside it). Its
hand-off step gathered 30 views of both levels with the run label given
on the command line, "release 1.0"; since the top was not signed off,
``make handoff`` was run again on the same databases with the label
"clean build, make signoff" (6 minutes, 30 files, manifest commit
b21d9b5). The views are built, not committed.

For the next part, the router response port's registers were read at
the final layout: the worst setup path from them at SS meets by 64.9 ps
(to their own clock gate's enable, whose clock would move with them),
the next by 85.2 ps (to ``rt_rsp_ready``), and the worst hold path into
them at FF by 15.3 ps (from ``rt_rsp_data[75]``). One balance buffer
ahead of the ``u_rsp_input`` clock gate, about 20 ps at SS, would bring
their port registers inside the window with room, and the hold pass
would take the inputs' hold back above its target.

Port stage, its pass tried
--------------------------

``flow/ferrite_glu/eco_port.tcl`` (commit fc3f8c5, ``make top-port``, a
stage after the feed stage and before the final stage) reads the port
registers at SS: the registers that a timing path from a data input port
reaches and those from which one reaches a data output port, scan and
reset ports left out, by clock. It delays the clock gate above any core
clock port register that lies further than 62.5 ps before their mean,
and then the leaf buffer above any still early or under no gate, by
balance buffers (BUFx2) ahead of its clock pin, until its port registers
lie 12 ps inside the window and its latest stays inside the window's
other side. Its pass alone, on the feed stage's routed database and its
extraction (not through make, the stage's route not run)::

  eco: port clk_core: 2178 port registers, mean clock arrival 548.1 ps, 54 over 62.5 ps from it, worst 70.8 ps
  eco: port registers below u_rsp_input.u_gate.u_icg: 518 of them, 1 BUFx2_ASAP7_75t_L ahead of u_rsp_input.u_gate.u_icg/CLK, earliest now 502.6 ps, latest 564.7 ps (window 497.6 to 598.6 ps)
  eco: port registers below clkbuf_balance_1: 3 of them, 2 BUFx2_ASAP7_75t_L ahead of clkbuf_balance_1/A, earliest now 517.3 ps, latest 517.6 ps (window 502.4 to 603.4 ps)
  eco: port register u_output_sequencer.flight_beat[1]$_SDFF_PN0_/CLK left at 619.0 ps
  eco: port register u_output_sequencer.flight_beat[0]$_SDFF_PN0_/CLK left at 619.0 ps
  eco: port clk_core after the edits, mean clock arrival 552.9 ps, 2 over 62.5 ps from it, worst 66.0 ps
  eco: port slow func, 2 clock gates and leaves later for port skew: setup WNS 5.3 ps (0), hold WNS 12.4 ps (0), slew pins 0

The pass times late rise arrivals, so its mean (548.1 ps) lies later than
sign-off's (509.9 ps) and its set (2,178 registers) differs from
sign-off's (2,272); in its terms the two ``flight_beat`` registers of
the output sequencer lie 66 ps after the mean, where sign-off read no
late register over at SS (its worst at TT and FF is the same register,
41.9 and 31.2 ps). The pass delays only, so it leaves them; the stage's
route and sign-off decide. The line_valid registers of ``u_rsp_input``,
sign-off's earliest, hang on the leaf ``clkbuf_balance_1`` under no gate
(479.6 ps in the pass's terms, 440.8 ps in sign-off's).

Next part
---------

``make top-port`` on this build (the copy of the feed stage's output, the
pass, the setup and hold passes with the hold margin at FF, the checks and
a route), ``make top-final``, and ``make signoff
SIGNOFF_RUN_FLAGS=--release`` again. The flat-timing hold miss at FF on
the input paths into the lane store (the input delay's reference differs
between the two sessions by 14.9 ps) needs its own fix: a hold margin on
those paths, or one reference for both sessions.
