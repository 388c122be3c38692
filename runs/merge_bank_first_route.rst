merge_bank first route
======================

This run carried the partition at 28 entries from synthesis to a routed,
filled database and a GDS (build/merge_bank/merge_bank_final.{odb,gds}). The
flow is that of commit 7bc1cac. Detailed routing started from the global route
of 07:54, made before commit 8183907 added global_connect after global
placement. Every later stage connects supplies itself, so the layout is the
same, but make now wants to rebuild from global placement.

Global route first overflowed. The congestion report named only rsp_data bits
over the north line buffer, where 256 pins meet a macro that reached the north
edge and left them only M5 and M6 to turn on::

  M5   255468   63850   24.99%   0 / 4 / 647
  Total                           4 / 4 / 711

We moved the macro 8.64 um down (RESPONSE_CHANNEL in floorplan.py), so those
wires turn in standard-cell rows. Overflow was then 0 on every layer.

The clock tree gave hold trouble. Clock gates go on the builder's macro tree,
and gated flops arrive 70 ps ahead of free flops at FF (140 against 213 ps), so
scan links between them failed hold. SRAM inputs need 50 ps of hold, so each
SRAM got its own buffer that moves up the tree while its inputs fail hold and
keep 200 ps of setup. Hold repair still added 4,218 buffers after the tree and
3,489 in global route, and cell area rose from 3,842 to 4,666 um2.

The setup misses are all one path. rsp_valid goes from the port through an OR
gate to the enable of the response-register clock gates
(u_fill.g_half[*].u_data_gate). Those gates are clocked about 200 ps before
the mean arrival, and the budget allows 75% of the period outside, so the flow
cannot close it. The RTL needs the gate enable registered, or that register
enabled without a clock gate.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
   * - placement (SS aged, ideal clock)
     - 25.2
     - 0
     - 13.7
     - \-
     - \-
   * - global route, before the channel
     - \-
     - \-
     - \-
     - 711
     - \-
   * - global route, with the channel
     - -58.4
     - -175.3
     - -3.7
     - 0
     - \-
   * - final report (6_report, extracted)
     - -50.7
     - -222.3
     - 4.8
     - 0
     - 0

Detailed routing needed 11 iterations and ended with 0 violations.
scripts/check_vt_share.py passes (SLVT 10.7% of 37,341 cells).
scripts/check_clock_trunk.py fails. It finds 3,553 um of trunk on M5 and M6
and 317 um on M2 to M4 away from pins, mostly M4 on clknet_1_*__leaf_clk_core.
On the unrouted global-route database it fails as it should, with 245 trunk
nets without wire.

Not run: the ECO stage, the timing views, the clock-slew check, the fault
copy of the own checks and the full sign-off run. These items are in
signoff/pending.
