.. ---------------------------------------------------------------------------
.. scheduler_repair_1.rst - class turns, shares and credit return in the engine
.. ---------------------------------------------------------------------------

=========================================
Scheduler repair, layouts and sign-off
=========================================

Three faults of the engine's scheduler were seen at the top's ports, in the
default build and with ``NUM_CLASSES`` = 2.

1. An engine whose class-0 queue is deep and whose class 1 gets one short
   record every 20 cycles gave 332 grants a kcycle instead of about 1,000.
2. Two classes with one deep queue each and quanta 4096 and 8192 shared the
   engine 0.50 and 0.50 instead of 1/3 and 2/3.
3. A head waiting for credit was granted 19 cycles after one 4-flit return
   on its only sublink instead of 7.

Causes
======

Faults 1 and 2 had one cause. A visit that ended at its class's turn end
took its queue out of the context buffers, and the queue needed about 19
cycles (last outcome, SETTLE, ring push, ring write, prefetch, FETCH) to be
a context again. A class counted as ready only while a fetched context
headed its buffer. So a class whose one queue had just ended its turn was
absent while the other class emptied, and the engine idled. A backlogged
class whose one queue was on its way back was skipped at the other class's
turn end, and that class took a whole extra turn.

Fault 3 came from the move of a head without credit to the tail of its
ring. The move compared the context's registered mask, set from the
availability of the cycle before, with the availability of the present
cycle, so the head was moved in the cycle its own sublink got credit.

Repair
======

A visit now offers from the context at the front of its class's buffer,
which stays there until the visit ends (commit ``07cf1be``).

- At a turn end with another class ready the visit stops and keeps its
  queue at the front with the remaining bytes. The class stays ready, and
  the visit goes on at its next turn. The bytes granted so far settle as an
  interim settle, which neither pushes nor empties the queue. Other ends
  wait behind such a settle in the end buffer, so one queue's settles keep
  their order.
- A kept front is parked or moved only once its settles are issued, so a
  later fetch of its queue finds them done.
- The four-offer rule counts offers on the front across turns and looks at
  the context behind it. While a visit runs, that context is parked or
  moved aside as a head is, in cycles whose offer cannot end the visit.
- A head moves to the tail only when its registered mask and the present
  availability are both empty.

The visit registers are gone. The engine's synthesis grew from 40,855 to
41,207 cells.

Bench runs on drafts of the repair failed before ``07cf1be`` and decided
its form. With the offer count reset at each turn, a queue kept at the front
never reached four offers, and the lanes run's marked slot got 123,392 bytes
against at least 160,212. Contexts moved aside from behind a visit were not
released from the class's count, so the buffer filled and the cases run's
new slot waited 1,000 cycles against 200. Both were mended in the commit.

Tried and dropped: holding back a start whose front had lost its credit in
that cycle. It cost the four-flit queue of the bench's small-grant case
about 5% of its grants, since such offers often meet restored credit at the
matching stage three cycles later (``cases_seeds_3.rst``).

Tests
=====

The bench allows twelve runs, so the new cases follow the test of existing
runs, each after a core reset (commits ``0c1875f`` and ``c9f68db``).

=====================  ===================================  ================  ==========
Run                    Case                                 Release 1.2 RTL   Repaired
=====================  ===================================  ================  ==========
lanes                  deep class 0, 256 B of class 1       332 grants a      1,000
                       every 20 cycles                      kcycle (fail)
lanes                  512 B every 20, 256 B every 40       381, 521 (fail)   1,000
lanes                  second queue of each class on        not run           32 cycles
                       sublink 3 only, longest wait                           (<= 100)
review_load            one queue a class, quanta 4096 and   0.496 / 0.504     0.344 /
                       8192, shares                         (fail)            0.656
review_load            one queue a class, quanta 1024 x 3   0.100 x 2,        0.146 x 3,
                       and 4096                             0.400 x 2 (fail)  0.562
limits                 credit return to grant, 12 trials    19 (fail)         7
=====================  ===================================  ================  ==========

The twelve runs took 31.1 to 36.1 s together. The engine unit test gives
the same rates as before (1,000 offers a kcycle in every backlogged case,
725 enqueues a kcycle into one bank, longest class-0 gap 9 cycles after a
class-1 outage). mark-to-rate gave 7 cycles and revisit 879 cycles.

A build with ``NUM_CLASSES`` = 2 passed the three faults' cases (1,000
grants a kcycle, shares 0.336 and 0.664, 7 cycles). In that build the
cases run fails its one-record check at 685 nominations a kcycle against
950, and release 1.2's RTL gave 705 there. That build is not one the
project releases, and the miss was not traced further.

Layouts and sign-off
====================

Both levels were laid out again from the RTL of ``07cf1be`` by the flow as
it stood (no flow file changed), at 8 threads, and took a few minutes each.
The router's own report read as follows.

=======================  =================  =================
Figure                   Engine             Top
=======================  =================  =================
setup SS / hold FF       +34.7 / +7.7 ps    +38.0 / +7.4 ps
placed instances         45,516             20,426
SLVT share               8.7%               23.1%
rules report             pass               pass
=======================  =================  =================

The equivalence proof of both final netlists passed (``make equiv-engine
equiv-top``), as did ``make early`` at both levels.

Sign-off ran with ``--record``, one level at a time, engine at ``-j 8`` and
top at ``-j 3``. Each answer to a surviving mutant changed the bench, so
both levels were signed off again after it.

1. Engine, bench of ``28cf33a``: stopped at the design check, since the
   bench had seventeen runs against its twelve.
2. Engine, bench of ``0c1875f``: SIGNOFF PASS. Mutant 8 (readiness of the
   context behind a visit without its sublink 3) survived, and the bench
   gained the next-queue case (``c9f68db``). A top run started on this bench
   was stopped after four minutes.
3. Engine and top, bench of ``c9f68db``: SIGNOFF PASS at both levels. The
   top's mutant 29 (the registered blocked state of the context behind a
   visit, inverted) survived, and the bench gained the blocked-behind case
   (``3822449``).
4. Engine and top, bench of ``3822449``: "scheduler sign-off 1", the runs of
   record.

The layouts were the same in every run. The excerpts of the runs of record
are ``scheduler_signoff_1_engine_excerpt.txt`` and
``scheduler_signoff_1_top_excerpt.txt``.

=================================  =================  =================
Figure                             Engine             Top
=================================  =================  =================
verdict                            SIGNOFF PASS, 28   SIGNOFF PASS, 29
setup SS / hold FF                 +40.5 / +4.9 ps    +31.1 / +9.7 ps
drop VDD / VSS                     0.98 / 0.86%       1.43 / 1.28%
power                              77.01 mW           325.82 mW
coverage, lines / branches         100 / 99.6%        99.9 / 99.2%
mutants caught, all / control      27/30, 16/20       29/30, 16/20
equivalence, registers             9,005 of 9,005     1,806 of 1,806
mutants check done at              1,602 s            4,518 s
=================================  =================  =================

The engine's surviving mutants are 3, 29, 100, 102, 107 and 108, which
``mutants_2.rst`` already lists, and 24: with bit 0 of a front's offer count
stuck at 1 where the scheduler judges whether the context behind a running
visit may be moved aside, that context is held at counts 1 as well as 3. It
then leaves one offer later, or when the visit pauses at count 1, when it
resumes, and no port shows the difference within the bench's runs.

Flat timing of record, on sign-off's extraction of both levels, gave setup
+43.9 ps at SS and hold +8.9 ps at FF (at the input ``apb_pwdata[29]``), and
+38.4 / +9.0 ps on the router's SPEF. Skew within an engine was 29.8 ps at
SS. Skew across the hierarchy was 68.0 ps at SS and 67.1 ps at FF against
the aim of 50 ps (limit 100), up from 52.8 and 38.8 ps. A probe of the flat
arrivals at SS put the engines' registers at 252 ps on average (235 to
273) and the top's at 274 ps (259 to 303), with the latest at the grant
loop's offer and matching registers and the spare groups beside them. The
top's tree was built again for the new netlist and not tuned.

Own checks
==========

``make own-checks`` on scheduler layout 1, with flat timing on the
extraction of the sign-off runs on the bench of ``c9f68db`` (the same
layouts and parasitics as the runs of record), passed 12 of 13 checks.
one-bank failed at 726, 728, 726 and 728 enqueues a kcycle against 1,000,
as ``signoff/pending`` lists.

==========================  =============================================
Check                       Result
==========================  =============================================
scan-shift                  engine 4 chains, top 20 chains, every bit
                            seen at its scan output
four-state                  no unknown control output after reset
flat-timing                 setup +43.9 ps SS, hold +8.9 ps FF; skew
                            68.0 ps across the hierarchy, 29.8 ps in an
                            engine
flat-timing-router          +38.4 / +9.0 ps; skew 58.5 ps
cell-mix                    SLVT 8.7% engine, 23.1% top, 10.1% in all;
                            202,524 placed instances, 34 macros
spare-reach                 engine 17.0 / 19.1 um, top 16.0 / 17.3 um
mark-to-rate, revisit       7 cycles; 879 cycles
rules reports               pass at both levels
power-sources               324 feed points for VDD and for VSS
one-bank                    fail, as listed
==========================  =============================================

The floorplan and scan check passed 20 of 20 verdicts on the engine and 25
of 25 on the top, pins 183 of 183 and 296 of 296 where their tables place
them. ``make views`` wrote every view and passed its 20 read-backs, and
``make spare-tables`` and ``make pin-tables`` wrote the tables of these
layouts.

Not done
========

- No clean clone was signed off with ``--release``.
- The metal-only ECO trial was not run on the new layouts.
- The skew across the hierarchy was not brought back to the aim.
- The rise of repair buffers (16,970 to 20,415 over the die) was not traced.
