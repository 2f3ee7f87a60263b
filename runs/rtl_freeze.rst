.. ---------------------------------------------------------------------------
.. rtl_freeze.rst - RTL freeze of both levels
.. ---------------------------------------------------------------------------

=============
RTL freeze
=============

The RTL of both levels is frozen at commit ``d28fc72``, the last commit that
changed a file under ``rtl/``. It bounded the intake's entry read, the one
RTL change that the layout and sign-off runs called for: with an index past
the twelfth entry the RTL read X, and the equivalence proof could settle the
engine only by taking an X of the RTL as any value. The runs behind the
freeze, each recorded in this folder, are the following.

=================================  ============================================
Run                                Result on the frozen RTL
=================================  ============================================
engine sign-off 3 (whole)          every check but the mutants passed,
                                   setup +37.7 ps, hold +8.8 ps, drop 0.72%
mutants 2                          engine 27 of 30 and 16 of 20, top 29 of 30
                                   and 16 of 20, with the new bench checks
engine sign-off 4 (whole)          SIGNOFF PASS, 28 checks
top groups 2                       logic, timing, layout and decks passed,
                                   setup +75.1 ps, hold +7.7 ps
top sign-off 1 (whole)             SIGNOFF PASS, 29 checks, drop 1.16%
own checks 2                       all passed; the instance count, judged
                                   after it, is over its ceiling
=================================  ============================================

From this commit on, a change under ``rtl/`` needs a reason from a report,
a review finding or a failing test, named in its commit message. The bench,
the constraints and the layout scripts are not frozen.
