Ferrite-GLU specification
=========================

Ferrite-GLU takes a gather of 32 indices from the vector core, turns each
index into a node, a 64-byte line and a 64-bit word through one of eight
windows, requests each line once while it is in flight, and returns the 32
words as a 2048-bit vector in four 512-bit beats. An index whose line is
already in flight joins that line's merge entry instead of sending a second
request. This is the merge check of the reference paper (IPULOC, section 4),
where a lookahead prefetch drops lines that are already in flight.

Every accelerator tile carries one unit. It is closed on ASAP7 at 800 MHz at
the SS corner with aging, with hold met at FF fresh and at SS aged. What the
unit shows at its ports and registers is specified in *Ferrite-GLU
interface*. This document describes how the unit is built and why its sizes
are what they are.

Levels, clocks and modes
------------------------

================================  ===============================================
item                              name
================================  ===============================================
top level                         ``ferrite_glu``
partition, placed four times      ``merge_bank`` as ``u_bank0`` to ``u_bank3``
core clock, 1.25 ns               ``clk_core``
APB clock, 10 ns, asynchronous    ``pclk``
resets, active low                ``rst_core_n`` and ``presetn`` at the top,
                                  ``rst_n`` at the partition (synchronous)
functional mode ``func``          ``scan_en`` = 0, ``scan_mode`` = 0
scan shift mode ``shift``         ``scan_en`` = 1, ``scan_mode`` = 1, both clocks
                                  at 10 ns
================================  ===============================================

The partition has only ``clk_core``, and every ``pclk`` register is in the
top. The partition is instantiated without parameter overrides, so its sizing
parameter ``ENTRIES`` is set in its own RTL. It is 28 (see `Cell counts`_),
and 24 to 64 are allowed.

Data flow
---------

A beat enters at the west edge together with its window's active set, goes
through two address stages and the lane crossbar, crosses the south strip to
its bank, and is looked up there. Misses leave as requests through the north
strip and the east edge. Responses come back the same way to the bank's line
buffer, and the drain engine sends each waiter's word across the south strip
to the lane store at the west edge, from which the finished vector leaves.

==========================  ===================  =============================================
unit                        place                function
==========================  ===================  =============================================
input stage                 top, west            registers each beat at the pins with the
                                                 active set of its window, counts beats per
                                                 slot, holds a beat of a busy slot
window registers, bridge    top, south-west      eight windows with shadow fields and
                                                 ``STATUS`` in ``clk_core``, APB side in
                                                 ``pclk``
address generation          top, west            eight lanes, two stages, using the window set
                                                 that travels with the beat
lane crossbar               top, west            two beat registers, up to two lookups per
                                                 bank per cycle, oldest beat first
south strip                 top, south           one register stage each way for lookups and
                                                 drain words, with credits
``merge_bank``              partition            lookup, waiter list, request queue, fill and
                                                 drain
north strip                 top, north           response fan-out and one request stage
request arbiter             top, east            a credited FIFO per bank, round robin into
                                                 the east output register
response input              top, east            registers ``rt_rsp_*`` at the pins and sends
                                                 the line to the bank in the tag
drain crossbar              top, west            a credited FIFO per bank, eight words in, one
                                                 write per lane bank per cycle
lane store                  top, west            eight ``regfile_64x64``, slot completion and
                                                 the output sequencer
==========================  ===================  =============================================

Address generation
~~~~~~~~~~~~~~~~~~

The translation and its bounds rule are given in *Ferrite-GLU interface*,
section Address translation. We split it over two stages to fit the period.
With B = ``BLOCK_LOG2`` and N = min(``NODE_LOG2``, 8), stage A forms the
local element in one step by taking the node bits i[B+N-1:B] out of the
index::

    local = (i mod 2^B) | ((i >> N) with bits B-1:0 cleared)

This equals ((i >> B) >> N) << B | (i mod 2^B) and needs only a shift of 0
to 8 places. For index 1234 in a window with B = 3 and N = 6, i >> 6 is 19,
clearing its low three bits gives 16, and the local element is 16 | 2 = 18.
Stage A also takes the node offset and makes the ``LIMIT`` compare in
parallel. Stage B adds ``NODE_BASE`` and ``BASE_LINE`` * 64 with their
carries and derives line, word and bank. Errors go straight to the lane
store, where the element counts as done with data zero and its error bit
set.

A beat is translated with the active set of its window that is in force in
the cycle of its handshake on ``vc_idx``. In that cycle the input stage takes
the set (``ENABLE``, ``BASE_LINE``, ``LIMIT``, ``NODE_BASE``, ``NODE_LOG2``
after its clamp to 8, and ``BLOCK_LOG2``, 76 bits in all) from the window
registers. At most two beats wait in the head and skid places, so two set
registers are written in turn, one at each handshake, and the one of the head
beat is read when it issues. A set is written once and never moves. Stage A
uses the set of its beat and registers ``ENABLE``, ``BASE_LINE`` and
``NODE_BASE`` for stage B. Nothing reads the window registers later, so
every beat, held or not, is translated with the set of its own handshake
cycle however long it waits in the input register. We take the set at the handshake and not when
the beat issues into stage A, because a beat waits in the input register
without bound while the lane crossbar has no free place or its slot is
closed, and a ``WIN_CTRL`` write cannot wait for it. The set needs no stage of
its own.

The lane crossbar keeps beats in a queue of about four places, whose two
oldest places are the two beat registers it picks lookups from. On an idle
unit a beat goes from stage B straight into a beat register. The input stage
issues a beat only against a free place downstream (a credit count), so the
address stages never stall and no stall net spans the 256-bit beat.

Merge bank
~~~~~~~~~~

A lookup carries the 32-bit key {node, line[25:2]} and a 12-bit waiter
{slot, element, word}. The bank recovers line[1:0] from its own number, so
the key holds only the rest. Lookups wait in a credited FIFO per port, which
is bypassed when empty.

``merge_bank`` is hardened once and can be reused alone, so its ports are
given here in full. In the table *p* is a lookup port and *l* a drain word
lane, each 0 or 1.

=================  ===  ====  ====================================================
port               dir  bits  meaning
=================  ===  ====  ====================================================
``clk_core``       in   1     core clock
``rst_n``          in   1     reset, active low, synchronous to ``clk_core``
``scan_en``        in   1     scan shift enable, also the clock gates' test enable
``scan_mode``      in   1     scan test mode, read by no logic of the partition
``scan_in``        in   16    chain inputs
``scan_out``       out  16    chain outputs
``lookup_valid``   in   2     bit *p*: a lookup on port *p*
``lookup_tag``     in   64    key {node[7:0], line[25:2]} of port *p* in bits
                              32p+31:32p
``lookup_waiter``  in   24    waiter {slot[3:0], element[4:0], word[2:0]} of port
                              *p* in bits 12p+11:12p
``lookup_credit``  out  2     bit *p*: one lookup credit of port *p* returned
``drain_valid``    out  2     bit *l*: a word on lane *l*, lane 1 only with lane 0
``drain_data``     out  128   the word of lane *l* in bits 64l+63:64l
``drain_slot``     out  8     its slot in bits 4l+3:4l
``drain_element``  out  10    its element in bits 5l+4:5l
``drain_credit``   in   1     one drain-pair credit returned
``req_valid``      out  1     a request
``req_node``       out  8     node of the requested line
``req_line``       out  24    line[25:2] of the requested line
``req_entry``      out  6     entry that the response must name
``req_credit``     in   1     one request credit returned
``rsp_valid``      in   1     a response
``rsp_entry``      in   6     entry named by the response
``rsp_data``       in   512   word *j* of the line in bits 64j+63:64j
``rsp_stray``      out  1     a response was dropped as stray (one-cycle pulse)
=================  ===  ====  ====================================================

Three links are credited. The sender of lookups starts with 12 credits for
each port, spends one for each lookup and gets one back with each
``lookup_credit[p]`` pulse. The bank starts with 6 request credits and 8
drain-pair credits. It spends one in each cycle with ``req_valid`` high and in
each cycle with ``drain_valid[0]`` high, and gets one back with each
``req_credit`` or ``drain_credit`` pulse. Responses need no credit, because
every entry has its own line buffer row.

At the pins, a lookup presented in cycle *c* is looked up in *c* + 2 when its
port's FIFO is empty, and the first request of a lookup cycle *L* shows on
``req_valid`` in *L* + 1 when the request queue is empty and a credit is
left. A response presented in cycle *r* fills its entry in *r* + 1, the fill
cycle F below, and a stray response pulses ``rsp_stray`` in *r* + 2.

``rst_n`` is taken into a register at the pin, and a single cycle of the
bank's own reset sets every register that has a reset, since every clock-gate
enable includes it. So ``rst_n`` must be low for at least one ``clk_core``
cycle. The outputs are low from the second cycle after ``rst_n`` falls, and
the ports take transfers from the second cycle with ``rst_n`` high. Credits in
flight are lost in a reset, so the sender and receiver on every link must be
reset together with the bank.

The lookup array holds ``ENTRIES`` keys in flops, each FREE, PENDING, FULL or
FILLED. In one cycle both ports compare their key with every PENDING entry
and with each other's key. The compare uses only the state registered at the
start of the cycle, with no bypass of that cycle's fill, release or FULL
update. The array is written at the end of the cycle, so the next cycle's
lookups see this cycle's allocation. The outcomes are these:

* A hit joins the entry.
* A miss takes a free entry and queues one request. Port 0 takes the lowest
  free entry. Port 1 takes the second lowest when port 0 also allocates, and
  the lowest otherwise. Both are taken from the free vector registered at the
  start of the cycle.
* When both ports miss on one key, port 0 allocates and port 1 joins.

The ports stall exactly as follows, and in no other case. Both ports stall
when the waiter write queue has fewer than two free places. Port 0 stalls on
a miss with no free entry. Port 1 on port 0's key does what port 0 does and
stalls with it. On another key it stalls on a miss when no free entry is left
for it, which means two are needed when port 0 also allocates. A hit never
waits for an entry, and a stalled port keeps its lookup without holding up
the other port, so the two ports' lookups can complete out of order.

The waiter list is one ``regfile_128x64``. Entry *e* owns W = floor(128 /
``ENTRIES``) words from e * W, and each word holds two waiters. An entry keeps
its newest unpaired waiter in flops, so only full pairs are written, and an
entry holds up to 2W + 1 waiters, 9 at 28 entries (W = 4). An entry becomes
FULL as soon as it holds 2W waiters (8 at 28 entries). It then stops
matching, and the next index to its line allocates a new entry with its own
request. The threshold sits one pair below capacity because two hits can
join an entry in one cycle. With a threshold at capacity, an entry with 2W
waiters would take two more, and the extra pair would be written into the
first word of the next entry. The early threshold costs no logic in the
lookup cycle.

Waiter pairs made in the lookup cycle L land in two input registers in
L + 1 and then move into a queue of four places, which writes one word a
cycle. The input registers count as taken places for the stall rule above.
At four indices per cycle a bank writes about half a word a cycle.

A response reaches the bank's response register in its fill cycle F. The
bank fills the entry when the entry field is below ``ENTRIES`` (all six bits
are compared) and the entry is PENDING or FULL in the registered state. The
line is then written into two ``ram_64x256`` at row *e*, and the entry ends F
as FILLED. Fills are never delayed. A lookup of the line in F still finds
the entry PENDING in the registered state, so it joins, and its waiter is
drained with the line. From F + 1 the entry no longer matches, and the next
index to the line allocates a new entry.

The drain engine takes FILLED entries in fill order. It starts on the head
entry only when none of that entry's words is in the waiter input registers
or the queue at the start of the cycle. The word that the queue writes in
that same cycle still counts, because a 1R1W read of the address being
written returns the old data. So a pair made in L is read in L + 3 at the
earliest. In each cycle without a response in the response register, the
drain reads one waiter word and the entry's row and sends up to two 64-bit
words toward the lane store. The unpaired waiter comes from the entry's flops
and leaves last.

The cycle that issues an entry's last read registers its release. The entry
is FREE at the end of the next cycle and can be allocated by a lookup two
cycles after its last read. The unpaired waiter is captured at that read, so
a new owner cannot disturb it. Waiter words are never cleared, because the
drain never reads a word that was not written for the entry's current owner.

A response that fails the fill rule is accepted, dropped and pulses
``rsp_stray`` into ``STATUS``. This covers entry fields of ``ENTRIES`` to 63,
entries that are FREE, and a second response to a FILLED entry. A stray that names a PENDING
or FULL entry cannot be told from the real fill. It would be taken as the
fill, and the entry could drain and be allocated again while its own request
is still queued, so a later genuine response would fill the wrong owner. It
is therefore the router's duty never to send a response for a tag that it has
not been asked for while that entry may be in use (*Ferrite-GLU
integration*, section Router).

These rules were settled with the Murphi models described in *Model checking
of the merge bank*.

Drain crossbar
~~~~~~~~~~~~~~

Each bank's pairs arrive from the south strip register and are split into
two receive FIFOs, one for each word lane, so that a word that loses
arbitration holds up only its own lane. An entry holds one cycle's pair. A
word lane whose word was not sent keeps an empty place, so the two FIFOs of a
bank stay in step, and a pair's credit is returned once both word lanes have
let it go.

Every cycle each FIFO offers one word to lane bank e mod 8 of its element. A
lane bank wanted by several banks takes one word, in rotating order of the
banks, and within one bank word 0 goes before word 1. The words of one word
lane are written in the order in which the bank sent them.

The grant is registered next to the arbitration, and a FIFO acts on it one
cycle later. So no path runs from the arbitration into a FIFO's storage,
pointers or clock-gate enables in the cycle of the grant. To still let one
word a cycle leave each FIFO, the two oldest entries are held in a head and
a next-head register in front of six storage places. In the cycle after a
grant the granted word is still in the head, and the crossbar offers the next
head instead. At the end of that cycle the head takes the next head, and the
next head takes the oldest stored entry or the arriving one. An empty place
in the head is passed over the same way without a grant. For example, with
words A, B and C in a FIFO and A granted in cycle t, B is offered in t + 1
while A is still in the head. A leaves at the end of t + 1, and if B was
granted too, C is offered in t + 2.

The select between head and next head is a multiplexer on the registered
grant beside the arbitration, so the one loop left within a cycle (registered
grant, select, arbitration, registered grant) stays next to the lane store.
Each FIFO is placed whole in a region of its own beside the crossbar. The
floorplan draws the eight regions as one column along the west edge of
u_bank0, bank 3 lowest, and global placement keeps each FIFO's registers and
gates inside its region. The regions are removed again before resizing, so
that repair buffers and the clock tree are placed freely. The heads and the
registered grant then stay next to the arbitration, and only the hop from a
bank's drain strip register to its FIFO crosses the die. Without the regions,
the placer split one FIFO (bank 2, word 1) over three places, and its clock
gates' enables missed setup by 395.6 ps on the fourth route (*ferrite_glu
fourth route*, *ferrite_glu drain FIFO regions*). With the grant
applied in the same cycle, the placed top missed by 74.2 ps on a loop that crossed the
die twice (runs/top_placement.rst). The registered grant and the two-entry
head depart from the drain crossbar of the reviewed plan. They were reviewed
by reading afterwards (rows D1 to D3 of *Ferrite-GLU design review*).

Lane store
~~~~~~~~~~

Lane bank *k* holds element *e* (e mod 8 = k) of slot *s* at address
s * 4 + e / 8. A slot completes when all 32 elements are written or errored.
Completed slots leave in completion order, the lowest slot first among those
completing in one cycle, four beats each, and a slot is free again after its
fourth beat.

Pipeline and latency
--------------------

Cycles count from the handshake of a beat in cycle 0.

=====  =========================================================  ======================
cycle  stage                                                      place
=====  =========================================================  ======================
0      beat handshake on ``vc_idx``                               west pins
1      input register with the beat's window set                  west edge
2      address stage A: bounds compare, split                     west
3      address stage B: node, line, word, bank                    west
4      lane crossbar register, lookup credits counted             west
5      south strip register                                       south strip
6      ``merge_bank`` lookup input register                       partition south edge
7      lookup, allocate, request chosen                           partition
8      ``merge_bank`` request output register                     partition north edge
9      north strip register                                       north strip
10     request FIFO bypass, arbiter, east output register         east edge
=====  =========================================================  ======================

The first request of a beat shows on ``rt_req_valid`` in cycle 10 on an idle
unit. The core's gather scheduling assumes at most 11, so one cycle is held in
reserve and no stage can be added. Every FIFO on this path is bypassed when
empty to keep the count. The response path (east input register, north strip
register for banks 0 and 1, bank response register, line buffer write, drain)
has no bound.

Throughput
----------

The 16 slots bind first. At four indices per cycle, the 512 indices of 16
slots are in flight for at most 512 / 4 = 128 cycles each, counted from a
slot's first beat to its last beat out. The unit's own share of that time is
about 35 cycles:

===============================================  ======
part of a slot's life                            cycles
===============================================  ======
beat handshake to first request                  10
seven more lines at one request per cycle        7
response to slot complete                        about 14
four output beats                                4
total                                            about 35
===============================================  ======

So the router may take about 128 - 35 = 93 cycles, and the testbench's router
answers 90 cycles after each request handshake. At four indices to a line the
unit needs one line per cycle, which is exactly what the east request link
carries.

An entry lives from its lookup until its last waiter is drained: 3 cycles to
the east edge, 90 in the router, about 4 to the fill and about 5 to drain nine
waiters at two a cycle, about 102 cycles in all. One line per cycle over
102 cycles needs 102 entries, or about 25.5 per bank, so ``ENTRIES`` must be
at least 26. At 28 the four banks cover 4 x 28 / 102 = 1.10 lines per cycle
against the 1.0 needed.

Everything else has headroom. The crossbar peaks at eight lookups per cycle
(four when each beat falls in one line), each bank drains two words per
cycle, and the lane store and output take eight words per cycle. Each
credited link has a receive FIFO of at least its credit loop times its peak
rate, so credits never throttle it:

==================  ============  ==================  ======================
link                loop, cycles  peak rate           places
==================  ============  ==================  ======================
lookup, per port    about 7       one per cycle       12
drain, per bank     9             one pair per cycle  8 pairs (16 words)
request, per bank   about 5       one per cycle       6
==================  ============  ==================  ======================

The drain loop runs from the bank's drain output register through the south
strip register and the receive FIFO in the drain crossbar, and its credit
comes back through the registered grant, a credit register, the strip
register and the bank's pin register to the bank's count. Counted from the
cycle in which the bank spends a credit, including its read stage, it takes
nine cycles, so eight pairs let a bank drain eight pairs in nine cycles. The
workload needs about half a pair per bank and cycle, so the credits do not
throttle it. The FIFO is split by
word lane into two FIFOs of eight words, and a place holds one cycle's pair.
A FIFO counts its leaves straight from the registered grant, so the grant
register adds no cycle to the loop.

The testbench prints ``FIGURE indices_per_cycle`` over at least 4,000 steady
cycles (goal at least 3.9) and ``FIGURE request_latency_cycles`` (goal at
most 11). Their definitions are in *Ferrite-GLU interface*, section
Performance.

Sizes and margins
-----------------

Clock budget
~~~~~~~~~~~~

At SS aged the late cell derate is 1.05 for on-chip variation times 1.04 for
aging, or 1.092. Nets take 1.05 late and every early path 0.95. The SRAMs have
typical views only, so they take 1.10 times 1.04, or 1.144 late, and every
figure that rests on an SRAM's timing is an estimate.

Of the 1,250 ps period, setup uncertainty takes 40 ps. The remaining 1,210 ps
hold 1,210 / 1.092 = 1,108 ps of nominal cell delay. Less about 100 ps of
register overhead, a stage has about 1.0 ns, which is 12 to 14 gate levels at
SS. The merge lookup uses the whole of it, which is why both free entries are
taken from the registered free vector.

Port budgets
~~~~~~~~~~~~

Every partition port except ``clk_core``, ``scan_en`` and ``scan_mode`` is
registered inside the partition next to its pin. A path between a strip
register and a partition port register is split as follows:

=============================  ======  ========
share                          of T    ps
=============================  ======  ========
inside the partition           25%     312
top strip segment              65%     813
uncertainty and skew           10%     125
=============================  ======  ========

The last share holds the 40 ps uncertainty and leaves 85 ps for skew between
the two registers. The strip register stages split the die so that no segment
is longer than about 220 um, which fits in 813 ps with repeaters.

The top's own ports have the budgets of *Ferrite-GLU integration*, section
Port timing (west 560 ps, east 625 ps, APB 5 ns). The west and east ports are
registered at the pin, which leaves 1,250 - 560 - 40 = 650 ps and
1,250 - 625 - 40 = 585 ps for the pin wire and the first register. The
longest such path starts at ``vc_idx_window``, which selects the window set
that the input stage writes at the handshake. Its 650 ps hold the pin wire,
a buffer tree to the 76 eight-to-one selects and the select itself.

Partition
~~~~~~~~~

The plan estimated 3,000 um2 of standard cells for 22,000 cells and gave the
partition a core of 80 x 154 um. The floorplan script now sizes the core from
the synthesized cell area at 52% utilization. It counts every flop at the
area of its scan twin, because the flops are swapped for scan flops right
after the floorplan. The figures below are from ``make bank-floorplan`` at
commit 54c8a1b (28 entries).

====================================  =========
item                                  um2
====================================  =========
standard cells                        3,185
standard cells with scan flops        3,470
two ``ram_64x256``                    3,112
one ``regfile_128x64``                281
total with scan flops                 6,863
====================================  =========

The core is 79.92 x 166.32 um (13,292 um2, 51.6%) in a die of 79.92 x
167.4 um. It is taller than planned because the cells take 3,470 um2 rather
than 3,000. The SRAM areas are from the kit's abstracts (33.25 x 46.8 um and
8.36 x 33.6 um).

Two line buffers side by side in 80 um would leave a 13.5 um gap for the
response register, hold buffers and about 1,046 macro pins. So they are
staggered, one in the north-west corner with its pins facing east and one
below it against the east edge with its pins facing west, each with half of
the response register beside it. The waiter list stands near the south edge,
next to the lookup ports. Every SRAM's pins face the logic.

Strips and die
~~~~~~~~~~~~~~

The top's east-west buses cannot run over a partition, since a partition owns
M1 to M6 and M7 is vertical. They run in a north and a south strip on the
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), 36.5 tracks per um
together. We take about 25 bits per um, which leaves the rest for power
straps and vias.

=======================  ==============================================  =====  =======
strip                    wires at the widest point                       wires  width
=======================  ==============================================  =====  =======
south, at bank 0         per bank: two lookups (2 x 45), two drain         964  40 um
                         words (2 x 74), three credits
north                    response bus (521) and four request lanes         685  30 um
                         with credits and stray pulses (4 x 41)
=======================  ==============================================  =====  =======

The response bus runs east to west in one pass. Banks 2 and 3 are fed from
the east input register and banks 0 and 1 through one register near the
middle of the die, so no registered copy runs back over the bus.

The height is the north strip (30 um), the partition and the south strip
(40 um). The width is four partitions and three 10 um channels, plus a west
region for the lane store, address generation and crossbars and an east
region for the response input and arbiter, both sized by the top's floorplan
script from the synthesized area. The plan took 154 um partitions and about
450 x 225 um for the die.

The top's floorplan run on the top synthesis of commit b30fa9e (57,542
cells), with a partition abstract of 79.92 x 173.88 um from an earlier
32-entry placement, gave these figures:

=========================  ==================
item                       um
=========================  ==================
die                        492.48 x 246.24
partition row              349.7
west region                103.5
east region                39.3
south and north strips     40 and 30
channels                   10
=========================  ==================

The die keeps the 2:1 shape. Its size will change with the 28-entry
partition and the smaller top synthesis of commit 17676b8.

Cell counts
~~~~~~~~~~~

The counts are logic cells of the flow's synthesis, which leave out buffers
and tie cells. The planned sizes were corrected from them without padding or
cutting any function.

============  ==============  ==============  =====================  ======  ==========================
level         first estimate  planned now     measured logic cells   flops   run
============  ==============  ==============  =====================  ======  ==========================
merge_bank    22,000          22,000          22,173 (24,255 with    3,909   ``runs/entries_sizing.rst``
                                              buffers), 28 entries           commit a153bf2
ferrite_glu   17,000          50,659          50,659 (55,041 with    14,475  ``runs/window_set_repair.rst``
                                              buffers), window set           commit ae77e24
                                              taken at the
                                              handshake
============  ==============  ==============  =====================  ======  ==========================

The top grew from 47,853 logic cells (``runs/top_synthesis.rst``, commit
17676b8) to 50,898 with the drain crossbar's registered grant and two-entry
FIFO heads (commit ccd9b26). The window set's two registers add 148
flops in all, and the window select moved from address stage A to the
front of the set registers. The synthesis with them gives 50,659 logic
cells.

``ENTRIES`` is set to come nearest 22,000 cells per partition, within 24 to
64 and at least 26. The sizing syntheses (``runs/entries_sizing.rst``) gave
these counts:

=========  ===========  =========  ======
ENTRIES    logic cells  all cells  flops
=========  ===========  =========  ======
32         24,487       26,847     4,163
30         23,063       25,284     4,035
28         22,173       24,255     3,909
=========  ===========  =========  ======

An entry costs about 580 logic cells, so 28 lies nearest 22,000 and 27 would
lie about 400 below. At 28, W stays 4. The partition's synthesis in the
floorplan run of commit 54c8a1b, whose partition RTL differs only in the
drain credit depth, gave 22,968 logic cells (24,944 with buffers) and the
same 3,909 flops.

The plan's 17,000 cells for the top were far too low. The top's cells lie in
the drain crossbar's receive FIFOs, the lane crossbar's 16-to-1 lookup
multiplexers for eight bank ports, the window registers with their shadow
copies, the strip registers, the address lanes, the lane store and the
request and response paths. Between the two top runs of
``runs/top_synthesis.rst`` the drain FIFOs went from 12 pairs to the 8 that
their credit loop needs and the lane-bank write masks were tied high, which
removed 2,440 flops and 4,755 logic cells.

Power grid
~~~~~~~~~~

The 2% static drop per rail is split into 0.5% in the partition (3.2 mV at
0.63 V) and 1.5% at the top (9.5 mV), because the drops add. SRAM power is
taken as 3.0 mW per ``ram_64x256``, 1.2 mW per ``regfile_128x64`` and 1.5 mW
per ``regfile_64x64``. These are estimates, since the kit has no power views
for them.

The top's M8 and M9 carry no signal, so they form a mesh of 2 um straps at a
6 um pitch. The lane store draws about 19 W/mm2 through its register files'
M4 straps, so each of its two columns has a grid of its own, with 11 M5
pairs at 0.675 um and 3 M7 pairs at 2.6 um over every register file, tied
down to the top's M6 and up to M8 (*ferrite_glu lane-store supply grid*).

Floorplan
---------

::

    north edge
    +---------------------------------------------------------------+
    |       north strip: responses west, requests east (30 um)      |
    | W  +--------+  +--------+  +--------+  +--------+          E  |
    | e  | bank 0 |  | bank 1 |  | bank 2 |  | bank 3 | response a  |
    | s  | 80 x   |  |        |  |        |  |        | input,   s  |
    | t  | 167 um |  |        |  |        |  |        | arbiter  t  |
    |    +--------+  +--------+  +--------+  +--------+             |
    | lane store,  south strip: lookups east, drain west (40 um)    |
    | address gen, crossbars                                        |
    +---------------------------------------------------------------+
    south edge: APB and pclk (west end), clk_core (centre), resets, scan

The vector core's interface owns the west edge and the router's links own
the east edge. APB, scan, clocks and resets come in at the south edge. The
four partitions stand in a row with 10 um channels, all in R0, so every copy
has its lookup and drain pins south and its response and request pins north.
The lane store stands at the west edge to keep the 512-bit vector bus short,
and the drain traffic crosses the die instead.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

Clocking
--------

``clk_core`` enters at the south centre. The top builds its tree from that
pin so that its registers' arrival matches each partition's pin arrival plus
the partition's insertion delay, for a skew of at most 100 ps through the
hierarchy. Clock trunks above the leaf buffers run on M5 and M6 in a
partition and on M6 and M7 at the top. Clock transition is held to 60 ps and
data transition to 100 ps at SS.

Over the partition row the top has only M7, which runs north-south, so a
tree builder's straight links between branch points on both sides of the
row would detour under it. The top's trunk is therefore drawn by its flow
before the tree builder runs. A BUFx12f root beside the pin feeds paths of
BUFx12f at most 100 um apart whose horizontal legs keep to the south and
north strips and whose vertical legs cross the row on M7 in a channel,
without a buffer inside the row. The paths end at one driver for each
region of registers outside the row (west, south strip, north strip,
east), under which the tree builder builds the region's subtree, and at a
tap in the south strip below each partition's clock pin. A clock gate whose
registers lie on both sides of the row is copied once for each region. After
the tree, delay buffers bring the regions and then every early sink of the
tree to the 90th percentile of the registers' arrival, and each partition
hangs on its own BUFx12f from the trunk net that brings its interface
registers (its view's latest arc less 20 ps) nearest the top's mean at SS.
Trunk ends that no partition takes are removed, and each lane-store
register file's clock buffer stands 8.5 um outside its pin edge.
On the fourth route the top's registers arrive within 376.8 to 569.0 ps at
SS and 227.7 to 335.0 ps at FF (*ferrite_glu fourth route*).

The routed top's ECO stage edits the trunk only where its clock edge is
too slow. In its first two rounds a trunk net whose clock buffers or gates
see more than 55 ps at SS has its loads split by place into groups of
about five; the group nearest the driver stays on it, and each other group
gets a buffer of the driver's size at its centroid, or at the wire's
midpoint for a group of one load, routed on M6 and M7. One such round on
the seventh route's three-round database took the tree pins over 60 ps at
SS from 121 to 25 (*ferrite_glu trunk branches split by the ECO stage*). A
leaf buffer that stands more than 10 um from its registers' centroid moves
there, a register file's own buffer gets a stronger size where its output
is slow, and a leaf whose registers see more than 55 ps at SS is routed
again on M4 and M5. Its third round reads flat timing at SS and brings every
register pair across the partition boundary within 92 ps, the 100 ps limit
less 8 ps. Those pairs all end at a clock gate. A partition's port input
gate stands at the root of its gated subtree, 113 to 136 ps before the
partition's registers at SS, so the top's ``bank_valid`` registers that
feed it get leaves of their own above some of their balance buffers and run
earlier than the registers beside them. Each new leaf buffer stands beside
its tap, so that the balance buffer there sees one more input and a short
branch, and drives the longer wire to its register; a leaf that loses all
its registers goes, with the balance buffers that fed only it. The top's
strip gates, which capture from a partition's ``pin_valid`` registers, get
one or two balance buffers more ahead of them. The worst pair then comes to
93.5 ps at SS (*ferrite_glu skew round with wire models on the seventh
route*).

``pclk`` serves only the APB bridge at the south-west corner. In shift mode
both clocks run at 10 ns.

Resets and crossings
--------------------

Each reset is asserted asynchronously at its pin. A plain two-flop
synchronizer (``sync_2ff``) brings both its assertion and its release into the
reset's own clock, and every register uses that synchronous reset, because
ASAP7's scan flops have no asynchronous one. Every clock-gate enable includes
the reset, so gated registers are reset too. The exception is the APB bridge's
registers that cross between the clocks, which are never loaded during a reset
(see below). The raw ``rst_core_n`` is used only to force the core-side
handshake outputs inactive at once (``vc_idx_ready``, ``vc_vec_valid``,
``rt_req_valid`` and ``rt_rsp_ready``). The raw ``presetn`` drives nothing but
its synchronizer. The APB master is reset by the same pin, so it needs no
forced output, and a path from the raw reset to ``apb_pready`` could never
meet the 5 ns output budget within the 1.25 ns bound on asynchronous inputs.

We synchronize the assertion as well as the release because a raw reset that
acts through the D inputs of synchronous-reset flops reaches them at
different times around a clock edge. At the edge where the APB bridge raises
its request, some address and data bits could be captured as zero while the
request flop still captures one, and the core would then perform a write with
damaged fields.

The core reset reaches every partition through a register pipeline of equal
depth (two stages at the top), and the partition registers ``rst_n`` once
more at its pin. ``vc_idx_ready`` stays low until a reset-done flag, counted
in ``clk_core`` cycles past the longest reset path, is set.

The window registers are in ``clk_core``. The bridge in ``pclk`` holds each
access in a register and runs a four-phase level handshake through two-flop
synchronizers, and it completes ``apb_pready`` when the acknowledge returns.
Read data comes back the same way. The core side acts only on a rising
request, and its edge detector resets to high, so a request left high across
a core reset is never performed. The bridge starts an access only with the
acknowledge low, so a ``pclk`` reset only drops the request. An access is
therefore performed once or not at all. The bridge samples the core's reset
state in ``pclk``, and while the core domain is in reset it ends every access
at once with ``apb_pslverr``.

The minimum reset lengths follow from this:

* ``rst_core_n`` must stay low long enough for the bridge to see the core
  reset, end a pending access and drop its request before the release.
  Otherwise a short core reset that falls between two ``pclk`` edges would
  leave the request high, the core's edge detector would never see it rise,
  and ``apb_pready`` would stay low until ``presetn``. The core synchronizer
  takes up to 3 ``clk_core`` cycles and the bridge's synchronizer and end of
  access about 4 ``pclk`` cycles, 44 ns or 35 core cycles in all. We require
  64 ``clk_core`` cycles (80 ns), which also covers the reset pipeline and the
  reset-done count.
* ``presetn`` must stay low for 4 ``pclk`` cycles, two for its synchronizer,
  one for the reset register and one for the bridge to reset. The
  synchronizer delays the release as much as the assertion, so the bridge
  sees a reset about as long as the pin's.

Both clocks must run during either reset.

Every crossing between ``pclk`` and ``clk_core`` is either a two-flop
synchronizer or a bus held stable by the handshake around it, and each is
bounded by one core period (1.25 ns) as a maximum delay. A register on such a
bus is never loaded during a reset, because a reset of one side does not stop
the other side from sampling it. The core side loads its access fields only
when it captures a request, and its read data and error only in the cycle in
which it performs the access. The ``pclk`` side loads its held fields only
while the bridge is idle and out of the APB reset. So a read pending when the
core reset is asserted ends with ``apb_pslverr`` = 1, or normally with the
value that the register held.

Scan and clock gating
---------------------

Every register except synchronizer stages is a scan flop. Each partition has
16 chains on ``scan_in[16b+15:16b]``. The top has 47 chains of its
``clk_core`` registers on ``scan_in[110:64]`` and one chain of its ``pclk``
registers on ``scan_in[111]``, so no chain mixes clocks. The top holds
about 14,500 flops (``runs/window_set_repair.rst``), so 47 chains keep each
near 310 flops. Every chain holds at
most 400 flops, and none ends on a synchronizer's first stage. In shift mode both clocks run at 10 ns (100 MHz).
Inside a partition ``scan_en`` and ``scan_mode`` are not registered, because
a registered ``scan_en`` would load chain data during shift.

Clock gates (the ``clock_gate`` wrapper around an ICG cell, with its test
enable driven from ``scan_en``) cover each register group with a common
enable, such as a lookup entry, the window registers and FIFO words.

The partition's 512-bit response register is the exception. The plan gave it
a clock gate enabled by ``rsp_valid``, but that enable comes from the pin
with a quarter of the period left and must be set up at the gate's clock pin,
which the tree clocks about 200 ps ahead of the registers. After routing it
missed by 50.7 ps (*merge_bank first route*), so the register now loads in
every cycle and is read only in the cycle after ``rsp_valid``. This costs the
clock power of 512 flops in each partition, and their data toggle at about
the response rate. The change departs from the reviewed plan. It was reviewed
by reading afterwards (rows D4 and D5 of *Ferrite-GLU design review*).

Verification
------------

The reference model in ``model/`` computes the translation, the bank
mapping, the merge outcome at the ports and the vector data, and its
hand-worked cases are in ``tests/cases/``. The merge bank's entry protocol
was model-checked in Murphi before its RTL was written (*Model checking of
the merge bank*). The top-level testbench is
written from *Ferrite-GLU interface* by another author than the RTL's. The
findings of the design review and the tests that cover them are listed in
*Ferrite-GLU design review*.

The testbench judges the order in which slots leave against the cycles in
which they complete. At the ports alone a tie can be forced. Two slots whose
only words are the two waiters of one entry are drained in one step, and on
an otherwise quiet unit their words reach two lane banks in the same cycle,
so the lower slot must leave first. The merge run makes 97 such pairs. Any other tie needs the cycle
in which each slot's last word is written, so ``make sim`` compiles taps on
the write pins of the SRAM macros. The sign-off bench leaves them out, since
it may not look inside the design. With the taps, a slot completes in the
cycle of its last word, or up to 16 cycles after its last beat with a bounds
error if that is later, and the scoreboard judges every pair of waiting
slots whose completion cycles do not overlap. In the merge run 145 cycles
have two or more slots completing together, 24 of them four or more.

The same taps count the cycles in which each partition writes its waiter
list, over the 4,096 cycles in which the workload run measures its rate.
The run prints ``FIGURE waiter_write_occupancy`` for the busiest partition
and ``FIGURE waiter_write_occupancy_mean``. Both are 0.500 (``make sim`` at
commit 4e6f1aa), the half word per cycle derived in `Merge bank`_. No limit
is set on them besides the port's one word per cycle.

The mutant check of ``signoff run`` draws 30 mutants over all modules of a
level and 20 more in its control logic, and runs the top-level bench on each.
At commit 495e9ab the bench catches 28 of 30 and 19 of 20 at ``merge_bank``,
and 29 of 30 and 20 of 20 at ``ferrite_glu``, which it catches again at
commit ae77e24. There the same ``ferrite_glu`` survivor is drawn as mutant
13, because the draw numbers mutants over the changed RTL. The four survivors change
nothing that a port can observe:

===============  ======  =======  ==============================  ========================================
level            mutant  draw     change                          why no port sees it
===============  ======  =======  ==============================  ========================================
``merge_bank``   11      all      the waiter list's read enable   the drain uses the read data only in the
                                  stuck at 1, so the list is      cycle after a step that reads a pair,
                                  read in every cycle             and that read is made anyway
``merge_bank``   19      all      drain word lane 0's element     it is read only with ``drain_valid[0]``,
                                  register loses its reset        which keeps its reset, and it loads with
                                                                  every word that the lane sends
``merge_bank``   90      control  the step that sends the         that step takes the waiter from the
                                  unpaired waiter also reads the  entry's flops and does not use the read
                                  waiter list                     data
``ferrite_glu``  14      all      the clock gate of bank 0's      the arbiter reads those registers only
                                  request strip registers stays   with the strip's valid bit, which is
                                  enabled out of reset            unchanged, so only clock power is lost
===============  ======  =======  ==============================  ========================================
