Ferrite-GLU interface
=====================

Ferrite-GLU is the gather load unit of one accelerator tile. The vector core
sends it a gather of 32 indices in four beats. The unit maps each index
through one of eight windows to a node, a 64-byte line and a 64-bit word,
asks the router for every line it needs, and returns the 32 words to the core
as one vector of four 512-bit beats. A line that is already requested and not
yet returned is normally not requested again, so indices that share a line
share one request.

This document specifies what is seen at the ports and registers of
``ferrite_glu``. Anything not stated here is internal, and a testbench must
not depend on it. Internal choices that do show at the ports, such as which
merge entry a request uses, appear only through ``rt_req_tag`` and are free
unless a rule below fixes them.

Conventions
-----------

Every port except the resets and the APB ports belongs to ``clk_core``
(1.25 ns). The APB ports belong to ``pclk`` (10 ns), which is asynchronous to
``clk_core``. All registers sample on the rising edge. A cycle *n* ends with
the rising edge that samples the values of cycle *n*.

The links ``vc_idx``, ``vc_vec`` and ``rt_req`` use valid and ready. A
transfer happens in a cycle in which both are high. The sender must hold
valid and the payload stable from the cycle it raises valid until the
transfer, and the receiver may hold ready low for any number of cycles. The
unit keeps to this rule as a sender, and it expects the core to keep to it on
``vc_idx``. The response link ``rt_rsp`` has a ready signal only to show reset
(see `Requests and responses`_).

Every output is driven from a register. The only exception is that an
asserted ``rst_core_n`` forces ``vc_idx_ready``, ``vc_vec_valid``,
``rt_req_valid`` and ``rt_rsp_ready`` low at once. No output depends
combinationally on any other input.

Ports
-----

West edge, the vector core:

=================  ===  ====  ==========================================================
port               dir  bits  meaning
=================  ===  ====  ==========================================================
``vc_idx_valid``   in   1     an index beat is offered
``vc_idx_ready``   out  1     the unit takes the beat
``vc_idx_data``    in   256   lane *k* index in bits 32k+31:32k, element 8*beat+k
``vc_idx_slot``    in   4     vector slot of the gather
``vc_idx_window``  in   3     window used for every index of the beat
``vc_idx_beat``    in   2     beat number, 0 to 3
``vc_vec_valid``   out  1     a vector beat is offered
``vc_vec_ready``   in   1     the core takes the vector beat
``vc_vec_data``    out  512   element 8*beat+k in bits 64k+63:64k
``vc_vec_slot``    out  4     slot of the vector
``vc_vec_beat``    out  2     beat number, 0 to 3
``vc_vec_error``   out  8     bit *k* set when element 8*beat+k was a bounds error
=================  ===  ====  ==========================================================

East edge, the router:

=================  ===  ====  ==========================================================
port               dir  bits  meaning
=================  ===  ====  ==========================================================
``rt_req_valid``   out  1     a line request is offered
``rt_req_ready``   in   1     the router takes the request
``rt_req_node``    out  8     node that holds the line
``rt_req_line``    out  26    line number at that node (byte address bits 31:6)
``rt_req_tag``     out  8     {bank[1:0], entry[5:0]}, returned with the response
``rt_rsp_valid``   in   1     a response is delivered
``rt_rsp_ready``   out  1     high except while the unit is in reset
``rt_rsp_tag``     in   8     tag of the request that this response answers
``rt_rsp_data``    in   512   word *j* of the line (j = 0 to 7) in bits 64j+63:64j
=================  ===  ====  ==========================================================

South edge, clocks, resets, APB and scan:

================  ===  ====  ==========================================================
port              dir  bits  meaning
================  ===  ====  ==========================================================
``clk_core``      in   1     core clock, 800 MHz
``rst_core_n``    in   1     core reset, active low, asynchronous
``pclk``          in   1     APB clock, 100 MHz
``presetn``       in   1     APB reset, active low, asynchronous
``apb_psel``      in   1     APB select
``apb_penable``   in   1     APB access phase
``apb_pwrite``    in   1     APB write
``apb_paddr``     in   12    APB byte address
``apb_pwdata``    in   32    APB write data
``apb_prdata``    out  32    APB read data
``apb_pready``    out  1     APB access completes
``apb_pslverr``   out  1     APB access failed and had no effect
``scan_en``       in   1     scan shift enable, 0 in functional mode
``scan_mode``     in   1     scan test mode, 0 in functional mode
``scan_in``       in   112   chain inputs, bits 16b+15:16b to bank *b*, bits 111:64 to the top
``scan_out``      out  112   chain outputs, split as ``scan_in``
================  ===  ====  ==========================================================

In functional mode ``scan_en`` and ``scan_mode`` must be 0, ``scan_in`` is
ignored and ``scan_out`` has no meaning.

Gathers
-------

A gather is four beats of one slot, sent with ``vc_idx_beat`` equal to 0, 1,
2 and 3 in that order. Lane *k* of beat *b* carries the index of element
8b+k. Each beat names its own window, so the four beats of a gather may use
different windows. Beats of different slots may interleave on the link, for
example slot 3 beat 0, slot 7 beat 0, slot 3 beat 1. The core must send the
beats of a slot in order and may begin the slot's next gather, with beat 0,
at any time after beat 3 of the previous one.

A slot is busy from its first accepted beat until the handshake of the fourth
beat of its vector on ``vc_vec``. A beat for a slot that has already received
its four beats and is still busy is held, and so is such a beat accepted in
the cycle of that handshake. The link is in order, so it takes at most one
more beat, which waits behind the held beat, and ``vc_idx_ready`` then stays
low until the old vector has left and the held beat goes on. The unit never
overwrites a vector that has not left, and a gather that reuses a slot at once
only costs time. Note that the core must keep taking vectors while it waits
on ``vc_idx_ready``, otherwise a held beat can wait for ever.

``vc_idx_ready`` can also be low when the address pipeline or the lookup
queues are full. The unit takes at most one beat per cycle.

Every accepted gather produces exactly one vector, provided that the router
answers every request and the core takes the vectors.

Address translation
-------------------

Each of the eight windows has these fields (see `Registers`_):

==============  ====  ==================================================
field           bits  meaning
==============  ====  ==================================================
``BASE_LINE``   26    first line of the window at each node
``LIMIT``       32    indices from ``LIMIT`` up are out of bounds
``NODE_BASE``   8     first node of the window
``NODE_LOG2``   4     log2 of the number of nodes, acting as 8 above 8
``BLOCK_LOG2``  5     log2 of the number of elements in a block
``ENABLE``      1     the window can be used
==============  ====  ==================================================

An index *i* is an element number. Elements are 8 bytes. Consecutive blocks of
2^BLOCK_LOG2 elements go to consecutive nodes in turn, and the blocks that
land on one node are packed together from ``BASE_LINE``. With
N = min(NODE_LOG2, 8) and B = BLOCK_LOG2, the unit computes in exact integer
arithmetic::

    block   = i >> B
    node    = NODE_BASE + (block mod 2^N)
    local   = ((block >> N) << B) + (i mod 2^B)
    address = BASE_LINE * 64 + local * 8
    line    = address[31:6]
    word    = address[5:3]

An index is a bounds error when any of these hold:

* the window is disabled (``ENABLE`` = 0),
* i >= ``LIMIT``, compared as unsigned 32-bit numbers,
* node >= 256, which is a carry out of the 8-bit node sum,
* address >= 2^32, which is a carry out of the 32-bit address sum.

An index with a bounds error is never looked up and causes no request. Its
element returns as zero with its bit set in ``vc_vec_error``. An index
without error causes the lookup of (node, line) and returns word ``word`` of
that line.

Example of a block-distributed window. Window 2 has ``BASE_LINE`` = 0x1000,
``LIMIT`` = 65536, ``NODE_BASE`` = 16, ``NODE_LOG2`` = 6 and
``BLOCK_LOG2`` = 3, so it spreads blocks of eight elements (one line each)
over the 64 nodes 16 to 79.

=====  =====  ====  =====  ========  ======  ====  ====
i      block  node  local  address   line    word  bank
=====  =====  ====  =====  ========  ======  ====  ====
1234   154    42    18     0x40090   0x1002  2     0
1240   155    43    16     0x40080   0x1002  0     1
1300   162    50    20     0x400A0   0x1002  4     0
70000                                              error
=====  =====  ====  =====  ========  ======  ====  ====

For index 1234 the block is 1234 >> 3 = 154, the node is 16 + (154 mod 64) =
42, and the local element is ((154 >> 6) << 3) + (1234 mod 8) = 16 + 2 = 18.
The address is 0x1000 * 64 + 18 * 8 = 0x40000 + 0x90. Index 70000 is at or
above ``LIMIT`` and is an error. Note that indices 1234 and 1240 read the same
line number at neighbouring nodes, and the bank mapping below sends them to
different banks.

Example of a carry out. Window 5 has ``BASE_LINE`` = 0x3FFFFFF,
``LIMIT`` = 100, ``NODE_BASE`` = 0, ``NODE_LOG2`` = 0 and ``BLOCK_LOG2`` = 0,
so local = i. Index 7 gives address 0xFFFFFFC0 + 56 = 0xFFFFFFF8, line
0x3FFFFFF, word 7, and is valid. Index 8 gives address 0x1_0000_0000, which
carries out of 32 bits, so it is an error although it is below ``LIMIT``. The
node sum carries out in the same way: with ``NODE_BASE`` = 250,
``NODE_LOG2`` = 3 and ``BLOCK_LOG2`` = 3, index 40 (block 5) goes to node 255,
and index 48 (block 6) would go to node 256 and is an error.

Banks and tags
--------------

The unit has four merge banks. The line (node, line) belongs to bank::

    bank = line[1:0] XOR node[1:0]

The XOR spreads a block-distributed window over all four banks even when
every block is one line long. A request carries ``rt_req_tag`` = {bank,
entry}, where the bank field always follows the rule above and the entry is
below the bank's entry count ``ENTRIES`` (28 in the current design, at most
64). Which entry is used is free. A tag is never used by two requests at once,
so it is not reused before the response to its previous request has been
accepted.

Requests and responses
----------------------

A request asks the router for the 64-byte line ``rt_req_line`` at node
``rt_req_node``. The order of requests is free, both between banks and within
a bank. The router may hold ``rt_req_ready`` low at any time, and it must
answer every request that it accepts with exactly one response, carrying the
request's tag, in any order and in any cycle after the request handshake. At
most one response is delivered per cycle.

Responses have no flow control. ``rt_rsp_ready`` is high whenever the unit is
out of reset, because each response has its line buffer row reserved when its
request is made. A response counts as delivered in a cycle in which
``rt_rsp_valid`` and ``rt_rsp_ready`` are both high.

A response whose entry field is ``ENTRIES`` or more, or that names an entry
which is not waiting for a line, is accepted and dropped, and it sets the
STATUS bit of the bank in its tag. Such a response can only come from a router
that breaks the rules of this section. A second response to one request is
the dangerous case, because the entry may by then wait for another line,
which would receive the wrong data without any flag.

The router's port for this tile is reset by ``rst_core_n`` together with the
unit. While ``rst_core_n`` is asserted the router must not count any
handshake as a transfer, and after a core reset it must drop every response
to a request that it accepted before the reset.

Vector output
-------------

A slot completes when each of its 32 elements has been written with its word
or marked as an error. Its vector then leaves as four consecutive transfers on
``vc_vec`` with ``vc_vec_beat`` 0, 1, 2 and 3, and no other slot's beat comes
between them. Beat *b* carries element 8b+k in bits 64k+63:64k of
``vc_vec_data`` and its error flag in bit *k* of ``vc_vec_error``. An errored
element is zero. Any other element is word ``word`` of the line (node, line)
as the router returned it, which is bits 64*word+63:64*word of
``rt_rsp_data``.

Vectors leave in the order in which their slots complete, and among slots that
complete in one cycle the lowest slot goes first. Completion depends on the
router's answers and on internal timing, so a testbench can predict the order
only in special cases. For example, a slot whose indices are all errors
completes without waiting for any response, and beats pass the address stages
in order, so two such slots leave in the order of their fourth beats. A vector never leaves before the
last response that it needs has been delivered.

Registers
---------

The registers are reached over APB. Addresses are byte addresses of 32-bit
words. Every register resets to zero when ``rst_core_n`` is asserted, which
leaves all windows disabled. ``presetn`` does not change them.

==================  ================  ======  =================================================
address             name              access  fields
==================  ================  ======  =================================================
0x000               ``ID``            RO      [31:0] 0x474C5501
0x004               ``STATUS``        RW1C    [b] bank *b* dropped a stray response, b = 0 to 3
0x100 + 0x10 * w    ``WIN_BASE(w)``   RW      [25:0] ``BASE_LINE`` (shadow)
0x104 + 0x10 * w    ``WIN_LIMIT(w)``  RW      [31:0] ``LIMIT`` (shadow)
0x108 + 0x10 * w    ``WIN_NODE(w)``   RW      [7:0] ``NODE_BASE``, [11:8] ``NODE_LOG2``, [20:16] ``BLOCK_LOG2`` (shadow)
0x10C + 0x10 * w    ``WIN_CTRL(w)``   RW      [0] ``ENABLE``
==================  ================  ======  =================================================

Here w = 0 to 7 is the window number. The rules of access are these:

* Bits not listed read as zero and ignore writes.
* A write to ``WIN_BASE``, ``WIN_LIMIT`` or ``WIN_NODE`` changes only the
  window's shadow fields, and a read returns the shadow value.
* A write to ``WIN_CTRL`` loads all shadow fields of the window into its
  active set together with the written ``ENABLE``, also when ``ENABLE`` is
  written as 0. A read returns the active ``ENABLE``.
* ``NODE_LOG2`` reads back as written. Values from 9 to 15 act as 8.
* ``STATUS`` bits are sticky. A stray response sets its bank's bit within 6
  ``clk_core`` cycles of its delivery. Writing 1 to a bit clears it, and
  writing 0 leaves it. When a stray response arrives in the cycle in which a
  clear takes effect, the bit stays set.
* Every other address, including 0x008, 0x180 and above, and any address whose
  bits 1:0 are not zero, is unmapped. An access to an unmapped address, or a
  write to ``ID``, completes with ``apb_pslverr`` = 1, read data 0 and no
  effect.

A window can be reprogrammed while gathers use it. Each beat is translated
entirely with the active set of its window that is in force in the cycle of
its handshake on ``vc_idx``, and never with a mix. This holds however long the
beat waits before the address stages, so a held beat and the beat behind it
also use the set of their own handshakes. A ``WIN_CTRL`` write changes the
active set in one ``clk_core`` cycle between the write's setup phase and
``apb_pready``. For checking, a beat accepted before that write's setup phase
uses the old set, a beat accepted after the write has completed
(``apb_pready``) uses the new set, and a beat accepted in between may use
either. The shadow registers let software change several fields of a window
without any beat seeing a partly written window.

APB bridge
----------

The APB interface follows AMBA APB with wait states and error response. Each
access is carried into ``clk_core``, performed on the registers, and its
completion brought back to ``pclk``, so an access takes several ``pclk``
cycles with ``apb_pready`` low. ``apb_pready`` is high in the last cycle of
the access phase, and ``apb_pslverr`` and ``apb_prdata`` count only in that
cycle. Outside that cycle the three outputs have no meaning.

================================  =====================================================
situation                         outcome
================================  =====================================================
mapped access, core running       performed once, ``apb_pslverr`` = 0, ``apb_pready``
                                  high at most 12 ``pclk`` cycles after the setup cycle
write                             takes effect in ``clk_core`` before ``apb_pready``
read                              returns the value at one instant between the setup
                                  phase and ``apb_pready``
unmapped address, write to ID     ``apb_pslverr`` = 1, no effect, read data 0
core domain in reset              ``apb_pslverr`` = 1, no effect, read data 0
core reset during an access       ``apb_pslverr`` = 1 and no effect, or a normal end
                                  if it was performed first, a read then returning the
                                  value that the register held. Either way the reset
                                  clears the registers
APB reset during an access        the access is dropped, performed once or not at all
================================  =====================================================

An access is never performed twice, and never performed with an address or
data other than those presented on the APB ports.

Where requests meet
-------------------

Inside a bank, each line in flight owns a merge entry from the lookup of its
first index until its response has been written (the fill). An entry holds up
to 2W + 1 waiters, where W = floor(128 / ``ENTRIES``) is 4 at 28 entries.
Each bank looks up at most two indices per cycle, on ports 0 and 1, and the
older beat's indices go first. These rules decide what a testbench sees
wherever two requests meet on one line or one resource.

================================================  ===========================================================
case                                              outcome at the ports
================================================  ===========================================================
two lookups of one line in one cycle              one request, port 0 allocates and port 1 joins
lookup in the cycle after the line's allocation   joins, no request
lookup in the cycle of the line's fill            joins the filled entry or allocates a new one with its own
                                                  request. Both are correct and the choice is free
lookup after the fill                             allocates a new entry and sends a new request
entry holding 2W or more waiters (FULL)           stops matching. The next index to the line allocates a new
                                                  entry with its own request
both ports miss on different lines                two requests, order free
no free entry in the bank                         the lookup waits, and no index is lost or duplicated
two drain words for one lane bank                 written one after the other, order free, no visible effect
several slots complete in one cycle               lowest slot leaves first
slot reused before its vector left                new beat held until the old vector's fourth beat has left
window rewritten in use                           each beat uses the active set in force at its handshake,
                                                  never a mix
stray or out-of-range response                    accepted, dropped, STATUS bit of its bank set
APB access to an unmapped address                 ``apb_pslverr`` = 1, no effect
================================================  ===========================================================

A response fills its entry 2 cycles after its delivery in banks 2 and 3, and
3 cycles after it in banks 0 and 1. On an idle unit an index is looked up 7
cycles after its beat's handshake.

An entry becomes FULL as soon as it holds 2W waiters, and two hits in one
cycle then still fit (2W - 1 + 2 = 2W + 1). So an entry ends with 2W or 2W + 1
waiters, depending on how its hits pair up in cycles. When *n* indices to one
line are looked up while the line is in flight, the line is requested at
least ceil(n / (2W + 1)) and at most ceil(n / 2W) times. For example, at 28
entries a gather of 32 equal indices causes exactly four requests, and a
gather whose 32 indices fall in eight lines, four to a line, causes exactly
eight.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously. Inside the unit
both the assertion and the release are synchronized to the reset's own clock,
and only the core-side handshake outputs listed under `Conventions`_ follow
the raw ``rst_core_n`` at once. The APB outputs are reset through the
synchronizer, so ``apb_pready`` and ``apb_pslverr`` are low from the third
``pclk`` edge after ``presetn`` falls. The APB master is reset by the same
``presetn`` and reads nothing in between. Both clocks must run while either
reset is asserted.

==============  ===================  =============================================
reset           minimum low time     reason
==============  ===================  =============================================
``rst_core_n``  64 ``clk_core``      the APB bridge must see the core reset in
                cycles (80 ns)       ``pclk``, end a pending access and drop its
                                     request before the release
``presetn``     4 ``pclk`` cycles    synchronizer, reset register and one
                (40 ns)              reset cycle of the bridge
==============  ===================  =============================================

A core reset alone has these effects:

* Every gather in flight is lost. No vector leaves for it, and all 16 slots
  are free after the reset.
* All windows and ``STATUS`` return to zero.
* The core's link and the router's port are reset with the unit. A handshake
  in a cycle in which ``rst_core_n`` is asserted is not a transfer on any
  link, and the router drops the responses to requests it accepted before the
  reset.
* An APB access ends with ``apb_pslverr`` = 1 and no effect if
  ``rst_core_n`` is still asserted at the end of its setup phase. An access
  already pending when the reset is asserted ends the same way, or ends
  normally if the core performed it just before the reset, and a read then
  returns the value that the register held. The reset clears the registers in
  either case.
* ``vc_idx_ready`` and ``rt_rsp_ready`` are high by the 16th rising
  ``clk_core`` edge after the release, once every stage of the unit is out of
  reset. A beat offered in the first cycle after the release waits and is
  then taken normally.
* An APB access whose setup phase ends after the release and less than 8
  ``pclk`` cycles after it is either performed or ends with
  ``apb_pslverr`` = 1 and no effect. One whose setup phase ends 8 or more
  ``pclk`` cycles after the release is performed normally.

An APB reset alone drops a pending access. The access has then been performed
once or not at all, and never with damaged fields. The registers keep their
values, and the core side keeps running without a break. An access may start
in the first ``pclk`` cycle after the release. It is held with ``apb_pready``
low until the bridge is out of reset, and is then performed.

Both resets together have the effects of both. They may be released in either
order. A testbench checks each reset at its minimum length, alone and
together, in mid-traffic and in each cycle of an APB access.

Performance
-----------

The unit is measured with two figures from the testbench.

``FIGURE request_latency_cycles`` is the number of cycles from the handshake
of a beat to the first cycle in which ``rt_req_valid`` shows the first request
that the beat causes, on an idle unit (no gather in flight, every queue empty,
``rt_req_ready`` high). It is the worst over the beats of the run. The design
gives 10, and the limit is 11.

``FIGURE indices_per_cycle`` is the number of indices accepted on ``vc_idx``
per cycle over at least 4,000 steady cycles. The workload offers a beat in
every cycle with four indices to a line and a new set of lines for each
gather, keeps ``vc_vec_ready`` high, and uses a router that answers 90 cycles
after each request handshake. The unit must then sustain 4 indices per cycle,
and the limit is 3.9. The request link carries one request per cycle at this
rate, so a router slower than 90 cycles or one that holds ``rt_req_ready``
low lowers the figure.
