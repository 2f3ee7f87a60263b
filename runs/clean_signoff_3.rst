.. ---------------------------------------------------------------------------
.. clean_signoff_3.rst - make signoff from a clean clone of 2e34fdd
.. ---------------------------------------------------------------------------

=========================
Clean sign-off, third run
=========================

``make signoff`` started at 18:58 on a fresh clone of commit ``2e34fdd``,
which corrects the top's recorded power, with an empty build folder and the
thread counts of the second run. It had not ended when work had to stop at
20:55, and was stopped there, so its verdict at the top is not known.

=============================  ===============================================
Step                           Result
=============================  ===============================================
engine sign-off (whole)        SIGNOFF PASS, 29 checks, record included
engine floorplan check         17 of 17 items pass
top equivalence proof          passed
top sign-off (whole)           not ended: 26 checks had passed (drc, ir,
                               gatesim, slack, rtl, equiv, coverage and the
                               rest), mutants was in its runs (90 of about
                               104 started), and levels, goals and record
                               had not run
top floorplan check, own       not run
checks
=============================  ===============================================

The done criterion of a clean run with SIGNOFF PASS at both levels is
therefore not yet met in one run. The second clean run (clean_signoff_2.rst)
passed every check of both levels but the top's record of its power, which
``2e34fdd`` corrects, and this run passed every top check that it reached.
