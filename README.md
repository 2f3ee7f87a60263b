# Skink-TXS

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. Descriptors from the DMA engines add bytes
to per-destination, per-class queues, congestion marks from the receive path cut the rate of a destination, and
four sublink arbiters grant the queued bytes to the link layer, one grant per sublink per cycle, as sublink credit
allows. It is built on ASAP7 at 900 MHz in two levels: the top level `txs_top` and the engine partition
`txs_engine`, hardened once and placed four times. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level with its four engines, clock nets shown (drawn by flow/lib/picture.tcl)](doc/txs_top.png)

## Status

Both levels give SIGNOFF PASS in a whole sign-off run: the engine partition (`runs/engine_signoff_4.rst`) and the
top level with its four engines (`runs/top_signoff_1.rst`). The design is not yet signed off as a whole, because one
of the project's own checks fails: the placed instance count is over its ceiling (Open items).

The RTL is frozen at commit `d28fc72` (`runs/rtl_freeze.rst`). After it, an RTL change needs a reason from a report,
a review finding or a failing test. The figures below come from the layouts that make builds at commit `1e7b1b0`
(the RTL, constraints and layout scripts have not changed since), from the engine's whole run on the files of
`9d196e6` and from the top's on those of `b29d36c`. Each row names its run, recorded in `runs/`. `make signoff` from
a clean clone of commit `ec5e321` (`runs/clean_signoff_1.rst`, 108 minutes) rebuilt both levels and gave the same
figures: SIGNOFF PASS at both levels, and every own check passing but the cell mix.

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +37.7 / +8.8 ps | engine sign-off 4 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +75.1 / +7.7 ps | top sign-off 1 |
| Setup and hold, flat, func, SS | >= 0 | +22.3 / +21.7 ps | own checks 2 |
| Setup and hold, flat, func, FF | >= 0 | +170.6 / +7.8 ps | own checks 2 |
| Setup and hold, flat, shift, SS / FF | >= 0 | +633.2 / +7.8 ps | own checks 2 |
| Clock skew within an engine | <= 80 ps | 30.3 ps (SS), 21.9 ps (FF) | own checks 2 |
| Clock skew across the hierarchy | <= 100 ps | 53.2 ps (SS), 31.4 ps (FF) | own checks 2 |
| SLVT share of instances | <= 28% | engine 10.6%, top 19.7%, total 11.4% | own checks 2 |
| Static IR drop, engine share | <= 1.0% | 0.72% VDD, 0.68% VSS | engine sign-off 4 |
| Static IR drop, top share | <= 1.5% | 1.16% VDD, 1.18% VSS, fed at 78 bumps | top sign-off 1 |
| Mark to new rate in force | <= 11 cycles | 7 cycles | own checks 2 |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | own checks 2 |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | bench workload |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | bench workload |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | own checks 2 |
| Placed instances, macros | about 102,000, 34 | 207,946 (miss), 34 | own checks 2 |
| Engine cells, buffers and ties aside | planned 44,000, at most 66,000 | 40,795 | engine sign-off 4 |
| Coverage, lines / branches | >= 90% | engine 100% / 99.5%, top 99.9% / 99.2% | engine sign-off 4, top sign-off 1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 27 / 16, top 29 / 16 | engine sign-off 4, top sign-off 1 |
| Equivalence, final netlist to RTL | proved | engine 9,018 of 9,018 registers, top 1,806 of 1,806 | engine sign-off 4, top sign-off 1 |
| DRC, LVS | clean | clean at both levels | engine sign-off 4, top sign-off 1 |

The instance count is about twice the estimate of the requirements. The trial synthesis (`runs/trial_synthesis.rst`)
kept four classes because the 34-macro memory plan needs them, each engine synthesizes to about 40,900 cells against
its estimate of 22,000, and the specification records the measured sizes. Counted on the engine's final DEF (built by
make at commit `ec5e321`), its 47,481 placed instances hold 9,018 scan registers, 2,849 hold buffers, 2,440 repair
buffers, 754 clock buffers and 9,165 INVx1 cells, of which 5,138 are driven straight from a register's output: the
kit's scan register has only an inverted output (QN), and synthesis keeps each register's polarity so that the
equivalence proof and the sign-off RTL check can pair it with the RTL. Neither the inverters nor the hold buffers
have been taken out; the count stays a listed miss.

## Open items

Each open item stands in `signoff/pending` with its figure and reason, or is listed here as a weakness.

- Placed instances: 207,946 against about 102,000, over the own check's ceiling of twice the estimate.
- Four-flit offers beside one-flit grants (second review, small grants): the bench run passes at its seed, but the
  same check failed at seeds 34 and 45 of seeds 20 to 59 (`runs/cases_seeds_1.rst`). At both the queue that shares
  its engine with 16 others was served throughout (longest wait 1,102 and 1,304 cycles, bound 2,000) but still held
  about 4 and 8 of its 64 records when the bench's 10,000-cycle drain window closed.
- Engine enqueues with every slot in one backlog bank are limited to about 725 a kcycle (one bank op a cycle); the
  bench measures 727.
- Hold at FF is the thinnest margin: +8.8 ps in the engine, +7.7 ps at the top and +7.8 ps in flat timing.
- CI runs the mutants of both levels and took 49 minutes on a clean clone against an aim of 20, 40 of them in the
  mutant runs (`runs/ci_trials.rst`).
- Surviving mutants that the bench reaches but does not catch are listed in `runs/mutants_2.rst`.

## Closed

The specification, interface and review table; the RTL of both levels at full size (NUM_CLASSES = 4, 34 macros),
frozen; the reference model and the self-checking bench (12 runs, 31 s together, all passing); the white-box
mark-to-rate and revisit simulations; constraints for `func` and `shift`; the layout flow from floorplan to GDS at
both levels with the product rules applied by script; the top's power grid fed at a stated bump array; scan (4
chains an engine, 20 at the top), checked by a shift simulation through every chain; a four-state simulation with no
unknown control output after reset; flat timing across the hierarchy; coverage and mutants of both levels in CI;
`make signoff` run whole from a clean checkout (`runs/clean_signoff_1.rst`).

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants at both levels, the engine flow through global placement, the equivalence proof of that netlist, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | Both levels from the RTL to GDS, the equivalence proof of the top's final netlist, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing, cell mix, rules reports, mark-to-rate, revisit and the bump feed points |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
