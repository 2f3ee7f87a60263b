.. ---------------------------------------------------------------------------
.. area_signoff_1.rst - whole sign-off runs on the area recovery's layouts
.. ---------------------------------------------------------------------------

==============================================
Area recovery, sign-off of the final layouts
==============================================

1  Runs
-------

The layouts are those that the flow of commit ``c8012da`` builds in the
working build; the flow of ``31f9bba``, which simplifies how clock buffers
join the east strip, rebuilt both levels equal to them by sha256 (final
DEF, GDS, netlist, SPEF and scan order, and the engine's views): engine D and top T5 of the run record "Area recovery,
outline trials". Both levels ran the whole sign-off command with
``--record``, one after the other, on a machine of 15 cores and 47 GB,
with the configurations that hold the new goals. Each run wrote its
figures to ``runs/signoff.csv``, which is committed with this record.

========================================================  =======  ==========  =============
Command                                                   Threads  Time        Verdict
========================================================  =======  ==========  =============
``signoff run -j 8 --record signoff/txs_engine.toml``     8        23 min 27 s SIGNOFF PASS
``signoff run -j 3 --record signoff/txs_top.toml``        3        59 min 57 s SIGNOFF PASS
========================================================  =======  ==========  =============

The verdict lines were the following::

  SIGNOFF PASS txs_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two logs, without their figures line, are
``area_signoff_1_engine_excerpt.txt`` and ``area_signoff_1_top_excerpt.txt``.

With ``--record`` the record check writes the figures and compares
nothing, so it counts as not applicable; a later run compares against
them. An earlier engine run with ``--record`` on the same engine layout
also passed (26 min 35 s); its rows in ``runs/signoff.csv`` were discarded
by mistake from the working copy, and the run above wrote them again. Two
whole top runs on earlier tops were stopped: T2 (clock slew 63.1 ps at
TT, limit 60) and T4 (drop 1.52% on VSS at the descriptor table, limit
1.5%), as the trials record describes.

2  Figures
----------

=====================================  ==========================  ==========================
Figure                                 Engine                      Top (engines by views)
=====================================  ==========================  ==========================
Setup, func, SS                        +36.6 ps                    +35.2 ps
Hold, func, FF                         +8.8 ps                     +9.4 ps
Setup, shift, SS                       +4,728.9 ps                 +663.3 ps
Clock skew, clock slew at TT           28.8 ps, 37.0 ps            72.7 ps, 40.5 ps
Power, workload at TT                  76.82 mW                    324.64 mW (engines at
                                                                   76.82 mW each)
Drop, VDD / VSS                        0.79% / 0.83%               1.42% / 1.28%
Die area                               12,125 um2                  75,583 um2
Goals                                  3 of 3, die area at most    7 of 7, die area at most
                                       15,800 and 13,600 um2       94,400 and 83,200 um2,
                                                                   height at most 194.4 um,
                                                                   width over height at most
                                                                   2.2
Coverage, lines / branches             100% / 99.5%                99.9% / 99.2%
Mutants, all / control                 27 of 30 / 16 of 20         29 of 30 / 16 of 20
DRC, router violations                 0, 0                        0, 0
=====================================  ==========================  ==========================

The top's drop is worst at the middle of ``u_engine_1``'s power pins on
VDD (9.96 mV) and of ``u_engine_3``'s on VSS (8.96 mV), where sign-off
draws each engine's current.

3  Own checks on the same layouts
---------------------------------

``make own-checks`` on the same build ran 11 checks in 4 min 22 s: 10
passed and one-bank failed at 726, 727, 729 and 724 enqueues a kcycle
against 1,000, as listed in ``signoff/pending``. The mark-to-rate,
revisit, four-state and one-bank checks simulate the RTL, which the area
recovery did not change. The floorplan checks passed 18 of 18
(engine) and 23 of 23 (top), and ``make check-floorplan-bad`` failed on
its bad input at the four verdicts it plants. ``make views`` wrote the
views with a manifest naming ``c8012dab903a`` with local changes (the
documents of this record) and ended with "20 sessions passed".

Flat timing (own check flat-timing): setup +11.8 ps at SS and hold
+9.2 ps at FF in the functional mode, +659.4 ps and +9.2 ps in the shift
mode; skew 76.1 ps across the hierarchy and 31.0 ps within an engine at
SS, 73.4 ps and 15.7 ps at FF.
