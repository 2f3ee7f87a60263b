.. ---------------------------------------------------------------------------
.. plan.rst - specification of the Skink-TXS scheduler
.. ---------------------------------------------------------------------------

==========================================
Skink-TXS transmit traffic-class scheduler
==========================================

-----------------
1  Design
-----------------

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. The
DMA engines post descriptors that add bytes to queues kept per destination
and traffic class. The receive path posts congestion marks that cut the rate
of a destination. Four sublink arbiters grant the queued bytes to the link
layer, at most one grant per sublink per cycle, as the link's credit allows.
The die carries eight of these blocks.

The block is built in ASAP7 at 900 MHz in two levels. The top level
``txs_top`` holds the ports, the destination table, the sublink arbiters and
the register file. The engine partition ``txs_engine`` is hardened once and
placed four times (``u_engine_0`` to ``u_engine_3``). Each engine owns 256
destination slots by ``NUM_CLASSES`` classes and keeps their backlog, their
active rings and their rate state.

The main figures are listed below. Cell counts are from synthesis at the slow
corner.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Core clock ``core_clk``            900 MHz (1.111 ns)
Register clock ``apb_clk``         100 MHz, asynchronous to ``core_clk``
Destinations                       1,024 (256 per engine)
Classes ``NUM_CLASSES``            4, legal 2 to 4 with this memory plan
Sublinks                           4, credit in 64-byte flits
Enqueue rate                       1 descriptor a cycle, with slots spread
                                   over the backlog banks (section 3.3)
Mark rate                          1 mark a cycle
Offer rate                         1 a cycle per engine
Grant rate                         1 a cycle per sublink, 4 a cycle in all
Mark to new rate in force          7 cycles (measured), 11 at most, with
                                   no contention
Revisit of every destination       at most 896 cycles (under 1 us)
Top level cells                    9,525 synthesized, 19,753 placed,
                                   2 macros
Engine cells                       46,059 synthesized, 51,544 placed,
                                   8 macros
Placed instances                   225,961 (top and four engines, spares
                                   included), above the own check's
                                   ceiling of 204,000
Macros                             34
Engine outline                     75.600 x 160.380 um (section 7.1)
Top outline                        388.800 x 194.400 um, six bump rows by
                                   three bump columns (section 7.2)
=================================  ==========================================

Port fields carry a 3-bit class so that a later memory plan can take up to
8 classes. Inside the block a class is 2 bits wide.

1.1  Number of classes
~~~~~~~~~~~~~~~~~~~~~~

``NUM_CLASSES`` stays at 4. A trial synthesis of one RTL snapshot at the
slow corner, with the project's synthesis script, gave the cell counts
below. They are measured figures of that snapshot. The engine of scheduler
sign-off 3 is 45,963 cells.

===========  ==========  ==========  ===============  ===================
Classes      Engine      Top level   Unique (engine   Top and 4 engines
                                     and top)
===========  ==========  ==========  ===============  ===================
2            30,195      7,050       37,245           127,830
3            35,067      7,897       42,964           148,165
4            38,532      8,574       47,106           162,702
===========  ==========  ==========  ===============  ===================

Two classes would save 34,872 cells of the 162,702 but no macro. One ring
macro of each engine would then hold nothing and half of each backlog
macro's words would go unused, so the 34-macro plan would no longer serve.
The early estimates (engine 22,000, top 14,000, unique 36,000, about
102,000 placed) are replaced by the measured sizes of the layouts, counted
by the own check ``cell_mix`` from the final layouts of the area recovery
(run record "Area recovery, outline trials"). Release 1.0's layouts held
196,171 (run record "Placed instances, by kind and cause"). The top's
synthesized count follows the engine's timing view, which it is
synthesized against. Both outlines were set again for release 1.1 from the
die's bump steps and the measured cells (section 7).

-----------------
2  Top level
-----------------

The top level contains the following units. Each is one module in its own
file.

========================  =====================================================
Unit                      Function
========================  =====================================================
``txs_intake``            west port register with skid buffer, lookup in table
                          copy 0, drops, dispatch to the owning engine
``txs_mark_intake``       south port register with skid buffer, lookup in table
                          copy 1, class filter, dispatch
``txs_dest_table``        two identical 256x64 single-port tables, clear after
                          reset, register access
``txs_offer_reg`` (x4)    current offer of one engine, registered in the east
                          strip
``txs_sublink_match``     assigns each offer one sublink
``txs_grant_arb`` (x4)    one sublink: credit check and decrement of the
                          assigned offer, grant register at the east pins,
                          outcome
``txs_credit``            credit return registers, 4 x ``NUM_CLASSES`` credit
                          counters, ``credit_ready``, ``sublink_avail``
``txs_apb_bridge``        APB slave in ``apb_clk``, four-phase request and
                          acknowledge into ``core_clk``
``txs_regs``              core-domain registers, table commands, register bus
                          to the engines
wrappers                  ``txs_sram_sp_256x64``, ``txs_sram_1r1w_128x64``,
                          ``txs_sram_1r1w_64x64``, ``txs_clock_gate``,
                          ``txs_sync``, ``txs_reset_sync``
========================  =====================================================

2.1  Destination table
~~~~~~~~~~~~~~~~~~~~~~

The table maps each of the 1,024 destinations to an owning engine, a slot in
that engine and a set of allowed sublinks. Two identical copies are kept, so
that descriptor lookups (copy 0) and mark lookups (copy 1) each have a port
of their own. A register write updates both copies in one cycle, as a whole
64-bit word, and the lookups of that cycle wait one cycle. After a core reset
both copies are written to zero in 256 cycles, which leaves every entry
invalid.

Software must not give a slot to another destination while any queue of
that slot holds backlog, because the backlog word keeps the destination and
sublinks of the slot's latest enqueue.

2.2  Descriptor and mark intake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each intake registers its port in a two-entry skid buffer, so that its ready
output is a register. It looks the destination up, drops what cannot be
sent, and dispatches the rest to the owning engine. A dropped descriptor or
mark is still accepted at the port and is counted in ``ENQ_DROP`` or
``MARK_DROP``. The drop rules are the following:

* the table entry is not valid
* the class is ``NUM_CLASSES`` or more
* a descriptor has a byte count of 0
* a mark's class bit in ``MARK_CLASS_MASK`` is 0

Dispatch to an engine needs one credit for that engine. The descriptor
intake keeps 12 credits per engine (``ENQ_CREDITS``) and the mark intake 8.
Both start from 0 after a core reset and get all of them back when the
engine's memory clear ends. Each stream is dispatched in order, so a
descriptor whose engine has no credit holds up the descriptors behind it.

Both credit loops are 7 cycles when the engine takes the record at once
(sections 5.1 and 5.2). The 12 descriptor credits leave 5 cycles for
enqueues that wait on a busy backlog bank, and 8 credits would leave only
one. The 8 mark credits leave one cycle, and marks wait longer only when
their lane is busy with other ops (section 6.2).

2.3  Offers, sublink matching and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine offers one nomination a cycle: a destination, a class, 1 to 256
bytes, a named sublink and a mask of usable sublinks. The mask holds the
destination's allowed sublinks whose ``sublink_avail`` bit for the class was
set, and the named sublink is the first of them at or after the engine's
preferred sublink. An offer is not a commitment. A refused offer leaves
nothing behind at the top, so a class or sublink without credit holds up no
other.

``txs_offer_reg`` registers the four offers in the east strip.
``txs_sublink_match`` then removes from each offer's mask every sublink whose
credit for the offer's class is below 4 flits. It sees the counters before
the grants that the arbiters make in the same cycle, so a sublink that is
granting to the offer's class in this cycle stays in the mask only if that
class holds 8 flits or more (the credit hint). Returns of this cycle are not
counted.

The offers are then assigned in a fixed order. Each engine counts the
cycles in which it offered and was not matched. An engine with 4 such
refusals since its last match goes ahead of every other engine until it is
matched, and cycles without an offer neither count nor clear. Among engines
of equal standing, the offer with the fewest sublinks left in its mask goes
first, and ties are broken in a round-robin engine order that rotates every
cycle. Each offer takes its named sublink if that one is still free, else
the next free sublink of its mask after the named one (cyclic), else it is
refused. The matching is greedy. It reaches four grants a cycle whenever
every engine offers on a different sublink or every mask holds all four
sublinks, but not for every set of masks (section 6.3).

Each ``txs_grant_arb`` checks that its assigned offer's class credit is at
least 4 flits, whatever the offer's size, decrements the credit by the
offer's flits and registers the grant at the east pins, all in one cycle, so
the next grant sees the new count. A grant costs ceil(bytes / 64) flits. The
outcome of every offer returns to its engine 4 cycles after the engine
launched it.

An engine whose offer is refused because no sublink of its mask has 4 flits
for its class waits on that class and those sublinks until it is matched.
While it waits, 4 flits there are kept for it: another engine's offer is
matched on that sublink and class only with 8 flits or more and no grant to
the class in that cycle. The wait ends when the engine is matched, or after
31 cycles in which that credit is ready and the engine offers nothing of
that class there. Waits are served in the order in which they began, the
lower engine first.

2.4  Credit
~~~~~~~~~~~

``txs_credit`` holds one 12-bit counter per sublink and class, all zero after
a core reset. A credit return is registered at the east pins and added one
cycle later. The grant check uses the counter's value before that cycle's
return is added, and a grant and a return on one counter in one cycle leave
count + returned - granted. A sum that passes ``CREDIT_LIMIT`` when a return
is added saturates at the limit and sets the sticky
``STATUS.credit_overflow``. A ``CREDIT_LIMIT`` write below 4 is stored as 4,
so that a class can always be granted again. A return whose class is
``NUM_CLASSES`` or more is ignored and sets ``STATUS.credit_class_error``.

``credit_ready`` rises when the core clear ends and is low from the first
cycle in which the synchronized core reset is asserted. Returns are ignored while it is low. The
link layer then returns all of its free buffer space, and afterwards each
flit of space as it is freed. Every class of every sublink needs at least 4
flits of buffer in the link layer, because a grant needs a credit of 4.

``sublink_avail`` tells each engine which sublinks have a credit of at least 4
flits for each class (bit s x ``NUM_CLASSES`` + c). It is registered in the
east strip and again at the engine's input, so the engines see it 2 cycles
after the counter changes. Because the matching stage and the arbiters check
the counter again, the engines' copy is only a hint.

2.5  Register access
~~~~~~~~~~~~~~~~~~~~

The APB slave runs in ``apb_clk``. Every access crosses to ``core_clk`` by a
four-phase handshake. A level request goes through a two-flop synchronizer
into the core domain, and a level acknowledge comes back through another.
The address, write flag and write data are held while the request is high,
and the read data and error flag are held while the acknowledge is high. The
slave raises a new request only while it sees the acknowledge low.

A synchronized copy of the core's clear-done status is kept in ``apb_clk``.
An access started while the core domain is in reset or clearing completes
with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. An access that
starts within three ``apb_clk`` cycles after the clear ends may also
complete with an error. Section 9 gives the outcome of an access that a core
reset meets.

``txs_regs`` decodes the core-domain registers, runs the table commands and
drives the register bus to the engines. The bus selects one engine with
``reg_sel``, held until the engine's one-cycle ``reg_ack``, and carries a
shared write flag, 6-bit word address and write data. ``reg_sel`` falls in
the cycle after the acknowledge and stays low for at least one cycle between
requests. The register map is in the Skink-TXS interface document.

-----------------
3  Engine
-----------------

The engine contains the following units.

=====================  ========================================================
Unit                   Function
=====================  ========================================================
``txs_eng_intake``     12-entry enqueue buffer, enqueues to the backlog
                       banks, enqueue credit to the top
``txs_eng_backlog``    four backlog banks (bank = slot[1:0]), one
                       read-modify-write pipeline a bank, reset clear
``txs_eng_active``     per-class active rings, pending-push buffers, head
                       prefetch, parked bits, relinking
``txs_eng_rate``       two rate lanes (lane = slot[0]), mark, debit and park
                       buffers, revisit scanner, eligibility bits,
                       ``debit_hold``
``txs_eng_sched``      visit contexts, deficit weighted round robin, token
                       and sublink checks, offer register, offers in flight
``txs_eng_regs``       engine registers and counters on the register bus
=====================  ========================================================

3.1  Queue states
~~~~~~~~~~~~~~~~~

A queue is one (slot, class) pair. A queue whose stored backlog is nonzero is
in exactly one of the following places: on its class's active ring, in the
head prefetch or a visit context, in a visit, or parked. A queue with zero
backlog is in none of them. Every push to a ring moves a queue out of one of
the other places or out of the empty state, so a ring never holds more than
256 entries.

3.2  Intake
~~~~~~~~~~~

The intake buffer holds 12 enqueues (``ENQ_CREDITS``). Each backlog bank
takes at most one enqueue a cycle, so up to 4 enqueues are sent in a cycle,
the oldest ready entry of each bank. A new record whose bank has no buffered
candidate, and whose queue has no entry waiting, is sent straight from the
engine's input register in the cycle after it arrives. An entry waits behind
an older waiting entry of its queue but not behind one in flight, so
enqueues of one queue go to their bank back to back and the bank's
forwarding keeps their order. An entry that has waited 8 cycles holds its
bank for enqueues in the next cycle, and the scheduler keeps its fetches and
settles off that bank in that cycle. The credit of an accepted enqueue goes
out on ``enq_credit`` from the bank's update stage, one cycle before its
entry is freed.

An enqueue that would take the count past 2^25 - 1 is refused, and so is
every later enqueue of the same queue in the bank pipeline, so that the
intake can retry them in order. A refused entry returns to waiting with its
wait restarted from zero. It is held until a settle of its own queue may
have made room, and then retries, so a full queue takes no bank cycles with
retries and cannot keep the aged-enqueue priority. Other queues pass it.
Each refusal is counted in ``ENQ_RETRY``. When all 12 entries of an engine
wait on full queues, the engine returns no credit and the west stream waits
in order until a queue drains.

3.3  Backlog banks
~~~~~~~~~~~~~~~~~~

Each bank is a read-modify-write pipeline that applies one operation a cycle
to one word (section 5.4). A word holds one slot's destination and allowed
sublinks and the backlog of two classes of that slot. The operations are the
following:

* ENQ(slot, class, bytes, destination, sublinks) adds the bytes, unless the
  sum exceeds 2^25 - 1, in which case it is refused and nothing changes. It
  writes the destination and sublinks. If the class's old backlog was 0 it
  pushes the queue to its ring.
* FETCH(slot, class) reads the destination, sublinks and backlog for the
  scheduler and changes nothing.
* SETTLE(slot, class, granted) subtracts the bytes that a visit was granted.
  If backlog remains it pushes the queue to its ring, else the queue leaves.
  The interim settle of a visit that goes on (section 3.6) pushes nothing.

An ENQ of the queue that a SETTLE or FETCH names rides along in the same op.
A settle takes its bytes off first, and the enqueue is checked against the
count that remains. So a queue that is fed every cycle keeps its enqueue
rate while it is being served.

The bank serves, in this order, a SETTLE, an ENQ that has waited 8 cycles or
more, a FETCH and any other ENQ. The scheduler steers settles and fetches to
different banks, so the two never meet. An aged enqueue goes before fetches
and waits only for the settles already due, so no stream of fetches and
settles can lock enqueues out of a bank. Writes use the macro's bit mask and
cover the shared fields and the op's own 25-bit count. Backlog is changed
once per visit with the granted total, and once every 64 outcomes in a long
visit, not once per grant.

A bank does one op a cycle, shared by enqueues, fetches and settles. A short
record to an empty queue costs an ENQ, a FETCH and a SETTLE unless the
enqueue rides along. With slots spread over the four banks (bank =
slot[1:0]) an engine takes one enqueue a cycle (995 to 1,000 a kcycle
measured with random slots and the top's credit loop). When every slot in
use lies in one bank, that bank limits the engine. With 16 destinations of
one engine in one bank, random classes and records of 64 to 320 bytes at
the full port rate, an engine takes 726 to 728 enqueues a kcycle, and the
engine unit test gives 725 with records of 1 to 64 and of 1 to 2,000 bytes,
both measured in the first 1,500 cycles of the stream into an idle engine.
Software should therefore spread busy destinations over the four values of
slot[1:0].

3.4  Active rings
~~~~~~~~~~~~~~~~~

Each class has a ring of 256 slot numbers in the active-list macros, with an
8-bit head index, an 8-bit tail index and a 9-bit count. A push writes the
slot number at the tail. Pushes come from the backlog banks (activations and
settles), the scheduler (rotations and visits with nothing granted) and
relinking. They enter a pending-push buffer per macro, which writes one byte
a cycle. Pushes to one class keep the order of their cycles, and the order
of pushes made in one cycle is free. Sources are held before the buffer
fills, except relinks, which stay pending on the parked bits until the
buffer takes them, so that the rate lanes never stall.

The head prefetch keeps a small FIFO of slot numbers per class. It fills the
FIFO by reading whole ring words, up to 8 slots a read, and reads only
entries written in an earlier cycle, so a new head is ready every cycle.

The parked bits (256 x ``NUM_CLASSES`` flops) mark queues that left their
ring because their slot was not eligible. When a rate op finds a slot
eligible, every parked class of that slot is pushed back and its bit
cleared.

3.5  Rate lanes
~~~~~~~~~~~~~~~

Each of the two lanes is a read-modify-write pipeline on its rate-state bank,
in the form of the weight update module described in "FPGA Based Hardware
Implementation of a Self-Organizing Map", section II.D: the read and write
ports of one memory, a delayed write-back address and a shift-only gain. The
read word is registered, and one update stage then computes the new word.
The update register forwards into the stage's own input and the write
register forwards too, so ops on one slot in consecutive cycles see each
other's results (section 5.5).

Every op on a slot counts as a revisit of it. The lane's sources are served
in the following order:

1. an overdue revisit
2. a debit, when 6 or more debit entries wait or the oldest has waited 8
   cycles
3. a mark
4. a parked-revisit request
5. any other debit
6. a revisit at the normal pace

The mark buffer holds up to 8 marks per lane, so the top's 8 mark credits
fit in any split between the lanes. A mark for a slot already waiting merges
with it and the two count as one mark op. Up to three mark entries can be
freed in one cycle, so the engine counts the credits it owes and returns
them one a cycle. A mark that finds nothing else waiting in its lane is
taken in the cycle after it arrives.

The debit buffer holds 8 entries per lane, and a debit for a slot already
waiting adds its bytes to that entry. A debit is taken at most 16 cycles
after it arrives, and at most 9 when only marks compete with it, so an entry
merges at most 17 debits (4,352 bytes) and 13 bits hold it. The engine's
``debit_hold`` register is high while either lane holds 4 or more debit
entries, and the scheduler makes no new offer while it is high. At most 5
debits can arrive after the fourth entry (that cycle's and 4 in flight), and
from 6 entries on a debit is taken in every cycle that is not an overdue
revisit, so a lane uses at most 7 of its 8 entries and no debit is lost.

The park buffer holds 4 requests per lane. A request that finds it full is
dropped, because the scanner reaches the slot within 896 cycles and relinks
it then.

The revisit scanner keeps a pointer over the lane's 128 words. Each word
has two touched bits, one for the current 128-cycle window and one for the
previous window, set by every op on the word. The scanner steps over a word
touched in either window in a cycle that another source takes, so the step
needs no op and costs no lane cycle. A spare cycle revisits the word anyway.
At any other word the revisit becomes overdue after 4 busy cycles
(``OVERDUE`` = 4) and then goes first (section 6.1). A global 10-bit cycle
counter ``now`` stamps every op, and a recovery counter advances a 2-bit
global epoch every ``RECOVERY_PERIOD`` cycles (1,024 at least).

An op updates its word in the following order, with rates in 1/8 byte per
cycle, alpha in 1/1024 and g = ``MARK_GAIN``.

1. elapsed = (now - timestamp) mod 1024, and tokens = min(BUCKET, tokens +
   (Rc x elapsed) / 8), with Rc as read.
2. An op that is not a mark, on a word whose epoch differs from the global
   epoch, takes one recovery step. It sets alpha = alpha - (alpha >> g). If
   stage < ``FAST_STAGES`` it sets stage = stage + 1, else
   Rt = min(``RATE_MAX``, Rt + ``RATE_INCREASE``). Then Rc = (Rc + Rt) / 2
   and the epoch is taken from the global epoch.
3. A mark sets Rt = Rc, Rc = max(``RATE_MIN``, Rc - ((Rc x alpha[9:6]) >>
   5)) and alpha = min(1023, alpha - (alpha >> g) + (1023 >> g)). It sets
   the stage to 0 and takes the epoch from the global epoch.
4. A debit sets tokens = max(-16384, tokens - bytes).
5. timestamp = now.

The slot's eligible bit is set when its token balance is 0 or more after
the op. The 256 eligible bits are flops, all set after reset. The lane also
keeps ``REVISIT_MAX``, the largest elapsed count seen by any op, which counts
elapsed time modulo 1,024.

3.6  Scheduler
~~~~~~~~~~~~~~

The scheduler takes heads from the ring prefetch and sends a FETCH for each.
The result becomes a visit context (slot, class, destination, sublinks,
remaining backlog) in a buffer of seven contexts per class. Contexts are
fetched far enough ahead that the engine can offer once a cycle while it is
backlogged with credit. A visit offers from the context at the front of its
class's buffer, which stays there until the visit ends. From its FETCH on,
every context takes the rate lanes' results for its slot as they come, so
no context is offered or counted ready on an eligibility that a later op
has changed.

A class is ready while the context at the front of its buffer is eligible
and has a usable sublink, as registered in the cycle before. Another queue
of a visit's class is ready while the context behind the visit's front is
eligible and has a usable sublink.

Classes share the engine by deficit weighted round robin with a quantum per
class (``QUANTUM[c]``), and quanta below 256 act as 256. Each class keeps a
16-bit deficit between 0 and its quantum. Offer bytes are taken from the
deficit, and an offer that brings it to 0 or below adds the quantum at once
and ends the class's turn. The bytes of a refused offer are given back, with
the sum saturating and the deficit held at its quantum, so refused offers in
a credit outage cannot build up a deficit. A class with no queue holds its
quantum. Between visits the current class goes on while its turn lasts.
When the turn ends, the next ready class in round-robin order takes over in
the same cycle, and when no other class is ready the current class goes on.

A visit offers in consecutive cycles, min(256, remaining) bytes each, from
one queue. The usable mask of each offer is the allowed sublinks AND
``sublink_avail`` for the class in the cycle before, and the named sublink
is the first set bit of the mask at or after ``sublink_pref`` (cyclic). The
visit ends at the first of the following:

* 4 offers made while another queue of its class is ready, counted over
  the visit's turns
* its class's turn ended while another class is ready
* the queue's remaining bytes all offered
* the slot no longer eligible, as the rate lanes' results for it show
* no usable sublink left in the cycle of the offer

So a visit goes on past four offers while no other queue of its class is
ready, and past its class's turn while no other class is ready, and a lone
queue is offered every cycle. A visit that ends at its class's turn end
keeps its context at the front with the remaining bytes, so its class stays
ready and the visit goes on at the class's next turn. A visit that ends at
its fourth offer moves its context, with the remaining bytes, behind the
contexts then in the buffer, so the queue is offered again without a FETCH
and stays ready whatever the contexts ahead of it do. The queues in a
class's buffer therefore take turns in the buffer's order. The granted bytes
of a kept or moved context are settled as an interim settle, and so is a
visit of such a context that was granted nothing. Every other end removes
the context, and the queue returns to its ring through its settle, or
directly when nothing was granted.

A class's ring is under pressure while one of its heads has waited 8
cycles or more for room in the buffer. Under pressure a fourth-offer end
removes the context when no context in the buffer has had more turns since
its FETCH, and the queue returns to its ring behind the heads that wait. So
more deep queues than a buffer holds take turns in ring order, and a queue
is never removed while its class has room.

A context removed under pressure stays on standby, one a class, while its
queue returns. When the class has no other context, or a front that cannot
offer is moved aside with no ready context behind it, the standby becomes
the front while its queue is still on its ring. It offers all but the
queue's last byte and takes no refresh, and it gives way to a ready context
behind it at its fourth offer or when it cannot offer. The ring's copy of
its queue is dropped when it is fetched while the standby is the front,
and is not fetched while the standby gives way, nor later until the
standby's settles are issued. A class under pressure can still go without
an offer while such a queue returns, when every context in its buffer
cannot offer and none of them is moved aside, as a kept context waits for
its settles.

When a slot's own debits end its visit, the slot is judged again only at
its lane's next op for it: a debit, a parked-revisit request when the
queue is moved aside or parked, or the scanner. A deep queue at
``RATE_MAX`` whose class holds only rate-held contexts besides it can
therefore leave its engine without an offer until that op and the queue's
return, which can exceed the few cycles of its slot's own deficit.

A settle that leaves its queue in a context reads the queue's backlog back
at the bank's update stage, as a FETCH does. The front keeps the backlog
last read. What the backlog before the settle exceeds it by was enqueued
since, and it is added to the bytes that the front may offer, behind the
offer in hand. A context behind the front counts the settles due for its
ended visits instead, and once the last of them is read back it has no
offer in flight and takes the backlog as its bytes. A front that came from
behind with settles due takes no refresh until the last of them, and then
adds the backlog less the bytes that it held when its last visit ended, or
when it came to the front. Each context also takes the destination's
sublinks as read there. A queue that is fed while it is offered therefore
keeps its context, and a long visit finds the new bytes at its settles
every 64 outcomes.

A head that cannot offer is moved aside in the background and never holds
the turn. While a visit runs, the context behind its front is judged in its
place. If its slot is not eligible it is parked (its bit is set and a
parked-revisit request goes to the slot's lane). If none of its sublinks is
available, both in the cycle before and in the present one, it goes to the
tail of its ring while other sublinks of its class are available, and waits
while none is. A kept or moved context is moved aside or parked only once
its visits' settles are issued. Until then a kept front that cannot offer
steps behind a ready context of its class and gives back the offer in hand.
A standby front is never moved aside or parked. No new offer is made while
``debit_hold`` is high.

A queue whose allowed sublinks are short of credit while other sublinks of
its class have credit therefore goes to the tail of its ring whenever it
heads it, and is served only if it heads the ring when its credit returns.
Its share of its engine's grants equals that of the other queues of its ring
only on average, and its wait is not bounded while those queues are fed
faster than their sublinks serve them. A queue that is the only backlogged
queue of its class in its engine and the only one offered on its sublinks is
granted at least once every 32 cycles when the link frees each flit within 6
cycles of its grant and returns one flit a cycle. After a grant that takes
the last credit, the visit ends with its next offer. The last outcome
returns 5 cycles after the grant, the settle issues in the next cycle, the
bank pushes the queue 4 cycles later, and the push reaches an offer 12
cycles after that (section 5.6), 22 cycles after the grant. The next grant
came 26 cycles after the last in every interval measured. The 4 flits return
and can be granted within 17 cycles (section 5.3), inside that time. Such a
queue drains within 32 x (ceil(bytes / 256) + 1) cycles.

Bytes of an offer in flight are reserved against the visit's remaining bytes
and the class deficit until the outcome returns. A granted offer sends a
debit of its bytes to the slot's lane. When a visit has ended and all its
outcomes are back, a granted total above 0 goes to the bank as a SETTLE, and
a total of 0 pushes the queue to the tail of its ring directly. A long visit
settles its granted bytes every 64 outcomes and goes on. Such an interim
settle neither pushes nor empties the queue, because the queue keeps the
bytes of the visit's later offers, and the visit's final settle waits
behind it. It lets a refused enqueue of the queue retry while the visit
drains the queue. A refused record goes in at most 72 cycles after its
queue has room when its visit offers every cycle and nothing else uses its
bank.

The engine unit test measured the following offer and enqueue rates.

===========================================  ===================================================
Case                                         Measured
===========================================  ===================================================
deep backlog                                 1,000 offers a kcycle
one 64-byte record per queue                 1,000 offers a kcycle
one queue alone                              1,000 offers a kcycle
one queue per class                          1,000 offers a kcycle
random slots, top's credit loop              995 to 1,000 enqueues a kcycle
every slot in one bank                       725 enqueues a kcycle in the first 1,500 cycles
                                             of the stream into an idle engine
credit outage of class 1 for 10,000 cycles   longest gap of class-0 offers 9 cycles
===========================================  ===================================================

The top-level bench measured the class turns and the credit path on one
engine as follows, with ample credit except in the last row.

============================================================  =========================================
Case                                                          Measured
============================================================  =========================================
one deep class-0 queue, 256 bytes of class 1 every 20 cycles  1,000 grants a kcycle
one queue a class, quanta 4096 and 8192                       byte shares 0.344 and 0.656
one queue a class, quanta 1024, 1024, 1024 and 4096           byte shares 0.146, 0.146, 0.146 and 0.562
one head without credit, one 4-flit return on its sublink     granted 7 cycles after the return
============================================================  =========================================

-----------------------
4  Memory organization
-----------------------

The memories are organized as follows. Each port has exactly one owner.

==========  ==================  ============  ==========================  ==========================
Memory      Macro               Count         Organization                Port owners
==========  ==================  ============  ==========================  ==========================
table       fakeram_256x64      2 at top      word = destination[9:2],    ``txs_dest_table``:
                                              entry = destination[1:0]    clear, then register
                                                                          command, then lookup
                                                                          (copy 0 descriptors,
                                                                          copy 1 marks)
backlog     fakeregfile_128x64  4 per engine  bank = slot[1:0], word =    read and write: that
                                              {class[1], slot[7:2]},      bank's pipeline
                                              half = class[0]
rings       fakeregfile_64x64   2 per engine  macro = class[1], word =    read: head prefetch,
                                              {class[0], index[7:3]},     write: pending-push
                                              byte lane = index[2:0]      buffer, both in
                                                                          ``txs_eng_active``
rate state  fakeregfile_128x64  2 per engine  lane = slot[0], word =      read and write: that
                                              slot[7:1]                   rate lane
==========  ==================  ============  ==========================  ==========================

The table word holds four 16-bit entries, entry k at bits [16k+15:16k]. One
entry is laid out as follows.

========  ================  ===================================================
Bits      Field             Meaning
========  ================  ===================================================
[15]      valid             entry in use
[14:13]   engine            owning engine
[12:5]    slot              slot in that engine
[4:1]     sublinks          allowed sublinks, bit s = sublink s
[0]       reserved          written as 0
========  ================  ===================================================

The backlog word is laid out as follows. Writes use the macro's bit mask, so
an ENQ or SETTLE changes only its own count and the shared fields.

========  ================  ===================================================
Bits      Field             Meaning
========  ================  ===================================================
[9:0]     destination       destination of the slot's latest enqueue
[13:10]   sublinks          allowed sublinks of the slot's latest enqueue
[38:14]   backlog even      bytes of class {class[1], 0}, 25 bits
[63:39]   backlog odd       bytes of class {class[1], 1}, 25 bits
========  ================  ===================================================

A ring word holds 8 slot numbers, index[2:0] selecting the byte. A push
writes one byte with the byte's write mask. The rings need no clear, because
the head, tail and count registers define their contents.

The rate word is laid out as follows.

========  ================  ===================================================
Bits      Field             Meaning
========  ================  ===================================================
[11:0]    Rc                current rate, 1/8 byte per cycle (2048 = 256 B)
[23:12]   Rt                target rate, same unit
[33:24]   alpha             mark fraction, 1023 = 1.0
[48:34]   tokens            token balance in bytes, 15-bit two's complement
[58:49]   timestamp         ``now`` at the last op, cycles mod 1024
[60:59]   epoch             recovery epoch at the last recovery step
[63:61]   stage             recovery stage
========  ================  ===================================================

After a core reset each engine writes every backlog word to 0 and every rate
word to Rc = Rt = ``RATE_MAX`` with every other field 0, one word per bank a
cycle for 128 cycles, and then returns its 12 enqueue and 8 mark credits, one
of each a cycle.

-----------------
5  Pipelines
-----------------

Edges are numbered from the first register of each path. A figure that
rests on the macros' timing model is an estimate, because the kit models the
macros at the typical corner only (0.218 ns clock to output, 0.050 ns
setup). Those stages are marked (est.).

5.1  Descriptor intake
~~~~~~~~~~~~~~~~~~~~~~

The descriptor path runs as follows, from the edge at which ``enq_valid`` and
``enq_ready`` are both high.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
0      west port register (skid buffer)
1      table copy 0 captures the address
2      lookup result register, drops decided (est.)
3      dispatch register beside the engine's south pins, engine credit taken
4      engine input register
5      enqueue sent from the input register, backlog read address captured
6      backlog word registered (est.)
7      update register holds the new count, activation decided,
       ``enq_credit`` register
8      word written, entry freed, push enters the pending-push buffer, top's
       credit input register
9      top's credit counter, usable by the dispatch register at edge 10
=====  =====================================================================

The descriptor credit loop is therefore 7 cycles, from edge 3 to edge 10.
Dispatch and engine input registers were measured at edges 3 and 4.

5.2  Mark intake and the mark-to-rate count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mark-to-rate count runs from the ``core_clk`` edge at which ``mark_valid``
and ``mark_ready`` are both high to the edge at which the update register
holds the new rate word. From that edge the word is forwarded to every later
op, so the new rate is in force. The edges are these.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
0      south port register (skid buffer)
1      table copy 1 captures the address
2      lookup result register, class filter (est.)
3      dispatch register beside the engine's south pins, engine credit taken
4      engine input register
5      lane arbitration, rate-state read address captured (est.)
6      read word registered (est.)
7      update register holds the new word, rate in force
8      word written into the macro, write register holds a copy
=====  =====================================================================

The bound of 11 edges holds with no contention, which means no other op
waiting in the mark's lane and no overdue revisit. The arbiter then takes
the mark straight from the engine's input register, and the count is 7
edges, as measured on an idle block. One overdue revisit ahead of the mark
makes it 8. Parked-revisit requests rank below marks, so they never delay a
mark. Under heavier contention the mark waits and later marks for its slot
merge with it.

A mark taken at once frees its credit at edge 5. The engine's owed-credit
counter takes it at edge 6 and ``mark_credit`` is registered at edge 7. The
top registers it at edge 8 and counts it at edge 9, and the dispatch
register can use it at edge 10. The mark credit loop is therefore 7 cycles.

5.3  Offer and grant loop
~~~~~~~~~~~~~~~~~~~~~~~~~

An offer runs as follows, from the edge that loads the engine's offer
register.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
0      engine offer register (``nom_*``)
1      ``txs_offer_reg`` in the east strip
2      ``txs_sublink_match`` registers the assigned sublink of each offer
3      ``txs_grant_arb`` checks and decrements credit, registers the grant at
       the east pins and the outcome
4      engine's ``nom_granted`` input register
5      debit enters the lane's debit buffer, reserved bytes released
=====  =====================================================================

A credit return that lifts a counter from below 4 flits to 4 or more is
counted at edge 1 after its pin register (edge 0). An offer already in the
matching stage can use it for a grant at edge 3. The engines see it in their
``sublink_avail`` register at edge 3, and a new offer that names the sublink
can be granted at edge 7.

5.4  Backlog bank pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read-modify-write pipelines of the engine (backlog banks and rate
lanes) have the following stages, counted from the edge R that captures an
op's read address.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
R      read address captured, op chosen in the cycle before
R+1    read word registered (est.)
R+2    update register holds the new word and drives the macro's write
       port
R+3    word written, write register holds a copy
=====  =====================================================================

The macro returns the old word when a read and a write of one word meet at
one edge, so three later ops on the same word need forwarding. They are
covered as follows.

================  ==========================================================
Op behind by      Source of the word
================  ==========================================================
1 cycle           update register into the update stage's input
2 cycles          write register into the update stage's input
3 cycles          write register into the read word register
4 cycles or more  the macro
================  ==========================================================

A backlog op that pushes its queue does so from the update register at
R+2, and the push enters the pending-push buffer at R+3.

5.5  Rate lane
~~~~~~~~~~~~~~

The rate lane has the stages and forwarding of section 5.4. The arbiter
chooses an op in the cycle before R from the sources of section 3.5, and a
mark can be chosen straight from the engine's input register in the cycle
after it arrives. The forwarding selects are compared a stage ahead, so the
update stage starts from registers.

The 12 x 10 refill product is formed from the word as read (or from the
write register, for an op 3 cycles behind) and registered with the read
word at R+1. A word forwarded from the update register or the write register
was updated 1 or 2 cycles before, so its refill is its rate shifted right by
3 or 2 bits. The update stage holds the choice of source, the refill, the
recovery step, the multiplicative decrease with its 12 x 4 product, the
average of the mark fraction and the debit. Its critical path runs from the
forwarding multiplexer through the decrease product to the update register
and back, and it is the path that placed timing of the update stage at the
slow corner must close. The lane's op result (slot and eligibility) is
taken from the update register for relinking.

5.6  Ring push and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A push becomes a new offer as follows, from the edge p at which it enters the
pending-push buffer.

=====  =====================================================================
Edge   Stage
=====  =====================================================================
p      push registered in the pending-push buffer
p+1    ring write register holds the slot and its tail index, tail advances
p+2    byte written into the ring macro, committed count advances
p+3    ring read register holds the word address (committed entries only)
p+4    ring macro captures the read address, fill register set
p+5    ring word registered, up to 8 slot numbers in the class's word
       buffer (est.)
p+6    prefetch head register holds the slot
p+7    fetch lane register holds the slot and class
p+8    FETCH read address captured in the backlog bank
p+9    backlog word registered (est.)
p+10   update register holds the destination, sublinks and backlog
p+11   visit context registered
p+12   first offer in the engine's offer register
=====  =====================================================================

A descriptor for an empty queue, on an idle block with credit, therefore
reaches the east pins as a grant at edge 23 after its port handshake (push at
edge 8, offer at edge 20, grant at edge 23), as measured. This figure is not
part of the port protocol.

----------------------
6  Rate lane load
----------------------

6.1  Revisits
~~~~~~~~~~~~~

A lane holds 128 words. The scanner steps over a word only when an op
touched it in the current or the previous 128-cycle window, so that word's
last op is at most 256 cycles old. At any other word the scanner's op is
overdue after 4 busy cycles and is then served first, so the scanner spends
at most 5 cycles on a word. Having left a word, it is back within
1 + 127 x 5 + 4 = 640 cycles. Every word therefore has an op at least every
256 + 640 = 896 cycles, within the 900 cycles of 1 us at 1.111 ns.

The same figure sizes two fields. The 10-bit timestamp spans 1,024 cycles,
more than 896, so elapsed never wraps. ``RECOVERY_PERIOD`` acts as 1,024 at
least, so the global epoch advances at most once between two ops on a slot
and no recovery step is lost.

6.2  Worst lane
~~~~~~~~~~~~~~~

A lane does one op a cycle. The worst lane is budgeted, not the average: all
marks to one engine fall on one slot, and that slot is granted while it is
marked, so its debits merge while they wait. The loads in ops per cycle are
the following.

============================  ========================  ======================
Source                        Marks at 1 per 2 cycles   Marks at 1 per cycle
============================  ========================  ======================
overdue revisits              1/5 = 0.200 at most       0.200 at most
debits of the marked slot     0.250, one op per four    0.250 at most
                              grants
marks                         0.500                     1 - 0.200 - 0.250 =
                                                        0.550 at least
total                         0.950                     1.000
============================  ========================  ======================

At one mark per two cycles, the rate at which the revisit bound is required,
the lane needs 0.950 of its cycles and 0.050 is left for revisits at the
normal pace. At one mark per cycle, the full rate of the south port, the
demand before merging is 1.000 + 0.200 + 0.250 = 1.450. Marks go after
overdue revisits and aged debits, and a waiting mark absorbs the next mark
for its slot, so at most 1 - 0.550 = 0.450 of the marks merge and each mark
op stands for at most 1 / 0.550 = 1.82 marks. A debit is taken at most 9
cycles after it arrives when only marks compete with it, so the marked
slot's tokens lag its grants by a few cycles and the slot is still held to
its rate. Without the aged-debit rule a slot marked every cycle would never
see its debits, because its single merged debit entry never fills the
buffer.

Ops at one a cycle to different words of one lane do not merge. Marks to
different slots of one lane, or grants each to a different slot of one
lane, are of this kind. When they touch every word of the lane at least once
in 129 cycles, the scanner steps over every word and the lane takes one op a
cycle, with no shortfall of mark credit. When some words are never touched,
each lost cycle is a revisit that those words need (0.953 marks a cycle
measured with 8 words never marked). A lane cannot do more, because it does
one op a cycle. For debits the scheduler then waits on ``debit_hold``, and
for marks the credits run short and the south stream waits.

6.3  Sublink matching
~~~~~~~~~~~~~~~~~~~~~

The matching stage gives four grants a cycle when all engines are backlogged
and credited and their masks allow a full assignment in greedy order. With
the reset preferences (engine e names sublink e) and all sublinks allowed,
every offer takes its named sublink. A mask set for which the greedy order
falls short of the best assignment is three engines with masks {0,1},
{1,2} and {0,1}, where a tie order that gives sublink 1 to the second engine
leaves the third refused while sublink 2 could have served the second.

Fewest-first alone would starve a wider mask. With engine 0 on {0}, engine 1
on {1} and engine 2 on {0,1}, engine 2 would be refused in every cycle. Its
refusal count puts it first after 4 refusals, so it is matched at least
once in every 5 cycles in that case.

The credit hint is conservative. A sublink that is granting to a class in
the cycle and holds 4 to 7 flits of it is taken out of the masks, although a
small grant might leave 4 flits. Subtracting the flits of the grants being
made in that cycle did not fit the cycle.

------------------
7  Floorplan
------------------

The top level is a rectangle of about 2:1, long side east-west. The
four engines stand in one row, ``u_engine_0`` in the west, with channels of
8.64 um between them (12 um at most). Strips around the row hold the top
level's logic.

::

      north strip: APB slave, bridge, txs_regs, register bus, offers east
    +------+---------+--+---------+--+---------+--+---------+--------+
    | west |         |  |         |  |         |  |         |  east  |
    |strip | engine  |ch| engine  |ch| engine  |ch| engine  | strip  |
    |tables|    0    |  |    1    |  |    2    |  |    3    | match  |
    |intake|         |  |         |  |         |  |         | arbs   |
    +------+---------+--+---------+--+---------+--+---------+--------+
      south strip: dispatch registers to the engines' south pins

7.1  Engine
~~~~~~~~~~~

Each engine is taller than wide. The four backlog macros stand in a column on
its west edge, flipped so that their pins face east. The two rate-state
macros and the two active-list macros stand in a column on its east edge,
pins facing west, the rate-state macros to the south. The logic lies between
the columns, with the intake, backlog pipelines and rate lanes in the south
half and the rings and scheduler in the north half.

Each macro column blocks its own area and a halo of 2.16 um east-west and
1.08 um north-south. Both columns stand on the south edge.

At RTL freeze the outline was derived from the synthesized cell area at a
starting utilization of 52%, which gave 86.832 x 181.440 um (15,755 um2),
and release 1.0 kept it. Release 1.1 raises the utilization as area
recovery. A copy of the top steps over the die by whole bump columns and
rows (section 7.2), so the engine's outline follows from the top's: four
engines and the top's strips in three bump columns, and the engine row and
the strips in six bump rows. The measured cells then decide whether that
outline places and routes.

=================================  =============================================
Figure                             Derivation
=================================  =============================================
west column                        4 x 33.6 = 134.4 um of macros, so the
                                   height is at least 136.6 um with the
                                   margins and the halo
east column                        2 x 33.6 + 2 x 28.0 = 123.2 um of macros
height                             the top's 194.4 um less its margins
                                   (1.08 um), the south strip (14.04 um) and
                                   at least 17.28 um of north strip: at most
                                   162.0 um; 160.38 um (594 rows)
width                              the top's 388.8 um less its margins
                                   (0.864 um), the west strip (36.16 um),
                                   three channels (25.92 um) and at least
                                   21.6 um of east strip, placed on the
                                   engine's 0.432 um step: at most
                                   75.63 um an engine; 75.6 um (175 steps)
area                               12,125 um2, against 13,600 um2 at most
                                   (the goal set by six bump rows with
                                   release 1.0's strips)
utilization                        7,845 um2 of synthesized cells with their
                                   scan flops over 9,168 um2 of rows beside
                                   the columns: 85.5% at the floorplan; 88.5%
                                   in the final layout, clock tree and
                                   repairs included (scheduler sign-off 5),
                                   and 90.9% by the floorplan check's count.
                                   The check holds the final layout from 2
                                   points below its start to 6 points above
                                   it, 83.5% to 91.5%.
height over width                  2.12
=================================  =============================================

The outline stands because the trial outlines of the run record "Area
recovery, outline trials" placed and routed globally without overflow, with
setup met at SS at placement and on global routes, from 63% to 84% at the
floorplan (up to 89% of the rows at global routing), and this outline, at
72% with release 1.1's netlist, closed through detailed routing with setup
31.7 ps and hold 9.4 ps to spare in the router's own timing. A smaller
engine gains the die nothing: the next step down is five bump rows (162.0
um), which would leave at most 23.7 um for both strips beside engines at
least 137.2 um high, about 89% full at the floorplan; such an engine (trial
F) missed setup at placement and its
detailed placement failed after the tree. Padding of one site beside each
scan flop and each cell of four or more inputs takes part of the rows left
free. Routing on M6 over the engines loses every fifth track to the product
rules.

7.2  Top level
~~~~~~~~~~~~~~

The die places the eight copies of the top on a grid of 0.192 um in x and
0.048 um in y, with a die bump of the right net over each of the top's
bumps, and the top's bumps stand at a 32.4 um pitch. On a die whose bump
field is one array of 32.4 um pitch, which the specification and the
integration notes take as the stated assumption, a copy can only step by
129.6 um in x (a common multiple of 32.4 um and the 0.192 um grid) and
32.4 um in y. A
copy therefore takes a die slot of whole steps, and a smaller top gains the
die nothing unless it drops a row or a column step. Release 1.0's
433.728 x 217.080 um top took 518.4 x 226.8 um (four column steps, seven
rows). The top of release 1.1 takes three column steps and six rows.

=================================  =============================================
Figure                             Derivation
=================================  =============================================
height                             six bump rows, 194.4 um
width                              three column steps, 388.8 um, so that
                                   width over height is 2.0
engine row                         4 x 75.6 + 3 x 8.64 = 328.32 um
west strip                         2.16 + 16.72 + 2.16 um for the two 256x64
                                   tables in a column (42.0 um each), plus
                                   15.12 um for both intakes, 36.16 um
east strip                         23.33 um from the engine row to the core's
                                   edge: the offer registers, the sublink
                                   match and the four grant arbiters with
                                   their logic, beside the grant and credit
                                   pins
south strip                        14.04 um for the dispatch registers and a
                                   64-signal bus
north strip                        the rest, 18.9 um: at its east end it
                                   carries the offers, outcomes,
                                   ``sublink_avail`` and preference bits and
                                   the register bus, about 360 signals
area                               75,583 um2, against 83,200 um2 at most
                                   (94,154 um2 in release 1.0)
=================================  =============================================

The top's own logic (9,731 synthesized cells) fills a small part of the
strip area, so the strips are sized by their macros, pins and wiring and
not by cell area. The grant loop is bound to the east strip: its named
registers and each cell whose outputs serve only them or the east pins must
be placed there. The grant and credit pins stand along the east edge where
release 1.1 placed them beside those registers, and they are read from its
pin table like every other signal pin (section 7.3). The credit counters
stay free, since the register file in the north strip reads them. In a
trial that bound them as well, with the pins placed by edge before the
cells had settled, those reads missed setup at SS by 212 ps after the clock
tree. The top routes on M7 over the engines, which route only up to M6, so
the north and south strips carry every east-west signal. The placer and the
legalizer keep every other cell out of the bound region. The clock tree is
therefore built with the region lifted, and each leaf buffer whose sinks
all lie in the region joins it in place afterwards (section 8). Spare cells
that fall in the strip join the region when they are created (section 11).
Global routing of release 1.1's top had no overflow; its tightest spot,
117% of what detailed routing can fill, lies in the north strip over the
north-east corner of ``u_engine_0``, and detailed routing left no
violation.

7.3  Pins
~~~~~~~~~

Both levels place every signal pin as a fixed shape read from the pin
tables of release 1.1, committed in ``doc/`` as ``pins_txs_engine.csv`` and
``pins_txs_top.csv``. Each row gives a port's edge, layer and centre, so a
later layout, or a top synthesized again, keeps every pin where release 1.1
put it, and the die is laid out to those places. Neither level places its
pins again from the cell positions, as release 1.1's top did after its
first placement. The floorplan stops on a port without a row or a row
without a port, and the floorplan check compares the centre and layer of
every signal pin of the final layout with its row (verdict
``pins/table``). Supply pins are left to the grid.

A pin shape is the layer's least width across, and along it the least
length that meets the layer's least area, rounded up to an even number of
database units so that the centre stays on the grid. On M4 and M5 that is
24 x 84 nm. The pins stand by edge as follows, with the counts of the
tables.

==========  ====================  ============================================
Level       Edge                  Pins
==========  ====================  ============================================
top         west                  ``enq_*`` (34), above the tables
top         south                 ``mark_*`` (15) at the west end,
                                  ``core_clk`` at the middle, ``core_rst_n``,
                                  ``scan_en`` and ``scan_in*`` (20) east of
                                  them (38)
top         east                  ``grant_*`` (92), ``credit_*`` (29)
top         north                 ``apb_*`` with ``apb_clk`` and
                                  ``apb_rst_n`` (83), ``scan_out*`` (20)
engine      south                 ``enq_*``, ``mark_*``, ``enq_credit``,
                                  ``mark_credit``, ``core_clk`` at the
                                  middle, ``core_rst_n``, ``scan_en``,
                                  ``scan_in*`` (59)
engine      north                 ``nom_*``, ``nom_granted``,
                                  ``sublink_avail``, ``sublink_pref``,
                                  ``reg_*``, ``scan_out*`` (124)
==========  ====================  ============================================

7.4  Power grid
~~~~~~~~~~~~~~~

M8 and M9 carry power at the top level. Each engine has its rails on M1 and
M2, straps on M5, and its supply pins on M6 as least-width pairs between
the reserved tracks, one pair every 40 tracks. The macros draw 3 mW per
1R1W macro and 4 mW per 256x64 macro, 24 mW of macros in each engine and
8 mW at the top. An engine draws about 110 mA at 0.7 V, near 5 W/mm2 over
its outline, and sign-off takes that current at the middle of each M6 pin.
Over a macro column's halo the engine's M5 straps stop short of the macros'
grid, so the rails of the first row above each column reach no strap there.
That row holds only its tap and end cap cells over the halo's width. With
cells in it the engine's drop read 1.05% on VDD at the east column (run
record "Scheduler repair, second round").

The top grid is built to carry the engines' current to their pins, as the
following table shows.

=========  =====================================================================
Layer      Top-level grid
=========  =====================================================================
M5         0.12 um pairs every 5.4 um
M6         0.288 um pairs every 10.8 um outside the engines, and every
           5.4 um over the two tables
M7         least-width straps on each of the four free tracks of every five
           over the engines, least-width pairs every 2.56 um elsewhere, none
           on a reserved track
M8         0.78 um pairs every 2.56 um, in step with the engines' pin pairs
M9         1.6 um pairs every 5.4 um, three straps of a net under each pad
=========  =====================================================================

The supply bumps stand on a square array of 32.4 um pitch, centred on the
core, 12 columns by 6 rows, with power and ground alternating in both
directions (36 of each). Each 16 um pad feeds the M9 straps of its net
under it, which gives about 13 mA for each power bump (324.6 mW at 0.7 V
over 36 bumps, area sign-off 1). The floorplan writes
the feed points, and sign-off takes them as its power sources. A study of
release 1.0's floorplan with sign-off's layer resistances read a drop of
about 1.6% at a pitch of 43.2 um, above the top's share of 1.5%, and 1.1%
at 32.4 um.

------------------
8  Clocks
------------------

The clocks are the following.

============  ==========  ===================================================
Clock         Period      Domain
============  ==========  ===================================================
``core_clk``  1.111 ns    everything except the APB slave and its side of
                          the bridge
``apb_clk``   10 ns       APB slave, its synchronizers and handshake flops
============  ==========  ===================================================

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. The only
crossings are the bridge's request, acknowledge and clear-done status, each
through a ``txs_sync``, and the reset synchronizers. The request's address
and data, and the acknowledge's read data, are held stable while the level
that qualifies them is high.

Each engine's tree has about 200 ps of insertion at the slow corner
(estimate), with clock trunks on M5 and M6. The top's tree runs its trunk
from the middle of the south edge on M6 and M7 to the engines' clock pins
at the middle of their south edges, and is balanced so that top registers
match the arrival at the engines' registers. The skew limits are 80 ps
within an engine and 100 ps across the levels, and the port registers lie
within 30 ps of the mean arrival.

The top's tree is built with the east strip's region lifted, and the region
is restored after it. The tree builder can then place the grant loop's leaf
buffers beside their registers and balance them with the rest of the tree.
Each leaf buffer whose sinks all lie in the region then joins it in place,
so that the placer does not push it out again. A tree built with the region
in place leaves those buffers at the region's edge, up to 66 um from their
registers, and moving them afterwards makes the branch late. The grant
loop's registers are then clocked about 318 ps after the clock pin at SS,
against a mean of 274.5 ps for the top's registers (run record "Area
recovery, outline trials").

The top's tree aims at 50 ps at most of ``core_clk`` skew across the
hierarchy on sign-off's extraction, half the limit. On the trial layouts
of run record "Spares trial 1", flat timing on the router's SPEF read
48.6 ps at SS and 34.6 ps at FF. Spare flops are sinks of the tree like
any register (section 11).

------------------
9  Reset
------------------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at their
ports. Each enters a two-flop ``txs_reset_sync`` in its own domain and reaches
the logic only through it, and every flop behind it has a synchronous reset
or none. The synchronized reset is asserted from the second edge of its
clock after the port falls. The top registers the synchronized core reset
again to drive each engine's ``core_rst_n`` pin, and the engine registers it
once more, so the engines enter and leave reset two cycles after the top's
core logic. The synchronizer flops have no reset of their own, so both
clocks must run while a reset is asserted. No port accepts a transfer while
the logic behind it is in reset.

A core reset alone has the following effects:

* every core register and counter returns to its reset value
* descriptors, marks, offers and grants inside the block are discarded, and
  none of them is granted afterwards
* ``enq_ready``, ``mark_ready`` and ``credit_ready`` are low from the first
  cycle in which the synchronized core reset is asserted, and ``grant_valid``
  from the cycle after (a grant made at the edge before can show in that
  first cycle)
* after the reset ends, both table copies are cleared in 256 cycles and the
  engine memories in 128 cycles, and the engines then return their credits
* ``enq_ready``, ``mark_ready`` and ``credit_ready`` rise when the table
  clear ends, 258 to 259 cycles after ``core_rst_n`` rises, counted from the
  first ``core_clk`` edge after the rise (measured)
* credit counters restart at 0, and the link layer returns its free buffer
  space after ``credit_ready`` rises

An access that the core acknowledged at least one ``apb_clk`` cycle before
the synchronized core reset was asserted completes normally, and a write of
it is then undone by the reset. One acknowledged later may complete with an
error, since the reset clears the acknowledge before the APB side has seen
it through its synchronizer. An access still waiting on the core when the
reset is asserted, or started during the reset or the clear, completes with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0. A sweep of a core reset over 80
start points of one access gave 59 normal completions and 21 errors.

An APB reset alone leaves the core domain untouched. ``apb_pready`` is low
from just after the second ``apb_clk`` edge after ``apb_rst_n`` falls, and
``apb_pslverr`` and ``apb_prdata`` are 0 from the third. No transfer
completes or starts from the third edge after the fall to the second edge
after the rise. An access in progress is abandoned, and the core side
finishes or drops it, so a write may or may not take effect. The first
access after the reset completes normally, once the slave sees the previous
acknowledge low.

Each reset has the following minimum length, with both clocks running.

=============  =======  ==========  ==========  ================================
Reset          Length   core_clk    apb_clk     Longest path it must cover
=============  =======  ==========  ==========  ================================
core_rst_n     40 ns    36 cycles   4 cycles    core synchronizer and status
                                                register (3.3 ns), status
                                                through the APB synchronizer
                                                and the slave dropping its
                                                request (30 ns), request seen
                                                low in the core (2.2 ns):
                                                35.5 ns
apb_rst_n      40 ns    36 cycles   4 cycles    APB synchronizer (20 ns), the
                                                request flop reset (10 ns),
                                                request seen low in the core
                                                (2.2 ns): 32.2 ns
=============  =======  ==========  ==========  ================================

Both lengths also cover the core synchronizer, the top's and the engine's
boundary registers and one cycle in reset (5 core cycles), and the APB
synchronizer and one cycle in reset (3 APB cycles). So each side of the
handshake sees the other side's request or acknowledge fall before the reset
ends.

---------------------------------
10  Scan and clock gating
---------------------------------

Every flop of the design is a scan flop on a chain. The spare flops of
section 11 are the one exception. The scan plan is the following.

=================  ========  =============================================
Level              Chains    Contents
=================  ========  =============================================
engine             4         ``core_clk``, balanced in length
top, chains 0-2    3         ``core_clk``, balanced in length
top, chain 3       1         ``apb_clk``, the APB slave and its
                             synchronizers
top ports          20        ``scan_in[3:0]`` and ``scan_out[3:0]`` for the
                             top's own chains, ``[4+4e+k]`` for chain k of
                             engine e
=================  ========  =============================================

No chain mixes clocks, and no chain ends on a synchronizer's first stage. The
RTL ties the top's own ``scan_out[3:0]`` to 0 and passes the engines' scan
ports through. The flow stitches the chains after the first placement in
placement order, and orders each chain again once the clock tree stands:
leaf by leaf of the tree, so that most hops join two registers on one leaf
net, each chain keeping its registers, its length and its last register.
The scan order of the hand-off is written at that step, and the floorplan
check traces the final layout's chains against it. The number of chains
and their balance are fixed, but the registers that a chain holds follow
the placement, so a layout of a top synthesized again may move a register
to another chain. In release 1.0 the engine carried 461 hold buffers on
scan hops; the reordered engine carries 56. Shift runs at 100 MHz, so a
load takes 10 ns for each flop of the longest chain.

Register groups of 8 bits or more with a common enable are clocked through
``txs_clock_gate`` (an ICG cell). Every gate's test enable is ``scan_en``, so
every gated flop shifts in the ``shift`` mode.

------------------
11  Spare cells
------------------

Both levels carry groups of spare cells, so that a change can be made in
the metal layers alone. The spares are sized to absorb a change of the
following kind: a register of up to four bits with its enable and a dozen
gates, within 20 um of any register of the level. This holds for the east
strip's grant loop and for each engine's rate pipeline as for every other
register.

11.1  Group
~~~~~~~~~~~

One group contains the 13 cells below, all RVT: 11 spares and two ties.
Every input of a spare is tied through one of the group's two tie cells,
and every output is left open. The inputs are split between the two ties
so that each drives a small load.

============  ==========  =====  ============================================
Role          Cell        Count  Inputs
============  ==========  =====  ============================================
flop0, flop1  SDFHx1      2      D, SI and SE to the low tie, CLK on
                                 ``core_clk`` (section 11.4)
nand2         NAND2xp5    1      A and B to the high tie
nor2          NOR2xp33    1      A and B to the low tie
aoi22         AOI22xp5    1      A1, A2, B1 and B2 to the high tie
oai22         OAI22xp5    1      A1, A2, B1 and B2 to the low tie
xor2          XOR2xp5     1      A and B to the low tie
inv0, inv1    INVx2       2      A to the high tie
buf0          BUFx2       1      A to the low tie
buf1          BUFx4       1      A to the low tie
tielo         TIELOx1     1      drives the group's low net
tiehi         TIEHIx1     1      drives the group's high net
============  ==========  =====  ============================================

A cell of group n is named ``spare_g<n>_<role>``, with n in three digits,
and the group's tie nets are ``spare_g<n>_low`` and ``spare_g<n>_high``.
The kit's scan flop has only the QN output, so a spare flop gives its bit
inverted.

11.2  Reach and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

One group holds two flops and nine gates, so a change of that size needs
two complete groups. The reach check therefore asks that the nearest and
the second nearest complete group lie within 20 um of every register. A
group's distance is the Manhattan distance from the register's centre to
the farthest cell of the group.

Groups are placed after the timing-driven placement, on a 15 um grid where
the registers lie. A grid site is kept where a group fits on free rows
clear of the macros and their halos, with some register within 16 um of
it, so empty channels get none. More groups are then added, at the worst
covered register first, until two group centres lie within 16 um of every
register. That leaves 4 um for a group's own extent (about 2.2 x 0.81 um,
three rows) and for legalization. A register that stands over a macro
after global placement is counted at the nearest free row, where the
legalizer will put it. The legalizer can still take a register further, so
after detailed placement each register whose second complete group lies
beyond 19 um gets up to two groups beside it, and the cells are legalized
again.

The own check ``spare-reach`` measures the reach from every register of
each level's final layout, and fails when a register has fewer than two
complete groups within 20 um. On the trial layouts of run record "Spares
trial 1" the worst second group lay 17.5 um from a register in the engine
and 17.8 um at the top, and the check failed on the engine's layout with
its spares taken out. The layouts of scheduler sign-off 3 hold 68 groups
(884 cells) in the engine and 110 (1,430 cells) at the top, with the worst
second group at 17.6 and 17.8 um.

11.3  Count and area
~~~~~~~~~~~~~~~~~~~~

The layouts of scheduler sign-off 3 hold the groups below. Placed
instances are counted as the own check ``cell_mix`` counts them,
as the components of the level's final DEF less its tap and filler cells,
with the macros and without the top's four engine instances. Those
layouts hold no other physical-only cell. Cell area is the standard-cell
area of the level's final core report, tap cells included, filler cells
and macros not.

======================  ======  =====  ==========  ==================  ====================
Level                   Groups  Cells  Cell area   Share of placed     Share of cell area
                                       (um2)       instances
======================  ======  =====  ==========  ==================  ====================
engine                  68      884    104.1       1.7% of 50,537      1.3% of 7,863.3 um2
four engines            272     3,536
top                     110     1,430  168.4       7.3% of 19,715      6.6% of 2,534.8 um2
top and four engines    382     4,966              2.2% of 221,863
======================  ======  =====  ==========  ==================  ====================

The top's share is the larger because its registers are spread over the
strips around the engine row, and the groups follow the area that the
registers cover rather than their number. The placed instances of the
block, 225,961 with the spares (own check ``cell_mix`` on those layouts),
are above the own check's ceiling of 204,000 (section 1).

11.4  Scan and clock
~~~~~~~~~~~~~~~~~~~~

The spare flops are the one exception to full scan. They stay off the
chains and are known by the name ``spare_*``, matched at the start of the
instance name, so that an RTL register such as
``u_mark_intake.spare_record`` is not one. The spares are created after
the chains are stitched, and stitching and the floorplan and scan check
leave them out by name. That check fails when a spare flop is on a chain
(verdict ``scan/spares_off``), and no other flop may stay off the chains
(verdict ``scan/coverage``).

The spare flops hang on the clock tree as sinks of ``core_clk``. A
metal-only change then connects only their D and Q, and reaches a flop
without rewiring a clock leaf. The cost is 126 more sinks in an engine
(1.4% of its 9,018 registers) and 200 at the top, and the tree balances
them with the rest. A tied clock pin would spare the tree that load and
the power of the clock pins. A change that uses such a flop would then have
to join it to a clock leaf in metal alone, which loads that leaf and skews
its registers where no buffer can be added to balance them. The clock load
and its power were taken so that every spare flop within reach can be
used.

11.5  Protection and placement rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates, the ties and the tie nets are marked dont_touch, so that repair
and the router leave them alone. The flops are not marked, because the tree
builder stops on a dont_touch flop. The database refuses to connect a
dont_touch net or instance, so a metal-only change clears the mark on the
cells and nets that it uses first.

Spares that fall in the top's east strip join its region when they are
created, because the placer and the legalizer push every cell that is not
a member out of a region. In the trial layouts 12 groups (156 cells)
joined it. The product rules apply to spares as to any cell, so the two
flops and the two four-input gates of a group get one site of padding on
each side.

11.6  Spare tables
~~~~~~~~~~~~~~~~~~

Each level's spare table lists every spare cell with its master, group,
role, lower left corner and orientation in the final layout. ``make
spare-tables`` writes the tables from the final layouts, and they are
committed in ``doc/`` as ``spares_txs_engine.csv`` and
``spares_txs_top.csv``.

------------------
12  Budgets
------------------

12.1  Ports
~~~~~~~~~~~

Every port is one register away from its pin. Port budgets count from the
mean clock arrival at the registers, and the port registers lie within
30 ps of that mean. The budgets are the following.

==============  ==========  ===========  ==============  ====================
Ports           Clock       External     Left at 1.111   Left after 30 ps
                            delay        ns or 10 ns     uncertainty
==============  ==========  ===========  ==============  ====================
east, in/out    core_clk    720 ps       391 ps          361 ps
west, in        core_clk    500 ps       611 ps          581 ps
west, out       core_clk    450 ps       661 ps          631 ps
south, in/out   core_clk    440 ps       671 ps          641 ps
north (APB)     apb_clk     5.0 ns       5.0 ns          4.97 ns
==============  ==========  ===========  ==============  ====================

The east ports keep about 360 ps for a register's clock to output and the
wire to its pin, or for the wire and the setup of a register beside the pin.
The grant loop (match result, credit check, decrement and grant register)
stays inside the east strip and never crosses a port in the same cycle.

The specification gives every input a minimum delay of 0 from the mean
clock arrival. The top's constraints give each ``core_clk`` input a minimum
delay of -10 ps instead, so that the top's own hold repair leaves 10 ps
more on the input paths alone. The top's own timing counts these inputs
from a register of the top, while flat timing counts them from a register
in an engine. On release 1.1, flat timing on sign-off's extraction read the
thinnest input (``scan_in[0]``) at +0.7 ps of hold at FF (run record "Flat
trace, first run"), 10.0 ps below the +10.7 ps that the layout flow read
for the top. The APB inputs keep 0 because ``apb_clk`` reaches no engine,
and the reset inputs have no hold check. Flat timing itself uses the
specification's 0. The minimum input delays are the following.

=============================================  ==========  =============  =============
Inputs                                         Clock       Specification  Top's
                                                                          constraints
=============================================  ==========  =============  =============
west, south, east                              core_clk    0 ps           -10 ps
``scan_en``, ``scan_in`` of the core chains    core_clk    0 ps           -10 ps
north (APB), ``scan_in[3]``                    apb_clk     0 ps           0 ps
=============================================  ==========  =============  =============

The top's constraints also give each ``core_clk`` output of the west, south
and east edges 40 ps more of maximum output delay than the budget above,
outside flat timing. Flat timing counts these outputs from an engine
register that the tree clocks about 36 ps before the top's own reference
at SS, and so reads their setup lower than the top's own timing does. In
the trial of run record "Spares trial 1", before the change, flat timing on
the router's SPEF read ``enq_ready`` at -25.6 ps of setup at SS, while the
top's own session read +14.1 ps. After the change, flat timing read
+34.8 ps. The maximum output delays are the following.

=============================================  ==========  =============  =============
Outputs                                        Clock       Specification  Top's
                                                                          constraints
=============================================  ==========  =============  =============
west (``enq_ready``)                           core_clk    450 ps         490 ps
south (``mark_ready``)                         core_clk    440 ps         480 ps
east (``grant_*``, ``credit_ready``)           core_clk    720 ps         760 ps
=============================================  ==========  =============  =============

12.2  Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine tree has about 200 ps of insertion at the slow corner (estimate).
The top tree is balanced to the engines' clock pins plus that insertion, so
that top and engine registers lie within 100 ps, the engine's own within
80 ps and the port registers within 30 ps of the mean. Every signal between
the levels leaves a register and enters a register. The longest such path
(an offer from ``u_engine_0`` to the east strip, across the engine row)
keeps the whole cycle less the uncertainty and the 100 ps of cross-level
skew.

12.3  Flat timing
~~~~~~~~~~~~~~~~~

Flat timing links the final netlists of the top and its four engines and
reads the parasitics of each level, in one session for each mode and
corner. The check of record reads sign-off's own extraction of each level,
which sign-off writes once for all corners, and runs in ``make signoff``
after both levels' sign-off runs. A second run reads the router's SPEF.
Its figures are kept beside those of record, and each figure's name ends in
its extraction. A missing SPEF fails the check. Slack must be 0 or more,
``core_clk`` skew at most 100 ps across the hierarchy and 80 ps within an
engine.

12.4  IR drop
~~~~~~~~~~~~~

The static drop limit of 2.5% per rail is split as 1.0% in the engine and
1.5% at the top, because the drops of the two levels add.

12.5  Threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are held to 28% of the instances at each level and in total. LVT
is not restricted.

------------------------------
13  Product rules
------------------------------

A script reads the installed kit's technology LEF and cell libraries at build
time and applies the product rules as restrictions only:

* routing blockages on every fifth M6 track over each engine and every fifth
  M7 track at the top level, left for chip routing
* placement padding of one site on each side of every scan flop and every
  cell with four or more inputs
* clock nets that drive clock buffers or gates routed on M5 and M6 in the
  engines and on M6 and M7 at the top

A second script writes the rules report of each level from its routed
database. The report lists signal wire on reserved tracks, padding
violations and clock trunk wire off its layers, and each must be zero.
