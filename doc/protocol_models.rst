Cache protocol models
=====================

The stencil cache is kept coherent by three units that are written from these
rules: the tag table and input queue of each pipe, the bank scheduler with its
write buffers and forwarding, and the fill and evict engine at the top with
its link to the L2. Two Murphi models check the rules before that RTL is
written. ``model/murphi/link.m`` covers the messages between pipes, engine and
L2. ``model/murphi/pipe.m`` covers one pipe cycle by cycle. Both are run with
rumur (Debian package ``rumur``), and every verifier is compiled with
``cc -std=c11 -O2 -mcx16`` and run on 4 threads.

Run them with::

    make model

The target is not part of CI. It checks every model size listed under
`Results`_, then clears each protocol rule once and requires the matching
error, so that you can see every check fail on a faulty protocol. Each run
prints one ``PASS`` or ``FAIL`` line and leaves its verifier, log and trace in
``build/murphi/``. A run that exceeds five minutes, or whose log has no state
count, fails.

Message model
-------------

``link.m`` holds two pipes, each with one cache slot shared by two tiles, the
engine and the L2. Every message is an explicit step, and any order of steps
is explored.

============================ ==================================================
part                         contents in the model
============================ ==================================================
pipe                         slot state (empty, valid, being replaced), dirty,
                             evict read-out, fill word queue (``fd_``),
                             evict credits (``ed_``), flush token
engine, per pipe             victim tile, evict words expected and not yet
                             issued, evict word buffer, open fill and the state
                             of each fill word, fill word credits
engine, shared               fill staging entries, reads in flight, request
                             credits, flush busy
L2                           in-order request queue, memory, response credits,
                             link state as the L2 sees it
wires                        responses (any order), request credit pulses,
                             response credit pulses
============================ ==================================================

Data is abstracted to one bit per copy that says whether the copy holds the
latest update of its word. An update marks every other copy of the word out of
date, so a fill that returns an old copy is seen at once. A core reset turns
the L2's copy into the reference, because dirty tiles are lost.

The model reports an error when:

- a fill completes with a word that is not the latest (data);
- a pipe receives a fill word it has not asked for, the engine receives an
  evict word or a tile request it cannot take, or a response names no open
  read (unexpected message);
- any credit count leaves its range, or a credit loop loses or gains a credit
  while the link is up;
- STATUS flush busy falls while the L2 does not yet hold every update made
  before the flush token;
- a state is reached from which the unit can never drain (liveness), or in
  which no step changes the state (deadlock).

Pipe model
----------

``pipe.m`` is one pipe. One rule is one clock cycle, and its inputs are what
arrives at the input queue (nothing, a state token, a flush token or a quad of
a given tile and word), a fill word from the engine, and an evict credit. The
model has the input queue, the tag table with valid, dirty, being-replaced
state and a count per slot, the stages below, the write buffers, the banks,
the one open tile request, and a reference copy of every word that is updated
in arrival order. Every update adds one to its word, modulo 4.

========== ========= ====================================================
stage      cycle     action
========== ========= ====================================================
schedule   t         head of the input queue, or an evict read, is issued
read       t+1       bank read
ALU        t+2       read-data register, forwarding, result
output     t+3       ALU output register (forwarding distance 1)
write-back t+4       write-back register (forwarding distance 2)
buffer     t+5 on    write-buffer entry until drained (distance 3 and more)
========== ========= ====================================================

Nothing after the schedule stage ever stalls. The model reports an error when:

- an ALU result differs from the in-order result, or the final value of a word
  in an empty pipe differs from the reference (data and order);
- the ALU or an evict read uses read data that is unknown, such as an unwritten
  bank word or the read-data register of a cycle without a read;
- a write or fill word reaches a full write buffer;
- a hit quad is refused by the write-buffer check although no tile request is
  open and no quad of its bank was issued in the previous cycle or three
  cycles before (the model's bank rate, see `How the RTL implements the
  rules`_);
- the pipe can no longer drain (liveness at the default size), or no cycle
  changes the state (deadlock, at every size).

Rules fixed by the models
-------------------------

These rules are part of the specification, and the RTL of the tag table,
scheduler and engine must follow them. Both models pass with all of them,
``pipe.m`` with rules S2 and S3 in its own form (see `How the RTL implements
the rules`_). Each rule that has a fault run makes its model fail when it is
cleared (see `Counterexamples and directed tests`_).

Tag table and input queue
~~~~~~~~~~~~~~~~~~~~~~~~~

T1. A quad is looked up when it enters the input queue. A hit increments the
slot count and sets the slot dirty at lookup, so that the dirty bit is final
when a later miss sends its tile request.

T2. A miss on a slot that is not being replaced claims the slot. It marks the
slot as being replaced and records the new tile. Every later quad on that slot,
of either tile, is entered as waiting and is not counted.

T3. The slot count is decremented in the cycle in which the quad's write
enters the write buffer.

T4. A pipe has one tile request open. A miss that finds another request open
still claims its slot at lookup. Its request is sent when the open one is done,
oldest claim first.

T5. A tile request that evicts is sent only when every evict credit is back
and no evict read is in the read or ALU stage, so the engine holds one victim
per pipe.

T6. The evict read of a slot starts when its count is zero and no write-buffer
entry names the slot. Evict reads take the schedule slot ahead of the queue
head, one word a cycle, each with an evict credit in hand and each through the
write-buffer check of rule S2.

T7. Fill words enter the write buffers, one a cycle, only after the last evict
read of the slot has been issued. The fill is done in the cycle in which its
last word enters a write buffer. The tag then names the new tile, valid and
clean, and every waiting quad of that slot looks up again in queue order in
that cycle (the claiming quad becomes a hit).

T8. A quad that enters behind a flush token is held without lookup. At the
head, the flush token evicts each dirty slot in turn (a tile request without a
fill) and leaves when no slot is dirty and no request is open. The held quads
then look up in queue order.

Scheduler and write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1. The read-data register loads in every cycle after a read. No stage after
schedule stalls.

S2. The write of a quad issued in cycle t (the cycle in which the scheduler
takes it from the input queue, cycle 4 of the specification's pipeline table
for a row without contention) is in the write-back register in cycle t+4 and
arrives at the write buffer of its bank b in that cycle. A fill word arrives
in the cycle in which it is taken. In every cycle in which no read of b is
issued, the port register of b takes the oldest entry of the buffer, or the
arriving quad write if the buffer is empty. Every other arriving word enters
the buffer at the end of its cycle, so a quad write that is not written at
once is held from edge t+5. The write-buffer check refuses a read of b, by a
quad or an evict, in cycle t exactly when the buffer of b is full and a quad
write to b arrives in cycle t. A fill word for b is taken only when the
buffer has a free entry and no quad write to b arrives. With these checks no
buffer exceeds ``WB_ENTRIES``, and each refusal is the drain cycle that the
check forces.

S3. A read of bank b is therefore refused only in the cycle in which the
write of a quad of b issued four cycles before arrives, and only while the
buffer of b is full. With no tile request open, two banks in rotation take
one quad a cycle, and one bank takes one quad every two cycles on average, at
``WB_ENTRIES`` of 1, 2 and 3. A run of one bank issues ``WB_ENTRIES`` + 4
quads back to back and then four quads in every eight cycles. A reservation
that counts every buffered and in-flight write loses this rate at
``WB_ENTRIES`` of 1.

S4. The ALU takes its operand from the newest match on slot and word: the
output register, then the write-back register, then the write-buffer entries
of the bank from newest to oldest, then the read-data register. Fill words in
a write buffer are forwarded like quad writes. State tokens and empty cycles
travel as slots and never match.

Engine and link
~~~~~~~~~~~~~~~

E1. The engine holds the fill reads of tile X while the same pipe has evict
words of X not yet issued to the L2, counted from its tile request, so words
that have not yet arrived on ``ed_`` are included.

E2. The engine issues a fill read only with a fill staging entry reserved for
its response (reads in flight plus staged words never exceed the staging
entries). The L2 then always has a response credit for every read it holds.

E3. A pipe sends ``tr_flush_done`` after its last flush evict word. The engine
then counts the evict words still queued for that pipe. STATUS flush busy
falls when every pipe has reported and each of those counts has reached zero,
that is, after the L2 has taken the last beat with a credit.

E4. After a core reset the unit raises ``l2_link_up`` only when the L2 has seen
it low and no response, request credit or response credit is still on the
wires. The unit then grants one response credit per staging entry. The minimum
low time of ``l2_link_up`` must therefore exceed the L2's reaction time plus
the register stages of the link in each direction. While ``l2_link_up`` is
low, the L2 of the model drops the reads it holds and completes the writes it
has taken. With this rule no response from before the reset can reach the
unit, and the model treats a response that names no open read as an error.
The RTL is more lenient than the model: it drops such a response and returns
its credit, as the interface document states, because a faulty L2 that sends
one has spent a credit on it. The RTL holds ``l2_link_up`` low for 8 cycles.

Results
-------

Every row below is a run of ``make model``. A size not listed is the model
default: for ``link.m`` two pipes, two tiles on one slot, one word a tile,
one evict and one fill word entry per pipe, one staging entry, two L2 request
credits and one core reset; for ``pipe.m`` one bank, one slot, two tiles, one
word a tile, an input queue of 2, ``WB_ENTRIES`` of 1, one fill word entry,
one evict credit and 2-bit data.

======================= ========================================= ============= ======== ========
run                     size                                      states        time (s) result
======================= ========================================= ============= ======== ========
link                    default, with liveness                    271,904       6        pass
link_words2             2 words a tile, 1 L2 credit, no reset     10,858,133    67       pass
pipe                    default, with liveness                    433,168       26       pass
pipe_wb2                ``WB_ENTRIES`` 2, with liveness           633,808       38       pass
pipe_slots2             2 slots, 3 tiles, 1-bit data              1,381,777     13       pass
pipe_banks2_wb1         2 banks, 2 words, 1-bit data              3,581,784     45       pass
pipe_banks2_wb2         as above, ``WB_ENTRIES`` 2                6,705,496     88       pass
======================= ========================================= ============= ======== ========

Runs without liveness check deadlock only, because the liveness pass of rumur
did not finish within five minutes at those sizes. Each fault run of
`Counterexamples and directed tests`_ finds its error in under a second and
fewer than 250,000 states.

``WB_ENTRIES`` of 3 was not run. The model's projection keeps a buffer from
overflowing at any size, because it checks the occupancy against the size
itself, but the data, deadlock and rate checks at 3 are not done.

Counterexamples and directed tests
----------------------------------

Each case below was found by a model, either while it was written or by the
fault run that clears the rule named. The testbench turns each into a directed
run on the full design. Tiles A and B share one cache slot, and C is any other
tile of the same pipe.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - rule
     - failure without it
     - directed test
   * - T5, E1
     - Found while ``pipe.m`` was written. After A1 (hit, dirty), B1 (miss,
       evicts A) and A2 (miss, evicts B), the request for A left while the last
       evict read of A was still in the read stage. The fill of A returned the
       old data and A2 lost the update of A1. ``fault_pipe_refill`` clears
       both rules and repeats it. ``fault_link_fill_order`` shows the engine
       side: with a clean victim the request needs no evict credits, and the
       fill read of A passed A's evict word queued in the engine.
     - Send A1, B1 and A2 to one word of one slot in consecutive rows, with
       the L2 answering reads at once and ``ed_credit`` returned late. Repeat
       with B clean (B1 reads only). Check the final value of A.
   * - T5
     - ``fault_link_one_evict``: the flush evict of A is still queued in the
       engine when the pipe updates A again and misses on B. The engine would
       have two victims for one pipe.
     - Update A, write FLUSH, then update A and miss on B in the next rows,
       with ``l2_req_credit`` held low so that the flush beats of A stay in
       the engine. Check A and B in the L2 after a second FLUSH.
   * - T2
     - ``fault_pipe_claim``: A1 hits, B1 misses, A2 hits again and is counted.
       B1 at the queue head waits for A2 behind it, which is the case of
       design review R5.
     - Send A1, B1, A2 and then a long run of A and B quads on one slot. The
       unit must not hang.
   * - T8
     - ``fault_pipe_flush``: quads after a flush token were counted on a dirty
       slot, so the flush waited for quads that wait for the flush.
     - Update A, write FLUSH, and send further A quads in the next rows. Check
       that flush busy falls and the later quads complete.
   * - S1
     - ``fault_pipe_stall``: a stall in the cycle after a read left the
       read-data register without data, and the ALU used unknown data, which
       is the case of design review R3.
     - Run ``co_stall`` pulses at every offset against same-word updates.
   * - S2
     - ``fault_pipe_reserve``: with only the check for a full buffer, quads
       of one bank are issued in cycles t, t+1 and t+4. The third read takes
       the cycle in which the first write should drain, and the second write
       finds the buffer full.
     - At ``WB_ENTRIES`` of 1, after a fill, send quads of one bank in rows
       0, 1 and 4, and every other pattern of three quads in five rows.
   * - S2, S3
     - ``fault_pipe_rate``: a reservation that counts every buffered and
       in-flight write refuses the first hit after a fill, although the fill
       word drains long before the hit's write arrives.
     - Measure ``quads_per_cycle`` with quads in bank rotation, all hits,
       directly after fills.
   * - S4
     - ``fault_pipe_forward``: without the write-back register as a source, two
       updates of one word with one empty slot between them lose one
       increment, which is the case of design review R4.
     - Same-word updates at distances 1 to 4 with a state token, a bubble and
       a C quad between them.
   * - E2
     - ``fault_link_reserve``: a staging entry holds a fill word for a pipe
       whose fill queue waits for its own evict. The L2's oldest request is a
       read of the other pipe with no response credit, and the evict words
       have no request credit. The link stops.
     - Two pipes miss on dirty tiles at once with the staging buffer full and
       ``l2_req_credit`` slow. Check that both fills complete.
   * - E3
     - ``fault_link_flush``: flush busy fell when the pipe reported done while
       the evict beat was still in the engine.
     - Write FLUSH with ``l2_req_credit`` held low, and read STATUS until
       flush busy falls. Every dirty beat must have been taken by then.
   * - E4
     - ``fault_link_drain``: a request credit granted before the reset arrived
       after ``l2_link_up`` rose, and the unit held one credit more than the L2
       had granted (or a response credit pulse overfilled the L2).
     - Core reset with reads outstanding and credits in flight, then an access
       in the first cycle after the reset. Check the credit counts on both
       sides.

What the models leave out
-------------------------

Coverage, the stencil test and the draw state are not modeled. A quad is one
counter increment of one word, and a state token is an empty slot. The
collector, the distributor and the ``c_`` and ``q_`` credits are left out.

``link.m`` gives each pipe one slot and one word a tile (two words only in
``link_words2``), and treats a beat as one word. The engine's evict staging
buffer is its per-pipe evict word buffer, and cut-through is not modeled
separately. The L2 serves requests strictly in order. An L2 that reorders
requests to different addresses adds orders in which no data can differ, but
its deadlock freedom is not checked. The model has at most one core reset and no
register reset, and the minimum low time of rule E4 is assumed rather than
counted in cycles.

``pipe.m`` has no reset and no coverage output. Its engine is abstract. Fill
words arrive in any order whenever the pipe has a fill word credit and no
evict read of the same tile is in the pipe (rule E1), and evict words reach
the L2 copy in the cycle they leave the ALU stage. It is checked at one bank
with one word a tile, and at two banks with two words a tile with 1-bit data.
Tiles of three words were not run. Liveness is checked only at one bank.

How the RTL implements the rules
--------------------------------

The partition's RTL keeps to the rules' outcomes, with four differences of
form that the models have not checked in that form:

- T1 and T3. There are no per-slot counters. An evict waits until no queued
  hit, no quad in flight and no buffered write names the slot, which is the
  same zero test. A hit sets dirty one cycle after its lookup, at least two
  cycles before the earliest reader of the bit.
- S2 and S3. ``pipe.m`` refuses a read when a projection of the buffer over
  the edges t+1 to t+5 overflows, with each write in flight added at its edge
  and no further read of the bank. Its rate check differs from rule S3 and
  requires that a hit is never refused when no quad of its bank was issued
  one or three cycles before. The RTL refuses by rule S2 alone and does not
  meet that check. A run of one bank is refused in the fourth cycle of each
  pause (issue gaps 1 1 1 1 5 at ``WB_ENTRIES`` of 1).
- T8. Quads held behind a flush look up one at a time as each reaches the
  head, in the rule's order.
