ferrite_glu sixth route
=======================

This is the first run of *ferrite_glu drain FIFO regions* taken through
detailed routing, the final stage and a sign-off run. It has each drain FIFO
in its own region before global placement (the variant that cut the rows at
the lane store's pin edge back, see that record), the repair of hold once
more after the last slew repair (commit ae7a279, copied into the run before
its global route reached that step), and the views of the partition's
fourth route with its ECO (*merge_bank fourth route ECO*). Detailed route
with 12 threads, final stage with 8. The ECO stage was not part of this
flow yet, so the figures below are the router's and the final stage's.

Detailed route
--------------

The router converged in nine passes, from 41,977 markers after the first to
none, in 48 minutes 50 seconds with a peak of 38.5 GB (the fourth route:
33,301 markers after the first pass, 41 minutes, 34.8 GB). The first pass
found more markers than on the fourth route, which fits the drain words that
now climb the FIFO column on M5 and M7::

  markers after each pass  41977 10034 8769 797 134 10 5 5 0
  Total wire length = 1243452 um
  Total number of vias = 1147820

Final timing
------------

One corner and mode a session on the extracted final top, with the
partition's timing views:

=============  ======================  ======================  ============
corner, mode   setup WNS (violators)   hold WNS (violators)    slew pins
=============  ======================  ======================  ============
SS func        -90.5 ps (55)           -13.4 ps (14)           63
SS shift       +1,100.6 ps             -17.3 ps (1)            63
TT func        +133.9 ps               +9.5 ps                 18
TT shift       +1,151.4 ps             -14.9 ps (1)            18
FF func        +225.5 ps               +1.6 ps                 13
FF shift       +1,176.9 ps             -13.9 ps (1)            13
=============  ======================  ======================  ============

Against the fourth route (setup -395.6 ps on 114 endpoints, hold -8.6 ps on
19, 631 slew pins at SS), the worst setup miss is now the response input's
clock-gate enable (``u_rsp_input.u_gate.u_icg/ENA`` from ``u_rsp_input.ready``,
-90.5 ps), followed by the lane crossbar's lookup registers behind the
address lanes' error flags (-68.6 ps and less). No drain FIFO endpoint
misses. The hold misses at SS are inside the address lanes (a lane's element
register to its word and tag registers, -13.4 ps worst). In shift, the one
miss at every corner is the ``presetn`` input into the APB reset
synchronizer's first stage. The worst slew is 212.2 ps at ``wire77433/A`` at
SS.

Clock
-----

=========================  ======================  ======================
figure                     SS aged                 FF fresh
=========================  ======================  ======================
top registers              431.1 to 633.0 ps       255.0 to 376.4 ps
top register mean          566.5 ps                336.5 ps
u_bank0 from the mean      +42.8 ps                +41.1 ps
u_bank1                    +38.1 ps                +35.3 ps
u_bank2                    +5.1 ps                 -1.0 ps
u_bank3                    -11.7 ps                -7.2 ps
=========================  ======================  ======================

The trunk report finds 12,734.5 um of the top's trunk wire on M6 and M7,
1,265.9 um at pins and 1,547.0 um elsewhere over 959 nets (the fourth route:
3,856.6 um). The longest are short hops of trunk leaves on M4 and M5
(``clknet_4_14__leaf_clknet_trunk_south``, 34.4 um on M4). Twelve clock pins
are over 60 ps at SS, the worst 69.1 ps at
``g_strip[1].u_lookup_strip.bank_valid[0]``, against 58 pins and 195.7 ps on
the fourth route.

Sign-off and own checks
-----------------------

``signoff run signoff/ferrite_glu.toml --record`` (eight threads, 44
minutes) ended::

  SIGNOFF OPEN ferrite_glu (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels

Routing, drc (3 of 3) and lvs (7 of 7) pass, and so do the clock group's
port skew and pulse width items, which failed on the fourth route. Open:

- slack: setup -90.5 ps at SS (55 endpoints), hold -13.4 ps at SS in func
  and shift (14), as in the final timing above.
- electrical: 63 slew pins at SS, 18 at TT, 13 at FF.
- clocks: slew at TT, 11 clock pins over 60 ps, worst 64.8 ps.
- ir: VSS 1.76% (12.3 mV) against 1.5% at ``u_lane_store.g_lane[6]``, the
  north end of the lane store; VDD passes. The fourth route read 5.45% VDD
  and 7.48% VSS, so the lane-store grid of commit 08380c9 took most of the
  drop. What is left lies where no VSS bump stands near the lane store's
  north end (estimate, typical-only register file views).
- levels: the partition's own run on the GDS that this top merged (its
  fourth route with ECO) is OPEN.

An earlier start of the same run ended with ERROR in the structure group,
because its Yosys process was stopped by hand along with a stray synthesis.
That run was stopped and started again from the beginning.

Own checks on the final layouts (``make`` targets with every stage held):

======================  ======  ===============================================
check                   result  figure
======================  ======  ===============================================
flat timing             FAIL    setup -90.5 ps at SS (56), hold -13.4 ps at SS,
                                -12.9 ps at FF (34, the router's response data
                                into ``u_rsp_input.line_data``), -17.3 ps on one
                                shift endpoint
hierarchy skew          FAIL    73 register pairs over 100 ps, worst 171.6 ps
                                (``g_strip[0].u_lookup_strip.bank_valid[1]`` to
                                ``u_bank0``'s port 1 input gate)
combined IR drop        PASS    worst 1.33% per rail (fourth route: VSS 2.18%)
top clock trunk         FAIL    1,547.0 um off M6-M7 away from pins
top clock slew          FAIL    12 pins over 60 ps at SS (69.1 ps), 11 at TT,
                                8 at FF
top SLVT share          PASS    8.6% of 95,294 cells
scan shift, top         PASS    112 of 112 chains, 29,953 flops
======================  ======  ===============================================

.. image:: top_sixth_route.png

The final top: partitions and the lane store grey, flops red, clock gates
yellow, buffers green, other logic blue, filler light grey. The eight drain
FIFOs fill the column west of ``u_bank0``.

Not done
--------

The floorplan of this run cut the rows at the lane store's pin edge back, so
its floorplan check fails the macro-orientation item, and the flow as
committed (with a blockage there after global placement) was run to the
global route only (*ferrite_glu drain FIFO regions*). The ECO stage of
*ferrite_glu ECO stage* ran its passes on a copy of this database, but its
detailed route did not finish in this session.
