Model checking of the merge bank
================================

The merge bank's entry protocol was checked in Murphi before its RTL was
written. Two small models cover it. ``formal/merge_messages.m`` follows the
messages between the lookups, the bank's entries, the router and the lane
store, with core resets and stray responses. ``formal/merge_pipeline.m``
follows the bank cycle by cycle, with both lookup ports, the lookup array,
the unpaired-waiter flops, the waiter write queue, the waiter list, the
request queue, the fill-order queue and the drain engine. Both are checked with rumur, and
``make model`` builds and runs them (outside CI, about two minutes on two
threads).

The rules that the models led to are part of the bank's description in
*Ferrite-GLU specification*, section "Merge bank", and the outcomes seen at
the ports are in *Ferrite-GLU interface*, section "Where requests meet".

What is checked
---------------

The two models check four kinds of property between them:

Ownership
  No two PENDING entries hold the same line, no entry is owned by two lines
  at once (a request outstanding at the router names the line of its
  entry), an entry has at most one request, and no waiter pair is written
  outside its entry's own words or over a word that has not been drained.

Data
  Every waiter gets the data of its own line, exactly once, from the place
  where it joined.

Order
  FILLED entries drain in fill order, an entry's waiters leave in join order,
  and the drain never reads a waiter word before the queue has written it.

Progress
  From every state the bank can empty with every lookup answered, provided
  the router answers. Rumur checks this as a liveness property, and its
  deadlock check catches a state with no way out.

A message that a state does not expect is an error. Examples are a genuine
response to an entry that is not waiting, a join to an entry that does not
match, an allocation of a busy entry and a drain word for a waiter that is
not waiting.

Waiters are followed with one watched waiter. Any lookup may be chosen as the
watched one when none is outstanding, and its line, entry and join position
are recorded. The other waiters differ only in their line, so a fault that
loses, duplicates or misplaces any waiter does so to the watched one on some
path. This keeps the waiter identity out of the state, which otherwise grew
the pipeline model past five minutes.

Message model
-------------

The message model has two entries, two lines and W = 1 (three waiters per
entry). A lookup is one atomic step with a key. A miss takes any free entry,
so every allocation order is covered. A second rule takes two lookups at
once, as the two ports do. Both compare with the entries as they were before
the step, and port 1 joins port 0 on an equal key. Requests go through an
in-order queue to the router, which answers its requests in any order into
an in-order response path. The drain sends one waiter at a time to the lane
store through a one-word link.

One core reset and one stray response may happen anywhere. The reset clears
the unit, and the router's port drops the requests that it accepted before
the reset. A stray response names any entry, or an entry field that is out
of range, with any data, and reaches the bank's response register directly.

Pipeline model
--------------

The pipeline model is one rule per ``clk_core`` cycle. Each firing chooses a
new lookup on each port (none or one of two lines) and the response in the
bank's response register (one entry with its request outstanding, a stray
with an out-of-range entry field, or none). Inside the cycle the model works
on the registered state as the RTL does:

* A response to a PENDING or FULL entry writes the line buffer and moves the
  entry to FILLED at the end of the cycle. Any other response is dropped.
* The drain starts on the head of the fill-order queue when no word of that
  entry is in the waiter write queue, and only in a cycle without a line
  buffer write. It reads one waiter word, or the unpaired flop last, and
  frees the entry after the last waiter.
* Both ports stall when the waiter write queue has fewer than two free
  places. Otherwise port 0 joins a PENDING entry of its line or takes the
  lowest free entry. Port 1 joins port 0 on an equal key and waits with it.
  On another key it joins a PENDING entry or takes the lowest free entry that
  port 0 did not take. A port without an entry stalls and keeps its lookup.
* The waiter write queue writes one word to the waiter list and takes the
  pairs that this cycle's joins complete, port 0 first.
* The request queue takes the entry numbers of this cycle's allocations and
  sends its head to the router with the line read from the lookup array.
* An entry becomes FULL when it holds 2W or more waiters.

The size is the smallest at which requests collide. W = 1 gives three
waiters per entry, and four lookups of one line already overflow an entry
under the first FULL rule. Two lines compete for entries. Three entries let
one line hold a FULL and a PENDING entry while the other line holds the
third, and make the free-entry stall reachable with both kinds of traffic. A
waiter write queue of three places is the smallest in which lookups go on
while a word is queued.

What the models leave out
-------------------------

* Lookup FIFOs, credits and strip registers. A lookup may appear on a port
  in any cycle, which covers every arrival pattern.
* The request credit, strips and arbiter. The request queue sends its head
  in every cycle, and the router may answer in any later cycle, which covers
  every latency. With request credits as a free choice the model ran past
  five minutes.
* The register stages in front of the line buffer, for the same reason.
* Drain credits. The pipeline model's drain never waits for the top. It does
  wait in every cycle with a fill, and the router chooses those cycles freely.
* The lane store, slots and vectors. A waiter is done when its word leaves
  the bank.
* W above 1. The FULL rule is checked at its boundary: a PENDING entry holds
  at most 2W - 1 waiters, and two more reach exactly 2W + 1, for every W.
* Core resets and in-range strays in the pipeline model. They are in the
  message model, in which the reset is atomic.
* The reset pipeline between the top and the banks, by which a bank leaves
  reset a few cycles after the top's response registers. No response can be
  in flight then, because no request is sent before ``vc_idx_ready`` rises.
* Progress at three entries. Its liveness pass at that size ran
  past five minutes, so the pipeline's progress check runs at two entries.

Results
-------

The figures come from ``make model`` with rumur 2025.02.02 on two threads.
Every run that should pass reports no error.

==========================  ==============================  ===========  =======
run                         configuration                   states       time
==========================  ==============================  ===========  =======
``pipeline``                3 entries, safety               730,221      72 s
``pipeline_progress``       2 entries, safety and progress  25,329       5 s
``messages``                2 entries, safety and progress  76,932       3 s
==========================  ==============================  ===========  =======

Counterexamples and the rules they led to
-----------------------------------------

Each counterexample is kept as a run of ``make model``. A constant in the
model brings back the old rule, and the run passes only when rumur reports
that error. This also shows that each check can fail.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - run and error
     - failing case
     - rule now in force
   * - ``pipeline_full_rule``, "waiter pair written past the entry's own
       words"
     - Both ports miss on line 0, so port 0 allocates and port 1 joins (two
       waiters, still PENDING under the first rule). In the next cycle both
       ports hit. The fourth waiter's pair goes to word 1, which is the next
       entry's word 0.
     - An entry is FULL at 2W or more waiters. A PENDING entry then holds at
       most 2W - 1, and two hits always fit.
   * - ``messages_full_rule``, "waiter list over capacity"
     - The same at message level: one lookup of line 0, then two lookups of
       lines 0 and 1, then two of line 0.
     - The same rule.
   * - ``pipeline_early_drain``, "drain read a waiter word before it was
       written"
     - Entry 1 holds one waiter in its flop. In the cycle of its fill both
       ports hit it, so a pair is queued and the entry ends FILLED. The drain
       starts in the next cycle and reads the word that the queue is writing
       in that cycle.
     - The drain starts on an entry only when no word of it is in the waiter
       write queue at the start of the cycle. A pair queued in fill cycle F
       is read in F + 2 at the earliest.
   * - ``messages_late_response``, "entry owned by one line"
     - Line 0 takes entry 0 and its request reaches the router. A core reset
       follows, and the router keeps the request. Line 1 then takes entry 0,
       and the old response would fill it with line 0.
     - The router's port drops every response to a request accepted before a
       core reset. A late response to a FREE or FILLED entry is dropped and
       flagged.
   * - ``messages_stray``, "second request queued for one entry"
     - A stray response names entry 0 while it is PENDING. It is taken as
       the fill, and the entry drains and is reallocated while its own
       request is still queued.
     - None in the bank, which cannot tell such a stray from the real
       response. Only out-of-range entries, and entries that are not PENDING
       or FULL when the response reaches the bank, are detected.
   * - ``pipeline_shallow_queue``, "deadlock"
     - A waiter write queue of one place never has two free places, so the
       ports never move.
     - The queue holds at least two places.

A lookup in the cycle of a fill sees the entry still PENDING in the
registered state, so it joins, and its waiter is drained with the others.
This is correct only with the drain rule above. The interface leaves this
outcome free, because a design that allocated a new entry there would be
correct too.

An in-range stray sent while its entry is FREE can find the entry allocated
by the time it reaches the bank. The message model found this before its
stray was moved to the bank's response register. So a testbench sends
in-range strays only to a bank with no lookups in flight, and sends strays
with entry fields from ``ENTRIES`` to 63 at any time.

Running the models
------------------

``make model`` needs the Debian package ``rumur``. Each run's model copy,
generated C, checker and log are in ``build/model/``. The run fails when
rumur is missing, when a checker runs past five minutes, when a run that
should pass reports an error, and when a counterexample run passes or
reports another error.
