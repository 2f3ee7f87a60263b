.. ---------------------------------------------------------------------------
.. scheduler_repair_3.rst - turns of the deep queues of one class
.. ---------------------------------------------------------------------------

======================================
Scheduler repair, third round
======================================

A probe case after the second round (``scheduler_repair_2.rst``) put each
engine's slot 22 at ``RATE_MIN`` beside deep slots 23 to 25 of the same
class, on all four engines at once, and judged the longest wait between
grants of each deep queue. It failed on the repaired RTL: the middle queue
waited 812 to 878 cycles on every engine against 100. That case ran in the
limits run behind a plusarg, as the own check requeue-wait.

Cause
=====

A scratch build of the bench with a probe bound into ``txs_eng_sched``
printed each offer of engine 0's class 3. Slot 24 was offered 1,530 times
in the 3,000-cycle window, slot 25 1,044 times and slot 23 440 times.
Slot 24 held the class's rear register: at its fourth offer it moved there,
the fourth-offer ends of slots 25 and 23 found the register taken and
removed their contexts, and slot 24 came back to the front and offered
alone while the other two returned through their ring, about 21 cycles
each. At its next fourth offer the register was free again, since it had
just left it, so it took it again. The probe case's wait figure was an
artefact on top of that: slot 24 had drained all 391,680 bytes of its six
records, and its empty tail read as an 878-cycle wait; the case checked the
backlog of slot 25 only.

With 12 records a queue and the wait and share printed, the RTL of
``54963bc`` gave slot 24 2,084 to 2,096 of the 2,944 to 2,948 deep-queue
grants on every engine, and slots 23 and 25 424 to 428 each.

Trials
======

Each was built in a scratch folder from ``54963bc``'s RTL and run on the
probe case with 12 records a queue (grants of slots 23 / 24 / 25 on the
four engines in 3,000 cycles) and on the twelve runs of the sign-off's
bench.

==  ========================================================  ====================  ===============
#   Rule for the fourth-offer end                             Grants 23 / 24 / 25   Twelve runs
==  ========================================================  ====================  ===============
0   as ``54963bc``: rear register when free and               428 / 2,084 / 428     pass
    (no head waits or buffer room)
1   never move (every fourth-offer end removes)               958-984 each          lanes fails
                                                                                    (297 grants a
                                                                                    kcycle beside a
                                                                                    short queue)
2   move only while no head waits and no queue removed with   728-1,276             pass
    bytes left is on its way back (counter up at removal,
    down at a FETCH of the class)
3   as 2, and no FETCH of the class in flight                 752-1,200             lanes fails
                                                                                    (engine 1 idle
                                                                                    11 cycles)
4   move only while no head waits, no FETCH is in flight,     958-984 each          lanes fails
    and no removed queue's end or settle of the last 12                             (engine 1 idle
    cycles is on its way to the ring                                                11 cycles)
5   as 4 without the FETCH condition, the moved context       628-1,384             pass
    placed behind the FETCHes in flight
6   move only while no entry behind the front was fetched     952-988 each          pass
    with 8,192 bytes or more and is eligible
==  ========================================================  ====================  ===============

Rule 6 is the committed one (``a93919c``). Its rear context lands behind the
entries buffered at the move. Two forms of it that also placed the moved
context behind the FETCHes in flight gave the same shares; the small-grant
case of the cases run (design review row 15, chaotic by seed) then failed at
seeds 8, 38 and 52 of 8 and 20 to 59 in one form and 23 and 58 in the other,
against 37 for the committed form. The committed form is also the smallest.

Rules 2 to 5 still let a queue move past queues that were on their way back,
since a removed queue's way back runs through its outcomes, its SETTLE, the
bank, the ring push and the prefetch, and whichever queue was last in line
offered alone meanwhile. Rule 6 asks instead whether a context behind the
front can offer while the queue returns; if so, every fourth-offer end
removes its context, the queues take turns in ring order as in release
1.2, and the engine keeps offering because the deep context behind goes on.
Only behind short or ineligible contexts does the context move, which the
issue cases need.

Repair
======

``a93919c`` changes ``txs_eng_sched.sv`` and ``txs_eng_context.sv`` only:
each buffer entry keeps one flag, set at its write when the fetched amount
is 8,192 bytes or more (32 offers), and the class's buffer reports whether
a valid entry with the flag is eligible. A fourth-offer end moves its
context to the rear register only when no such entry waits and the
register is free. The condition on heads waiting on the ring is gone. The
engine synthesizes to 45,971 cells (46,059 before).

Bench
=====

``547c8d1`` moves the probe case into the lanes run as ``sched_deep_turns``
with 12 records a deep queue, a backlog check on every queue, a share check
(each deep queue at least 0.8 of an equal third of its class's deep-queue
grants) and the waits, rate bound and grant rate as before. It fails on the
RTL of ``54963bc`` (424 to 428 of 2,944 to 2,948 grants for two queues on
every engine) and passes on ``a93919c`` (962 to 976 grants each, waits 24 to
28 cycles, 22,016 to 23,040 bytes for the marked slot against 26,560).
``scripts/requeue_wait.sh``, its make target and its pending row are
removed.

``d48876d`` adds two cases to the lanes run against control mutants of the
top's draw that survived on ``a93919c`` (below):

- ``sched_short_queues_every(c)`` for each class: a deep queue and three
  768-byte queues on all four engines at once, three rounds of 120 cycles.
- ``sched_blocked_behind(0)``: the queue without credit is fetched first, so
  it heads its class's buffer while another class offers; both deep queues
  of every class and engine are watched.

The twelve runs pass; they took 48 s in the engine's sign-off run (34 s
before).

Layout
======

Both levels were laid out from ``a93919c`` with the flow as it stood. The
router's own timing read the top at +6.6 ps of setup after its final
repair, and sign-off's timing (``--only parasitics,slack,corners``) read
-7.9 ps on the input ``credit_flits[5]`` to ``u_credit.return_flits[5]``:
42 um of wire from the east pin and six hold buffers that the inputs'
minimum delay of -10 ps asks for. A scratch timing session on sign-off's
extraction read those paths' hold at FF at 59 to 70 ps. With the final
repair's setup margin at 15 ps sign-off read -1.8 ps (``credit_class[3]``),
and at 30 ps (``4ac5df1``) +14.7 ps, the repair swapping the threshold of 37
cells. That is "scheduler layout 3". The engine did not change.

Sign-off
========

Both levels were signed off with ``--record`` on scheduler layout 3 and
the bench of ``d48876d`` ("scheduler sign-off 3", excerpts
``scheduler_signoff_3_engine_excerpt.txt`` and
``scheduler_signoff_3_top_excerpt.txt``), the engine's run first and the
top's beside it in the same parent folder, so the top's levels check read
the engine's run. Both gave SIGNOFF PASS (28 and 29 checks). Two earlier
starts of the engine's run were stopped by hand: one when the bench
changed, and one after its gatesim check failed on the pending row of the
gate-level cases run, under which nothing failed any more. Those rows and
the top's control-mutant row were removed in ``0f93816``.

================================  ====================  ====================
Figure                            Scheduler sign-off 2  Scheduler sign-off 3
================================  ====================  ====================
engine setup SS / hold FF         +33.8 / +10.3 ps      +37.3 / +6.1 ps
top setup SS / hold FF            +0.7 / +9.6 ps        +14.7 / +10.1 ps
engine drop VDD / VSS             0.85 / 0.88%          0.77 / 0.73%
top drop VDD / VSS                1.45 / 1.31%          1.45 / 1.31%
engine power                      78.34 mW              78.30 mW
top with engines, power           331.08 mW             331.01 mW
engine synthesis, cells           46,059                45,963
engine placed, utilization        51,544, 84.7%         50,529, 84.1%
engine mutants, all / control     29 / 17               29 / 17
top mutants, all / control        29 / 13               29 / 14
engine coverage, lines / branch   100 / 99.6%           100 / 99.6%
top coverage, lines / branch      99.9 / 99.3%          99.9 / 99.3%
equivalence, engine registers     9,590                 9,614
placed instances, block           225,961               221,863
================================  ====================  ====================

The gate-level runs pass at both levels: the cases run at seed 8 now
passes from all four sets of start values. The engine's survivors are
mutant 4 (all draw) and 104, 107 and 108 (control), as in scheduler
sign-off 2. The top's control draw is the same as in the mutant run on the
bench of ``547c8d1``, where 12 of 20 were caught; the cases of
``d48876d`` catch 102 and 106, and 94, 98, 101, 103, 105 and 110 survive.
Both cases had been checked against forced copies of mutants 106 and 110
in a scratch build, from the mutant runs' start values; the copy of 110
inverted the disposal in every class of engine 0, and the draw's mutant
survived, which was not traced further. A case of interim settles in
turns of 65 offers beside a busy backlog bank, written for mutant 94, never
held an interim settle while another class's outcome stood at the last
stage, so it could not catch it, and it was not kept.

Own checks on scheduler layout 3, with flat timing on the sign-off
extractions of both levels (``make own-checks FLAT_SIGNOFF=build/so17r``):
11 of 13 pass. One-bank fails at 726, 728, 727 and 728 enqueues a kcycle
and cell-mix at 221,863 placed instances, both as listed. Flat timing on
sign-off's extraction reads +34.1 ps setup at SS, +7.8 ps hold at FF and
72.3 / 72.1 ps of skew across the hierarchy; on the router's SPEF +24.9 /
+7.9 ps and 61.1 ps. Spare reach 17.6 um (engine) and 17.8 um (top) for
the second group, mark to rate 7 cycles, revisit 879 cycles, SLVT 10.3% /
19.2% / 11.1%. The floorplan and scan check passes 20 of 20 on the engine
(utilization 85.2%) and 25 of 25 on the top. The equivalence proofs of
both levels' final netlists (``make equiv-engine equiv-top``) passed.

The cases run at seeds 20 to 59 with this RTL and bench fails the
small-grant case at seed 37 from zero start values and at seeds 32, 37 and
47 from random ones (``+verilator+rand+reset+2 +verilator+seed+1``); the
drain bound once the queue is alone passes at all 40. The twelve runs
pass from zero start values and from the sets of seeds 1 and 2 and all
ones. The engine unit test passes (random slots 998 enqueues a kcycle,
one class with a new queue per enqueue 994 offers a kcycle).

Seen and left
=============

- The top's control mutants sit at the bar of 14 of 20 without margin.
- The block's 221,863 placed instances pass the own check's ceiling of
  204,000 (``cell_mix``), and the engine stands above release 1.1's
  utilization band (``engine_utilization``).
- The engine's hold at FF fell from +10.3 to +6.1 ps, not traced.
- The flat paths behind the flat figures were not printed on this layout.
- ``make views`` and the metal-only ECO trial were not run on these
  layouts.
- ``.ci/run`` was run without its mutant runs (CI trial 19); the mutants
  ran in both record runs on the same bench.
