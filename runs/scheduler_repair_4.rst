.. ---------------------------------------------------------------------------
.. scheduler_repair_4.rst - deep contexts that cannot cover a removed queue
.. ---------------------------------------------------------------------------

==========================================
Scheduler repair, fourth round
==========================================

On the RTL of ``a93919c`` a visit that ended at its fourth offer removed its
queue's context whenever a context behind it had been fetched with 8,192
bytes or more and its slot was eligible. The rule counts on that context to
offer for the 20 cycles or so that the removed queue takes to come back
through its outcomes, settle, ring and FETCH. Two inputs broke it, on every
engine and class tried:

- The deep context behind was allowed only sublink 3, on which its class had
  no credit. It was fetched behind a short context again and again, the deep
  queue was removed, and the engine waited 18 to 19 cycles for it.
- The deep context behind belonged to a slot cut to ``RATE_MIN`` by marks.
  Its balance was just back at zero, so it offered 12 to 14 times and
  stopped, and the engine waited 4 to 8 cycles.

Bench
=====

``42934c7`` adds four cases to the lanes run, each on its own engine after a
core reset: ``sched_deep_behind_blocked`` (a deep queue, a deep queue allowed
only sublink 3 without credit on it, and 256-byte records at random, one
every 20 cycles on average, all of one class) and
``sched_deep_behind_limited`` with one, four and eight rate-held deep queues
beside an unmarked one. Each checks the engine's grants a kcycle against 990
and its longest pause against two cycles, and the rate-held queues against
their rate's window bound and half of what their rate allows. With a fixed
20-cycle period the blocked queue's fetches lock to a phase that never puts
it behind the short queue's visits (1,000 grants a kcycle at periods 20, 21
and 30, 825 to 912 at 17, 19 and 23), so the short records arrive at random.

Repair
======

``4ad29fe`` and ``86245b9`` change ``txs_eng_sched.sv`` and
``txs_eng_context.sv`` in three parts.

1. A deep entry counts only while one of its sublinks is available in the
   cycle of the decision.
2. A table of eight slots a lane holds the slots whose ineligible spell, from
   the first ineligible result of the rate lanes to a later result, spans
   two steps of a 16-cycle count (17 to 32 cycles at least). Entries age out after 1,024 to 2,048 cycles and a full
   table replaces them in turn. A fetched slot found in the table is not
   deep, and an entry's deep flag drops for good once its slot is seen
   ineligible.
3. A fresh front that cannot offer is moved aside or parked while a kept
   context of its class waits for its settle. Only a visited front waits for
   its own settles, as the specification asks.

The table went through three forms. Holding every slot seen ineligible once
put slot 24 of ``sched_deep_turns`` in the table after a dip of two cycles
at the full rate (``BUCKET`` 512 with debits queued in the lane); its deep
queue was then no cover, the front behind it took the rear register, and
slot 24 took 708 and 584 of about 2,920 deep-queue grants on engines 0 and 1
against at least 778. Holding a slot on a second ineligible result 16
cycles after a first still caught two dips 650 cycles apart (692 grants on
engine 0). Bounding that second result to one spell (``4ad29fe``) left every
share at 968 to 984 but missed most spells of a slot at ``RATE_MIN``, whose
ineligible results all come in its first 20 cycles; the lanes run then
failed at 17 of seeds 20 to 59 with one pause of 8 cycles
(``lanes_seeds_1.rst``). ``86245b9`` also holds a slot when the eligible
result that ends its spell comes two 16-cycle steps after it began, and all
40 seeds pass.

Each part was taken out in turn from the RTL of ``4ad29fe`` and the lanes
run built again with the bench of ``42934c7``:

=====================================  =========  ==========  ==========  ==========
Lanes run, grants a kcycle / longest   blocked    1 held      4 held      8 held
pause in cycles
=====================================  =========  ==========  ==========  ==========
RTL of ``a93919c``                     937 / 19   981 / 8     964 / 8     937 / 8
without part 1                         951 / 19   1,000 / 0   1,000 / 0   1,000 / 0
without part 2                         997 / 1    981 / 8     964 / 8     937 / 8
without part 3                         981 / 6    1,000 / 0   1,000 / 0   1,000 / 0
``4ad29fe``                            997 / 1    1,000 / 0   1,000 / 0   1,000 / 0
=====================================  =========  ==========  ==========  ==========

The one-cycle pause left in the blocked case was not traced. The scheduler
sees each slot's eligibility but not its rate, so a deep context can still
stop while a removed queue returns: one that loses its credit, one whose
slot is marked meanwhile, and the first burst of a slot whose rate was cut
before it was ever ineligible. The specification states this.

Layout
======

Both levels were laid out with the flow as it stood, first from ``881f7e2``
and then from ``86245b9`` ("scheduler layout 4"). The router's own timing
read the engine at +30.9 ps of setup and +9.0 ps of hold, and the top at
+8.2 / +10.3 ps, its worst setup path the top's ``scan_en`` into engine 0's
port. Sign-off's timing (``--only parasitics,slack,corners``) read the top
at +27.2 / +9.6 ps, the input ``credit_flits[7]`` to
``u_credit.return_flits[7]`` its worst setup path.

The own checks on that layout failed the top's rules report: the router had
stepped the trunk net ``clknet_0__02207_`` from one M6 track to another on M5
at x = 113.532 um, three segments of 0.3 um in all, 12 um from the nearest of
the net's pins, where the product rule keeps the top's trunks on M6 and M7.
The top's sign-off run then under way was stopped. ``abc4f4f`` makes the ECO
stage block each such segment where it lies and route its net again. On the
top one round put the step on the trunk layers with no router violation, and
the rules report passes. Both levels were laid out again; the engine's final
DEF, GDS, netlist and views equal the previous build's by sha256, and the
top's router timing is unchanged at +8.2 / +10.3 ps.

Mutants
=======

An engine sign-off with ``--record`` on the layouts of ``881f7e2`` and the
bench of ``42934c7`` passed (28 checks, mutants 27 of 30 and 16 of 20) and
left alive, besides mutant 4 of the all draw and 104 of the control draw as
before:

- 0 (all): the kept-context count rising every cycle its class is chosen;
- 27 (all): one table entry's age refreshed by a result that hits it while
  its spell is open;
- 106 (control): the table's cycle count starting at 8 instead of 0;
- 109 (control): a rate lane's park buffer taking a request whose slot it
  already holds;
- 110 (control): class 1's moved context placed behind later fetches.

``49af919`` adds ``sched_kept_without_credit`` and ``sched_rear_context`` to
the lanes run. Copies of the RTL with mutants 0 and 110 written in fail them
(a wait of 340 cycles against 51, and 1,500 cycles with no grant against
25), and the repository's RTL passes both. In scheduler sign-off 4 below,
on the final RTL and bench, both are caught. Mutant 27 lets an entry age
from the result that ends its spell rather than from its last ineligible
result, a few hundred cycles later at most, and mutant 106 moves the aging
tick by 8 cycles; both stay inside the 1,024 to 2,048 cycles that the
specification gives, so no case was written for them. Mutant 108 of the
final draw (109 above) lies in the rate lanes, outside this repair, and was
not traced.

Sign-off
========

Both levels were signed off with ``--record`` on scheduler layout 4 and the
bench of ``49af919`` ("scheduler sign-off 4", excerpts
``scheduler_signoff_4_engine_excerpt.txt`` and
``scheduler_signoff_4_top_excerpt.txt``), the engine's run first and the
top's beside it in the same parent folder, so the top's levels check read
the engine's run. Both gave SIGNOFF PASS (28 and 29 checks).

================================  ====================  ====================
Figure                            Scheduler sign-off 3  Scheduler sign-off 4
================================  ====================  ====================
engine setup SS / hold FF         +37.3 / +6.1 ps       +41.7 / +8.6 ps
top setup SS / hold FF            +14.7 / +10.1 ps      +27.2 / +9.6 ps
engine drop VDD / VSS             0.77 / 0.73%          0.75 / 0.76%
top drop VDD / VSS                1.45 / 1.31%          1.46 / 1.31%
engine power                      78.30 mW              78.53 mW
top with engines, power           331.01 mW             331.82 mW
engine synthesis, cells           45,963                46,957
engine placed, utilization        50,529, 84.1%         52,060, 86.2%
engine mutants, all / control     29 / 17               28 / 17
top mutants, all / control        29 / 14               27 / 14
engine coverage, lines / branch   100 / 99.6%           100 / 99.6%
top coverage, lines / branch      99.9 / 99.3%          99.9 / 99.3%
equivalence, engine registers     9,614                 9,858
placed instances, block           221,863               227,399
================================  ====================  ====================

The engine's survivors are 4 and 27 (all draw) and 104, 106 and 108
(control draw). The top's are 0, 9 and 30 (all draw) and 94, 98, 101, 103,
105 and 110 (control draw, one more proved equivalent); its 0 and 30 lie in
the table of rate-held slots and were not traced.

Own checks on scheduler layout 4, with flat timing on the sign-off
extractions of both levels (``make own-checks FLAT_SIGNOFF=build/so19r``):
11 of 13 pass, one-bank (726 to 728 enqueues a kcycle) and cell-mix
(227,399 placed instances) failing as listed. Flat timing on sign-off's
extraction reads +31.9 ps setup at SS, +8.6 ps hold at FF (a scan connection
inside engine 3) and 51.0 / 45.0 ps of skew across the hierarchy; on the
router's SPEF +25.7 / +9.0 ps and 50.2 ps. Spare reach 18.0 um (engine) and
17.3 um (top) for the second group, mark to rate 7 cycles, revisit 879
cycles, SLVT 15.2% / 20.3% / 15.7%. The floorplan and scan check passes 20
of 20 on the engine (utilization 87.9%) and 25 of 25 on the top. The
equivalence proofs of both levels' final netlists
(``make equiv-engine equiv-top``) passed. The engine unit test passes.
