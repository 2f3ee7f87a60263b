.. ---------------------------------------------------------------------------
.. mutants_2.rst - surviving mutants answered by bench checks
.. ---------------------------------------------------------------------------

==============================
Mutants, second round
==============================

The first whole run of the engine caught 18 of 30 mutants drawn over all
modules and 12 of 20 in control logic, and a mutants-only run of the top
caught 26 of 30 and 10 of 20. For each survivor the behaviour that it
changes was worked out from the specification, and the bench was given a
check that sees it at the ports or through the registers. Each new check was
seen to fail, on the mutant itself or on a copy of the RTL with the fault
made by hand.

The bench gained a twelfth run (``test=lanes``) and cases in three others.

=================================  ============================================
Run                                New checks
=================================  ============================================
lanes                              bytes of each class within 2.5% of its
                                   quantum share, for two sets of quanta; two
                                   slots marked sixteen times in pairs, the
                                   exact MARKS count, then granted bytes
                                   against the model's rate; REVISIT_MAX
                                   between 320 and 644 cycles with eight words
                                   marked at one per cycle, not lowered by
                                   another register's write, and at most 260
                                   in an idle lane after a clear; marks at one
                                   per cycle to every word of a lane, at least
                                   950 a kcycle
resets                             four slots cut to their floor before a core
                                   reset in traffic, and 64 KB per engine
                                   drained within 400 cycles after it (272)
limits                             full queues in two engines, ENQUEUES and
                                   ENQ_RETRY per engine, two queues at full
                                   rate beside the waiting records
cases                              short records to one backlog bank (727 a
                                   kcycle), a head with no credit on its only
                                   sublink in every class, each engine in turn
                                   as the one with the wider sublink mask
=================================  ============================================

A run now stops at its first error, and each watchdog is about twice the
run's normal length, so a caught or hung mutant costs less. The twelve runs
take 31 s together on the RTL.

The mutants-only runs below ran with ``-j 3``, each with its own output
folder. The top's run used the bench one edit before the committed one: a
check of the lanes run was moved after an idle wait, where it can fail, and
that move draws no random numbers.

=================  ==============  ==============  =========  ===============
Level              All (>= 85%)    Control (>=     Wall time  Largest process
                                   70%)
=================  ==============  ==============  =========  ===============
engine, before     18 of 30        12 of 20        21:26      13.1 GB
engine, after      27 of 30        16 of 20        14:10      13.1 GB
top, after         29 of 30, one   16 of 20        29:47      13.2 GB
                   set aside
=================  ==============  ==============  =========  ===============

The build of the mutated design compiles units of 11 to 13 GB each, and at
three cores the compilers together reached 35 GB, which is why four cores
ran out of memory beside other jobs. Surviving mutants cost most of the
rest, each a whole bench pass and about a minute of proof attempts.

Survivors that no port can show: an intake credit returned during the
engine's clear (engine), since the top accepts nothing until its own longer
clear ends, and a settle during the clear (top), when no visit can exist.
Survivors that are reachable but not caught: a refused enqueue that rides
with a settle of its queue in one cycle, one compare of one buffer entry,
a false block behind entry 3, a duplicate park request, the deficit left to
a class whose queues have all left, the debit urgency at six or more
debited slots (engine); one of 24 matching orders, an interim settle still
waiting when another class's outcomes arrive, an enqueue two cycles behind
a refused one that would fit, and entries freed two cycles early (top).
