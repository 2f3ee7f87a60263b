.. ---------------------------------------------------------------------------
.. top_signoff_2.rst - top whole run after the ECO stage
.. ---------------------------------------------------------------------------

==================================
Top, whole run after the ECO stage
==================================

The top was synthesized again against the engine's new slow view and laid
out by make at commit ``ac2ce72`` at 8 layout threads, with the outline
frozen at 433.728 x 217.080 um, hold repaired to 5 ps before routing and in
the ECO stage, and placement without its early buffering. The ECO stage
found hold at +1.6 ps at the fast corner, added 35 buffers, resized 20 cells
and routed 104 nets again, cleanly. The whole sign-off ran with
``--record`` on 3 cores, beside the engine's whole run (engine sign-off 5),
in 53 minutes. It failed two checks, neither on the design:

.. code-block:: text

   ERROR mutants   run: make exited with 2: c++: fatal error: Killed signal
                   terminated program cc1plus
   FAIL  levels    txs_engine: no run of its own has judged this GDS
   SIGNOFF FAIL txs_top (not signed off): 27 passed; failed: mutants, levels

The mutant build was killed when memory ran out, 815 s into the run, with
the engine's whole run (6 cores) and other simulation builds on the machine
at the same time. The levels check read the engine's sign-off folder at the start of
the run, which the engine's concurrent run had just emptied. Run alone
afterwards (``--only levels``), levels passed on the engine's SIGNOFF PASS of
the same GDS. The mutants of the top were run again by the CI trial of the
same RTL and bench (runs/ci_trials.rst), and by the clean ``make signoff``
(runs/clean_signoff_2.rst). The other checks passed.

.. code-block:: text

   slack     setup/func/SS 0.06387 ns, return_valid[3] to credit_plenty[13]
             hold/func/FF 0.009153 ns, apb_pwdata[17] to hold_wdata[17]
   ir        drop/VDD 0.91157 %, drop/VSS 1.1696 % (at most 1.5), without
             the engines' currents (see below)
   goals     die_area_um2 94154 (at most 94400), grants 4000, enqueues
             and marks 1000 a kcycle
   equiv     1806 of 1806 registers, 614 of 614 macro inputs
   rtl       1806 of 1806 registers, 614 of 614 macro inputs
   coverage  lines 99.89 %, branches 99.208 %
   drc       ran 258 rules, clean but for the stock blocks' classes
   gatesim   24 of 24 items passed

The following table compares the run with top sign-off 1.

=========================  =====================  =====================
Figure                     Top sign-off 1         Top sign-off 2
=========================  =====================  =====================
setup, func, SS            +75.1 ps               +63.9 ps
hold, func, FF             +7.7 ps                +9.2 ps
drop VDD / VSS             1.16 % / 1.18 %        1.16 % / 1.18 % (clean
                                                  sign-off 2)
placed instances, top      18,022                 16,967
top cells, synthesized     9,630                  9,577
=========================  =====================  =====================

The run replaced the top's rows of ``runs/signoff.csv``. With levels failed
at the start, it counted neither the engines' power nor their currents in
the drop: it recorded 17.18 mW, the top's own logic, and read 0.91% at VDD.
The clean run of the same layouts (clean_signoff_2.rst), with levels
passing, measured 325.31 mW and 1.16% VDD, 1.18% VSS, and its record check
failed on the recorded power, which commit ``2e34fdd`` corrects.
