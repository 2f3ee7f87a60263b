.. ---------------------------------------------------------------------------
.. trial_synthesis.rst - first synthesis of both levels and the class count
.. ---------------------------------------------------------------------------

=====================================
Trial synthesis and the class count
=====================================

Both levels were synthesized at the slow corner (SS) with the project's
synthesis script, for each legal class count, from one snapshot of the RTL
taken before the review fixes. The top was synthesized with the engines as
black boxes, so its figure is its own logic only.

.. list-table::
   :header-rows: 1

   * - NUM_CLASSES
     - Engine cells
     - Top cells
     - Unique cells
     - Top plus four engines
     - Timing estimate, engine / top
   * - 2
     - 30,195
     - 7,050
     - 37,245
     - 127,830
     - +1 / 0 ps
   * - 3
     - 35,067
     - 7,897
     - 42,964
     - 148,165
     - +5 / +3 ps
   * - 4
     - 38,532
     - 8,574
     - 47,106
     - 162,702
     - +3 / +2 ps

The estimates were 22,000 cells an engine, 14,000 at the top, 36,000
unique and about 102,000 placed. Two classes come nearest, but at two
classes one ring macro of every engine holds nothing and half the words of
every backlog macro go unused, so the memory plan of 34 macros would no
longer serve. NUM_CLASSES stays at 4, and the specification records the
measured sizes in place of the estimates. Neither level was padded or cut.

After the review fixes the engine grew to about 40,600 cells in the same
script (12 enqueue credits, long visits, periodic settles, skipping
scanner). The SLVT share was 5.9% in the engine and 8.8% at the top.
