.. ---------------------------------------------------------------------------
.. two_classes_1.rst - the bench with NUM_CLASSES = 2
.. ---------------------------------------------------------------------------

==========================================
Bench runs with NUM_CLASSES = 2
==========================================

The bench was built as ``tb/run.sh`` builds it from a copy of the RTL of
``abc4f4f`` whose package sets ``NUM_CLASSES`` to 2, and from a copy of the
RTL of ``1f33939`` changed the same way. Each run below ran directly in
Verilator from zero start values.

=============================  ==============================================
Run                            Verdict on ``abc4f4f`` with two classes
=============================  ==============================================
workload, seed 1               BENCH PASS
table, seed 3                  BENCH PASS
limits, seed 3                 BENCH PASS
backpressure, seed 3           BENCH PASS
resets, seed 3                 FAIL: STATUS after reset read 00000005, expected 00000001
review_load, seed 3            FAIL: the same STATUS read
review_rate, seed 3            FAIL: the same STATUS read
lanes, seed 9                  FAIL: the same STATUS read, at cycle 544
cases, seed 8                  FAIL: engine 0 nominations a kcycle over one-record queues 685, expected at least 950
=============================  ==============================================

The STATUS failures set the credit class error at bring-up: the bench's
link returns credit for classes 2 and 3 before the bench has read CONFIG.
A copy of the bench that holds that first return back ran
``sched_kept_without_credit`` and ``sched_rear_context`` at two classes on
the RTL of ``86245b9``, and both passed; the deep-behind cases ran at two
classes only on the RTL of ``1f33939``, where they failed as they should.
The cases run fails the
same way on the RTL of ``1f33939``, so it was not brought in by the
scheduler's fourth repair; its cause was not traced. Neither failure is
in the sign-off's runs, which build the design at four classes.
