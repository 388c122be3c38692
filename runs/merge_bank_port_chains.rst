merge_bank port-chain ECO
=========================

This run repeats the partition's ECO, final and view stages on the routed
database of the third route (``runs/merge_bank_third_route.rst``) with the
ECO of commit 6cac7a5. Placement, clock tree and routing are those of the
third route, and the abstract is unchanged (the new LEF equals the old one).
Eight threads in the ECO and the final stage, ten in sign-off.

Cause
-----

After the third route every setup and hold miss sat on the 512 ``rsp_data``
chains, each a port buffer and a few hold buffers in front of one
``u_fill.line_data`` register. The ECO swapped their flavours in a session
that loads SS and FF together, for hold first and then for setup, and each
swap undid part of the other: setup -2.5 ps at SS and hold -4.7 ps at FF were
left, on the same chains.

Fix
---

Each chain is now timed alone at SS and alone at FF, as sign-off times it,
in two sessions of their own (``flow/merge_bank/eco_ports.tcl``), on
parasitics extracted in a session that writes no database. A chain is
stepped from every cell in SLVT to every cell in RVT, one cell and one
flavour a step, delay cells first, and takes the step with the best of its
two slacks. The ECO makes those swaps and leaves the chain cells out of its
own setup and hold swaps. Flavours keep the outline and pins, so no wire
moves::

  eco: 512 response chains, worst setup 10.5 ps at SS, worst hold 8.1 ps at FF, each timed alone
  eco: hold round 0, 1 cells to RVT, hold WNS -2.6 ps, setup WNS -36.6 ps
  eco: setup round 0, 35 cells to SLVT, WNS 11.1 ps
  eco_apply: 999 cells swapped

The flow's final sessions, one corner and mode each:

=====================  ========================  ========================
figure                 third route               this run
=====================  ========================  ========================
setup at SS, func      -2.5 ps (28 endpoints)    +8.6 ps
hold at FF, func       -4.7 ps (32 endpoints)    -0.1 ps (1 endpoint)
hold at FF, shift      -0.1 ps (1 endpoint)      -0.1 ps (1 endpoint)
setup at TT, func      +91.1 ps                  +91.1 ps
hold at TT, func       +9.8 ps                   +14.5 ps
SLVT share             13.7%                     10.9%
=====================  ========================  ========================

The one hold miss left is a scan hop, ``u_drain.u_order.count[4]`` to
``u_request.pin_line[10]/SI``, through two hold buffers that are RVT
already. The ECO swaps no flop and adds no buffer, so it stays. Letting the
ECO take flops to RVT for hold was tried once: the session with both corners
loaded then moved the capturing register of ``rst_n`` as well (hold -2.6 to
-3.5 ps there) and the scan hop did not change, so that change was taken out
again.

Sign-off
--------

``signoff run signoff/merge_bank.toml --record`` (runs/signoff.csv updated)::

  SIGNOFF OPEN merge_bank (not signed off): 25 passed; open: slack, electrical

Slack is open on the scan hop alone (hold -0.1 ps at FF in both modes, 1 of
8,476 endpoints), setup passes at every corner (+8.6 ps at SS), and
electrical on the 492 slew misses. The pending setup row of the third route
was taken out, since sign-off fails a row under which nothing fails. A first
start of this run was stopped for that reason.

Own checks on this final database: SLVT 10.9% (pass), clock slew 81.5 ps at
SS with 6 pins over 60 ps (fail), clock trunk 303.5 um off M5-M6 (fail), as
before, since the tree is unchanged.

Buffering ECO
-------------

The 492 slew misses need buffers. A buffering ECO that routes only the
changed nets was tried in a separate build and is not in the flow. It
inserted 1,702 slew buffers and 12 hold buffers (in its own session: 100
slew pins left, setup +10.7 ps, hold +0.5 ps), held every other net's wires,
and freed the nets whose M1 to M3 wires lay over a new cell (7,617 nets to
route). The detailed router did not converge:

=====================================  ======================================================
route                                  markers after each pass
=====================================  ======================================================
7,617 nets, one route                  14,035 / 4,407 / 3,615 / 202 / 49 / 42 / 42 / 33 ...
1,156 nets within 1 um of a marker     3,816 / 1,042 / 739 / 98 / 46 / 44 / 44
=====================================  ======================================================

The markers left are on M2 (end-of-line keep-out, spacing), at 12 net pairs,
10 of them between two nets that had wires before the ECO. The cause was not
found. Fewer slew buffers, padding around the new cells or a wider freed area
are the next things to try.

.. image:: merge_bank_port_chains.png

The final partition, as placed and routed in its third route: flops red,
clock gates orange, buffers green, other cells blue, filler grey.

The top's third route (``runs/top_third_route.rst``) was built and signed
off with the views of the third route, before this run. Its timing views
differ from these only on the response chains' flavours.
