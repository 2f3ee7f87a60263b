.. ---------------------------------------------------------------------------
.. lanes_seeds_1.rst - the lanes run at 40 seeds, scheduler repair 4
.. ---------------------------------------------------------------------------

==========================================
Lanes run, 40 seeds, scheduler repair 4
==========================================

The bench's ``test=lanes`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 from zero start values with the bench of ``49af919``, first on the
RTL of ``881f7e2`` and then on that of ``86245b9``. Each seed ran directly in
Verilator with the bench that ``tb/run.sh`` builds. The seed picks the
engines, classes and slots of the cases.

On ``881f7e2`` 23 seeds ended in BENCH PASS and 17 in BENCH FAIL, every one
on the same check of ``sched_deep_behind_limited`` with eight rate-held
queues:

    deep_behind_limited_8: engine 3 class 1 went 8 cycles without a grant with a deep queue backlogged with credit, expected at most 2

Each failing seed saw exactly one pause of 8 cycles in the 2,000-cycle
window and 996 grants a kcycle. The seeds were 20, 22, 26, 27, 29, 33, 35,
37, 38, 41, 43, 44, 48, 53, 54, 55 and 59, spread over every engine and
class.

A probe bound into ``txs_eng_sched`` at seed 33 printed each FETCH, each
fourth-offer end and the rate lanes' results for the case's slots. Slot 56,
one of the eight marked slots, had three ineligible spells before the pause,
each seen as two to five ineligible results within its first 20 cycles, and
then nothing until an eligible result 200 to 270 cycles later. The table
then took a slot only on a second ineligible result at least 16 cycles into
a spell, so slot 56 was never held. Its next fetch was a deep context, the
unmarked queue's fourth-offer end removed its context behind it, slot 56
offered one burst and stopped, and the engine waited 8 cycles. At seed 9, in
the sign-off's run list, the spells happened to show a late ineligible
result. Slot 24 of ``sched_deep_turns``, at the full rate, showed an
ineligible result followed by an eligible one 2 cycles later.

``86245b9`` also holds a slot when the eligible result that ends its spell
comes 16 cycles or more after the spell began. On it all 40 seeds ended in
BENCH PASS: the cases with one, four and eight rate-held queues gave 1,000
grants a kcycle with no pause, the blocked case at least 994 with a longest
pause of 2 cycles, the kept front without credit a longest wait of 50
cycles (bound 51) and the moved context a longest wait of 15 cycles (bound
25).
