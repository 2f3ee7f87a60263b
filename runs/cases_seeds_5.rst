.. ---------------------------------------------------------------------------
.. cases_seeds_5.rst - the cases run at 40 seeds, scheduler repair 5
.. ---------------------------------------------------------------------------

==========================================
Cases run, 40 seeds, scheduler repair 5
==========================================

The bench's ``test=cases`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 on the RTL of ``404728a`` with the bench of ``893e391``, once from
zero start values and once from random ones (``+verilator+rand+reset+2
+verilator+seed+1``). Each seed ran directly in Verilator with the bench that
``tb/run.sh`` builds. The case is that of design review row 15
(``cases_seeds_1.rst``).

From zero start values 38 seeds passed, and seeds 35 and 44 failed. From
random start values 34 passed, and seeds 24, 29, 35, 36, 41 and 59 failed.
Seed 35 from zero start values drained in time and missed the bound of
2,000 cycles between four-flit grants; every other failure is the starvation
check at the close of the 10,000-cycle window:

    BENCH FAIL: 1 errors in test cases, first: four-flit offers starved beside one-flit grants

The following table gives the failing seeds' figures. The four-flit queues
of engines 0 and 1 hold 64 records each.

============  ==================  ==================  ==============
Seed          Engine 0 granted    Engine 1 granted    Longest wait
============  ==================  ==================  ==============
35, zero      60                  60                  2,049 cycles
44, zero      55                  58                  1,701 cycles
24, random    50                  61                  1,332 cycles
29, random    58                  60                  1,437 cycles
35, random    54                  58                  1,128 cycles
36, random    59                  60                  1,488 cycles
41, random    59                  58                  1,010 cycles
59, random    50                  61                  2,139 cycles
============  ==================  ==================  ==============

The longest wait between four-flit grants averaged 948 cycles from zero
start values (worst 2,049) and 996 from random ones (worst 2,139), against
818 and 773 on the RTL of ``86245b9`` (``cases_seeds_4.rst``). The window
closed after 7,920 cycles on average from zero start values. The drain bound
once the queue is alone (32 cycles a grant) passed at all 80 runs. Why the
new scheduler serves the four-flit queue later on average was not traced;
the bench's own seed 8 passes.
