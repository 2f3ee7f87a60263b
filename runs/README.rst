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
   * - CI trial 7
     - both
     - CI passed with the mutant runs beside the other steps
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 1,863 s in all
     - ci_trials.rst
   * - CI trial 8
     - both
     - CI passed, mutants left out
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 steps, 544 s
     - ci_trials.rst
   * - CI trial 9
     - both
     - CI passed with the mutant runs beside the other steps, on 975246b
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 2,251 s in all
     - ci_trials.rst
   * - CI trial 10
     - both
     - CI passed with the mutant runs beside the other steps, on 5651ff6,
       the floorplan checks on the final layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 1,624 s in all
     - ci_trials.rst
   * - CI trial 11
     - both
     - CI passed with the mutant runs beside the other steps, on 4132e2a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 1,764 s in all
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
   * - layout at ac2ce72
     - both
     - GDS, with the ECO stage; outline frozen
     - +26.1 / 0 engine, +54.9 / 0 top (flow, extracted)
     - +8.3 engine, +7.2 top (flow)
     - 0
     - 0
     - 196,171 placed instances (engine 44,801)
     - instances_1.rst
   * - engine sign-off 5
     - engine
     - whole sign-off with record, SIGNOFF PASS
     - +35.9 / 0
     - +11.2
     - 0
     - 0
     - 15,755 um2, 7,039.9 um2 of cells
     - engine_signoff_5.rst
   * - top sign-off 2
     - top
     - whole sign-off with record, 27 passed; mutants killed for memory,
       levels read during the engine's run (passed alone)
     - +63.9 / 0
     - +9.2
     - 0
     - 0
     - 94,154 um2
     - top_signoff_2.rst
   * - own checks 3
     - both
     - 10 of 11 own checks pass; one-bank fails
     - +26.1 / 0 flat (SS)
     - +7.3 flat (FF)
     - n/a
     - n/a
     - 196,171 placed instances
     - own_checks_3.rst
   * - cases seeds 2
     - both
     - bench, share of the four-flit queue; new lone-drain bound passes at 41
       seeds
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cases_seeds_2.rst
   * - enqueue bank 1 to 3
     - engine
     - three RTL attempts, bench and synthesis only, not merged
     - synthesis -70.0 to -136.9 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - engine 41,887 to 46,079 cells
     - enqueue_bank_1.rst
   * - clean sign-off 2
     - both
     - make signoff from a clean clone of fdf731a: engine SIGNOFF PASS, top
       fails its record of power only; views; engine release SIGNOFF PASS
     - +35.9 / 0 engine, +63.9 / 0 top
     - +11.2 engine, +9.2 top
     - 0
     - 0
     - 91 min to the top's verdict
     - clean_signoff_2.rst
   * - clean sign-off 3
     - both
     - make signoff from a clean clone of 2e34fdd: SIGNOFF PASS at both
       levels; own checks 10 of 11 (one-bank fails)
     - +35.9 / 0 engine, +63.9 / 0 top
     - +11.2 engine, +9.2 top
     - 0
     - 0
     - 127 min in all
     - clean_signoff_3.rst
   * - engine trials, hold margin and placement
     - engine
     - GDS in a scratch folder, flow figures only
     - +40.0 / 0 and +25.2 / 0 (flow)
     - +7.3 and +8.7 (flow)
     - 0
     - 0
     - 45,839 and 45,033 placed instances
     - instances_1.rst
   * - engine sign-off 5, first attempt
     - engine
     - whole sign-off without record, SIGNOFF FAIL on record only
     - +35.9 / 0
     - +11.2
     - 0
     - 0
     - n/a
     - engine_signoff_5.rst
   * - inverted registers
     - engine
     - equiv and rtl checks and the proof on a hand-edited final netlist;
       all fail to pair inverted registers
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - instances_1.rst
   * - top levels and power record
     - top
     - --only levels (pass), then --only levels,power --record (325.31 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_signoff_2.rst, clean_signoff_2.rst
   * - flat paths 1
     - top and four engines, flat
     - worst paths printed on the release layouts (func FF and SS, shift FF)
     - +26.1 / 0
     - +7.3 (input ``scan_in[0]``), +10.0 between registers
     - n/a
     - n/a
     - n/a
     - flat_paths_1.rst
   * - shift endpoints 1
     - engine and top views
     - endpoints of the views' read-back written out and compared by mode
       and corner; registers behind a clock gate untimed in shift mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - shift_endpoints_1.rst
   * - release 1.0
     - both
     - clean clone of 6faf3e3: make signoff (SIGNOFF PASS at both levels,
       own checks 10 of 11), make views (20 read-backs pass), --release
       engine SIGNOFF PASS, and top SIGNOFF PASS
     - +35.9 / 0 engine, +63.9 / 0 top
     - +11.2 engine, +9.2 top
     - 0
     - 0
     - 15,755 and 94,154 um2
     - release_1_0.rst
   * - area trials 1
     - both
     - engine outlines A to F to global routing (D, the one taken, to
       GDS), top trials T0 to T5 (T2 and T4 stopped at sign-off: clock
       slew, drop at a table)
     - engine D +20.7 / 0 at global routing; top T5 +19.9 / 0
     - engine D +9.4, top T5 +10.0
     - 0 from A to E (F stopped at placement, 89% of rows)
     - 0 (D, T5 in the router)
     - engine 10,369 to 13,441 um2; top 388.8 x 194.4 um
     - area_trials_1.rst
   * - engine D, partial sign-off
     - engine
     - slack, power and ir groups only (own --out) on trial D
     - +36.6 / 0
     - +8.8
     - 0
     - n/a
     - 12,125 um2; drop 0.79 / 0.83%
     - area_trials_1.rst
   * - top T2, whole sign-off (stopped)
     - top
     - stopped after clocks failed: clock slew 63.1 ps at TT against 60
       at four registers of the sublink match; hold +3.7 at FF
     - passed
     - +3.7
     - 0
     - n/a
     - 75,583 um2
     - area_trials_1.rst
   * - top T3 and T4, partial sign-off
     - top
     - slack and clocks groups only (own --out)
     - T3 +44.3 / 0, T4 +56.1 / 0
     - T3 +3.1, T4 +6.0
     - 0
     - n/a
     - clock slew 37.1 and 37.5 ps
     - area_trials_1.rst
   * - top T4, whole sign-off (stopped)
     - top
     - stopped after ir failed: VSS 1.52% (10.67 mV) at the descriptor
       table against 1.5%
     - passed
     - passed
     - 0
     - n/a
     - 75,583 um2
     - area_trials_1.rst
   * - top T5, partial sign-off
     - top
     - power, ir, slack and clocks groups (own --out), beside the engine's
       run, which emptied the engine's folder: engines counted with no
       power, so its drop does not stand
     - +35.2 / 0
     - +9.4
     - 0
     - n/a
     - clock slew 40.5 ps
     - area_trials_1.rst
   * - engine, whole sign-off with --record (first)
     - engine
     - SIGNOFF PASS (28) on engine D; its rows of runs/signoff.csv were
       discarded from the working copy, and the run was made again
     - +36.6 / 0
     - +8.8
     - 0
     - 0
     - 12,125 um2
     - area_signoff_1.rst
   * - area sign-off 1
     - both
     - whole sign-off with --record on the layouts of c8012da: engine
       SIGNOFF PASS (28), top SIGNOFF PASS (29); own checks; make views
       (20 read-backs pass)
     - +36.6 / 0 engine, +35.2 / 0 top
     - +8.8 engine, +9.4 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - area_signoff_1.rst
   * - flat trace 1
     - engine alone and top with engines, flat
     - the engine's worst setup path at SS, timed with either level's
       parasitics from the router or from sign-off's extraction; stored and
       recomputed delays of three arcs; the flat check on sign-off's
       extraction
     - +36.1 alone, +16.3 flat (sign-off's extraction); +31.7 alone, +11.8
       flat (router's SPEF)
     - flat check at FF: +0.7 on sign-off's extraction, +9.2 on the
       router's SPEF (input ``scan_in[0]``)
     - n/a
     - n/a
     - n/a
     - flat_trace_1.rst
   * - release 1.1
     - both
     - clean clone of 3ebea28: make signoff (SIGNOFF PASS at both levels,
       own checks 10 of 11), make views (20 read-backs pass), --release
       engine SIGNOFF PASS, and top SIGNOFF PASS
     - +36.6 / 0 engine, +35.2 / 0 top
     - +8.8 engine, +9.4 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - release_1_1.rst
   * - CI trial 12, first start
     - both
     - stopped by hand within a minute: the clone had no locked limits
       beside it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - CI trial 12, second start
     - both
     - started in the first start's folder while its processes still ran;
       bench-top failed in 1 s on files in its output folder that the
       command had not written; stopped by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - CI trial 12
     - both
     - CI passed with the mutant runs beside the other steps, on 606671d
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 1,864 s in all
     - ci_trials.rst
   * - spares trial S1
     - engine
     - final, groups fixed during the timing-driven placement; reach check failed (81 registers without a second group)
     - +32.2 / 0 (flow report)
     - +9.5
     - n/a
     - 0
     - 55 groups
     - spares_trial_1.rst
   * - spares trial S2
     - both
     - engine final (64 groups); top placement and the ECO stage, which failed on slack
     - engine +24.9 / 0, top placement -93.8 / -878.4
     - +8.2 engine
     - n/a
     - 0
     - 243 groups at the top
     - spares_trial_1.rst
   * - spares trial S3
     - top
     - placement, groups on register samples, fixed during the timing-driven placement
     - -51.1 / -72.4
     - n/a
     - n/a
     - n/a
     - 104 groups
     - spares_trial_1.rst
   * - spares trial S4
     - both
     - final, groups inserted after the timing-driven placement; flat setup -25.6 at ``enq_ready``
     - top +2.3 / 0
     - +10.6 top
     - n/a
     - 0
     - 108 groups at the top
     - spares_trial_1.rst
   * - spares trial S5
     - both
     - final, core outputs 40 ps more; rules report failed (trunk wire off M6-M7)
     - top +35.9 / 0
     - +8.2 top
     - n/a
     - 0
     - 100 groups at the top
     - spares_trial_1.rst
   * - spares trial S6
     - both
     - final, clock cells clear of the M5 straps; the release 1.2 candidates
     - engine +34.8, top +57.2 / 0 (flow reports)
     - +7.4 engine, +7.8 top
     - n/a
     - 0
     - 12,125 and 75,583 um2
     - spares_trial_1.rst
   * - spares sign-off 1
     - both
     - sign-off with --record on S6's layouts: SIGNOFF PASS at both levels; own checks 12 of 13 (one-bank as listed); flat of record +39.5 / +5.8, skew 52.8 ps
     - +39.9 / 0 engine, +79.9 / 0 top
     - +4.2 engine, +8.9 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - spares_trial_1.rst
   * - ECO trial 1
     - both
     - metal-only stage on S6's layouts, a spare inverter pair a level; logic and timing groups passed, 4 nets routed again a level
     - +39.9 / 0 engine, +79.9 / 0 top (unchanged)
     - +4.2 engine, +8.9 top (unchanged)
     - n/a
     - 0
     - no cell added, moved or removed
     - eco_trial_1.rst
   * - CI trial 13
     - both
     - CI's eleven steps other than the mutant runs, on 0ce3a14, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 steps, 408 s
     - ci_trials.rst
   * - release 1.2
     - both
     - clean clone of ece5e7d: make signoff (SIGNOFF PASS at both levels,
       own checks 12 of 13), make views (20 read-backs pass), --release
       engine SIGNOFF PASS, and top SIGNOFF PASS
     - +39.9 / 0 engine, +79.9 / 0 top
     - +4.2 engine, +8.9 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - release_1_2.rst
   * - pins trial 1
     - both
     - final, release 1.1's netlists with every signal pin fixed from the pin tables; engine equal to release 1.1 but for pin status; pin tables regenerated equal
     - engine +31.7 / 0, top +36.6 / 0 (flow reports)
     - +9.4 engine, +8.1 top
     - 2 tracks on 2 edges (top, global route)
     - 0
     - 12,125 and 75,583 um2
     - pins_inputs_trial_1.rst
   * - input hold trial 1
     - top
     - final with the core inputs' minimum delay at -10 ps and release 1.1's engine, then sign-off's timing group alone (8 of 8 pass)
     - +71.9 / 0 (sign-off)
     - +10.0 (sign-off); flat +8.9 on sign-off's extraction, inputs +23.0
     - n/a
     - 0
     - 75,583 um2
     - pins_inputs_trial_1.rst
   * - spares trial S2, top without spares
     - top
     - placement of the same flow with the top's spares left out, to find the cause of S2's setup miss
     - placement +55.1 / 0
     - n/a
     - n/a
     - n/a
     - n/a
     - spares_trial_1.rst
   * - engine sign-off on S5
     - engine
     - whole sign-off without --record on the engine of S5 and S6 (equal by sha256): SIGNOFF PASS, 29 checks
     - +39.9 / 0
     - +4.2
     - 0
     - 0
     - 12,125 um2
     - spares_trial_1.rst
   * - top sign-off on S5
     - top
     - whole sign-off started on S5's top and stopped by hand after about ten minutes, once S5's rules report failed and S6 replaced it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spares_trial_1.rst
   * - ECO trial 1, dropped starts
     - top
     - the metal-only stage on S4's top failed on slack it does not reach (setup -11.7 at enq_ready, hold -8.4); on S5's top it inherited S5's rules failure; both dropped
     - -11.7 (S4)
     - -8.4 (S4)
     - n/a
     - 0
     - n/a
     - eco_trial_1.rst
   * - rebuild of bd6b213
     - both
     - both levels rebuilt in a copy of the repository after two unused procedures were removed; final files equal release 1.2's by sha256
     - as release 1.2
     - as release 1.2
     - n/a
     - 0
     - 12,125 and 75,583 um2
     - release_1_2.rst
   * - CI trial 14
     - both
     - .ci/run whole on 6664e5e (release 1.2 and its records), empty HOME
     - n/a
     - n/a
     - n/a
     - n/a
     - 13 of 13 steps, 1,791 s in all
     - ci_trials.rst
   * - rebuild of d597332
     - both
     - both levels rebuilt on a new machine from release 1.2's flow and RTL before the repair; router's report engine +34.8 / +7.4; not compared by sha256, since no earlier build was kept
     - +34.8 / 0 engine
     - +7.4 engine
     - n/a
     - 0
     - 12,125 and 75,583 um2
     - n/a
   * - scheduler layout 1
     - both
     - both levels laid out again from the repaired scheduler's RTL (07cf1be); router's report
     - +34.7 / 0 engine, +38.0 / 0 top
     - +7.7 engine, +7.4 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_1.rst
   * - engine sign-off on scheduler layout 1, first
     - engine
     - sign-off with --record stopped at the design check: the bench had 17 runs against 12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_1.rst
   * - engine sign-off on scheduler layout 1, second
     - engine
     - sign-off with --record on the bench of 0c1875f: SIGNOFF PASS, 28 checks; mutant 8 survived, so the bench gained a case and the run was superseded
     - +40.5 / 0
     - +4.9
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_1.rst
   * - top sign-off on scheduler layout 1, first
     - top
     - sign-off with --record on the bench of 0c1875f, stopped by hand after about four minutes when the bench changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_1.rst
   * - sign-off on scheduler layout 1, bench of c9f68db
     - both
     - sign-off with --record: SIGNOFF PASS at both levels; the top's mutant 29 survived, so the bench gained a case and both runs were superseded
     - +40.5 / 0 engine, +31.1 / 0 top
     - +4.9 engine, +9.7 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_1.rst
   * - early, equivalence and views on scheduler layout 1
     - both
     - make early (SIGNOFF PARTIAL, 5 of 5 at each level), make equiv-engine equiv-top (proved), make views (20 read-backs passed), and a flat-arrival probe that found the grant loop latest at 303 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_1.rst
   * - scheduler sign-off 1
     - both
     - sign-off with --record on scheduler layout 1 and the bench of 3822449: SIGNOFF PASS at both levels; own checks 12 of 13 (one-bank as listed); flat of record +43.9 / +8.9, skew 68.0 ps
     - +40.5 / 0 engine, +31.1 / 0 top
     - +4.9 engine, +9.7 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_1.rst
   * - scheduler trial 1
     - engine
     - contexts in a ring buffer, each refreshed, two writes a cycle: 51,530 cells; detailed placement failed, 1,195 sites short at 88.7%
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,125 um2
     - scheduler_repair_2.rst
   * - scheduler trial 2
     - engine
     - one rear register with a whole context, adders in each class: 47,370 cells, routed, RULES PASS; router's report
     - +22.6 / 0
     - +7.2
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_2.rst
   * - scheduler trial 3
     - engine
     - repaired RTL with a buffer of 5 contexts: 44,426 cells, routed; power and ir groups read VDD drop 1.05% (FAIL) at a spare flop in the row above the east column
     - +28.4 / 0
     - +8.5
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_2.rst
   * - scheduler trial 4
     - engine
     - rows above the columns blocked over their tap and end cap cells: the placement check failed (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,125 um2
     - scheduler_repair_2.rst
   * - scheduler layout 2, engine
     - engine
     - repaired RTL (77dafd1), buffer of 7, rows above the columns kept for their taps (e502524); power and ir groups read 0.85% VDD, 0.88% VSS; router's report
     - +24.0 / 0
     - +9.6
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_2.rst
   * - top on scheduler layout 2, first
     - top
     - the top laid out against the new engine: routed, RULES PASS, but spare reach 37.2 / 44.1 um at u_credit.return_class[5] (FAIL); superseded by a9891fc
     - +41.8 / 0
     - +7.3
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_2.rst
   * - engine sign-off on scheduler layout 2, first
     - engine
     - sign-off with --record on the bench of 27c6d20: SIGNOFF FAIL on gatesim (cases run, small-grant case from random start values), 27 checks passed; mutant 21 survived, so the bench's four-offer case moved to the last class and the run was superseded
     - +33.8 / 0
     - +10.3
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_2.rst
   * - top sign-off on scheduler layout 2, first
     - top
     - sign-off with --record started on the bench of 27c6d20 and stopped by hand after about two minutes when the bench changed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - scheduler layout 2, rebuild after a9891fc
     - both
     - both levels laid out from a9891fc in a second build folder and again in the first: the engine's final DEF, GDS and netlist equal those before a9891fc by sha256, and the two top builds equal each other; the top gained 2 spare groups, reach 16.0 / 17.3 um
     - +24.0 / 0 engine, +37.2 / 0 top
     - +9.6 engine, +9.5 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_2.rst
   * - scheduler sign-off 2, engine
     - engine
     - sign-off with --record on scheduler layout 2 and the bench of a8cf133: SIGNOFF OPEN, 27 checks passed and gatesim open on its listed cases run; mutants 29 of 30 and 17 of 20
     - +33.8 / 0
     - +10.3
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_2.rst
   * - top sign-off on scheduler layout 2, second
     - top
     - started by a chained command when the engine's run ended, on the top laid out before a9891fc, while the top was laid out again in place; stopped by hand at about 2,900 s and not used, since its layout files changed under it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - CI trial 17
     - both
     - .ci/run without the mutant runs on a fresh clone of 912aee6: 11 of 11 steps passed in 739 s; both final DEF equal to scheduler layout 2 by sha256
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - scheduler sign-off 2, top
     - top
     - sign-off with --record on scheduler layout 2 and the bench of a8cf133 (output folder without the engine's run beside it, so power and ir took the engines' power from Liberty): SIGNOFF FAIL, on mutants (control 13 of 20, now listed in signoff/pending) and levels (no engine run beside its output folder; beside the engine's run levels reads OPEN), gatesim open on its listed cases run
     - +0.7 / 0
     - +9.6
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_2.rst
   * - power and ir of the top beside the engine's run
     - top
     - signoff --only power,ir with the engine's record run beside the output folder: SIGNOFF PARTIAL, 2 of 2; 331.1 mW, drop 1.45% VDD and 1.31% VSS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - engine bench on scheduler trial 3
     - engine
     - signoff --only lock,design,bench on the RTL with a buffer of 5 contexts: SIGNOFF PARTIAL, 3 of 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - own checks on scheduler layout 2
     - both
     - scan shift, four-state, cell mix (FAIL, 225,961), spare reach, mark to rate, revisit, rules reports, power sources, one-bank (FAIL, as listed), flat timing on the router's SPEF, floorplan checks 20 of 20 and 25 of 25 (the engine's 19 of 20 before 912aee6, utilization 85.9% against 82%)
     - +11.3 / 0 flat (router)
     - +9.5 flat (router)
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - flat timing on mixed extractions
     - both
     - make flat-timing on the engine's record run and the top's run stopped by hand, whose SPEF was of the top before a9891fc: -46.5 ps setup and 103.6 ps skew (FAIL); not of record, and it showed that run's layout had changed under it
     - -46.5 / -199.2
     - +17.5
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - flat timing of record on scheduler sign-off 2
     - both
     - make flat-timing on the engine's record run and the top's (build/flat16): PASS in all four views; setup +17.9 at input credit_flits[10], hold +9.6 at input apb_paddr[10], skew 76.2 / 72.1 ps
     - +17.9 / 0 flat
     - +9.6 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - levels of the top beside the engine's run
     - top
     - signoff --only levels with the engine's record run beside the output folder: SIGNOFF PARTIAL, levels OPEN (the engine's run is OPEN on its listed item)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - levels probe of the pending row format
     - top
     - signoff --only levels with no engine run beside it and a temporary pending row txs_top:levels:txs_engine, not committed: levels OPEN, which showed that a row of the form NAME:CHECK:ITEM lists a failing item
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - requeue-wait own check
     - both
     - make requeue-wait on the RTL of 77dafd1 and the bench of cb69ac1: FAIL, middle deep queue waits 812 to 878 cycles against 100
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_2.rst
   * - scheduler layout 2, rebuilds after 17a7104 and cc59a82
     - both
     - both levels laid out from 17a7104 and again from cc59a82 in a third build folder: final DEFs equal to scheduler layout 2 by sha256 both times
     - +24.0 / 0 engine, +37.2 / 0 top
     - +9.6 engine, +9.5 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_2.rst
   * - CI trial 18
     - both
     - .ci/run whole on a fresh clone of cb69ac1 with an empty HOME: 13 of 13 steps passed in 3,203 s; the top's mutant step OPEN on its listed control mutants; both final DEF equal to scheduler layout 2 by sha256
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - scheduler rule trials
     - engine
     - scratch builds of the bench on seven rules for the fourth-offer end, each on the probe case with 12 records a deep queue and on the twelve runs: the rule of a93919c alone gave equal shares (952 to 988 grants) with the twelve runs passing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - scheduler layout 3, first
     - both
     - both levels laid out from a93919c with the top's final repair margin of 0 ps; router's report
     - +28.0 / 0 engine, +6.6 / 0 top
     - +7.9 engine, +10.4 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_3.rst
   * - sign-off timing of scheduler layout 3
     - both
     - signoff --only parasitics,slack,corners: engine PARTIAL (+37.3 / +6.1 ps); top FAIL at -7.9 ps (input credit_flits[5] to u_credit.return_flits[5]) with the repair margin of 0, FAIL at -1.8 ps (credit_class[3]) with 15 ps, PARTIAL at +14.7 / +10.1 ps with 30 ps (4ac5df1)
     - +37.3 engine, +14.7 top
     - +6.1 engine, +10.1 top
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - scheduler layout 3
     - both
     - the top laid out again from 4ac5df1 (final repair margin 30 ps: 37 cells changed threshold); the engine as in the first build; router's report
     - +28.0 / 0 engine, +30.3 / 0 top
     - +7.9 engine, +10.4 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_3.rst
   * - top mutants on the bench of 547c8d1
     - top
     - signoff --only mutants: all passed, control 12 of 20 (60% against 70%; survivors 94, 98, 101, 102, 103, 105, 106, 110), OPEN on the pending row of that time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - engine sign-off on scheduler layout 3, first and second
     - engine
     - two starts with --record, stopped by hand: the first after 15 minutes when the bench changed (d48876d), the second after its gatesim check failed on the pending row txs_engine:gatesim:*test=cases*, under which nothing failed any more
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - scheduler sign-off 3, engine
     - engine
     - sign-off with --record on scheduler layout 3 and the bench of d48876d: SIGNOFF PASS, 28 checks passed; mutants 29 of 30 and 17 of 20; drop 0.77% VDD, 0.73% VSS; 78.30 mW
     - +37.3 / 0
     - +6.1
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_3.rst
   * - scheduler sign-off 3, top
     - top
     - sign-off with --record on scheduler layout 3 and the bench of d48876d, beside the engine's run: SIGNOFF PASS, 29 checks passed; levels read the engine's PASS; mutants 29 of 30 and 14 of 20; drop 1.45% VDD, 1.31% VSS; 331.01 mW
     - +14.7 / 0
     - +10.1
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_3.rst
   * - own checks on scheduler layout 3
     - both
     - make own-checks FLAT_SIGNOFF=build/so17r: 11 of 13 pass, cell mix (FAIL, 221,863) and one-bank (FAIL, 726 to 728) as listed; flat timing on sign-off's extraction +34.1 / +7.8 ps, skew 72.3 / 72.1 ps; on the router's SPEF +24.9 / +7.9 ps; floorplan checks 20 of 20 and 25 of 25; make equiv-engine equiv-top passed
     - +34.1 / 0 flat
     - +7.8 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - CI trial 19
     - both
     - .ci/run with CI_MUTANTS= on a fresh clone of 0f93816 with an empty HOME: 11 of 11 steps passed in 910 s; both final DEF equal to scheduler layout 3 by sha256
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - cases run seeds on a93919c
     - both
     - the bench's cases run at seeds 20 to 59 (bench of 547c8d1, cases run equal to d48876d's) from zero and from random start values, and seed 8 from the four sets of gatesim: small-grant case fails at 37 (zero) and 32, 37, 47 (random); seed 8 passes from all sets; the twelve runs pass from seeds 1, 2 and all ones
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - forced mutant copies on d48876d
     - top
     - scratch builds forcing the signals of top control mutants 94, 98, 103, 106 and 110 in the lanes run from all-ones start values: 106 and 110 caught by the new cases, 94, 98 and 103 not; a case of interim settles in long turns beside a busy bank never reached mutant 94's state and was not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_3.rst
   * - CI trial 20
     - both
     - .ci/run whole on a fresh clone of 1d444d6 with an empty HOME: 12 steps passed, the engine's mutant run in 1,563 s; stopped at the session's close in the top's mutant run, 54 minutes in, with no verdict for that step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - lanes run on copies of 4ad29fe without each part
     - engine
     - scratch builds of the bench of 42934c7 on RTL copies with one part of the repair taken out each: without the sublink condition 951 grants a kcycle and a pause of 19 cycles (blocked case); without the rate-held table 981, 964 and 937 with pauses of 8 (one, four, eight held queues); without the fresh-front disposal 981 and 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - scheduler layout 4, first
     - both
     - both levels laid out from 881f7e2; router's report
     - +23.7 / 0 engine, +23.7 / 0 top
     - +8.2 engine, +9.3 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_4.rst
   * - engine sign-off on scheduler layout 4, first
     - engine
     - sign-off with --record on the first layout and the bench of 42934c7: SIGNOFF PASS, 28 checks passed; mutants 27 of 30 and 16 of 20; drop 0.84% VDD, 0.82% VSS; 78.36 mW; the top's run beside it was stopped by hand in its mutant step when the RTL changed again (86245b9)
     - +34.3 / 0
     - +6.5
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_4.rst
   * - own checks on scheduler layout 4, first
     - both
     - make own-checks FLAT_SIGNOFF=build/so18r: 11 of 13 pass, cell mix (FAIL, 228,131) and one-bank (FAIL, 726 to 728) as listed; flat timing on sign-off's extraction +21.6 / +3.4 ps, skew 70.7 / 53.3 ps; floorplan checks 20 of 20 and 25 of 25; make equiv-engine equiv-top passed
     - +21.6 / 0 flat
     - +3.4 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - cases run at 40 seeds on 4ad29fe and 86245b9
     - both
     - the bench's cases run at seeds 20 to 59 from zero and from random start values: small-grant case fails at 29, 58 (zero) and 27, 39, 56 (random) on both RTLs, with the same figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cases_seeds_4.rst
   * - lanes run at 40 seeds on 881f7e2 and 86245b9
     - both
     - the bench's lanes run (bench of 49af919) at seeds 20 to 59: 17 fail with one pause of 8 cycles (eight rate-held queues) on 881f7e2, all 40 pass on 86245b9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lanes_seeds_1.rst
   * - scheduler layout 4, before the trunk repair
     - both
     - both levels laid out from 86245b9 and 49af919; router's report; the top's rules report fails on 3 trunk segments (0.3 um) on M5
     - +30.9 / 0 engine, +8.2 / 0 top
     - +9.0 engine, +10.3 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_4.rst
   * - sign-off timing of scheduler layout 4
     - top
     - signoff --only parasitics,slack,corners: PARTIAL at +27.2 / +9.6 ps (input credit_flits[7] to u_credit.return_flits[7])
     - +27.2
     - +9.6
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - scheduler layout 4
     - both
     - both levels laid out from abc4f4f, whose ECO stage routed the top's trunk step again in one round; the engine's final files equal the build before by sha256; router's report
     - +30.9 / 0 engine, +8.2 / 0 top
     - +9.0 engine, +10.3 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_4.rst
   * - scheduler sign-off 4, engine
     - engine
     - sign-off with --record on scheduler layout 4 and the bench of 49af919: SIGNOFF PASS, 28 checks passed; mutants 28 of 30 and 17 of 20; drop 0.75% VDD, 0.76% VSS; 78.53 mW
     - +41.7 / 0
     - +8.6
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_4.rst
   * - scheduler sign-off 4, top
     - top
     - sign-off with --record on scheduler layout 4 and the bench of 49af919, beside the engine's run: SIGNOFF PASS, 29 checks passed; levels read the engine's PASS; mutants 27 of 30 and 14 of 20; drop 1.46% VDD, 1.31% VSS; 331.82 mW
     - +27.2 / 0
     - +9.6
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_4.rst
   * - own checks on scheduler layout 4
     - both
     - make own-checks FLAT_SIGNOFF=build/so19r: 11 of 13 pass, cell mix (FAIL, 227,399) and one-bank (FAIL, 726 to 728) as listed; flat timing on sign-off's extraction +31.9 / +8.6 ps, skew 51.0 / 45.0 ps; on the router's SPEF +25.7 / +9.0 ps; floorplan checks 20 of 20 and 25 of 25; make equiv-engine equiv-top passed
     - +31.9 / 0 flat
     - +8.6 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - lanes run on mutant copies of 881f7e2
     - engine
     - scratch builds of the bench of 49af919 on RTL copies with engine mutants 0 (kept-context count up every cycle) and 110 (class 1's moved context behind later fetches): sched_kept_without_credit waits 340 cycles against 51 on mutant 0, sched_rear_context 1,500 cycles with no grant against 25 on mutant 110; both pass on the repository's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - top sign-off on scheduler layout 4 before the trunk repair
     - top
     - sign-off with --record on the layout of 86245b9 beside the engine's run, stopped by hand about 26 minutes in, when the own checks' rules report failed on that layout; no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - own checks on scheduler layout 4 before the trunk repair
     - both
     - make own-checks FLAT_SIGNOFF=build/so19r on the layout of 86245b9: 10 of 13 pass; rules-report-top FAIL (3 segments, 0.3 um, of the trunk net clknet_0__02207_ on M5), cell mix and one-bank as listed; flat timing +31.9 / +8.6 ps
     - +31.9 / 0 flat
     - +8.6 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_4.rst
   * - trunk repair trial
     - top
     - the ECO stage of abc4f4f run on a copy of the top's routed database of 86245b9: one round, the 3 segments blocked and the net routed again with no router violation; rules report PASS; router timing +8.2 / +10.1 ps
     - +8.2 / 0
     - +10.1
     - n/a
     - 0
     - n/a
     - scheduler_repair_4.rst
   * - bench with NUM_CLASSES = 2
     - both
     - scratch builds of the bench on the RTL of abc4f4f and 1f33939 with NUM_CLASSES = 2: workload, table, limits and backpressure pass; resets, review_load, review_rate and lanes fail at bring-up (credit class error); cases fails at 685 nominations a kcycle against 950 on both RTLs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - two_classes_1.rst
   * - CI trial 21
     - both
     - .ci/run whole on a fresh clone of 5c42ea3 with an empty HOME: 13 of 13 steps passed in 3,627 s, the engine's mutant run in 1,338 s; both final DEF equal to scheduler layout 4 by sha256
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci_trials.rst
   * - lanes run on copies of 404728a's scheduler rules
     - engine
     - scratch builds of the bench with a probe of N deep queues of one class and the 24-queue case alone: pop when a deep context waits (8cc79ac) 980 to 984 grants a kcycle; after 32 cycles of a waiting head 996 to 1,000 with 8 queues at 876 / 620 grants; after 2 cycles 997 to 1,000 with 8 queues at 900 / 600; held pressure 977 to 995; after 8 cycles by turns 998 to 999 with 8 queues at 756 / 748
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_5.rst
   * - lanes run at 40 seeds on 404728a
     - both
     - the bench's lanes run (bench of 893e391) at seeds 20 to 59: all 40 pass; deep_behind_outage 928 to 947 grants a kcycle, pause 3; deep_behind_limited_24 999 to 1,000, pause 0 to 2; deep_behind_crowd 606 to 663, every queue drained
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lanes_seeds_2.rst
   * - cases run at 40 seeds on 404728a
     - both
     - the bench's cases run at seeds 20 to 59 from zero and from random start values: small-grant case fails at 35, 44 (zero) and 24, 29, 35, 36, 41, 59 (random)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cases_seeds_5.rst
   * - bench with NUM_CLASSES = 2 on 404728a
     - both
     - scratch build of the bench of 893e391 on an RTL copy with two classes: four runs stop at bring-up on the credit class error; the cases run reads 705 nominations a kcycle, a limit of the case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - two_classes_2.rst
   * - scheduler layout 5, first
     - engine
     - engine laid out from 404728a before the wiring-fault repair: the route stage stopped on one ring of M2 metal (check_wiring); the layout before the standby context (v2 RTL) read +30.7 / +9.2 ps at the router
     - n/a
     - n/a
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_5.rst
   * - scheduler layout 5, top trials
     - top
     - top laid out on the new engine: ECO stage at -158.0 ps after electrical repair of 135 nets (before 15cbd08), then -3.7 ps on credit_ready; east-strip binding of the credit register -50.9 ps; tree skew aim 40 ps the same tree; placement margin 50 ps +3.8 ps with SLVT 28.6%; SLVT kept out of the placement repair stopped on a clock trunk step in the ECO stage's third round; margin 30 ps +7.3 / +9.9 ps with SLVT 24.0%
     - -158.0 to +7.3
     - +9.9
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_5.rst
   * - sign-off timing of top trials
     - top
     - signoff --only parasitics,slack,corners: margin 50 ps +20.4 / +11.0 ps; margin 30 ps +20.5 / +11.2 ps; margin 50 ps with power recovery +32.3 / +9.7 ps
     - +20.4 to +32.3
     - +9.7 to +11.2
     - n/a
     - n/a
     - n/a
     - scheduler_repair_5.rst
   * - engine sign-off on scheduler layout 5, first
     - engine
     - sign-off with --record on the engine laid out from 404728a with the flow of 53b5415 (final files equal to scheduler layout 5's by sha256): SIGNOFF PASS, 28 checks passed; mutants 27 of 30 and 18 of 20; drop 0.87% VDD, 0.72% VSS; 78.73 mW; the top's run beside it was stopped by hand about 18 minutes in, when the own checks found the top's SLVT share at 28.6%
     - +17.1 / 0
     - +6.3
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_5.rst
   * - own checks on the first top of scheduler layout 5
     - both
     - make own-checks FLAT_SIGNOFF=build/so20 on the top of b315c4b: 10 of 13 pass; cell mix FAIL (240,121 instances and top SLVT 28.6%), spare reach FAIL (engine 20.2 um), one-bank FAIL as listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - scheduler_repair_5.rst
   * - scheduler layout 5
     - both
     - both levels laid out from e039d3d; the engine's final files equal the first engine's by sha256; router's report
     - +9.5 / 0 engine, +11.2 / 0 top
     - +6.3 engine, +9.9 top
     - 0
     - 0
     - 12,125 and 75,583 um2
     - scheduler_repair_5.rst
   * - scheduler sign-off 5, engine
     - engine
     - sign-off with --record on scheduler layout 5 and the bench of 893e391: SIGNOFF PASS, 28 checks passed; mutants 27 / 18; drop 0.87% VDD, 0.72% VSS; 78.73 mW
     - +17.1 / 0
     - +6.3
     - 0
     - 0
     - 12,125 um2
     - scheduler_repair_5.rst
   * - top sign-off on scheduler layout 5, first
     - top
     - sign-off with --record on scheduler layout 5, started beside the engine's run and CI trial 22: SIGNOFF FAIL; levels found no engine run that had judged the GDS when the top's run began, and the mutant build was killed for memory (cc1plus); the other 27 checks passed, setup +32.3 ps; run again alone
     - +32.3 / 0
     - +9.7
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_5.rst
   * - scheduler sign-off 5, top
     - top
     - sign-off with --record on scheduler layout 5 and the bench of 893e391, run alone after the engine's: SIGNOFF FAIL on mutants alone (control 9 of 20 against 14; all 27 of 30), 28 checks passed, levels read the engine's PASS; the control item then listed in signoff/pending; coverage 99.9% / 99.3%; drop 1.46% VDD, 1.31% VSS; 332.82 mW
     - +32.3 / 0
     - +9.7
     - 0
     - 0
     - 75,583 um2
     - scheduler_repair_5.rst
   * - own checks on scheduler layout 5
     - both
     - make own-checks FLAT_SIGNOFF=build/so21: 10 of 13 pass, cell mix (FAIL, 240,123), spare reach (FAIL, engine 20.2 um) and one-bank (FAIL, 726 to 728) as listed; flat timing on sign-off's extraction +21.8 / +6.3 ps, skew 55.9 / 54.7 ps; on the router's SPEF +9.0 / +7.2 ps; SLVT engine 16.2%, top 22.0%; floorplan checks 20 of 20 and 25 of 25; make equiv-engine equiv-top passed
     - +21.8 / 0 flat
     - +6.3 flat
     - n/a
     - n/a
     - n/a
     - scheduler_repair_5.rst

The routed pictures of the engine and the top with placed cells, the
longest signal nets and a frame round each spare group are doc/txs_engine.png
and doc/txs_top.png (the view-pictures scripts on scheduler layout 5);
txs_engine.png here shows the engine's clock nets at engine
sign-off 3. Short sign-off excerpts (the --release runs of release 1.0) are
txs_engine_signoff_excerpt.txt and txs_top_signoff_excerpt.txt, those of
release 1.1 are release_1_1_engine_excerpt.txt and
release_1_1_top_excerpt.txt, those of spares sign-off 1 are
spares_signoff_1_engine_excerpt.txt and spares_signoff_1_top_excerpt.txt,
and those of scheduler sign-off 1 are scheduler_signoff_1_engine_excerpt.txt
and scheduler_signoff_1_top_excerpt.txt, and those of scheduler sign-off 2
are scheduler_signoff_2_engine_excerpt.txt and
scheduler_signoff_2_top_excerpt.txt (the latter with the top's power and
ir run and its levels run beside the engine's run), and those of scheduler
sign-off 3 are scheduler_signoff_3_engine_excerpt.txt and
scheduler_signoff_3_top_excerpt.txt, those of scheduler sign-off 4 are
scheduler_signoff_4_engine_excerpt.txt and
scheduler_signoff_4_top_excerpt.txt, and those of scheduler sign-off 5 are
scheduler_signoff_5_engine_excerpt.txt and
scheduler_signoff_5_top_excerpt.txt.
