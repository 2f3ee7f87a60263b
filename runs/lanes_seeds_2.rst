.. ---------------------------------------------------------------------------
.. lanes_seeds_2.rst - the lanes run at 40 seeds, scheduler repair 5
.. ---------------------------------------------------------------------------

==========================================
Lanes run, 40 seeds, scheduler repair 5
==========================================

The bench's ``test=lanes`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 from zero start values on the RTL of ``404728a`` with the bench of
``893e391``, directly in Verilator with the bench that ``tb/run.sh`` builds.
All 40 ended in BENCH PASS. The following table gives the scheduler cases'
figures over the 40 seeds, each on the engine and class that its seed picks.

=====================================================  ===========================================
Case                                                   Figure over seeds 20 to 59
=====================================================  ===========================================
deep queue, sublink-3 cover of 8 flits freed after     928 to 947 grants a kcycle (mean 940),
40 to 80 cycles (``deep_behind_outage``)               longest pause 3 cycles at every seed
deep queue beside 24 rate-held queues                  999 to 1,000 grants a kcycle, longest
(``deep_behind_limited_24``)                           pause 0 to 2 cycles
deep queue beside eight sublink-3 queues of 128 flits  606 to 663 grants a kcycle, longest pause
freed after 100 to 200 cycles (``deep_behind_crowd``)  12 to 17 cycles; every queue drained
deep queue, blocked deep queue behind it               992 to 999 grants a kcycle, pause 1 cycle
deep queue beside one, four and eight rate-held        1,000 grants a kcycle, no pause
queues
three deep queues beside a rate-limited queue          952 to 1,004 grants each, at most 12 cycles
(``deep_turns``, four engines)                         between grants
kept front without credit                              50 cycles between the other queue's grants
                                                       (bound 51) at every seed
deep queue moved among steady short fetches            at most 15 cycles between grants (bound 25)
=====================================================  ===========================================

In a probe of the ``deep_behind_crowd`` setting with a 6,000-cycle window
(scratch bench, not kept) the engine offered in about 890 cycles a kcycle
and was granted 633, so most of the grants missing from 1,000 were offers
of the sublink-3 queues that sublink 3 refused: availability reaches the
scheduler a few cycles after each grant, while the credit comes back four
flits at a time. The rest were cycles in which the class's contexts could
not offer while queues without credit were moved aside one a cycle. The
case checks every grant against the enqueued bytes and that every queue
drains, and states no rate.
