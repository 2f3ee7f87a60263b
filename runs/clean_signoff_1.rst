.. ---------------------------------------------------------------------------
.. clean_signoff_1.rst - make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==========================
Clean sign-off, first run
==========================

``make signoff`` ran on a fresh clone of commit ``ec5e321`` with an empty
build folder: synthesis and layout of both levels, the engine's whole
sign-off run at 8 cores, the floorplan check of each level, the equivalence
proof of the top's final netlist, the top's whole sign-off run at 3 cores and
the project's own checks. It took 107 min 58 s and ended with exit status 2,
from the one own check that fails. The verdict lines are in
``clean_signoff_1_excerpt.txt``. A first attempt in an environment emptied
by ``env -i`` stopped at the engine's synthesis after 0.3 s, since
``FLOW_HOME``, which locates the kit, was unset; the README lists the kit at
``$FLOW_HOME/platforms/asap7`` as a requirement, and the run above had it
set.

=============================  ===============================================
Step                           Result
=============================  ===============================================
engine sign-off (whole)        SIGNOFF PASS, 29 checks; setup +37.7 ps SS, hold
                               +8.8 ps FF, drop 0.72%, 77.04 mW, coverage
                               100% / 99.5%, mutants 90% / 80%; 1,638 s
engine floorplan check         all items pass
top floorplan check            all items pass (widest channel 8.64 um)
top equivalence proof          passed
top sign-off (whole)           SIGNOFF PASS, 30 checks, levels included;
                               setup +75.1 ps, hold +7.7 ps, drop 1.18%,
                               325.46 mW, coverage 99.9% / 99.2%, mutants
                               96.7% / 80%; drc 3,974 s, mutants 4,381 s
own checks                     9 of 10 pass; cell mix fails at 207,946
                               placed instances against its ceiling of
                               204,000 (listed in the pending list)
=============================  ===============================================

Own checks in this run: scan shift of the engine (71 s) and of the flat top
with its 20 chains (172 s); four-state simulation, 0 unknown control outputs
in 860 core and 96 APB samples; flat timing, func SS setup +22.3 ps and FF
hold +7.8 ps, skew 53.2 ps across the hierarchy and 30.3 ps in each engine at
SS; SLVT 10.6% engine, 19.7% top, 11.4% total; 34 macros; mark-to-rate 7
cycles; revisit 879 cycles at 4,000 grants a kcycle; rules reports of both
levels clean; 351 bump feed points a net as the floorplan writes them.

Every figure equals that of the runs recorded before it on layouts built in
the project's build folder (engine sign-off 4, top sign-off 1, own checks 2),
so the layouts and the sign-off runs repeat from the committed files at 8
layout threads. The run's peak memory was not measured.
