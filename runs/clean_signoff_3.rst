.. ---------------------------------------------------------------------------
.. clean_signoff_3.rst - make signoff from a clean clone of 2e34fdd
.. ---------------------------------------------------------------------------

=========================
Clean sign-off, third run
=========================

``make signoff`` ran on a fresh clone of commit ``2e34fdd``, which corrects
the top's recorded power, with an empty build folder, at 8 layout and engine
sign-off threads and 3 top sign-off threads, beside a CI trial for its first
ten minutes. Both levels gave SIGNOFF PASS.

=============================  ===============================================
Step                           Result
=============================  ===============================================
engine sign-off (whole)        SIGNOFF PASS, 29 checks, record included;
                               setup +35.9 ps SS, hold +11.2 ps FF
engine floorplan check         17 of 17 items pass
top equivalence proof          passed
top sign-off (whole)           SIGNOFF PASS, 30 checks, levels and record
                               included; setup +63.9 ps, hold +9.2 ps, drop
                               1.16% / 1.18%, 325.31 mW, mutants 29 of 30 /
                               16 of 20; mutants 5,403 s, ir 2,209 s
top floorplan check, own       floorplan 19 of 19; own checks 10 of 11 pass,
checks                         196,171 placed instances; one-bank fails at
                               726 / 727 / 729 / 724 (pending list)
=============================  ===============================================

``make signoff`` took 126 min 37 s and exited with status 2, from the
one-bank own check. The goals of the locked limits pass at both levels: the engine at
15,755 um2 of 15,800 and the top at 94,154 um2 of 94,400, with grants at
4,000 and enqueues and marks at 1,000 a kcycle.
