.. ---------------------------------------------------------------------------
.. cases_seeds_4.rst - the cases run at 40 seeds, scheduler repair 4
.. ---------------------------------------------------------------------------

==========================================
Cases run, 40 seeds, scheduler repair 4
==========================================

The bench's ``test=cases`` run (``+apb_load_period_ns=2.5``) was run at seeds
20 to 59 on the RTL of commit ``4ad29fe`` with the bench of ``42934c7``, and
again on the RTL of ``86245b9`` with the bench of ``49af919``, each time once
from zero start values and once from random ones
(``+verilator+rand+reset+2 +verilator+seed+1``). The two gave the same
verdicts and the same four-flit figures at every seed. Each seed ran directly in
Verilator with the bench that ``tb/run.sh`` builds. The case is that of
design review row 15 (``cases_seeds_1.rst``).

From zero start values 38 seeds ended in BENCH PASS, and seeds 29 and 58 in
BENCH FAIL. From random start values 37 passed, and seeds 27, 39 and 56
failed. Every failure is the same check as before:

    BENCH FAIL: 1 errors in test cases, first: four-flit offers starved beside one-flit grants

The following table gives the failing seeds' figures. The four-flit queues
of engines 0 and 1 hold 64 records each.

==========  ==================  ==================  ==============
Seed        Engine 0 granted    Engine 1 granted    Longest wait
==========  ==================  ==================  ==============
29, zero    53                  61                  1,250 cycles
58, zero    55                  60                  837 cycles
27, random  50                  61                  809 cycles
39, random  52                  61                  961 cycles
56, random  52                  61                  1,081 cycles
==========  ==================  ==================  ==============

The longest wait between four-flit grants averaged 818 cycles from zero
start values (worst 1,548) and 773 from random ones (worst 1,087), and the
window closed after 7,929 cycles on average from zero start values. The
drain bound once the queue is alone (32 cycles a grant) passed at all 80
runs. The set of failing seeds moved from 37 (zero) and 32, 37, 47
(random) on the RTL of ``a93919c``; the case stays chaotic by seed.
