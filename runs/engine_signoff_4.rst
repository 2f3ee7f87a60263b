.. ---------------------------------------------------------------------------
.. engine_signoff_4.rst - engine whole run with the new bench checks
.. ---------------------------------------------------------------------------

==========================================
Engine, whole run with the twelfth bench run
==========================================

The layout is that of engine sign-off 3, rebuilt by make at 8 layout threads
with the same DEF and netlist, and with a GDS that now carries no time stamp.
The bench has the checks of the second mutant round (runs/mutants_2.rst).
The whole sign-off ran with ``--record`` (23 minutes on 8 cores, 13.1 GB at
most) and passed.

.. code-block:: text

   SIGNOFF PASS txs_engine: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   mutants   all 90 % (at least 85), 27 of 30 caught
             control 80 % (at least 70), 16 of 20 caught
   coverage  lines 100 %, branches 99.538 %, 431 of 433 covered
   slack     setup/func/SS 0.037737 ns, hold/func/FF 0.008756 ns
   ir        drop/VDD 0.72071 %, drop/VSS 0.68257 % (at most 1)
   power     77.04 mW on the workload run, corner TT
   gatesim   24 of 24 items passed

Every other figure equals engine sign-off 3, since the layout is the same.
The run replaced the engine's rows of ``runs/signoff.csv``. The three
surviving mutants of the first draw are a compare of one debit buffer entry,
an intake credit returned during the engine's clear, and a refused enqueue
that rides with a settle of its queue; the mutants record gives the reasons.
Hold at FF stays the thinnest margin, +8.8 ps into a ring macro's write data.
