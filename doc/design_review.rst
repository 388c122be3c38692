Ferrite-GLU design review
=========================

The plan was reviewed before design work began, and reviewed again after its
first fixes. Each row gives a case that failed on the plan, its severity, the
fix now in *Ferrite-GLU specification* or *Ferrite-GLU interface*, and the
test or run that must cover it. A cover reads "pending" until that test or
run has been made. Rows R1 to R23 are from the first review, and rows S1 to
S3 are cases 1 to 3 of the second.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With the router at 118 cycles a slot lives about 150 cycles, so 16
       slots sustain only 512 / 150 = 3.4 indices per cycle, whatever the
       number of entries.
     - serious
     - A slot's life is the 128-cycle round trip. The unit's share is about
       35 cycles, so the testbench's router answers after 90. The entry
       budget (at least 26) is derived from the same numbers.
     - Workload run, ``FIGURE indices_per_cycle`` at least 3.9 (pending)
   * - R2
     - With bank = line[1:0], a window of 64 nodes with one-line blocks puts
       the first line of every node into bank 0, about one index per cycle.
     - serious
     - Bank = line[1:0] XOR node[1:0], and the bank recovers line[1:0] from
       its number.
     - Model bank cases in ``tests/test_model.py`` (passed). Bench run with
       a block-distributed window over many nodes, throughput printed
       (pending)
   * - R3
     - A gather with one index of each of eight lines per beat writes every
       waiter alone, which fills each bank's single waiter write port at four
       indices per cycle.
     - serious
     - Each entry keeps its newest unpaired waiter in flops and writes only
       full pairs, about half a word per cycle per bank.
     - Bench run with the interleaved pattern at full rate, waiter port
       occupancy measured (pending)
   * - R4
     - A sliding-window gather, or 32 equal indices, fills a waiter list and
       stalls the port until the fill, about 0.25 indices per cycle.
     - serious
     - An entry whose waiter list is nearly full becomes FULL and stops
       matching, so the next index allocates a new entry (threshold as in
       S1).
     - Murphi pipeline model with a full waiter list. Bench runs with
       overlapping gathers and with 32 equal indices, each with a bound
       (pending)
   * - R5
     - Credits cross a strip and back in 4 to 6 cycles, so with only the port
       register as buffer a bank takes two lookups per four cycles.
     - serious
     - Every credited link has a receive FIFO of at least its loop times its
       peak rate (12 lookups per port, 12 drain entries and 6 requests per
       bank), bypassed when empty.
     - Bench run with a burst to one bank, latency run for the bypass
       (pending)
   * - R6
     - A core reset while the router holds a request lets the old response
       fill a reallocated entry with the wrong line, without any flag.
     - serious
     - The router's port is reset with the unit and drops responses to
       requests accepted before the reset. Stray responses are dropped and
       flagged in ``STATUS``.
     - Bench core reset in mid-traffic with responses outstanding, and an
       injected stray response (pending)
   * - R7
     - A reset in a cycle with a handshake on ``vc_idx`` lets the core count a
       beat that the unit drops. The same holds for ``vc_vec``.
     - serious
     - The core's link and the router's port share ``rst_core_n``. A
       handshake during reset is no transfer, and the raw reset forces the
       handshake outputs inactive.
     - Bench reset in a cycle with a handshake pending on each link (pending)
   * - R8
     - Between the APB writes of a window's fields, a beat can pass the old
       ``LIMIT`` against the new base. Two address stages can also use
       fields from before and after a write.
     - serious
     - Shadow fields, loaded together by a ``WIN_CTRL`` write. The active
       fields travel with the beat from the first address stage.
     - Bench window rewrite during gathers, each beat checked against the
       old or the new window (pending)
   * - R9
     - The south strip needs about 960 wires at bank 0 against 700 in a
       28 um strip.
     - serious
     - South strip of 40 um, die about 450 x 225 um.
     - Global-route congestion of the top, overflow 0 (pending)
   * - R10
     - One north strip register for all banks sends a registered copy of the
       response bus back over the unregistered one, about 1,200 wires in
       26 um.
     - serious
     - Banks 2 and 3 are fed from the east input register and banks 0 and 1
       through one register near the middle. North strip of 30 um.
     - Global-route congestion and placed timing of the response segments
       (pending)
   * - R11
     - Two line buffers side by side leave a 13.5 um gap for the response
       register, hold buffers and about 1,046 macro pins.
     - serious
     - Staggered line buffers facing the logic, each with half of the
       response register.
     - Partition placement density and global-route congestion (pending)
   * - R12
     - Measured as the worst beat to request, latency fails by itself, since
       a beat of eight misses sends its eighth request in cycle 17.
     - minor
     - Defined on the first request of a beat, worst over beats, on an idle
       unit.
     - Directed run, ``FIGURE request_latency_cycles`` at most 11 (pending)
   * - R13
     - Boundary budgets of 30% and 70% leave nothing for uncertainty and skew,
       and the flat path misses by 60 ps at SS aged.
     - minor
     - 25% partition, 65% top, 10% uncertainty and skew.
     - Flat timing across the hierarchy at SS aged and FF fresh (pending)
   * - R14
     - The SRAM derate at SS aged left out aging.
     - minor
     - 1.10 x 1.04 = 1.144 late on SRAMs at SS aged.
     - Derate report of the sign-off run (pending)
   * - R15
     - The address and node sums can carry out, so a request wraps to another
       line or node.
     - minor
     - A carry is a bounds error.
     - Model carry cases in ``tests/test_model.py`` (passed). Bench cases at
       the address and node limits (pending)
   * - R16
     - At 32 entries, a response with entry 32 to 63 aliases onto a PENDING
       entry when only five bits are decoded.
     - minor
     - An out-of-range entry counts as not PENDING, so the response is
       dropped and flagged.
     - Bench stray response with an out-of-range entry (pending)
   * - R17
     - Up to eight slots can complete in one cycle, and completion order has
       no tie rule.
     - minor
     - The lowest slot leaves first among those completing together.
     - Bench run in which several slots complete together (pending)
   * - R18
     - A registered ``scan_en`` inside a partition would load chain data
       during shift.
     - minor
     - ``clk_core``, ``scan_en`` and ``scan_mode`` are not registered at the
       partition's pins.
     - Scan shift simulation through every chain (pending)
   * - R19
     - After a reset of one side, a toggle handshake looks like a new APB
       access to the other side.
     - minor
     - Four-phase level handshake. The core acts on a rising request, with
       its edge detector reset high, and the bridge starts only with the
       acknowledge low.
     - Bench each reset alone and both together in each cycle of an APB
       access (pending)
   * - R20
     - A clock-gate enable without the reset leaves gated registers at their
       power-up state, and the drain may start on a random FILLED entry.
     - minor
     - Every clock-gate enable includes the synchronous reset.
     - Four-state simulation after reset, gate-level simulation from random
       starts (pending)
   * - R21
     - Port 1 needs the second lowest free entry inside the one-cycle lookup.
     - minor
     - Both free entries are found from the free vector registered at the
       start of the cycle.
     - Placed timing of the lookup path (pending)
   * - R22
     - The top estimate of 17,000 cells looks low for about 6,000 flops,
       strip repeaters and SRAM hold buffers.
     - minor
     - Cells are counted at the first synthesis and the documents are
       corrected, without padding or cutting function.
     - Synthesis cell count per level in the run table (pending)
   * - R23
     - Unit-stride beats fall in one line, so two beat registers give four
       lookups per cycle, not eight.
     - minor
     - None. Four lookups per cycle meet the target, which is not a
       lookup rate.
     - None needed
   * - S1
     - At 32 entries (W = 4) an entry holds 9 waiters. When an entry with 8
       waiters is still PENDING and both ports hit it in one cycle, it takes
       10, and the fifth pair is written into the first word of entry 6,
       losing two waiters of that entry.
     - serious
     - An entry becomes FULL at 2W waiters, so two hits in one cycle always
       fit (7 + 2 = 9). The check adds no logic to the lookup cycle.
     - Model case of 16 indices to one line, two per cycle, in
       ``tests/test_model.py`` (passed, and it overflows to 10 waiters with
       the threshold at capacity). Murphi pipeline model with two hits on a
       nearly full entry (pending). Bench run of 32 equal indices (pending)
   * - S2
     - A raw ``presetn`` that falls near the ``pclk`` edge where the bridge
       raises its request reaches synchronous-reset flops at different
       times. Some address or data bits are captured as zero while the
       request is captured as one, and the core performs a damaged write.
     - serious
     - Both the assertion and the release of each reset are synchronized.
       The raw ``rst_core_n`` only forces the core-side handshake outputs
       inactive, and the raw ``presetn`` drives only its synchronizer.
     - Bench ``presetn`` asserted in each cycle of an APB access, each
       window read back (pending). Crossing check of the sign-off run
       (pending)
   * - S3
     - A core reset of four cycles that falls between two ``pclk`` edges is
       never seen by the bridge. The core's edge detector resets high, so
       the pending request is never performed and ``apb_pready`` stays low
       until ``presetn``.
     - serious
     - Minimum low times: ``rst_core_n`` for 64 ``clk_core`` cycles, enough
       for the bridge to see the reset, end the access with ``apb_pslverr``
       and drop its request, and ``presetn`` for 4 ``pclk`` cycles.
     - Bench core reset of minimum length in each cycle of an APB access
       (pending)
