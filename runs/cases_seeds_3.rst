.. ---------------------------------------------------------------------------
.. cases_seeds_3.rst - the cases run at 40 seeds on the repaired scheduler
.. ---------------------------------------------------------------------------

==========================================
Cases run, 40 seeds, repaired scheduler
==========================================

The bench's ``test=cases`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 on the RTL of commit ``07cf1be``, whose scheduler keeps a queue at
the front of its class's buffer at a turn end, and on the RTL of release 1.2
(``ece5e7d``) beside it. The bench was that of commit ``28cf33a``, whose
cases test equals release 1.2's. Each seed ran directly in Verilator with the
bench that ``tb/run.sh`` builds. The case is that of design review row 15
(``cases_seeds_1.rst``).

On the repaired scheduler 38 seeds ended in BENCH PASS and 2 in BENCH FAIL,
at seeds 40 and 52, with the same check as before:

    BENCH FAIL: 1 errors in test cases, first: four-flit offers starved beside one-flit grants

Release 1.2's RTL failed at seeds 34 and 45, as recorded. The table compares
the 40 seeds. The share is the four-flit queue of engine 0 against an equal
share of its engine's grants (its grants times 17 over the engine's).

===============================  =================  =================
Figure, seeds 20 to 59           Release 1.2        Repaired
===============================  =================  =================
seeds that fail                  34, 45             40, 52
drain cycles, mean               7,899              7,889
longest wait, mean / worst       875 / 1,396        795 / 1,373
share of an equal share, mean    1.07               1.08
share, lowest / highest          0.71 / 1.79        0.81 / 1.44
four-flit grants a kcycle, mean  7.68               7.72
===============================  =================  =================

At seeds 40 and 52 the queue drew 0.81 of an equal share both times, had 59
grants when the window closed at 10,000 cycles, and waited at most 1,129 and
595 cycles. The drain bound once the queue is alone (32 cycles a grant)
passed at all 40 seeds and at seed 8.

A trial of the repair that also held back a start whose front had lost its
credit in that cycle failed at 5 seeds (34, 38, 42, 47 and 55), with the
queue at 7.33 grants a kcycle on average. Such an offer reaches the matching
stage three cycles later, when one-flit returns have often restored the 4
flits, so holding it back cost the four-flit queue grants. That part was
dropped before commit ``07cf1be``.
