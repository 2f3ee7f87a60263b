.. ---------------------------------------------------------------------------
.. two_classes_2.rst - the bench with NUM_CLASSES = 2, scheduler repair 5
.. ---------------------------------------------------------------------------

==========================================
Bench runs with NUM_CLASSES = 2, again
==========================================

The bench was built as ``tb/run.sh`` builds it, with the bench of
``893e391``, from a copy of the RTL of ``404728a`` whose package sets
``NUM_CLASSES`` to 2. Each run below ran directly in Verilator from zero start
values.

=============================  ==============================================
Run                            Verdict with two classes
=============================  ==============================================
workload, seed 1               BENCH PASS
table, seed 3                  BENCH PASS
limits, seed 3                 BENCH PASS
backpressure, seed 3           BENCH PASS
resets, seed 3                 FAIL: STATUS after reset read 00000005, expected 00000001
review_load, seed 6            FAIL: the same STATUS read
review_rate, seed 7            FAIL: the same STATUS read
lanes, seed 9                  FAIL: the same STATUS read
cases, seed 8                  FAIL: engine 0 nominations a kcycle over one-record queues 705, expected at least 950
=============================  ==============================================

The STATUS failures are those of ``two_classes_1.rst``: the bench's link
returns credit for classes 2 and 3 before the bench has read CONFIG, which
sets the credit class error.

The cases run's figure is a limit of the case. It maps slots 0 to 63 of each
engine and gives each queue of each class one 64-byte record, so a
two-class engine holds 128 one-record queues, against 256 at four classes,
and each record is one offer. The block then takes one 64-byte record a
cycle, about one every four cycles for each engine. The window opens 40
cycles after the link's credit is released and counts 200 cycles, so an
engine has about 90 records left when it opens and gets about 50 more in
it, fewer than the 190 that 950 a kcycle needs. The case was read in
``tb/txs_top_tb.sv`` for these figures; a two-class build with more
one-record queues was not run here. The figure was 685 on the RTL of
``abc4f4f`` and reads 705 with the scheduler of scheduler repair 5.
