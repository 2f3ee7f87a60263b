.. ---------------------------------------------------------------------------
.. README.rst - table of layout and sign-off runs
.. ---------------------------------------------------------------------------

======
Runs
======

The following table lists each run that reached a layout stage or a sign-off
verdict. Slack is at the slow corner (SS) for setup and the fast corner (FF)
for hold. Figures on paths through the register files and tables rest on
their typical-only timing views and are estimates. Each record named in the
last column gives the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - both
     - synthesis
     - +3 / 0 (estimate)
     - n/a
     - n/a
     - n/a
     - engine 38,532 cells, top 8,574
     - trial_synthesis.rst
   * - engine place 1
     - engine
     - placement
     - +17.4 / 0
     - n/a
     - 0.10 (placement)
     - n/a
     - 108.0 x 135.5 um, 52.5% rows
     - engine_place_1.rst
   * - top place 1
     - top
     - stopped at placement (unconstrained reset ports)
     - +30.3 / 0 (patched constraints)
     - n/a
     - n/a
     - n/a
     - 518 x 259 um
     - top_place_1.rst
   * - engine route 1
     - engine
     - GDS
     - +25.9 / 0
     - +17.3
     - 0
     - 0
     - 87.9 x 183.9 um, 56.7% rows
     - engine_route_1.rst
   * - top route 1
     - top
     - GDS (outside make)
     - +52.3 / 0
     - +9.5
     - 0
     - 0
     - 438.0 x 219.5 um
     - top_route_1.rst
   * - engine sign-off 1
     - engine
     - whole sign-off
     - +35.9 / 0
     - +13.7
     - 0
     - 0
     - 86.8 x 181.7 um, 60.4%
     - engine_signoff_1.rst
   * - engine sign-off 2
     - engine
     - layout, logic, timing and deck groups
     - +23.9 / 0
     - +12.9
     - 0
     - 0
     - 86.8 x 181.7 um
     - engine_signoff_2.rst
   * - top groups 1
     - top
     - timing, layout, logic and deck groups
     - +55.7 / 0
     - +10.0
     - 0
     - 0
     - 433.7 x 217.4 um
     - top_groups_1.rst
   * - own checks 1
     - both
     - own checks on the second layout
     - +22.7 / 0 (flat)
     - +9.5 (flat)
     - n/a
     - n/a
     - 204,162 instances
     - own_checks_1.rst
   * - top IR group
     - top
     - static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - 9.15% drop (limit 1.5%)
     - top_groups_1.rst
   * - mutants top, engine
     - both
     - mutants only
     - n/a
     - n/a
     - n/a
     - n/a
     - top 26/30, 10/20; engine 18/30, 12/20
     - top_groups_1.rst, engine_signoff_1.rst
   * - engine sign-off 3
     - engine
     - whole sign-off with record
     - +37.7 / 0
     - +8.8
     - 0
     - 0
     - 86.8 x 181.4 um
     - engine_signoff_3.rst
   * - top grid 1
     - top
     - power and drop groups on the new grid
     - +57.2 / 0 (flow)
     - +9.2 (flow)
     - 0
     - n/a
     - 1.16% VDD, 1.18% VSS drop
     - top_grid_1.rst
   * - mutants 2
     - both
     - mutants only, new bench checks
     - n/a
     - n/a
     - n/a
     - n/a
     - engine 27/30, 16/20; top 29/30, 16/20
     - mutants_2.rst
   * - engine sign-off 4
     - engine
     - whole sign-off, SIGNOFF PASS
     - +37.7 / 0
     - +8.8
     - 0
     - 0
     - 86.8 x 181.4 um
     - engine_signoff_4.rst
   * - top groups 2
     - top
     - logic, timing, layout and deck groups on the new grid
     - +75.1 / 0
     - +7.7
     - 0
     - 0
     - 433.7 x 217.1 um
     - top_signoff_1.rst
   * - own checks 2
     - both
     - own checks on the final layouts
     - +22.3 / 0 (flat)
     - +7.8 (flat)
     - n/a
     - n/a
     - 207,946 instances
     - own_checks_2.rst
   * - top sign-off attempt
     - top
     - killed by the system for memory (8 cores, beside a CI trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_signoff_1.rst
   * - top sign-off 1
     - top
     - whole sign-off, SIGNOFF PASS
     - +75.1 / 0
     - +7.7
     - 0
     - 0
     - 433.7 x 217.1 um
     - top_signoff_1.rst
   * - CI trial 1
     - engine
     - failed at the equivalence proof
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - CI trial 2
     - both
     - CI passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst

   * - CI trial 3
     - both
     - CI passed, mutants left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 steps, 8 min
     - ci_trials.rst
   * - CI trial 4
     - both
     - CI passed with mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 49 min
     - ci_trials.rst

   * - CI trial 5
     - both
     - CI passed, mutants left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 steps, 344 s of steps
     - ci_trials.rst
   * - CI trial 6
     - both
     - CI passed, mutants left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 steps, 321 s of steps
     - ci_trials.rst
   * - clean sign-off 1, first attempt
     - both
     - stopped at synthesis in 0.3 s, FLOW_HOME unset
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clean_signoff_1.rst
   * - clean sign-off 1
     - both
     - make signoff from a clean clone, both SIGNOFF PASS, cell mix fails
     - +37.7 / 0 engine, +75.1 / 0 top
     - +8.8 engine, +7.7 top
     - 0
     - 0
     - 108 min in all
     - clean_signoff_1.rst
   * - cases seeds 1
     - both
     - bench, test=cases at seeds 20 to 59, 38 of 40 pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cases_seeds_1.rst

The routed pictures of the engine and the top (clock nets shown) are
txs_engine.png here and doc/txs_top.png, and short sign-off excerpts of each level are
txs_engine_signoff_excerpt.txt and txs_top_signoff_excerpt.txt.
