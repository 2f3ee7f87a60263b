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

The main figures are listed below. Cell counts are estimates that the first
synthesis fixes.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Core clock ``core_clk``            900 MHz (1.111 ns)
Register clock ``apb_clk``         100 MHz, asynchronous to ``core_clk``
Destinations                       1,024 (256 per engine)
Classes ``NUM_CLASSES``            4, legal 2 to 4 with this memory plan
Sublinks                           4, credit in 64-byte flits
Enqueue rate                       1 descriptor a cycle
Mark rate                          1 mark a cycle
Offer rate                         1 a cycle per engine
Grant rate                         1 a cycle per sublink, 4 a cycle in all
Mark to new rate in force          7 cycles planned, 11 at most
Revisit of every destination       at most 896 cycles (under 1 us)
Top level cells                    about 14,000 (estimate), 2 macros
Engine cells                       about 22,000 (estimate), 8 macros
Placed instances                   about 102,000 (estimate), 34 macros
Top outline                        about 390 x 175 um
Engine outline                     about 75 x 142 um
=================================  ==========================================

Port fields carry a 3-bit class so that a later memory plan can take up to
8 classes. Inside the block a class is 2 bits wide.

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

Dispatch to an engine needs one credit for that engine. Each intake keeps 8
credits per engine, starts from 0 after a core reset and gets all 8 back when
the engine's memory clear ends. Each stream is dispatched in order, so a
descriptor whose engine has no credit holds up the descriptors behind it.
The credit loop is 7 cycles for descriptors and 4 cycles for marks (section
5), so 8 credits sustain one transfer a cycle to a single engine.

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
credit for the offer's class is below 4 flits, and assigns the offers in
order of the number of sublinks left in their masks, fewest first. Ties are
broken in a round-robin engine order that rotates every cycle. Each offer
takes its named sublink if that one is still free, else the next free
sublink of its mask after the named one (cyclic), else it is refused. The
matching is greedy. It reaches four grants a cycle whenever every engine
offers on a different sublink or every mask holds all four sublinks, but not
for every set of masks (section 6.3).

Each ``txs_grant_arb`` checks that its assigned offer's class credit is at
least 4 flits, whatever the offer's size, decrements the credit by the
offer's flits and registers the grant at the east pins, all in one cycle, so
the next grant sees the new count. A grant costs ceil(bytes / 64) flits. The
outcome of every offer returns to its engine 4 cycles after the engine
launched it.

2.4  Credit
~~~~~~~~~~~

``txs_credit`` holds one 12-bit counter per sublink and class, all zero after
a core reset. A credit return is registered at the east pins and added one
cycle later. The grant check uses the counter's value before that cycle's
return is added, and a grant and a return on one counter in one cycle leave
count + returned - granted. A sum that passes ``CREDIT_LIMIT`` when a return
is added saturates at the limit and sets the sticky
``STATUS.credit_overflow``. A return whose class is ``NUM_CLASSES`` or more is
ignored and sets ``STATUS.credit_class_error``.

``credit_ready`` rises when the core clear ends and falls in the first
synchronized cycle of a core reset. Returns are ignored while it is low. The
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
While the core domain is in reset or clearing, the slave completes every
access with ``apb_pslverr`` and no effect, and an access already waiting on
the handshake completes the same way when the status falls.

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
``txs_eng_intake``     8-entry enqueue buffer, enqueues to the backlog banks,
                       enqueue credit to the top
``txs_eng_backlog``    four backlog banks (bank = slot[1:0]), one
                       read-modify-write pipeline a bank, reset clear
``txs_eng_active``     per-class active rings, pending-push buffers, head
                       prefetch, parked bits, relinking
``txs_eng_rate``       two rate lanes (lane = slot[0]), mark, debit and park
                       buffers, revisit scanner, eligibility bits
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

The intake buffer holds 8 enqueues. Each cycle it sends to a backlog bank
the oldest entry whose bank accepts an enqueue in that cycle and which has no
older entry of the same queue waiting or in flight. A new entry can be sent
from the engine's input register in the cycle after it arrives. An entry is
freed, and its credit returned on ``enq_credit``, when its enqueue completes.

An enqueue that would take the count past 2^25 - 1 completes as refused. The
entry returns to waiting and its wait restarts from zero, so that a queue at
its limit cannot keep the aged-enqueue priority (section 3.3) and lock
fetches out of its bank. Other queues pass it. Each refusal is counted in
``ENQ_RETRY``. When all 8 entries of an engine wait on full queues, the
engine returns no credit and the west stream waits in order until a queue
drains.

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

The bank serves, in this order, a SETTLE, an ENQ that has waited 8 cycles or
more, a FETCH and any other ENQ. Every SETTLE follows a FETCH of its queue on
the same bank, so settles never take more bank cycles than fetches. An aged
enqueue goes before fetches and waits only for the few settles already due,
so no stream of fetches and settles can lock enqueues out of a bank.
Backlog is changed once per visit, with the granted total, and not once per
grant.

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
2. a debit, when the debit buffer is full or its oldest entry has waited 8
   cycles or more
3. a parked-revisit request
4. a mark
5. any other debit
6. a revisit at the normal pace

The mark buffer holds up to 8 marks per lane, so the top's 8 mark credits
fit in any split between the lanes. A mark for a slot already waiting merges
with it and the two count as one mark op. The debit buffer holds 8 slots per
lane, and a debit for a slot already waiting adds its bytes to that entry,
with the sum saturating at 32,767 bytes (which drives any balance to the
floor just as the true sum would). The scheduler launches an offer only
while the debit buffer of the slot's lane has room for the debits of all its
offers in flight, so no debit is ever lost. The park buffer holds 4 requests
per lane. A request that finds it full is dropped, because the scanner
reaches the slot within 896 cycles and relinks it then.

The revisit scanner keeps a pointer over the lane's 128 words. A revisit is
overdue once 6 cycles have passed since the scanner's last op. A global
10-bit cycle counter ``now`` stamps every op, and a recovery counter
advances a 2-bit global epoch every ``RECOVERY_PERIOD`` cycles (1,024 at
least).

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
keeps ``REVISIT_MAX``, the largest elapsed count seen by any op.

3.6  Scheduler
~~~~~~~~~~~~~~

The scheduler takes heads from the ring prefetch and sends a FETCH for each.
The result becomes a visit context (slot, class, destination, sublinks,
remaining backlog) in a small context buffer per class. Contexts are fetched
far enough ahead that the engine can offer once a cycle while it is
backlogged with credit.

Classes share the engine by deficit weighted round robin with a quantum per
class (``QUANTUM[c]``). The current class offers while it has a context and a
positive deficit. Otherwise the next class with a context gets its quantum
added and becomes current. A class whose ring, prefetch and contexts are all
empty at its turn has its deficit set to 0. Offer bytes are taken from the
deficit, and a refused offer's bytes are given back.

A visit makes up to 4 offers of min(256, remaining) bytes from one queue
while the queue has remaining bytes, the class has deficit and the slot is
eligible. The usable mask is the allowed sublinks AND ``sublink_avail`` for
the class, and the named sublink is the first set bit of the mask at or
after ``sublink_pref`` (cyclic). A visit ends without an offer in two cases,
and the class then hands its turn to the next class with a context and keeps
its deficit:

* the slot is not eligible when the visit starts, and the queue is parked
  (its bit is set and a parked-revisit request goes to the slot's lane)
* the mask is empty, and the queue goes to the tail of its ring

Bytes of an offer in flight are reserved against the visit's remaining bytes
and the class deficit until the outcome returns. A granted offer sends a
debit of its bytes to the slot's lane. When a visit has ended and all its
outcomes are back, a granted total above 0 goes to the bank as a SETTLE, and
a total of 0 pushes the queue to the tail of its ring directly.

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
cycle for 128 cycles, and then returns its 8 enqueue and 8 mark credits, one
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
5      enqueue sent, backlog read address captured
6      backlog word registered (est.)
7      update register holds the new count, activation decided, entry freed
8      word written, ``enq_credit`` register, push enters the pending-push
       buffer
9      top's credit input register, credit usable by the dispatch register
       at edge 10
=====  =====================================================================

5.2  Mark intake and the mark-to-rate count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mark-to-rate count runs from the ``core_clk`` edge at which ``mark_valid``
and ``mark_ready`` are both high to the edge at which the update register
holds the new rate word. From that edge the word is forwarded to every later
op, so the new rate is in force. The planned edges are these.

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

The planned count is 7 edges with no contention and the bound is 11. The four
spare cycles cover an overdue revisit and up to three debits ahead of the
mark. Under heavier contention the mark waits and later marks for its slot
merge with it. The mark leaves its buffer entry at edge 5, so ``mark_credit``
is registered at edge 5, the top registers it at edge 6 and the credit is
used again at edge 7. The mark credit loop is therefore 4 cycles.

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
after it arrives. The update stage holds the token refill, the recovery
step, the multiplicative decrease, the average of the mark fraction and the
debit. Its critical path runs from the forwarding multiplexer through the 12
x 10 refill product and the 12 x 4 decrease product to the update register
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
p+1    byte written into the ring macro, tail index and count advance
p+2    prefetch read address captured (entries written at p+1 or earlier)
p+3    ring word registered, up to 8 slot numbers enter the class FIFO (est.)
p+4    FETCH read address captured in the backlog bank
p+5    backlog word registered (est.)
p+6    visit context registered
p+7    first offer in the engine's offer register
=====  =====================================================================

A descriptor for an empty queue, on an idle block with credit, therefore
reaches the east pins as a grant at edge 18 after its port handshake (push at
edge 8, offer at edge 15, grant at edge 18). This figure is planned and is
not part of the port protocol.

----------------------
6  Rate lane load
----------------------

6.1  Revisits
~~~~~~~~~~~~~

A lane holds 128 words. A scanner op becomes overdue 6 cycles after the
scanner's last op and is then served first, so the scanner takes at least
one op in every 7 cycles. Each word is revisited at least every 128 x 7 = 896
cycles, within the 900 cycles of 1 us at 1.111 ns.

The same figure sizes two fields. The 10-bit timestamp spans 1,024 cycles,
more than 896, so elapsed never wraps. ``RECOVERY_PERIOD`` acts as 1,024 at
least, so the global epoch advances at most once between two ops on a slot
and no recovery step is lost.

6.2  Worst lane
~~~~~~~~~~~~~~~

A lane does one op a cycle. The worst lane is budgeted, not the average: all
marks to one engine fall on one slot, and that slot's grants come four to a
visit, so the four debits of a visit merge while they wait. The loads in ops
per cycle are the following.

============================  ========================  ======================
Source                        Marks at 1 per 2 cycles   Marks at 1 per cycle
============================  ========================  ======================
overdue revisits              1/7 = 0.143               0.143
debits of the marked slot     1/4 = 0.250               0.250 at most
marks                         0.500                     1 - 0.143 - 0.250 =
                                                        0.607 at least
total                         0.893                     1.000
============================  ========================  ======================

At one mark per two cycles, the rate at which the revisit bound is required,
the lane needs 0.893 of its cycles and 0.107 is left for revisits at the
normal pace. At one mark per cycle, the full rate of the south port, the
demand before merging is 1.000 + 0.143 + 0.250 = 1.393. Marks go after
overdue revisits and aged debits, and a waiting mark absorbs the next mark
for its slot, so at most 1 - 0.607 = 0.393 of the marks merge and each mark
op stands for at most 1 / 0.607 = 1.65 marks. A debit waits about 8 cycles at
most before it goes ahead of marks, so the marked slot's tokens lag its
grants by a few cycles and the slot is still held to its rate.
Without the aged-debit rule a slot marked every cycle would never see its
debits, because its single merged debit entry never fills the buffer.

One case exceeds a lane. When every grant of an engine goes to a different
slot of one lane (every granted slot even, for example, with quanta of 256
bytes or less so that each visit makes one offer), the lane needs 1.000 +
0.143 = 1.143 ops a cycle. The scheduler then holds offers whose debits the
lane could not store, so that engine offers about 0.857 a cycle and its
marks merge and wait. Every other mix of slots and quanta stays within one
op a cycle.

6.3  Sublink matching
~~~~~~~~~~~~~~~~~~~~~

The matching stage gives four grants a cycle when all engines are backlogged
and credited and their masks allow a full assignment in greedy order. With
the reset preferences (engine e names sublink e) and all sublinks allowed,
every offer takes its named sublink. A mask set for which the greedy order
falls short of the best assignment is three engines with masks {0,1},
{1,2} and {0,1}, where a tie order that gives sublink 1 to the second engine
leaves the third refused while sublink 2 could have served the second.

------------------
7  Floorplan
------------------

The top level is a rectangle of about 390 by 175 um, long side east-west. The
four engines stand in one row, ``u_engine_0`` in the west, with channels of
12 um between them. Strips around the row hold the top level's logic.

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

Macros in a column stand 1.2 um apart and 2.0 um from the engine edge, and
the logic keeps 2.0 um from each macro. The height follows from the west
column.

=================================  =============================================
Figure                             Derivation
=================================  =============================================
west column                        4 x 33.6 = 134.4 um of macros
east column                        2 x 33.6 + 2 x 28.0 = 123.2 um of macros
engine height                      134.4 + 3 x 1.2 + 2 x 2.0 = 142.0 um
east column with gaps              123.2 + 3 x 1.2 = 126.8 um, leaving 13.2 um
                                   of logic rows at its north end
engine cell area (estimate)        about 5,000 scan flops at 0.365 um^2 plus
                                   17,000 cells at about 0.115 um^2, about
                                   3,780 um^2
logic region at 52%                3,780 / 0.52 = 7,270 um^2
logic width                        (7,270 - 116) / 142 = 50.4 um, the 116 um^2
                                   being the rows north of the east column
                                   (11.2 x 10.36 um)
engine width                       2 x (2.0 + 8.36 + 2.0) + 50.4 = 75.1, about
                                   75 um
=================================  =============================================

Padding of one site beside each scan flop and each cell of four or more
inputs takes about 220 um^2 (estimate) of the 48% left free. Routing on M6
over the engines loses every fifth track to the product rules.

7.2  Top level
~~~~~~~~~~~~~~

The top outline follows from the engine row and the strips.

=================================  =============================================
Figure                             Derivation
=================================  =============================================
engine row                         4 x 75 + 3 x 12 = 336 um
west strip                         2.0 + 16.72 + 2.0 um for the two 256x64
                                   tables in a column (42.0 um each), plus
                                   about 9 um for both intakes, 30 um
east strip                         24 um, so that the match stage and the four
                                   arbiters lie beside the east port
                                   registers
width                              30 + 336 + 24 = 390 um
north strip                        19 um, set by wiring: at its east end it
                                   carries about 360 signals (112 offer bits,
                                   4 outcomes, 64 ``sublink_avail`` bits, 8
                                   preference bits and 175 register bus
                                   bits), about half the M4 and M6 tracks
                                   of a 19 um strip
south strip                        14 um for the dispatch registers and a
                                   64-signal bus
height                             14 + 142 + 19 = 175 um, a ratio of 2.2
=================================  =============================================

The top's own logic (about 14,000 cells, 2,400 um^2, estimate) fills about
an eighth of the strip area, so the strips are sized by their macros, pins
and wiring and not by cell area. The top routes on M7 over the engines,
which route only up to M6.

7.3  Pins
~~~~~~~~~

Pins are placed by edge as follows.

==========  ====================  ============================================
Level       Edge                  Pins
==========  ====================  ============================================
top         west                  ``enq_*`` (34)
top         south, west end       ``mark_*`` (15)
top         east                  ``grant_*`` (92), ``credit_*`` (29)
top         north                 ``apb_*`` (81) in the west half,
                                  ``core_clk`` and ``core_rst_n`` at the
                                  middle, ``apb_clk`` and ``apb_rst_n``
                                  beside the APB pins, ``scan_*`` (41) in the
                                  east half
engine      south                 ``enq_*``, ``mark_*``, ``enq_credit``,
                                  ``mark_credit`` (52)
engine      north                 ``nom_*``, ``nom_granted``,
                                  ``sublink_avail``, ``sublink_pref``,
                                  ``reg_*``, ``scan_*``, ``core_clk`` at the
                                  middle, ``core_rst_n`` (131)
==========  ====================  ============================================

7.4  Power grid
~~~~~~~~~~~~~~~

M8 and M9 carry power at the top level. Each engine has its rails on M1 and
straps on M5 and M6, and the top grid reaches the engines' M6 straps through
via stacks on M7. The macros draw 3 mW per 1R1W macro and 4 mW per 256x64
macro, 24 mW of macros in each engine and 8 mW at the top.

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
along the north strip on M6 and M7, drops to the engines' clock pins at
the middle of their north edges, and is balanced so that top registers
match the arrival at the engines' registers. The skew limits are 80 ps
within an engine and 100 ps across the levels, and the port registers lie
within 30 ps of the mean arrival.

------------------
9  Reset
------------------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at their
ports. Each enters a two-flop ``txs_reset_sync`` in its own domain, and every
flop behind it has a synchronous reset or none. The engines register the
core reset once more at their boundary, so they enter and leave reset one
cycle after the top's core logic. The synchronizer flops have no reset of
their own, so both clocks must run while a reset is asserted. No port
accepts a transfer while the logic behind it is in reset.

A core reset alone has the following effects:

* every core register and counter returns to its reset value
* descriptors, marks, offers and grants inside the block are discarded, and
  none of them is granted afterwards
* ``enq_ready``, ``mark_ready``, ``credit_ready`` and ``grant_valid`` are
  low from the first synchronized reset cycle
* after the reset ends, both table copies are cleared in 256 cycles and the
  engine memories in 128 cycles, and the engines then return their credits
* ``enq_ready``, ``mark_ready`` and ``credit_ready`` rise when the table
  clear ends, about 260 cycles after ``core_rst_n`` rises
* an APB access in progress completes with ``apb_pslverr``, and so does every
  access until the clear ends
* credit counters restart at 0, and the link layer returns its free buffer
  space after ``credit_ready`` rises

An APB reset alone leaves the core domain untouched. An access in progress
is abandoned, and a write may or may not take effect. From the moment
``apb_rst_n`` falls the slave drives ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` to 0 and takes no access. The first access after the reset
completes normally, once the slave sees the previous acknowledge low.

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

Both lengths also cover the core synchronizer, the engine boundary register
and one cycle in reset (4 core cycles), and the APB synchronizer and one
cycle in reset (3 APB cycles). So each side of the handshake sees the other
side's request or acknowledge fall before the reset ends.

---------------------------------
10  Scan and clock gating
---------------------------------

Every flop is a scan flop. The scan plan is the following.

=================  ========  =============================================
Level              Chains    Contents
=================  ========  =============================================
engine             4         ``core_clk``, about 1,250 flops each (estimate)
top, chains 0-2    3         ``core_clk``, about 650 flops each (estimate)
top, chain 3       1         ``apb_clk``, the APB slave and its
                             synchronizers
top ports          20        ``scan_in[3:0]`` and ``scan_out[3:0]`` for the
                             top's own chains, ``[4+4e+k]`` for chain k of
                             engine e
=================  ========  =============================================

No chain mixes clocks, and no chain ends on a synchronizer's first stage. The
RTL ties the top's own ``scan_out[3:0]`` to 0 and passes the engines' scan
ports through, and the flow stitches the chains after placement in
placement order. Shift runs at 100 MHz, so a load of the longest chain
takes about 12.5 us.

Register groups of 8 bits or more with a common enable are clocked through
``txs_clock_gate`` (an ICG cell). Every gate's test enable is ``scan_en``, so
every gated flop shifts in the ``shift`` mode.

------------------
11  Budgets
------------------

11.1  Ports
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

11.2  Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine tree has about 200 ps of insertion at the slow corner (estimate).
The top tree is balanced to the engines' clock pins plus that insertion, so
that top and engine registers lie within 100 ps, the engine's own within
80 ps and the port registers within 30 ps of the mean. Every signal between
the levels leaves a register and enters a register. The longest such path
(an offer from ``u_engine_0`` to the east strip, about 320 um) keeps the whole
cycle less the uncertainty and the 100 ps of cross-level skew.

11.3  IR drop
~~~~~~~~~~~~~

The static drop limit of 2.5% per rail is split as 1.0% in the engine and
1.5% at the top, because the drops of the two levels add.

11.4  Threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are held to 28% of the instances at each level and in total. LVT
is not restricted.

------------------------------
12  Product rules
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
