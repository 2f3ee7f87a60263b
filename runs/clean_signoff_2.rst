.. ---------------------------------------------------------------------------
.. clean_signoff_2.rst - make signoff from a clean clone of fdf731a
.. ---------------------------------------------------------------------------

==========================
Clean sign-off, second run
==========================

``make signoff`` ran on a fresh clone of commit ``fdf731a`` with an empty
build folder, at 8 layout and engine sign-off threads and 3 top sign-off
threads: synthesis, layout with the ECO stage, the engine's whole run, its
floorplan check, the top's equivalence proof and the top's whole run. It
took 90 min 39 s and stopped there with exit status 2, when the top's whole
run failed one check, so the top's floorplan check and the own checks were
then run by hand in the same clone (``make check-floorplan-top``, ``make
own-checks``).

=============================  ===============================================
Step                           Result
=============================  ===============================================
engine sign-off (whole)        SIGNOFF PASS, 29 checks; setup +35.9 ps SS,
                               hold +11.2 ps FF, drop 0.86% / 0.71%,
                               77.03 mW, coverage 100% / 99.5%, mutants
                               27 of 30 / 16 of 20
engine floorplan check         17 of 17 items pass
top equivalence proof          passed
top sign-off (whole)           SIGNOFF FAIL, 29 passed, record failed:
                               "power_mw: 325.31, recorded as 17.176";
                               setup +63.9 ps, hold +9.2 ps, drop 1.16% /
                               1.18%, coverage 99.9% / 99.2%, mutants 29 of
                               30 / 16 of 20, levels pass; drc 3,522 s,
                               mutants 3,807 s
top floorplan check            19 of 19 items pass
own checks                     10 of 11 pass; one-bank fails at 726, 727,
                               729 and 724 a kcycle (pending list)
=============================  ===============================================

The record check failed on a figure of the committed record, not on the
design. Top sign-off 2 had recorded the top's power as 17.18 mW, its own
logic alone, because its levels check read the engine's folder while the
engine's concurrent run had emptied it, and so the engines' power was not
added. The same run read the top's drop with the engines' currents left out
(0.91% VDD); this run, with levels passing, reads 1.16% VDD and 1.18% VSS at
the 1.5% limit. Commit ``2e34fdd`` records 325.31 mW, as this run measured,
by ``signoff run --only levels,power --record``.

The layouts equal those of the project's build folder file for file: the
final DEF, netlist and GDS of each level have the same sha256 as those of
engine sign-off 5 and top sign-off 2. Own checks gave the figures of own
checks 3: flat setup +26.1 ps SS, hold +7.3 ps FF, skew 39.6 ps across the
hierarchy and 26.9 ps in an engine, SLVT 10.7 / 14.0 / 11.0%, 196,171 placed
instances, 34 macros, mark-to-rate 7 cycles, revisit 879 cycles.

In the same clone, ``make views`` then built every view of both levels in
280 s, and its 20 read-back sessions passed, and ``signoff run
signoff/txs_engine.toml --release`` gave SIGNOFF PASS (29 checks, 1,459 s
on 6 cores). The top's release run was not made, since the committed record
of its power was wrong at this commit. A third clean run, of ``2e34fdd``, is
recorded in ``clean_signoff_3.rst``.
