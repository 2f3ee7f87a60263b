.. ---------------------------------------------------------------------------
.. own_checks_1.rst - the project's own checks on the second layout
.. ---------------------------------------------------------------------------

=====================
Own checks, first run
=====================

``make own-checks`` ran on the second layout of both levels (the layout of
engine sign-off 2 and top groups 1, built from commit 400a632) and passed in
313 s. Each check was also run on its bad input from tests/cases and failed
there (``make own-checks-bad``, 94 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - On its bad input
   * - Scan shift, engine
     - 4 chains of 2,254 to 2,255, 9,018 scan registers, all shift
     - 132 of 256 bits wrong on a cut chain
   * - Scan shift, top (flat)
     - 20 chains: 573, 573, 574, 86 (apb_clk) and 16 engine chains
     - as above
   * - Four-state simulation
     - 0 unknown control outputs after reset
     - 257 unknown samples of credit_ready
   * - Flat timing, func SS / FF
     - setup +22.7 / +177.0 ps, hold +27.4 / +9.5 ps
     - hold -61.3 ps with one engine register's clock 150 ps late
   * - Skew, hierarchy / engine (SS)
     - 32.6 / 24.8 ps (limits 100 / 80)
     - 166.9 / 159.3 ps
   * - Cell mix
     - SLVT 8.3% engine, 18.0% top, 9.1% total; 204,162 instances; 34 macros
     - SLVT 60%, 1 macro
   * - Mark-to-rate, revisit
     - 7 cycles, 879 cycles at 4,000 grants a kcycle
     - 12 and 996 cycles on the slowed copies
   * - Rules reports
     - pass at both levels
     - fail on a database without blockages or with a stray wire

Flat timing reads one SPEF for both corners, because the kit has one set of
extraction rules. The scan shift simulation uses small flop and clock-gate
models written for shift alone, since the kit's flop models gave wrong bits
in the simulator.
