Ferrite-GLU design review
=========================

The plan was reviewed before design work began, and reviewed again after its
first fixes. Each row gives a case that failed on the plan, its severity, the
fix now in *Ferrite-GLU specification* or *Ferrite-GLU interface*, and the
test or run that covers it. A cover reads "pending" until that test or run
has been made. Rows R1 to R23 are from the first review, and rows S1 to S3
are cases 1 to 3 of the second. Rows D1 to D6 are from a third review, by
reading, of the two changes that departed from the reviewed plan: the drain
crossbar's registered grant with a head and next-head register per receive
FIFO, and the partition's response register that loads every cycle. That
review read the requirements, the specification, the interface and the RTL
of both changes, and found no fault that a port can observe in legal
operation. Its checks of the grant, head and credit logic are listed in D1.
It did not simulate, so the rows that need a run say so. Rows F1 and F2 are
faults of the frozen top that showed at its ports with legal input, with the
repair of each. The repair was then reviewed by reading in the same way, and
rows F3 and F4 are what that review found.

A bench run named by its test (test=workload, for example) is one of the
runs of ``signoff run signoff/ferrite_glu.toml --only design,bench`` at
commit 17676b8, in which all 14 bench items pass. The Murphi runs are those
of ``make model``, listed in *Model checking of the merge bank*, section
Results. The same sign-off command at commit 00845d1 passes all 15 bench
items, which add test=entries.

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
     - Bench test=workload, ``FIGURE indices_per_cycle`` 4.000 against the
       goal of at least 3.9 (passed)
   * - R2
     - With bank = line[1:0], a window of 64 nodes with one-line blocks puts
       the first line of every node into bank 0, about one index per cycle.
     - serious
     - Bank = line[1:0] XOR node[1:0], and the bank recovers line[1:0] from
       its number.
     - Model bank cases in ``tests/test_model.py`` (passed). Bench
       test=banks, a window of 64 nodes with one-line blocks,
       ``block_window_indices_per_cycle`` 4.000 (passed)
   * - R3
     - A gather with one index of each of eight lines per beat writes every
       waiter alone, which fills each bank's single waiter write port at four
       indices per cycle.
     - serious
     - Each entry keeps its newest unpaired waiter in flops and writes only
       full pairs, about half a word per cycle per bank.
     - Bench test=workload, which uses the interleaved pattern, reaches
       4.000 indices per cycle (passed). With the SRAM taps of ``make sim``
       the same run counts the waiter-list writes, and
       ``waiter_write_occupancy`` is 0.500 in every partition, the half word
       per cycle of the fix (commit 4e6f1aa). The specification sets no
       limit on it
   * - R4
     - A sliding-window gather, or 32 equal indices, fills a waiter list and
       stalls the port until the fill, about 0.25 indices per cycle.
     - serious
     - An entry whose waiter list is nearly full becomes FULL and stops
       matching, so the next index allocates a new entry (threshold as in
       S1).
     - Murphi run ``pipeline`` with entries turning FULL, 730,221 states,
       no error (passed). Bench test=merge: overlapping gathers at
       ``sliding_indices_per_cycle`` 3.969 against a bound of 1.0, and 32
       equal indices with the right request count within 200 cycles
       (passed). Bench test=entries, every entry of every bank FULL with
       the waiter write queue full and every response held, 28 requests per
       bank (passed)
   * - R5
     - Credits cross a strip and back in 4 to 6 cycles, so with only the port
       register as buffer a bank takes two lookups per four cycles.
     - serious
     - Every credited link has a receive FIFO of at least its loop times its
       peak rate (12 lookups per port, 8 drain pairs and 6 requests per
       bank), bypassed when empty.
     - Bench test=banks, a burst to one bank at
       ``single_bank_indices_per_cycle`` 1.5, with its first request 10
       cycles after its first beat. Bench test=latency for the bypass
       (passed)
   * - R6
     - A core reset while the router holds a request lets the old response
       fill a reallocated entry with the wrong line, without any flag.
     - serious
     - The router's port is reset with the unit and drops responses to
       requests accepted before the reset. Stray responses are dropped and
       flagged in ``STATUS``.
     - Bench test=core_reset: a core reset with responses outstanding, then
       stray responses to free entries and out-of-range strays, each
       checked in ``STATUS`` (passed)
   * - R7
     - A reset in a cycle with a handshake on ``vc_idx`` lets the core count a
       beat that the unit drops. The same holds for ``vc_vec``.
     - serious
     - The core's link and the router's port share ``rst_core_n``. A
       handshake during reset is no transfer, and the raw reset forces the
       handshake outputs inactive.
     - Bench test=core_reset, a core reset asserted with a handshake pending
       on all four links (passed)
   * - R8
     - Between the APB writes of a window's fields, a beat can pass the old
       ``LIMIT`` against the new base. Two address stages can also use
       fields from before and after a write.
     - serious
     - Shadow fields, loaded together by a ``WIN_CTRL`` write. The active
       fields travel with the beat from its handshake on ``vc_idx`` (see
       F1).
     - Bench test=window_rewrite, each beat checked against the old or the
       new window (passed)
   * - R9
     - The south strip needs about 960 wires at bank 0 against 700 in a
       28 um strip.
     - serious
     - South strip of 40 um, die about 450 x 225 um.
     - Global-route congestion of the top, overflow 0 (pending, the top has
       no global route yet)
   * - R10
     - One north strip register for all banks sends a registered copy of the
       response bus back over the unregistered one, about 1,200 wires in
       26 um.
     - serious
     - Banks 2 and 3 are fed from the east input register and banks 0 and 1
       through one register near the middle. North strip of 30 um.
     - Global-route congestion of the top (pending, no global route yet).
       Placed timing of the response segments (pending)
   * - R11
     - Two line buffers side by side leave a 13.5 um gap for the response
       register, hold buffers and about 1,046 macro pins.
     - serious
     - Staggered line buffers facing the logic, each with half of the
       response register.
     - Partition placement density and global-route congestion (pending,
       no routed run of the partition is recorded yet)
   * - R12
     - Measured as the worst beat to request, latency fails by itself, since
       a beat of eight misses sends its eighth request in cycle 17.
     - minor
     - Defined on the first request of a beat, worst over beats, on an idle
       unit.
     - Bench test=latency, ``FIGURE request_latency_cycles`` 10 against the
       goal of at most 11 (passed)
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
     - The sdc check of the top's early sign-off run
       (``signoff run signoff/ferrite_glu.toml --early``) passes 23 of 23
       items on the SDC of commit 696dbe4, the derate items of both modes
       included (passed). The derate report of a full sign-off run is
       pending
   * - R15
     - The address and node sums can carry out, so a request wraps to another
       line or node.
     - minor
     - A carry is a bounds error.
     - Model carry cases in ``tests/test_model.py`` (passed). Bench
       test=banks, windows at the address and node carry limits (passed)
   * - R16
     - At 32 entries, a response with entry 32 to 63 aliases onto a PENDING
       entry when only five bits are decoded.
     - minor
     - An out-of-range entry counts as not PENDING, so the response is
       dropped and flagged.
     - Bench test=core_reset, a stray with an out-of-range entry while the
       aliased entry is pending, and out-of-range strays in traffic, each
       setting its ``STATUS`` bit (passed). Bench test=entries, a second
       response to every filled entry (passed)
   * - R17
     - Up to eight slots can complete in one cycle, and completion order has
       no tie rule.
     - minor
     - The lowest slot leaves first among those completing together.
     - Bench test=merge checks the order where the ports force it: slots
       that hold only errors, and 97 pairs of slots drained as one waiter
       pair, each leaving lowest first (passed). With the SRAM taps of
       ``make sim`` the scoreboard judges every tie from the lane-bank
       writes, 145 cycles with two or more slots completing together and 24
       with four or more (passed, commit 4e6f1aa). A lane store that sends the
       highest tied slot first fails both
   * - R18
     - A registered ``scan_en`` inside a partition would load chain data
       during shift.
     - minor
     - ``clk_core``, ``scan_en`` and ``scan_mode`` are not registered at the
       partition's pins.
     - ``make scan-shift-bank`` at commit 68d2400 passes all 16 chains of
       the partition after clock tree synthesis. The top's own chains are not
       stitched yet, so the shift through every chain is pending
   * - R19
     - After a reset of one side, a toggle handshake looks like a new APB
       access to the other side.
     - minor
     - Four-phase level handshake. The core acts on a rising request, with
       its edge detector reset high, and the bridge starts only with the
       acknowledge low.
     - Bench test=apb_reset, each reset alone and both together in each
       cycle of an APB write, and test=reset_random (seed 3) from the state
       that random traffic leaves (passed)
   * - R20
     - A clock-gate enable without the reset leaves gated registers at their
       power-up state, and the drain may start on a random FILLED entry.
     - minor
     - Every clock-gate enable includes the synchronous reset, except those
       of the APB bridge's registers that cross between the clocks, which
       hold only data and are never loaded during a reset (see F2).
     - ``make four-state`` at commit 54c8a1b: 20 control outputs known in
       400 ``clk_core`` cycles and 2 in 50 ``pclk`` cycles after release
       (passed). Gate-level simulation from random starts (pending)
   * - R21
     - Port 1 needs the second lowest free entry inside the one-cycle lookup.
     - minor
     - Both free entries are found from the free vector registered at the
       start of the cycle.
     - Placed and routed timing of the lookup path in the partition
       (pending a routed figure)
   * - R22
     - The top estimate of 17,000 cells looks low for about 6,000 flops,
       strip repeaters and SRAM hold buffers.
     - minor
     - Cells are counted at the first synthesis and the documents are
       corrected, without padding or cutting function.
     - ``runs/entries_sizing.rst``: 22,173 logic cells per partition at 28
       entries. ``runs/top_synthesis.rst``: 47,853 logic cells at the top
       (commit 17676b8), now the planned size in *Ferrite-GLU
       specification*, section Cell counts (done)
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
       the threshold at capacity). Murphi runs ``pipeline`` and ``messages``
       pass, and ``pipeline_full_rule`` and ``messages_full_rule`` report
       the overflow under the old rule (passed). Bench test=merge, 32 equal
       indices and sixteen indices to one line (passed)
   * - S2
     - A raw ``presetn`` that falls near the ``pclk`` edge where the bridge
       raises its request reaches synchronous-reset flops at different
       times. Some address or data bits are captured as zero while the
       request is captured as one, and the core performs a damaged write.
     - serious
     - Both the assertion and the release of each reset are synchronized.
       The raw ``rst_core_n`` only forces the core-side handshake outputs
       inactive, and the raw ``presetn`` drives only its synchronizer.
     - Bench test=apb_reset, ``presetn`` falling in 1 ns steps around the
       edges that start an APB write (passed). Crossing check of the full
       sign-off run (pending)
   * - S3
     - A core reset of four cycles that falls between two ``pclk`` edges is
       never seen by the bridge. The core's edge detector resets high, so
       the pending request is never performed and ``apb_pready`` stays low
       until ``presetn``.
     - serious
     - Minimum low times: ``rst_core_n`` for 64 ``clk_core`` cycles, enough
       for the bridge to see the reset, end the access with ``apb_pslverr``
       and drop its request, and ``presetn`` for 4 ``pclk`` cycles.
     - Bench test=apb_reset, a core reset of minimum length in each
       ``clk_core`` cycle of the first two ``pclk`` cycles of a write
       (passed)
   * - D1
     - A grant to an empty place, a granted word written twice, a stale next
       head, a FIFO overflow or a lost credit in the drain crossbar.
     - none found
     - Read against the RTL. A word is offered only from a pending head or
       next head, a granted word is in the head in the next cycle and
       leaves exactly once, a lane holds at most its 8 unreleased pairs in
       exactly 8 places, and the credit count tracks the slower word lane.
     - Bench runs with the drain crossbar (all pass, see the README).
       ``make formal-drain`` (in CI) proves ``drain_fifo`` at depth 8
       against a queue model by k-induction (passed), and
       ``make formal-drain-fault`` finds a counterexample on a copy whose next
       head stays full on a leave
   * - D2
     - The drain credit loop is 9 cycles, not 8, counted from the cycle in
       which the bank spends a credit: read stage, drain output register,
       strip register, offer and grant, leave, credit register, strip
       register, the bank's count, and the credit usable again.
     - minor
     - With 8 credits a bank drains at most 8 pairs in 9 cycles. The
       workload needs about half a pair per bank and cycle, so the figure
       goals are unaffected. The specification's loop table is corrected.
     - Bench test=workload, ``FIGURE indices_per_cycle`` (passed).
       ``make drain-loop`` streams one bank into the drain crossbar and
       measures a loop of 9 cycles and 0.889 pairs a cycle (passed)
   * - D3
     - An arriving word is not offered in the cycle it arrives, and an empty
       next head hides a stored word for one cycle after a grant.
     - minor
     - None. This costs throughput only, within the margin of D2.
     - Bench test=workload (passed)
   * - D4
     - The ungated response register of each partition loads on every
       accepted response, so all four 512-bit registers toggle at about the
       response rate, on top of the clock power of 2,048 flops.
     - minor
     - None in the RTL. The power and IR figures come from runs made after
       the change, at commit c76a5ba or later.
     - Sign-off power of both levels (see the README)
   * - D5
     - ``response_data`` has no reset and stays unknown until the first
       response.
     - minor
     - None. It is read only when ``response_valid`` is set, which is reset.
       The four-state run must not count it as a control output.
     - Four-state simulation of the top (passed)
   * - D6
     - ``drain_fifo`` defaults to ``DEPTH`` = 12 and is used only at 8. A
       depth below 4 would break its one-hot pointer rotate.
     - minor
     - None. Every instance sets ``DEPTH`` = 8.
     - Bench runs (passed)
   * - F1
     - A beat accepted long before a ``WIN_CTRL`` write and not held, which
       then waits in the input register behind a stalled pipeline or a held
       beat, is translated with the new set, so its gather reads wrong lines.
     - serious
     - The input stage writes the active set of the beat's window in the
       cycle of its handshake into one of two set registers, used in turn,
       and stage A uses that set when the beat issues. No stage is added.
     - Bench tests window_stall (stalled pipeline) and window_skid (the
       beat behind a held beat), which run first in test=window_rewrite at
       commit e321efe. Both failed before the repair, since beats
       accepted 472 and 240 cycles before the write's setup phase asked for
       lines of the new set, and pass after it. test=window_rewrite now
       checks every beat against this rule and failed before the repair too
   * - F2
     - A read pending when ``rst_core_n`` is asserted, after the core side
       has performed it, ends with ``apb_pslverr`` = 0 and read data 0.
     - minor
     - No register that crosses between the clocks is loaded during a reset.
       The core side's access fields load only when a request is captured,
       its read data and error only when the access is performed, and the
       ``pclk`` side's held fields only while the bridge is idle and out of
       the APB reset.
     - Bench test=apb_read_core_reset at commit e321efe, a read of 0x104 and of 0x10C with
       ``rst_core_n`` asserted 20 to 50 ``clk_core`` cycles after the setup
       phase. Before the repair 15 offsets of each (29 to 43) ended with
       ``apb_pslverr`` = 0 and data 0; after it each ends with
       ``apb_pslverr`` = 1 or the value held (passed)
   * - F3
     - A request captured in the cycle before the core reset's first edge
       loaded the bridge's access fields, and then its read data and error,
       while ``core_rst_n`` was already low. Nothing showed at a port, since
       the reset clears the acknowledge, but the crossing rule was broken.
     - minor
     - Both core-side enables also need ``core_rst_n`` high.
     - Bench test=apb_read_core_reset and test=core_reset (passed)
   * - F4
     - ``vc_idx_window`` now selects a 76-bit set in front of the input
       register, within the 650 ps that the west input delay leaves. Timed
       on a placed copy of the input stage and the window registers alone,
       in the first form of the repair with one more select level after it,
       the path had +80.7 ps at SS.
     - minor
     - The budget is derived in *Ferrite-GLU specification*, section Port
       budgets.
     - Placed top at commit ae77e24, timed at SS with placement
       parasitics: +171.1 ps from ``vc_idx_window`` to the set registers
       (passed). Routed timing (pending)
