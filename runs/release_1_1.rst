.. ---------------------------------------------------------------------------
.. release_1_1.rst - clean build, views and release runs of 1.1
.. ---------------------------------------------------------------------------

=============
Release 1.1
=============

1  Runs
-------

Release 1.1 is commit ``3ebea28``. It was cloned into an empty folder, with
an empty build folder and the locked limits beside it, and the following
ran there one after another on a machine of 15 cores and 47 GB. Beside them
ran only the short timing sessions of flat trace 1, each under two minutes on
one or two threads.

======================================  ============  ===========  ============
Command                                 Threads       Time         Exit status
======================================  ============  ===========  ============
``make signoff``                        8, top 3      1 h 40 min   2 (one-bank)
``make views``                          8             285 s        0
``signoff run --release`` engine        6             1,629 s      0
``signoff run --release`` top           3             3,796 s      0
======================================  ============  ===========  ============

The verdict lines were the following.

``make signoff``, engine and top::

  SIGNOFF PASS txs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--release``, engine and top (own ``--out`` under ``build/signoff-release``)::

  SIGNOFF PASS txs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In each of the four runs the record check compared the run's figures with
those of area sign-off 1 in ``runs/signoff.csv`` and passed, 114 of 114
items at the engine and 116 of 116 at the top. The floorplan and
scan check passed 18 of 18 items on the engine and 23 of 23 on the top.

``make views`` wrote 38 views (334 MB by the manifest's byte counts) with a
manifest naming commit ``3ebea28f5d3d`` and the final database of each
level, and its read-back ended with "20 sessions passed". The own checks
ran 10 of 11 passing and ended with ``FAIL own-checks: one-bank``, so
``make signoff`` exited with status 2.

The final DEF, GDS, netlist, SPEF and scan order of both levels equal those
of the working build of area sign-off 1 by sha256, which the flow of
``c8012da`` built. The two ``--release`` logs, without their figures line,
are ``release_1_1_engine_excerpt.txt`` and ``release_1_1_top_excerpt.txt``.

2  Figures
----------

The following table gives the figures of the clean run beside those of
release 1.0. The ``--release`` runs gave the same setup and hold slack,
drop, power, area and mutant figures at both levels, read from the two
runs' reports, in which every figure but the bench's RTL simulation time
equals that of the clean run. They equal those of area sign-off 1 and the
README's.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
Engine outline                         86.832 x 181.440 um     75.600 x 160.380 um
Top outline                            433.728 x 217.080 um    388.800 x 194.400 um
Die area, engine / top                 15,755 / 94,154 um2     12,125 / 75,583 um2
Die slot of a copy                     518.4 x 226.8 um        388.8 x 194.4 um
Engine setup SS / hold FF              +35.9 / +11.2 ps        +36.6 / +8.8 ps
Top setup SS / hold FF                 +63.9 / +9.2 ps         +35.2 / +9.4 ps
Flat setup / hold, func SS             +26.1 / +16.1 ps        +11.8 / +25.0 ps
Flat setup / hold, func FF             +173.3 / +7.3 ps        +149.2 / +9.2 ps
Flat setup / hold, shift SS / FF       +783.4 / +7.3 ps        +659.4 / +9.2 ps
Skew, hierarchy / engine (SS)          39.6 / 26.9 ps          76.1 / 31.0 ps
Drop, engine (VDD / VSS)               0.86% / 0.71%           0.79% / 0.83%
Drop, top (VDD / VSS)                  1.16% / 1.18%           1.42% / 1.28%
Power, engine / top with engines       77.03 / 325.31 mW       76.82 / 324.64 mW
Placed instances, top and engines      196,171 (SLVT 11.0%)    194,014 (SLVT 11.9%)
Coverage, engine / top (lines)         100% / 99.9%            100% / 99.9%
Mutants, engine / top (all, control)   27 of 30, 16 of 20 /    27 of 30, 16 of 20 /
                                       29 of 30, 16 of 20      29 of 30, 16 of 20
Equivalence, registers                 9,018 of 9,018 /        9,018 of 9,018 /
                                       1,806 of 1,806          1,806 of 1,806
Floorplan checks, engine / top         17 of 17 / 19 of 19     18 of 18 / 23 of 23
=====================================  ======================  ======================

The views' read-back gave +32.2 ps setup at SS and +9.3 ps hold at FF in
the engine's functional mode, and +37.7 ps and +10.0 ps at the top.

3  Open items
-------------

Two rows of ``signoff/pending`` remain, both keys of the project's own
checks, which the sign-off command does not judge. Release 1.1 is not signed
off at either.

- ``one_bank``: engines 0 to 3 take 726, 727, 729 and 724 enqueues a kcycle
  with every slot in use in one backlog bank, against 1,000.
- ``cases_seeds``: the bench's small-grant case misses its 10,000-cycle
  drain window at seeds 34 and 45 of seeds 20 to 59. The bench and model
  are those of release 1.0, and the seed sweep was not run again.

The weaknesses listed in the README stand as well. Those with a figure are
the following.

- Hold at FF, the thinnest margin: +8.8 ps in the engine, +9.4 ps at the
  top and +9.2 ps in flat timing at the input ``scan_in[0]``, which reads
  +0.7 ps when flat timing takes sign-off's extraction (flat trace 1).
- Flat setup at SS: +11.8 ps, against +36.6 ps in the engine's own
  sign-off on the same path (flat trace 1 places 4.5 ps in the extraction
  and 19.8 ps in the flat session's stored delays).
- Skew across the hierarchy: 76.1 ps at SS against the limit of 100 ps
  (87.1 ps with sign-off's extraction).
- The top's placed instances: 18,302 against release 1.0's 16,967, while the
  total fell to 194,014. Repair buffers were not pruned.
- CI time: 27, 29 and 31 minutes in CI trials 10, 11 and 12 against an aim
  of 20.
- The views' shift-mode read-back in OpenROAD times 11,162 of the engine's
  19,657 endpoints.
