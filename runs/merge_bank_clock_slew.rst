merge_bank clock slew
=====================

The SDC limits the slew on clock paths to 60 ps
(``set_max_transition -clock_path``). On the partition's fifth route and
its clean build, and as reported for a clean checkout of commit bd23a41,
13 pins of the tree read more than that at SS in the functional and shift
modes (``merge_bank:electrical:slew/func/SS`` and ``slew/shift/SS``, up to
64.6 ps at ``clkbuf_leaf_43_clk_core/A``): 12 leaf buffer inputs on
``clknet_2_0_0_clk_core``, where one BUFx12f drives 16 leaf buffers, and
the output of ``clkbuf_macro_2`` (62.7 ps), a BUFx12f that drives the two
25 fF clock pins of the waiter list's register file. This run builds the
partition from an empty ``build/`` with a tree stage that gives such
buffers a stronger size, and with two ECO changes that its first ECO
showed were needed. Eight threads, on a machine of 15 cores.

Tree stage (commit 368750e)
---------------------------

After the SRAM clocks are attached, the post-tree hook reads every
buffer-driven clock net at SS on placement parasitics, with the trunk
layers' resistance, and gives a buffer whose net reads more than 50 ps
the next size of BUFx12f, BUFx16f and BUFx24, for at most four rounds
(``repair_clock_slew`` in ``flow/merge_bank/clock_leaves.tcl``). On this
build's tree::

  clock_slew: round 1, clknet_2_0_0_clk_core 63.8 ps
  clock_slew: round 1, clknet_macro_2 63.0 ps
  clock_slew: round 1, clknet_2_1_0_clk_core 50.5 ps
  clock_slew: round 1, 3 clock nets over 50 ps at SS on placement parasitics
  ...
  clock_slew: round 3, clknet_2_0_0_clk_core 48.2 ps
  clock_slew: round 3, clk_core_regs 47.5 ps
  clock_slew: round 3, clknet_macro_2 44.3 ps
  clock_slew: round 3, clknet_2_1_0_clk_core 43.8 ps
  clock_slew: 5 clock buffer sizes changed

``clkbuf_2_0_0_clk_core`` and ``clkbuf_macro_2`` end as BUFx24 and
``clkbuf_2_1_0_clk_core`` as BUFx16f. The placement parasitics read
63.8 ps where the routed fifth route read 64.6 ps on the same net, so the
50 ps target keeps about 10 ps from the limit.

The tree's repair placed 3,570 hold buffers (3,583 without the change).
``make bank-port-skew-estimate`` reads the port registers' worst distance
from the mean clock arrival at SS on the tree stage's database: 49.0 ps,
against 48.6 ps on the tree of commit bd23a41's flow built from the same
placement in a separate folder.

A first trial, not committed, gave half of each slow net's loads a copy of
its driver instead. It split four nets, among them the root's, whose
slew the two earlier copies had raised from 38.7 to 60.1 ps. Its tree's
repair placed 3,881 hold buffers, and a diagnostic session on placement
parasitics with the platform's clock wire resistance read the port
registers' worst distance at 73.9 ps (301 over 62.5 ps), against 57.4 ps
on the unchanged tree in the same session, so the copies were dropped.

Route
-----

The synthesized netlist and the placement repeat the fifth route's
(setup +65.8 ps and hold +14.0 ps at SS, 29,042 cells). The global route
ended without overflow (32.04% of resources, 308,399 um); its repair
placed 832 buffers for slew and 134 hold buffers. The detailed route ended
with no marker after eight passes (14,306, 3,320, 2,650, 259, 56, 13, 13,
0) in 53.9 minutes and 15.6 GB, with 251,299 um of wire and 372,829 vias.

First ECO, and what sign-off found on it
----------------------------------------

The ECO stage of commit 368750e gave setup +8.5 ps at SS and hold +9.0 ps
at FF on the old wires. ``signoff run`` on a copy of that build (in a
second checkout, without the lock, so not a verdict of the project) passed
26 groups and failed two:

- ``electrical``: ``slew/func/SS`` and ``slew/shift/SS``, 2 data pins over
  100 ps, ``place12177/A`` (100.1 ps) and ``_35952_/C`` (100.0 ps), two
  loads of one net that the strongest AND3 drives. The ECO's slew pass had
  read 99.7 ps there, over its 90 ps target, but cut a wire only for a pin
  over the 100 ps limit.
- ``clocks``: ``port_skew/func/SS/clk_core``, 63.8 ps at
  ``u_fill.line_data[311]`` (limit 62.5 ps), 25 of 806 port registers over.
  The response line registers under leaves 9 to 17 of ``clk_core_regs``
  lay 57 to 64 ps after the mean. The fifth route read 57.1 ps there.

The own clock slew check passed on that build at every corner and mode:
57.3 ps at SS at ``u_lookup.g_entry[26].u_entry.u_tag_gate.u_icg/CLK``,
53.2 ps at TT and 51.8 ps at FF, over 5,666 pins.

ECO changes (commit 391a18a)
----------------------------

- The slew pass cuts the wire to an input pin that no stronger driver
  brings under the 90 ps target, instead of only a pin over 100 ps.
  Here it cut the nets to ``place12177/A`` and ``place12722/A`` (91.8 ps).
- A port skew pass runs first, at SS, on the routed database's
  parasitics. Each round takes the port register farthest from the mean
  arrival, walks its clock path up from the leaf and keeps the first
  buffer whose next faster flavour brings the worst distance down. A
  flavour keeps the outline and pins, so no clock wire changes. It stops
  under 57 ps. Here it moved eight leaves of ``clk_core_regs`` and
  ``clkbuf_2_2__f_clk_core_regs`` from LVT to SLVT::

    eco: port skew at SS 63.5 ps at u_fill.line_data[311]$_DFF_P_/CLK, mean 231.4 ps, 803 port registers
    eco: port skew, clkbuf_leaf_12_clk_core_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 63.5 to 62.4 ps
    ...
    eco: port skew, clkbuf_2_2__f_clk_core_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, 58.5 to 53.5 ps

- The response chains are timed with the port pass's edits, since it
  moves the clocks of the registers they feed. With the pass after the
  chains instead, the chains kept steps chosen for the old clocks, and
  setup at SS stopped at +1.4 ps on the old wires on
  ``rsp_data[342]`` to ``u_fill.line_data[342]``; timed after it, the
  setup pass ends at +9.6 ps.
- The cut's buffer takes every load of the net that is over the target,
  at the midpoint between the driver and their centre. A cut for
  ``place12177/A`` alone, tried first, left ``_35952_/C`` on the whole
  wire at 102.8 ps once routed, and the path through the cut, from
  ``u_fill.line_row[2]`` to a lookup entry's state gate, read -21.4 ps at
  SS, where it had +27.4 ps on the first ECO without the cut.

Results
-------

The ECO stage at commit 391a18a, from the same route::

  eco: port slow, 9 clock buffers one flavour faster, port skew 53.5 ps at u_fill.line_data[311]$_DFF_P_/CLK: ...
  eco: setup slow, 94 cells swapped, 17 drivers resized, 2 wires cut: setup WNS 9.6 ps (0), hold WNS 25.9 ps (0), slew pins 0
  eco: hold fast, 10 hold buffers: setup WNS 150.4 ps (0), hold WNS 7.0 ps (0), slew pins 0
  eco_route: 29 cells placed, 52 nets to route
  eco_route: 159 trunk nets with wire off the trunk layers to route again
  eco_route: detailed route markers 0

The ECO's route ended with no marker after nine passes (3,577, 809, 494,
103, 34, 22, 9, 9, 0). The flow's final timing, one session for each
corner and mode:

============  ======================  =====================  ===============
corner, mode  setup WNS (violators)   hold WNS (violators)   slew > 100 ps
============  ======================  =====================  ===============
SS func       +3.3 ps (0)             +24.4 ps (0)           0
SS shift      +2,171.2 ps (0)         +30.4 ps (0)           0
TT func       +109.8 ps (0)           +16.7 ps (0)           0
TT shift      +2,275.7 ps (0)         +16.7 ps (0)           0
FF func       +147.9 ps (0)           +4.0 ps (0)            0
FF shift      +2,315.2 ps (0)         +7.3 ps (0)            0
============  ======================  =====================  ===============

======================================  ======================  ======================
figure                                  fifth route             this run
======================================  ======================  ======================
clock pins over 60 ps at SS (own)       13 (64.6 ps)            0 (58.0 ps)
clock pins over 60 ps at TT, FF (own)   0 (51.8, 47.6 ps)       0 (53.9, 52.5 ps)
port skew at SS (sign-off ``clocks``)   57.1 ps                 53.8 ps
setup at SS, hold at FF                 +6.1 ps, +7.9 ps        +3.3 ps, +4.0 ps
trunk wire off M5-M6 (own)              219.4 um                214.4 um
SLVT share (own)                        10.9%                   11.0% of 34,464 cells
======================================  ======================  ======================

The worst clock pin at SS is now ``u_lookup.g_entry[26].u_entry.u_tag_gate.u_icg/CLK``
(58.0 ps), on a leaf net that the tree stage read under its 50 ps target.

Sign-off
--------

``make signoff-check-merge_bank NUM_CORES=12`` in this checkout, with the
lock compared::

  PASS  electrical   13 of 13 items passed, 83 s
  PASS  slack        36 of 36 items passed, 83 s
  PASS  clocks       10 of 10 items passed, 439 s
  PASS  drc          3 of 3 items passed, 474 s
  PASS  routing      6 of 6 items passed, 532 s
  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (``make -k bank-own-checks NUM_CORES=2``): clock slew passes at
every corner and mode, SLVT 11.0% passes, and the clock trunk check fails
with 214.4 um off M5 and M6, which stays a pending item.

.. image:: merge_bank_clock_slew.png

The final partition: flops red, clock gates yellow, buffers green, other
cells blue, filler grey, the SRAMs dark grey.

Not run
-------

- The top was not built again. Its builds so far took the partition's
  earlier views, and its next build takes these, whose clock arrivals
  differ.
- The hand-off views were not written again for this build.
- The planted fault of the own clock slew check was not run again.
