ferrite_glu skew round with wire models on the seventh route
==============================================================

This run repeats the ECO stage's third round, the skew round, on the same
input as ``runs/top_eco_skew_round.rst``: the seventh route's database
after the first two rounds (the same file, by its md5 sum). The skew pass
is changed (commit 716e085) so that it reads the wires of the nets it
creates and reconnects, and so that it removes the leaves it leaves
without a load. Timing sessions with 6 threads, the detailed route with 7,
the final stage with 6, ``signoff run`` with 5.

Cause
-----

On the last run the registers that the skew pass hung on leaves of their
own came 8 ps later to 46 ps earlier, where the pass had read 23 to 59 ps
earlier. Read on that run's round input and final layout at SS (arrival
late / early, and slew, at the tap's balance buffer and the new leaf
buffer):

==========================================  ======================  ======================
pin                                         round input             final layout
==========================================  ======================  ======================
``clkbuf_balance_1127/Y`` (``g_strip[2]``)  453.9 / 380.4 ps, 9.7   465.0 / 388.9 ps, 31.3
``clkbuf_balance_1165/Y`` (``g_strip[0]``)  511.8 / 432.3 ps, 8.9   526.2 / 443.6 ps, 36.2
``clkbuf_balance_1116/Y`` (``g_strip[3]``)  451.9 / 379.4 ps, 8.9   470.6 / 394.6 ps, 47.9
``clkbuf_balance_1048/Y`` (``g_strip[1]``)  447.5 / 375.6 ps, 8.9   480.2 / 403.5 ps, 84.6
==========================================  ======================  ======================

Each tap is driven by a BUFx2 balance buffer. The pass had placed each new
BUFx4f beside its register, so the tap grew a branch of 10 to 55 um, which
slowed the BUFx2's edge from 9 ps to 31 to 86 ps and its delay by 11 to
33 ps; the slow edge then slowed the new buffer too. The pass did not see
this: in its timing session a net whose pins change loses its extracted
parasitics, and a new net has none, so both timed as wires of no length.
(A session on the final layout with a BUFx4f added to a tap shows the
tap's wire capacitance read as 0.00 fF once the pin is connected.)

Change
------

Commit 716e085, in ``flow/ferrite_glu/eco.tcl`` and ``eco_edits_top.tcl``:

- The new leaf buffer stands beside the tap's pin nearest to the register,
  so the weak balance buffer sees one more buffer input and a wire of about
  a micron, and the new BUFx4f drives the longer wire to the register.
- Each net that the pass reconnects keeps a model of the wire capacitance
  it had (a pi model at its driver), and each new net gets a pi model and
  an Elmore delay from its length in the placement, at the mean resistance
  and capacitance per micron of M2 and M3, or of M4 and M5 from 30 um on,
  where the stage routes it (``ECO_LIFT_UM``).
- The pass tries the first tap that the old wires allow, reads the
  register's arrival with those models plus the tap's old wire delay to the
  chosen pin, and moves the buffer one tap further up until the register
  comes early enough.
- A leaf whose registers all have leaves of their own goes, with each
  balance buffer above it that fed only it (``remove_clock_buffer``), and
  the stage's clock-net comparison accepts a removed net only where its
  driver is gone and each of its loads is gone too or clocked by a skew-pass
  leaf. ``make eco-clock-fault`` plants two bad inputs in the ECO's output
  (a register on a skew-pass gate net; a balance buffer taken out while
  its net still clocks three registers, which move to the net above it)
  and fails if the comparison passes either; on this run's database it
  failed on both::

    eco_clock: the clock network changed, 1 nets gone or new that are no leaf split, skew-pass leaf or removed dead branch (eco_skew_net98687)
    eco_clock: the clock network changed, 1 nets gone or new that are no leaf split, skew-pass leaf or removed dead branch (clknet_balance_40)

- The pass prints each pair's skew expected after its edits, from the top
  pins' new arrivals (the partitions' side unchanged).

How it ran
----------

A copy of the two rounds' build, with the round's flat timing session,
netlist and extraction taken over from the last run (same input); the
round's passes and route are the commands that ``make -n top-eco`` gives
at commit 716e085, then ``make top-final``. The first detailed route of the
clean ``make signoff`` (partition, started at the same time) held the route
lock, so this route waited 33 minutes for it.

The skew pass::

  eco: skew 128.0 ps at g_strip[2].u_lookup_strip.bank_valid[1]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1127 at (260.96, 32.80), 2 levels up: needs 36.0 ps, gains 40.1 ps with the wire models (40.7 ps on the old wires)
  eco: skew 136.4 ps at g_strip[1].u_lookup_strip.bank_valid[0]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1229 at (205.95, 32.00), 3 levels up: needs 44.4 ps, gains 58.0 ps with the wire models (58.5 ps on the old wires)
  eco: skew 106.0 ps at g_strip[1].u_lookup_strip.bank_valid[1]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1048 at (265.01, 37.66), 1 levels up: needs 14.0 ps, gains 21.6 ps with the wire models (23.0 ps on the old wires)
  eco: skew 130.6 ps at g_strip[3].u_lookup_strip.bank_valid[1]$_SDFF_PN0_/CLK, a leaf of its own on clknet_balance_1117 at (345.86, 34.70), 3 levels up: needs 38.6 ps, gains 58.5 ps with the wire models (62.3 ps on the old wires)
  eco: clkbuf_balance_35 removed, it clocked nothing
  eco: clkbuf_balance_1125 removed, it clocked nothing
  eco: clkbuf_balance_1126 removed, it clocked nothing
  eco: 0 register pairs expected over 100 ps after the edits
  eco: skew slow func, 8 registers on leaves of their own, 3 clock buffers removed, 8 clock gates later: setup WNS 6.1 ps (0), hold WNS -9.4 ps (1), slew pins 0

(four of the eight registers shown; the clock gates got the same balance
buffers as on the last run.) ``g_strip[3].bank_valid[1]`` hangs one tap
further up than on the last run: with the models, two levels up read less
gain than it needed. The hold pass at FF then added 6 hold buffers (hold +5.0 ps
in its session); the other passes found nothing to do.

The route placed 23 cells and routed 48 nets (6 off M2 and M3), from 227
markers to none in 4 passes and 33 minutes, peak 36.3 GB. The clock-net
comparison passed::

  eco_clock: 17 clock nets added by leaf splits and the skew pass, 3 removed with the branches that clocked nothing
  eco_clock: 59 of 3490 clock nets rerouted, 33 of them trunk nets, 2273.7 um of their wire before and 2129.4 um after

The new leaf buffers stand 0.7 to 2.5 um from their taps' pins (tap wires
0.7 to 2.5 um; 10 to 56 um on the last run), and drive 2.7 to 56.5 um to
their registers.

Result
------

Clock arrival in flat timing at SS, before (the round's own session) and
after (the final layout), against what the pass expected:

==================================  ==========  ======  ========  ========
register or gate                    before      need    expected  gained
==================================  ==========  ======  ========  ========
``g_strip[0]`` ``bank_valid[0]``    516.9 ps    16.1    24.5      15.1
``g_strip[0]`` ``bank_valid[1]``    516.6 ps    16.8    21.4      15.3
``g_strip[1]`` ``bank_valid[0]``    501.7 ps    44.4    58.0      54.6
``g_strip[1]`` ``bank_valid[1]``    470.3 ps    14.0    21.6      18.0
``g_strip[2]`` ``bank_valid[0]``    476.8 ps    35.0    38.3      35.2
``g_strip[2]`` ``bank_valid[1]``    476.9 ps    36.0    40.1      36.1
``g_strip[3]`` ``bank_valid[0]``    482.1 ps    35.2    44.4      39.0
``g_strip[3]`` ``bank_valid[1]``    484.6 ps    38.6    58.5      59.6
strip gates (8), later by           369 to 428  1.6 to  16.6 to   17.8 to
                                                26.1    34.4      40.4
==================================  ==========  ======  ========  ========

The registers gained 9.4 ps less to 1.1 ps more than the pass expected
(last run: 16 to 47 ps less). The two ``g_strip[0]`` registers, whose new
buffers share one BUFx2 tap, gained 15.1 and 15.3 ps where they needed
16.1 and 16.8 and the pass read 24.5 and 21.4; why the models read them
6 to 9 ps early was not traced. Their pairs end at 93.0 and 93.5 ps, inside
the limit, and above the pass's 92 ps target.

Final timing, one corner and mode a session:

=============  ======================  ======================  ==========
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ==========
SS func        +6.1 ps                 +7.5 ps                 0
SS shift       +1,073.6 ps             +32.1 ps                0
TT func        +174.8 ps               +8.7 ps                 0
TT shift       +1,133.8 ps             +19.9 ps                0
FF func        +239.7 ps               +2.3 ps                 0
FF shift       +1,163.6 ps             +9.1 ps                 0
=============  ======================  ======================  ==========

Sign-off and own checks
-----------------------

``signoff run signoff/ferrite_glu.toml --record`` on this database (five
cores, 71 minutes, drc the last to end)::

  SIGNOFF PASS ferrite_glu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack 36 of 36: setup +6.1 ps at SS (``u_rsp_input.line_data[400]`` to
``u_window_regs.g_window[7].active_base_line[5]/SI``), hold +2.3 ps at FF
on the same scan hop as on the last run
(``u_req_arbiter.strip_credit[1]`` to
``g_strip[0].u_req_strip.arbiter_node[1]/SI``). Clocks 16 of 16: clock
slew at TT 53.9 ps, 0 of 14,327 pins over 60 ps; port skew at SS 27.7 ps
(``clk_core``) and 71.6 ps (``pclk``, limit 500). Electrical 13 of 13,
routing 6 of 6, drc 3 of 3, lvs 7 of 7, ir (VDD 1.02%, VSS 1.21%,
estimates) and levels pass.

Own checks on the final layouts (inner ``make`` targets with every stage
held, partition: its fifth route):

======================  ======  ===============================================
check                   result  figure
======================  ======  ===============================================
flat timing             PASS    setup +6.1 ps at SS, hold +0.6 ps at FF (a
                                boundary path), +7.5 ps at SS
hierarchy skew          PASS    worst 93.5 ps over 6,680 register pairs
                                (``g_strip[0].u_lookup_strip.bank_valid[1]``
                                to ``u_bank0``'s port 1 input gate); 8 pairs
                                over 100 ps and 113.8 ps on the last run
combined IR drop        PASS    0.81% at worst, estimates
top clock trunk         FAIL    1,599.4 um off M6-M7 away from pins, over
                                2,055 trunk nets; no trunk net without wire
                                (1,604.4 um and ``clknet_balance_35`` on the
                                last run)
top clock slew          FAIL    every pin of the tree: 121 over 60 ps at SS
                                (99.3 ps at ``clkbuf_trunk_west_0/A``), 57 at
                                TT (96.0 ps), 49 at FF (95.7 ps)
top SLVT share          PASS    9.3% of 97,084 cells
scan shift, top         PASS    112 of 112 chains, 29,953 flops
======================  ======  ===============================================

Hierarchy skew per partition at SS (worst pair each way):

========  ==============  ============
copy      to partition    to top
========  ==============  ============
u_bank0   93.5 ps         81.3 ps
u_bank1   88.0 ps         88.3 ps
u_bank2   91.9 ps         -82.2 ps
u_bank3   88.2 ps         77.5 ps
========  ==============  ============

.. image:: top_skew_wire_models.png

The final top: partitions and the lane store grey, flops red, clock gates
yellow, buffers green, other logic blue, filler light grey. The layout is
the two rounds' layout with this round's 23 new cells.

What is left
------------

- The top's clock slew over every pin of the tree (121 pins at SS). Read
  on the last run's final layout at SS, the 124 pins lie on 30 nets. A
  stronger driver, tried on each, brings only the eight register-file
  leaf buffers (BUFx12f, 65 ps at their outputs) under 60 ps (54 ps as
  BUFx16f); the root's net to the west trunk (99.3 ps, BUFx24 already),
  the lane crossbar's gated trunks (BUFx12f to BUFx24 driving 8 to 12 leaf
  buffers over 60 to 95 um of M6 and M7, 63 to 90 ps) and the west trunk's
  branches stay over 60 ps with the strongest buffer, so they need a tree
  with more branch points, not an ECO.
- The top's trunk wire off M6-M7 (1,599.4 um) belongs to the same tree.
- The skew pass read the two ``g_strip[0]`` registers, on one BUFx2 tap,
  6 to 9 ps early; the cause is not traced, and their pairs end 1.0 and
  1.5 ps above the pass's target (inside the limit).
