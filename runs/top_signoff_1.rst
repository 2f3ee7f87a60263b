.. ---------------------------------------------------------------------------
.. top_signoff_1.rst - top level whole sign-off on the new grid
.. ---------------------------------------------------------------------------

===============================
Top, whole sign-off run
===============================

The top was rebuilt by make on the engine of engine sign-off 3 and the grid
of top grid 1 (die 433.728 x 217.080 um), and its final netlist was proved
equal to its RTL with the engines boxed (``make equiv-top``). Two runs
followed.

The logic, timing, layout and deck groups ran first (top groups 2, 22
minutes on 6 cores) and all 21 of their checks passed: setup +75.1 ps at
SS, hold +7.7 ps at FF, DRC with no judged marker in 194 of 968 windows,
LVS with no open or short. Its drop figures did not count the engines,
because the engine's run of the time had read a GDS with another time
stamp, so the drop was judged again in the whole run.

A whole run at 8 cores was killed by the system when its mutant build and a
CI run beside it used up the machine's 47 GB. The whole run was then made
at 3 cores with ``--record`` (88 minutes, 13.2 GB at most in one process)
and passed, after the engine's whole run had passed on the same GDS.

.. code-block:: text

   SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   slack     setup/func/SS 0.075059 ns, hold/func/FF 0.007704 ns
             (apb_pwdata[10] to u_apb_bridge.hold_wdata[10])
   ir        drop/VDD 1.1581 %, drop/VSS 1.184 % (at most 1.5), at the
             351 feed points of each net
   power     325.5 mW on the workload run, each engine with 77.04 mW
   rtl       1806 of 1806 registers' next states proved equal to the RTL
   mutants   all 29 of 30 caught, 1 set aside; control 16 of 20
   coverage  lines 99.89 %, branches 99.208 %
   levels    build/signoff/txs_engine/report.json says PASS
   drc       ran 258 rules, no judged marker

.. list-table::
   :header-rows: 1

   * - Figure
     - Top groups 1
     - Top sign-off 1
   * - Setup at SS, hold at FF
     - +55.7 ps, +10.0 ps
     - +75.1 ps, +7.7 ps
   * - Core clock port skew (SS), clock slew (TT)
     - 17.4 ps, 35.0 ps
     - 19.6 ps, 36.5 ps
   * - Static drop VDD / VSS
     - 9.15% / 8.97%, over whole M9 straps
     - 1.16% / 1.18%, at 78 bumps
   * - Registers of the RTL check
     - 153 of 1,741 not paired
     - 1,806 of 1,806 proved
   * - Mutants, all / control
     - 26 of 30 / 10 of 20
     - 29 of 30 / 16 of 20
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The registers of the matching stage are listed under ``[[retimed]]``, since
the RTL check did not pair their two-dimensional arrays by name, and the
equivalence check of the final netlist proves them; with that entry the RTL
check proves all 1,806 registers. Hold at FF is the thinnest margin, +7.7 ps
on an APB input into the bridge's held write data.
