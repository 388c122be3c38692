ferrite_glu ECO stage
=====================

The top now has a timing ECO stage between detailed routing and the final
stage (``make top-eco``), built like the partition's. It starts from the
routed and filled database, extracts its parasitics once, and then judges
one corner and mode a session, reading them as sign-off does. Each pass
writes its edits as a Tcl file, and a last session makes all of them in the
routed database and routes only the nets they touch. The final stage reads
the database that the ECO writes.

======  ==================  ==================================================
pass    corner, mode        edits
======  ==================  ==================================================
guard   FF func             no edit, a list of the cells on hold paths under
                            15 ps, which the setup pass leaves
setup   SS aged func        flavour steps toward SLVT on failing paths, drive
                            steps that gain 1 ps at the endpoint, slew repair
                            of data pins over their limit (a stronger driver
                            to 90 ps, else a BUFx4f halfway along the wire)
hold    FF func, FF shift,  BUFx2 in front of register inputs and macro inputs
        SS func, SS shift   under 5 ps, at most four an endpoint, a faster
                            flavour where SS setup would suffer
check   every corner and    no edit, fails on an endpoint that misses after
        mode                the edits and did not before, or misses by more
======  ==================  ==================================================

No pass edits a cell on a clock net, a clock cell, a register, a partition
or a register file, so the clock tree and its trunk keep their cells. What
a pass cannot mend it lists as left, and the setup pass ends when a round
finds nothing to change.

Test on the fourth route
------------------------

The stage ran on a copy of the fourth route's routed database
(``runs/top_fourth_route.rst``), with the partition views that it was built
with (those of ``runs/merge_bank_port_chains.rst``). Four threads for the
timing sessions, eight for the detailed route.

The passes, on the old wires' parasitics::

  eco: setup slow func, routed: setup WNS -395.6 ps (114), hold WNS -8.6 ps (19), slew pins 631
  eco: setup slow func, flavour round 1, 908 cells one flavour faster: setup WNS -395.6 ps (6), ...
  eco: setup slow func, flavour round 2, 0 cells one flavour faster: setup WNS -395.6 ps (6), ...
  eco: setup slow func, 908 flavour steps, 34 of 182 drive steps kept: setup WNS -329.1 ps (6), ...
  eco: setup slow func, 216 drivers stronger, 190 wires cut: setup WNS -168.4 ps (1), ..., slew pins 54
  eco: hold fast func, 13 hold buffers: setup WNS 258.6 ps (0), hold WNS 5.1 ps (0), slew pins 17
  eco: hold fast shift, 4 hold buffers: setup WNS 1153.9 ps (0), hold WNS 9.2 ps (0), slew pins 17
  eco: hold slow func, 60 hold buffers: setup WNS -168.4 ps (1), hold WNS 4.6 ps (0), slew pins 54
  eco: hold slow shift, 0 hold buffers: setup WNS 1051.9 ps (0), hold WNS 26.8 ps (0), slew pins 54
  eco: setup left at clkgate_clone_12/ENA -168.4 ps

=====================  ==========================================================
kind                   edits
=====================  ==========================================================
flavour steps          908 cells (465 to SLVT, 443 to LVT), no new wires
drive steps, setup     34 cells
slew, drivers          216 drivers stronger (mostly BUFx3 to BUFx4 up to BUFx24)
slew, wires cut        190 BUFx4f halfway along strip wires and partition outputs
hold                   77 BUFx2 in RVT: at SS in func 58 on the lane crossbar's
                       waiting beats and two on the split drain FIFO, at FF in
                       func nine on window registers, one on a scan hop and
                       three halfway to ``u_bank0/scan_in`` pins, at FF in
                       shift two on the APB reset synchronizer's first stage
                       and two on APB bridge registers
=====================  ==========================================================

Every cell a flavour step changes keeps its outline, so only resized and
new cells are legalized (the others locked), and only their nets lose
their wires. The incremental global route gives those nets new guides.

The first route attempt stopped in its third pass after 28 minutes::

  [INFO DRT-0199]   Number of violations = 13510.
  [INFO DRT-0199]   Number of violations = 1633.
  [ERROR DRT-1231] Pin u_rsp_strip.west_data\[148\]$_DFF_P_/SE does not have access point

That pin's net (``net68291``, a scan enable branch of 17 pins) was not
touched by any edit, so the stage lists the pin for its second attempt,
which routes that net again as the partition's ECO does. The second attempt
stopped before routing, because the pin's name went to the router's session
on make's command line, where make expanded the ``$_`` of ``$_DFF_P_``::

  Error: eco_route.tcl, 78 eco_route: no pin u_rsp_strip.west_data\[148\]/usr/bin/flockDFF_P_/SE

The session now reads the names from ``reroute.txt`` itself. Without the
router, that session ran in 30 seconds on the test database: every edit
made, 515 new and resized cells legalized with the others locked (at most
88.3 um of displacement), 916 nets to route including ``net68291``, and fill
placed again. The second attempt has not
run since, so the route, the clock-net comparison and the final timing of
the ECO'd database are still to come. The first attempt peaked at 32.9 GB.

Results on the old wires
------------------------

The check passes time every edit on the parasitics of the routed database,
one corner and mode a session. The new and resized cells' wires are not in
them yet, so these figures are estimates for the routed ECO.

============  ================================  ================================  ==============
corner, mode  setup WNS, before and after (ps)  hold WNS, before and after (ps)   slew rows
============  ================================  ================================  ==============
SS func       -395.6 (114) to -168.4 (1)        -8.6 (19) to +4.6 (0)             631 to 54
SS shift      +1,051.9 (0) to +1,051.9 (0)      -15.8 (1) to +26.8 (0)            631 to 54
TT func       +24.2 (0) to +216.4 (0)           +12.3 (0) to +12.3 (0)            177 to 20
TT shift      +1,121.3 (0) to +1,121.3 (0)      -13.7 (1) to +17.7 (0)            177 to 20
FF func       +168.9 (0) to +258.6 (0)          +1.0 (0) to +5.1 (0)              137 to 17
FF shift      +1,153.9 (0) to +1,153.9 (0)      -12.8 (1) to +9.2 (0)             137 to 17
============  ================================  ================================  ==============

The slew rows count every pin over its limit, clock pins included. The
routed figures equal the fourth route's final timing, so the stage reads
the database as the final stage does.

Test on the sixth route
-----------------------

The same stage then ran on a copy of the sixth route's routed database
(*ferrite_glu sixth route*, the drain FIFO regions), with the partition views
it was built with (*merge_bank fourth route ECO*). The passes took 485
flavour steps and 41 of 52 drive steps for setup, 25 stronger drivers and 17
wires cut for slew, and 23 BUFx2 for hold (19 at SS inside the address lanes,
three at FF in shift on the APB reset synchronizer and the APB bridge, one at
FF on the router's response data into ``u_rsp_input.line_data[35]``). On the
old wires' parasitics:

============  ================================  ================================  ==============
corner, mode  setup WNS, before and after (ps)  hold WNS, before and after (ps)   slew rows
============  ================================  ================================  ==============
SS func       -90.5 (55) to -35.8 (1)           -13.4 (14) to +5.4 (0)            63 to 25
SS shift      +1,100.6 (0) to +1,100.6 (0)      -17.3 (1) to +22.4 (0)            63 to 25
TT func       +133.9 (0) to +157.1 (0)          +9.5 (0) to +18.8 (0)             18 to 0
TT shift      +1,151.4 (0) to +1,151.4 (0)      -14.9 (1) to +16.0 (0)            18 to 0
FF func       +225.5 (0) to +239.1 (0)          +1.6 (0) to +5.4 (0)              13 to 0
FF shift      +1,176.9 (0) to +1,176.9 (0)      -13.9 (1) to +5.7 (0)             13 to 0
============  ================================  ================================  ==============

The setup miss left is the response input's clock-gate enable
(``u_rsp_input.u_gate.u_icg/ENA``, -35.8 ps), whose path has no cell left
that a flavour or drive step can speed up. The 25 slew rows left at SS were
not read pin by pin in this session.

Its detailed route started with ten threads at 03:33 and was killed by the
kernel's out-of-memory handler in the first pass, at 19.4 GB, while the
top's sign-off run and the partition's sign-off run used the rest of the
machine's 47 GB. A second start with twelve threads, after both sign-off
runs had ended, was still in the router's first pass after about 30
minutes, beside the CI run, and was stopped at the end of the session. So
the routed ECO, its clock-net comparison and its final timing are still to
come on this database too, and the router's time on a whole top for a few
hundred changed nets needs a look: the fourth route's test took 28 minutes
to its third pass.

What the ECO cannot mend
------------------------

The setup miss that is left is the clock-gate enable of the split drain
FIFO (bank 2, word 1): ``clkgate_clone_12/ENA`` at -168.4 ps on the old
wires, from -395.6 ps. Drive steps and the slew repair along its wire took
it that far, and a second flavour round found nothing left to change on its
path. Its enable crosses the die, and only a placement of the FIFO in one
region mends it. Slew is left
on eight driver pins whose nets have several loads and no stronger driver
of the same function (``place62421/Y``, ``_61693_/Y``, ``_66840_/Y``,
``place58426/Y``, ``_89612_/Y``, ``_64922_/Y`` and the QN pins of
``u_lane_xbar.credit_available[0]`` and ``u_lane_xbar.g_lookup[0].g_port[1].tag_reg[27]``).

The check passes were amended after the route had started, so that they
fail on any endpoint that misses after the edits and did not before, or
misses by more. They were run again with that script on the same edits and
passed in all six corners and modes. With three BUFx2 added in front of
``u_lane_store.g_lane[7].u_bank.u_ram/wdata_in[53]`` (7.1 ps of setup) the
SS check failed, as it must::

  eco: setup worse after the edits at u_lane_store.g_lane[7].u_bank.u_ram/wdata_in[53] -76.7 ps
  Error: eco.tcl, 457 eco: slow func has 1 endpoints worse after the edits

Not run on this database: the routed ECO (above), the final stage, the
GDS, sign-off, flat timing and the scan shift simulation. The final stage's
bump comparison will fail on this copy, because the fourth route's grid is
older than ``signoff/ferrite_glu_bumps.toml``.

The response input's gate enable and the clock slew
---------------------------------------------------

The setup miss left by the stage on the sixth route is the enable of the
response input's clock gate. We read its path on the sixth route's final
database at SS aged (launch clock 556.9 ps, the gate's clock 328.7 ps, so the
data has 1,480.7 ps to arrive against 1,571.1 ps)::

  u_rsp_input.ready$_SDFF_PN0_/CLK   (27.9, 58.1)   556.9  leaf 57 of the west trunk, seven balance BUFx2 above it
  .../QN                                            626.8
  9 repeaters along the south strip  to (295.4, 38.7) 1009.0  about 530 um of net
  _83550_ INVx4                      (394.0, 38.5)  1047.3
  13 repeaters up x = 446            to (396.4, 212.6) 1362.9  about 280 um
  _89797_ AO21x2, A2                 (396.7, 214.2) 1386.5
  5 BUFx3 back south-east            to (454.2, 165.4) 1568.9  about 150 um
  u_rsp_input.u_gate.u_icg/ENA       (465.9, 146.6) 1571.1  slack -90.5 ps

=============================  =========================================
stage                          delay (ps)
=============================  =========================================
clock to QN                    69.9
south strip repeaters          382.2
inverter                       38.3
repeaters to the north strip   315.6
AO21                           23.6
repeaters to the gate          184.6
=============================  =========================================

The register sits at the die's west edge, beside the reset synchronizer
whose output it samples and beside its scan neighbours, while every one of
its loads is at the east end: the gate enable, the ``line_valid`` logic and
``rt_rsp_ready``. The AO21 that forms the enable stands in the north strip
beside the ``line_valid`` logic, 136 um from the gate it feeds. A clock gate
is clocked a subtree earlier than the registers around it (here 228 ps), so
its enable has only about 300 ps for wire, and this one crossed about 960 um.
The second path into the same pin, from ``rt_rsp_valid`` at the east edge
(479.3, 62.0), went north to the AO21 and back and missed by 76.9 ps. Flavour
and drive steps took both to -35.8 ps, and nothing on them was left to step.

A new pass, ``relocate`` (SS, functional mode), runs after the setup pass
on the endpoints that still fail and moves a cell instead of sizing it:

- A gate whose output runs through a chain of single-load repeaters to one
  endpoint 100 um or more away is placed beside the endpoint. The chain is
  turned round to bring the input whose driver stands nearest its start,
  and each other input is taken from the point of its own repeater chain
  nearest the new place, with repeaters where that is still far.
- A register whose output runs through such a chain to loads 100 um or more
  away is moved beside them and clocked from the nearest leaf of its own,
  ungated clock within 60 um. The chain is turned round to bring the
  register's input, its scan enable is taken from a register on the new
  leaf, and its two scan hops get a BUFx4f every 60 um, so the chain order
  and the stitch report stay as they are.

The pass repeats until a round moves nothing, since each move can bring
another path of the endpoint to the front. On the sixth route it moved the
AO21 beside the gate (its A2 now comes through the five turned BUFx3, its A1
from the ``rt_rsp_valid`` chain at (448.6, 121.9), its B through two
repeaters), which left -10.5 ps on the path from the register, and then the
register to (371.3, 37.2) on ``clknet_balance_33``, with its input brought
through the nine south strip repeaters. The enable then reads +175.8 ps.
Both leave the function as it was (a moved register, a moved gate and buffers). Run first
ahead of the setup pass, the gate rule had also moved eleven gates in front of
the lane crossbar's lookup registers, which flavour and drive steps mend as
well, so the pass now comes after the setup pass.

Clock slew
~~~~~~~~~~

A second new pass, ``leaves`` (SS, functional mode, before the setup pass),
splits every clock leaf whose registers, gates or macros see more than 55 ps.
A BUFx12f like the leaf's own is placed at the centre of the sinks in the
leaf's farther half and hung on the leaf net itself, so no net above the
leaf buffers gains a pin. Where the leaf buffer's own input is already over
55 ps, the buffer that drives it first gets the smallest stronger size that
brings its net under 55 ps. On the sixth route it split the two register
leaves (``clknet_4_12__leaf_clknet_trunk_south``, 69.1 ps, and
``clknet_balance_5``, 67.3 ps) and the eight lane store macro leaves (55.3 to
58.9 ps), and sized up three balance buffers (``clkbuf_balance_310`` BUFx2 to
BUFx8, whose net read 129.4 ps, ``clkbuf_balance_500`` to BUFx6f, 114.2 ps,
``clkbuf_balance_550`` to BUFx4f, 96.3 ps). The clock nets above the leaf
buffers keep their wires, apart from the three short balance hops.

The clock arrival that the two passes move, from the check passes:

=============================================  ================  ================
sinks                                          SS (ps)           FF (ps)
=============================================  ================  ================
10 registers on ``clknet_leaf_27`` (west)      -40.2             -14.5
9 on ``clknet_balance_13``                     -37.3             -15.3
12 on ``clknet_balance_16``                    -24.7             -10.8
lane store macros 2 to 7                       -28.5 to -12.4    -11.8 to -6.0
lane store macros 0 and 1                      +12.1 to +12.8    +3.7 to +5.0
8 registers of ``clknet_4_12`` (split)         +1.5 to +2.4      -9.3 to -8.4
7 registers of ``clknet_balance_5`` (split)    +3.6 to +9.0      -7.3 to -2.1
``u_rsp_input.ready`` (moved)                  -14.7             -24.5
=============================================  ================  ================

The new leaf nets have no wires in the old parasitics, so the split leaves'
figures leave out their wire. The balance buffers made strong take up to
40 ps off their subtrees, which the hold passes then see.

Results on the old wires
~~~~~~~~~~~~~~~~~~~~~~~~

The whole stage on a copy of the sixth route's routed database, one corner
and mode a session with two threads, the partition views it was built with:

============  ==========================  ==========================  ==========  ===================
corner, mode  setup WNS, routed to after  hold WNS, routed to after   slew rows   worst clock sink
============  ==========================  ==========================  ==========  ===================
SS func       -90.5 (55) to +4.9 (0)      -13.4 (14) to +5.4 (0)      63 to 17    69.1 to 54.9 ps
SS shift      +1,100.6 to +1,101.6        -17.3 (1) to +20.5 (0)      63 to 17    69.1 to 54.9 ps
TT func       +133.9 to +187.3            +9.5 to +18.8               18 to 0     64.8 to 47.9 ps
TT shift      +1,151.4 to +1,152.2        -14.9 (1) to +16.0 (0)      18 to 0     64.8 to 47.9 ps
FF func       +225.5 to +272.0            +1.6 to +5.4                13 to 0     63.7 to 44.9 ps
FF shift      +1,176.9 to +1,177.4        -13.9 (1) to +5.5 (0)       13 to 0     63.7 to 44.9 ps
============  ==========================  ==========================  ==========  ===================

The setup pass made the same 485 flavour steps and 41 drive steps as
before, and the hold passes added 27 BUFx2 (19 in the address lanes at SS,
five at FF in the functional mode, three at FF in shift). The check passes
found no endpoint made worse in any corner and mode. No register, gate or
macro clock pin is over 55 ps at SS. The 17 slew rows left at SS are nine
clock buffer inputs on the nets above the leaf buffers (``clkbuf_leaf_49``
to ``52`` of the west trunk and ``clkbuf_leaf_2`` to ``6`` of
``u_lane_xbar.older_clk``, 100.9 to 106.1 ps), which this stage leaves to
the tree, and eight data pins at 101.3 to 102.3 ps on wires that the setup
pass cut once. The clock slew check reads OpenSTA's ``is_clock`` property,
which marks register, gate and macro clock pins only, so those buffer
inputs are not among its figures.

The detailed route of the leaves and relocate edits alone (29 cells placed,
54 nets, eight threads) stopped in its first pass, 17 minutes in, at 80% with
312 violations and a peak of 35.9 GB, on a pin of a net that no edit
touched::

  [ERROR DRT-1231] Pin u_drain_xbar.g_bank\[0\].g_word\[1\].u_fifo.g_place\[1\].word\[24\]$_DFF_P_/SE does not have access point

The stage's second attempt routes that net again. It was not started, since
the router lock was wanted for the next top run. The clock-net comparison
passes on two equal databases and fails on two different runs' databases
(254 nets gone, 319 new nets that are no leaf split).

Not run: the routed ECO of these edits, the final stage and sign-off. Every
figure above rests on the sixth route's parasitics, in which the moved
cells' new wires, the scan hop repeaters and the split leaves have no wire,
so they are estimates.
