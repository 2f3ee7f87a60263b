.. ---------------------------------------------------------------------------
.. release_1_0.rst - clean build, views and release runs of 1.0
.. ---------------------------------------------------------------------------

=============
Release 1.0
=============

1  Runs
-------

Release 1.0 is commit ``6faf3e3``. It was cloned into an empty folder, with
an empty build folder and the locked limits beside it, and the following
ran there one after another on a machine of 15 cores and 47 GB. Beside them
ran only the short timing sessions of flat paths 1 and shift endpoints 1,
each under two minutes on two to four threads.

======================================  ============  ==========  ============
Command                                 Threads       Time        Exit status
======================================  ============  ==========  ============
``make signoff``                        8, top 3      2 h 06 min  2 (one-bank)
``make views``                          8             264 s       0
``signoff run --release`` engine        6             1,710 s     0
``signoff run --release`` top           3             4,402 s     0
======================================  ============  ==========  ============

The verdict lines were the following.

``make signoff``, engine and top::

  SIGNOFF PASS txs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``--release``, engine and top (own ``--out`` under ``build/signoff-release``)::

  SIGNOFF PASS txs_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 38 views (349 MB) with a manifest naming commit
``6faf3e396b2e`` and the final database of each level, and its read-back
ended with "20 sessions passed". The own checks ran 10 of 11 passing and
ended with ``FAIL own-checks: one-bank``, so ``make signoff`` exited with
status 2.

The final DEF, GDS and netlists of both levels equal those of the working
build of commit ``ac2ce72`` by sha256.

2  Figures
----------

The following table gives the figures of the clean run. The ``--release``
runs gave the same setup and hold slack, drop, power, area and mutant
figures at both levels, read from the two runs' reports. They equal those
of engine sign-off 5, clean sign-off 3 and own checks 3, and the README's.

=====================================  ======================================
Figure                                 Release 1.0
=====================================  ======================================
Engine setup SS / hold FF              +35.9 / +11.2 ps
Top setup SS / hold FF                 +63.9 / +9.2 ps
Flat setup / hold, func SS             +26.1 / +16.1 ps
Flat setup / hold, func FF             +173.3 / +7.3 ps
Flat setup / hold, shift SS / FF       +783.4 / +7.3 ps
Skew, hierarchy / engine (SS)          39.6 / 26.9 ps
Drop, engine (VDD / VSS)               0.86% / 0.71%
Drop, top (VDD / VSS)                  1.16% / 1.18%
Power, engine / top with engines       77.03 / 325.31 mW
Die area, engine / top                 15,755 / 94,154 um2
Placed instances, top and engines      196,171 (SLVT 11.0%)
Coverage, engine / top (lines)         100% / 99.9%
Mutants, engine / top (all, control)   27 of 30, 16 of 20 / 29 of 30, 16 of 20
Equivalence, registers                 9,018 of 9,018 / 1,806 of 1,806
Floorplan checks, engine / top         17 of 17 / 19 of 19
=====================================  ======================================

The views' read-back gave the worst slacks of the integration notes'
section 9.3, for example +29.5 ps setup at SS and +11.4 ps hold at FF in the
engine's functional mode and +55.1 ps and +9.9 ps at the top.

3  Open items
------------

Two rows of ``signoff/pending`` remain, both keys of the project's own
checks, which the sign-off command does not judge. Release 1.0 is not signed
off at either.

- ``one_bank``: engines 0 to 3 take 726, 727, 729 and 724 enqueues a kcycle
  with every slot in use in one backlog bank, against 1,000.
- ``cases_seeds``: the bench's small-grant case misses its 10,000-cycle
  drain window at seeds 34 and 45 of seeds 20 to 59. The specified drain
  bound for a queue alone on its sublink passes at all 41 seeds. These
  figures come from cases seeds 2, and the seed sweep was not run again
  for the release, whose bench runs the cases test at seed 8.

The weaknesses listed in the README stand as well. Those with a figure are
hold at FF (+7.3 ps flat, at the input ``scan_in[0]``), the CI time
(31 and 38 minutes in CI trials 7 and 9 against an aim of 20) and the views' shift-mode read-back in
OpenROAD, which times 10,824 of the engine's 19,657 endpoints.
