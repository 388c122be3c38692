merge_bank routed, ECO and final
================================

This run carried the partition's second run (``runs/merge_bank_second_route.rst``)
from its clean global route through detailed routing, the ECO stage, the
final stage and the views, with the flow of commit 357d630 and the ECO stage
that the next commit adds. Eight threads throughout.

Detailed routing
----------------

The router ended its stubborn-tile passes with no marker after 52 minutes
(11,895 markers after the first pass, 2,816 after the second)::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 250761 um.

Extracted timing before the ECO, both corners in one session, aged derates
(``build/merge_bank/eco/before.txt``)::

  slow  setup_wns_ps   -52.0 setup_tns_ps   -3092.0 hold_wns_ps    11.6 hold_tns_ps      0.0
  fast  setup_wns_ps   121.2 setup_tns_ps       0.0 hold_wns_ps    -4.1 hold_tns_ps    -12.4
  setup_violators 231
  hold_violators 9
  slew_violators 492

The setup misses run from the ``rsp_data`` ports into the response register
(``u_fill.line_data``), -52.0 ps at bit 65.

ECO stage
---------

Five forms of the ECO were tried, each on the routed database:

==============================================  ==========================================
ECO                                             result
==============================================  ==========================================
buffers and resizing, incremental global        stopped: 476,605 markers in the first
route, old wires of changed nets removed        pass, since every net was routed afresh
                                                beside its old wires
same, with every signal wire removed            stopped: the incremental global route ran
                                                single-threaded for over 15 minutes
same, with a new global route                   routed clean, but setup -113.4 ps, hold
                                                -34.9 ps (359), 501 slew misses
repair_timing's own flavour move only           setup -13.7 ps; 224 of its 231 changes
                                                also changed drive strength (the kit's
                                                Liberty has no footprints) and were
                                                taken back
flavour swaps on the failing paths              setup 0.0 ps, hold -12.3 ps at FF (196),
(``flow/merge_bank/eco.tcl``)                   492 slew misses
==============================================  ==========================================

The last is the stage in the flow. It reads the failing paths in full, then
swaps their cells to SLVT for setup (977 cells) after a hold pass to RVT that
takes only cells with 40 ps of setup slack (1 cell). A second hold pass after
the setup swaps took 780 cells back to RVT and lost the setup again
(-53.4 ps), so it is not run. No wire changes, since a flavour keeps the
cell's outline and pins.

Final timing
------------

The final stage extracts again and times each corner and mode in a session
of its own (``build/merge_bank/final``)::

  slow     func   setup_wns_ps    -2.5 setup_tns_ps     -37.5 setup_violators   28 hold_wns_ps    11.6
  slow     shift  setup_wns_ps  2165.0 setup_tns_ps       0.0 setup_violators    0 hold_wns_ps    33.1
  typical  func   setup_wns_ps    91.1 setup_tns_ps       0.0 setup_violators    0 hold_wns_ps     9.8
  typical  shift  setup_wns_ps  2264.3 setup_tns_ps       0.0 setup_violators    0 hold_wns_ps    14.6
  fast     func   setup_wns_ps   129.6 setup_tns_ps       0.0 setup_violators    0 hold_wns_ps    -4.7
  fast     shift  setup_wns_ps  2307.3 setup_tns_ps       0.0 setup_violators    0 hold_wns_ps    -0.1

The worst setup path at SS carries three hold buffers on the port, 205 ps of
the path, which hold repair put there for FF::

                        937.50 1188.98 v input external delay
     1    2.12   18.38    4.58 1193.57 v rsp_data[42] (in)
     1    2.21   19.12   37.83 1231.40 v hold17129/Y (BUFx2_ASAP7_75t_R)
     1    1.55   47.96  123.40 1354.80 v hold16546/Y (HB4xp67_ASAP7_75t_R)
     1    0.81   12.72   44.16 1398.96 v hold17130/Y (BUFx2_ASAP7_75t_R)
     1    1.94   14.61   26.75 1425.71 v input580/Y (BUFx2_ASAP7_75t_L)
                               1426.30   data arrival time

So the response data's setup and hold windows at the port nearly meet: 75%
of the period as input delay from the registers' mean arrival, against a
capture clock 230 ps later on the register tree. Both misses sit on these
ports, and both need the budget of the response channel looked at rather
than more repair.

Alone at FF the hold misses are 32 (worst -4.7 ps in func, -0.1 ps in shift),
against 196 in the ECO's session with both corners loaded.

Sign-off run
------------

The first ``signoff run`` on this layout failed routing, drc and lvs as well:
13,574 Min_Area markers on M2, 10,363 via enclosures (V1.M2.EN.2) and 8 wires
missing from the GDS. The ECO session had extracted parasitics before it
wrote the database, and extract_parasitics drops the router's patches. The
swaps are now made in a session of their own on the routed database
(``flow/merge_bank/eco_apply.tcl``, commit 6ca1bf9), and the second run
passes routing, drc and lvs::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  electrical   7 of 13 items passed
  FAIL  slack        33 of 36 items passed
  SIGNOFF FAIL merge_bank (not signed off): 25 passed; failed: slack, electrical, record

Its figures: 24,724 synthesized cells, a die of 13,379 um2, 250,760 um of
wire, 21.5 mW at TT on the workload and 0.21% static drop on each rail, both
estimates because the SRAMs have typical views and no power figures of their
own. The record check failed only because ``runs/signoff.csv`` had no row
yet. The third run, with ``--record``, wrote it (commit of this record) and
ended::

  SIGNOFF OPEN merge_bank (not signed off): 25 passed; open: slack, electrical

Slack and electrical are open because ``signoff/pending`` lists their misses.

.. image:: merge_bank_third_route.png

Flops are red, clock gates orange, buffers green, other cells blue and
filler grey.

Open after this run: the 492 slew misses and the hold misses at FF, which
need buffers and therefore routing, and setup -2.5 ps at SS (28 endpoints)
in the final extraction. The clock gates of the entry state registers take their clock
ahead of the registers (131 ps against 268 ps on the worst setup path of the
re-routed form), because the tree builder counts a clock gate as a macro
sink. That skew is not repaired.
