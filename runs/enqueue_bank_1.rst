.. ---------------------------------------------------------------------------
.. enqueue_bank_1.rst - enqueues with every slot in one backlog bank
.. ---------------------------------------------------------------------------

============================================
Enqueues with every slot in one backlog bank
============================================

Three attempts were made to raise the engine's enqueue rate with every
slot in use in one backlog bank, each on top of the one before, from commit
``2b73993``. None is merged: the best, attempt 3, reaches 765 to 775
enqueues a kcycle against the requirement's 1,000, for 5,216 more cells and
a worse synthesized slack. Sections 1 and 6 show why: the bank is busy in
every cycle, and one enqueue a cycle would need more than a third of the
records carried in other ops, against about a fifth at attempt 3. The RTL stays as
frozen, the own check ``one_bank`` fails at 724 to 729 a kcycle on it, and
the miss stands in the pending list with the best figure. The changes are
kept as patches in ``runs/enqueue_bank/``, written by ``git format-patch``
from the attempts' commits, to be applied in order to ``2b73993``: 0001 is
attempt 1, 0002 attempt 2, 0003 the specification's rider rule, and 0004
attempt 3 with its specification and interface text.

1  Cause
--------

The bench's loop "Short records to slots of one backlog bank" (run
``test=cases``, seed 8) sends one record a cycle of 64 to 320 bytes to 16
slots of one engine, all with slot[1:0] = 0, in four classes, so 64 queues
share bank 0. On commit ``2b73993`` it measured 726, 727, 729 and 724
enqueues a kcycle for engines 0 to 3, and the engine unit test "every slot in
bank 0" measured 725 with records of 1 to 64 and of 1 to 2,000 bytes.

A record's bank ops are the following. Its ENQ adds the bytes and, if the
queue was empty, pushes it to the ring. When the queue reaches its ring head
the scheduler's FETCH reads the count for the visit context. When the visit's
outcomes are back its SETTLE takes off the granted bytes and pushes the queue
again if backlog remains. A record that finds its queue busy costs its ENQ
alone, and the visit that carries it costs a FETCH and a SETTLE shared by
every record it drains. The bank serves a SETTLE, then an ENQ that has waited
8 cycles, then a FETCH, then any other ENQ, and an ENQ rides along in a FETCH
or SETTLE only when it is the bank's oldest buffered candidate and names the
same queue.

The bank ops of engine 0's bank 0 were counted in the first 1,500 cycles of
the loop with a probe bound into the bench's build (not part of the
repository). The table below gives them per 500 cycles.

=================  =======  =======  =======
Op                 0-500    500-1k   1k-1.5k
=================  =======  =======  =======
ENQ alone          358      358      315
ENQ riding         2        4        4
FETCH alone        77       69       78
SETTLE alone       63       69       87
idle               0        0        16
ENQ aged at issue  358      358      316
activations        32       3        3
=================  =======  =======  =======

The bank is busy in every cycle. Every ENQ that goes alone has waited the
full 8 cycles, because fetches and settles take every cycle in which no
enqueue is aged, so each intake entry is held about 8 cycles longer than the
7-cycle credit loop and 12 credits give 12 / 16.5 = 0.727 enqueues a cycle.
The scheduler meanwhile is short of bank cycles: its buffer of ended visits
was full in 385 of the first 500 cycles. Few records find an empty queue
(3 activations per 500 cycles after the first), so the ENQ, FETCH and SETTLE
of a short record to an empty queue is not the common case here. The common
case is an ENQ alone to a busy queue, beside a FETCH and a SETTLE per visit.

The same figure follows from the bank budget once the queues are deep. A
visit offers at most 4 times (1,024 bytes) while another queue of its class
is ready, so at 192 bytes a record a visit's two ops are shared by at most
5.3 records and E x (1 + 2 x 192 / 1024) <= 1000 gives E <= 727. Raising the
enqueues' share of the bank (an earlier age, more credits) would raise the
figure in the bench's window but starve the visits, so the queues would grow
without bound. Only fewer bank ops per byte raise it for good.

2  Change
---------

Of the ways to cut bank ops, handing an activation's count to the
scheduler saves at most the FETCH of an activated queue, 3 of 144 fetches in
500 cycles once the loop runs, and the count would have to wait beside the
ring entry, for which the ring word has no room. It is not made. The change
lets ops carry more enqueues, first in the FETCHes and SETTLEs that visits
need anyway, in three attempts.

1. The intake finds, for each bank, the ready entry of the queue that the
   bank's FETCH or SETTLE names, and sends it to ride in that op. Today only
   the bank's oldest candidate can ride. A queue has at most one ready entry
   (its oldest waiting one), so no order is needed among matches and the
   bank's update stage is unchanged.
2. The scheduler prefers, among ended visits ready to settle, one whose queue
   has a ready entry in the intake, so that settles carry enqueues. The
   match bits are registered a cycle ahead, and a stale bit costs only the
   ride.
3. An op that carries an enqueue also carries the next waiting enqueue of
   the same queue, and the bank adds both records. Section 6 gives why this
   was made and not an ENQ of the other class of the word.

The probe counted, in the same window, how often a FETCH or SETTLE of bank 0
met a ready intake entry of its queue (about 10% of ops) or of its word
(about 20%), with about 6 ready entries on average. Attempt 2 raises the
settles' share since up to 10 ended visits are candidates.

3  Cases and tests
------------------

The following table gives each case that the change must handle and the
existing test that reaches it.

================================  ============================================  ================================
Case                              Handling                                      Test that reaches it
================================  ============================================  ================================
ENQ and SETTLE of one queue in    the settle takes its bytes off first and      bench run test=cases (one-bank
one op                            the enqueue is checked against the rest,      loop, reference model on every
                                  as before; only the choice of entry changes   grant), engine unit test "every
                                                                                slot in bank 0"
ENQ and FETCH of one queue in     the context gets the count with the record    as above, bench run
one op                            in it, as before                              test=workload
same word written by the ops      forwarding from the update and write          engine unit test collision
just ahead                        registers is unchanged                        counts (forwarded from update,
                                                                                written, retired)
queue going empty                 a settle that empties its queue and carries   bench runs test=cases and
                                  an enqueue leaves it with the record's        test=review_load, reference
                                  bytes, so it is pushed and not left           model's byte count per queue
queue going non-empty             a queue named by a FETCH or SETTLE has        bench run test=workload
                                  backlog, so a rider never activates           (activations), engine unit
                                                                                test "one record per queue"
count past 2^25 - 1               a refused rider is held, and an enqueue of    bench run test=limits, engine
                                  its queue behind it is refused, as before;    unit tests "full queue" and
                                  held entries are not ready and never ride     "queue kept at its limit" (lone
                                                                                enqueues only, section 8)
two entries of one queue in one   the bank adds both records' bytes, writes     bench run test=cases (one-bank
op                                the younger record's destination and          loop), engine unit test "every
                                  sublinks, and frees both entries with a       slot in bank 0"
                                  credit each
pair past 2^25 - 1                both entries are refused and held, and each   engine unit test "queue kept at
                                  goes alone after that                         its limit" (section 8)
256-byte offer split              the context takes the count with the          bench run test=cases (records
                                  rider's bytes; no count threshold gates the   of 64 to 320 bytes)
                                  prefetch                                      
aged enqueue                      a reserved bank carries no FETCH or SETTLE,   bench run test=cases ("busy
                                  so rides do not change the reserve            bank" case)
ring admission                    an op with a rider counts once toward the     engine unit test ("two or more
                                  push buffer, as before, with the rider's      pushes to one ring macro")
                                  ring macro                                    
reset                             new registers reset, and no op or ride        bench runs test=resets (reset
                                  issues during the clear                       in mid-traffic)
rate and mark paths               not touched                                   bench runs test=lanes and
                                                                                test=review_rate
================================  ============================================  ================================

4  Attempt 1: the rider found by queue
--------------------------------------

The intake compares every entry with the queue of the settle and of each
fetch lane, and a bank's ready entry of that queue rides in its op
(``ride_valid``, ``ride_entry``, ``ride_taken``). The fetch-only match
(``ride_fetch``) sets the bank's admission count and ring macro, so the
settle's selection stays off that path. Commit ``1fbe86e``.

5  Attempt 2: settles that carry a rider first
----------------------------------------------

Each ended visit keeps a registered bit, set when a ready intake entry names
its queue, and the scheduler settles first among the ended visits that have
it. Commit ``8ebc293``. The probe counted in bank 0 of engine 0, per 500
cycles of the loop, 27, 30 and 34 settles with a rider and 6, 11 and 8
fetches with one, against 0 to 5 before.

6  Attempt 3: two enqueues of one queue in one op
-------------------------------------------------

Before the third attempt the probe counted, at attempt 2, the records that
an op could take along besides its own. The table below gives the counts in
bank 0 of engine 0 per 500 cycles of the loop.

=============================================  =======  =======  =======
Count                                          0-500    500-1k   1k-1.5k
=============================================  =======  =======  =======
ENQ alone                                      344      337      296
with a younger entry of its queue waiting      31       37       32
with a ready entry of the word's other class   26       31       27
FETCH or SETTLE                                156      163      191
with a younger entry of its queue waiting      3        2        2
with a ready entry of the word's other class   19       8        15
=============================================  =======  =======  =======

Every ENQ alone had waited the full 8 cycles, so in the bench's window the
figure is the engine's 12 credits over the latency of the credit loop, 15.8
cycles at 760 enqueues a kcycle. A record taken along in another op saves
the rest of its wait. The riders that attempts 1 and 2 added (9.8% of
records) cut the latency by 0.72 cycles, 7.3 cycles each, and a record taken
along in an aged ENQ has waited about half of its 8 cycles, so 4 to 7.3
cycles a record is the range. An ENQ of the word's other class (idea 3 of
section 2) would take along about 42 of some 370 records per 500 cycles,
which gives 22 to 42 more enqueues a kcycle. The next entry of the same
queue would take along about 35, which gives 18 to 35. Over a longer run the
bank budget of section 1 rules, and with a share r of records carried in
other ops it reads E x (1 - r + 2 x 192 / 1024) <= 1000. One enqueue a cycle
needs r >= 0.375, against 0.11 at attempt 2 and about 0.09 or 0.11 more from
either idea.

The ENQ of the other class has the larger estimate but was not made. It can
find its count at 0 and activate its queue, so one op could push two
queues, which the ring admission (one push per bank op, six inputs per
pending-push buffer) does not provide. It also needs both counts of the
word, their forwarding and the refusal of followers for both halves in the
update stage, whose paths are among the engine's worst. A pair of one queue
pushes at most once, and its add fits in the bank's read stage.

The intake marks for each entry the next waiting entry of its queue, when
that one waits behind no other (``pair``, ``pair_entry``), and the issue
and rider selections send it along (``issue_pair``, ``ride_pair``), so both
are taken in one cycle. The bank now reads the entries' bytes and links in
its read stage instead of the update stage, adds a pair's bytes there
(``calc_bytes``), and carries the pair's index to the update stage, which
frees or refuses both entries and owes a credit for each. An entry once
refused is never paired again (``retrying``), so a queue with room for it
alone still takes it. The enqueue and retry counts take up to 8 a cycle.
Commit ``a42c874``.

At that commit the probe counted 300, 311 and 271 ENQs alone per 500 cycles,
all aged, and 0 to 2 of them left a younger entry of their queue waiting,
against 31 to 37 before. The visits took the bank cycles that the pairs
freed, as FETCH and SETTLE ops rose to 200, 189 and 215. The gain of 9 to 14
enqueues a kcycle is below the estimate's 18 to 35. The latency fell by 0.21
cycles for about 9% of records, so a record taken along saved about 2.4
cycles, and every ENQ alone still waits its full 8 cycles.

7  Results
----------

The following table gives the bench's figure (``test=cases``, seed 8) and
the engine unit test "every slot in bank 0" (seed 1), in enqueues a kcycle.

==========================  ==========  ==========  ==========  ==========
Figure                      2b73993     Attempt 1   Attempt 2   Attempt 3
==========================  ==========  ==========  ==========  ==========
engine 0, bench             726         742         761         775
engine 1, bench             727         744         757         768
engine 2, bench             729         738         761         770
engine 3, bench             724         742         759         765
unit, 1 to 64 bytes         725         726         731         733
unit, 1 to 2,000 bytes      725         729         732         739
==========================  ==========  ==========  ==========  ==========

The gain is small, as section 1 predicts: a rider saves one enqueue its wait,
but the bank stays busy in every cycle and the scheduler takes the cycles
that riders free for more visits. Every one of the 12 bench runs passed at
attempt 2 (32.0 s in all, at a load of about 12 on the machine), and so did
the engine unit test and the top smoke test. ``signoff run --only lock,design,bench`` passed design
and bench at both levels (15 of 15 and 16 of 16 items) and failed lock,
because the locked limits files differ from those of commit ``2b73993``,
which this branch does not touch.

At attempt 3 every one of the 12 bench runs passed again (34.2 s in all, at
a load of about 10), and so did the engine unit test and the top smoke test.
``signoff run --only design,bench`` passed at the engine (design 14 of 14
items, bench 15 of 15) and at the top (design 14 of 14, bench 16 of 16).
Lock was left out at this attempt for the reason above.

The engine was synthesized by ``make synth-engine THREADS=4`` at each commit.
Slacks are by ideal clocks before repair, and the estimate is the flow's own
estimate of the layout.

==========================  ==========  ==========  ==========  ==========
Synthesis                   2b73993     Attempt 1   Attempt 2   Attempt 3
==========================  ==========  ==========  ==========  ==========
cells                       40,863      41,887      43,317      46,079
registers                   9,018       9,018       9,028       9,226
worst slack (ps)            -89.4       -70.0       -117.0      -136.9
total negative slack (ps)   -10,282     -3,877      -9,494      -7,277
layout estimate (ps)        +10         +2          +25         +7
==========================  ==========  ==========  ==========  ==========

At attempt 2 the worst endpoint is the intake's owed credit count, reached
from a bank's update stage through the count and the credit sum, logic the
change leaves as it was. The admission count ``u_active.inflight`` follows
at -98.2 ps, from the engine's input register through the direct issue and
the bank's admission term, to which attempt 1 added the fetch rider. Attempt
2 adds 1,430 cells to attempt 1, most of them for comparing 10 ended visits
with 12 entries. The spread of the three worst slacks, with small changes,
shows how much synthesis alone varies.

At attempt 3 the ten worst endpoints all lie in the update word of rate
lane 1 (-136.9 to -124.2 ps), which none of the attempts touches. Attempt 3
adds 2,762 cells and 198 registers to attempt 2. The registers are the
pair's index, bytes and links through each bank's pipeline and a retry bit
per entry, and most of the cells are the second entry lookup and the pair
relation of 12 entries. A timing report of the same netlists without wires
puts the intake's worst endpoint at +113.5 ps and the banks' at +129.2 ps,
against +84.8 ps and +103.5 ps at attempt 1, since the entry lookup has
left the update stage. No layout was run, so placed timing at the slow
corner is not known.

8  Not done
-----------

An enqueue of the other class of the word riding along was not made, for
the reasons in section 6. Neither bench reaches a rider that is refused for a full count: a probe
counted 0 such refusals in the bench runs test=limits, test=review_load,
test=cases, test=backpressure and test=workload and in the engine unit test,
so that case rests on review of the unchanged refusal path. A refused pair
is reached only by the engine unit test, where a probe counted 276 in
"queue kept at its limit" and none in the bench runs named above. The
figure stays a bank limit well short of one enqueue a cycle, 765 to 775 a
kcycle in the bench at attempt 3.

The change was not reviewed against the requirements and the
specification, as none of the attempts is merged.
