# Skink-TXS

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. Descriptors from the DMA engines add bytes
to per-destination, per-class queues, congestion marks from the receive path cut the rate of a destination, and
four sublink arbiters grant the queued bytes to the link layer, one grant per sublink per cycle, as sublink credit
allows. It is built on ASAP7 at 900 MHz in two levels: the top level `txs_top` and the engine partition
`txs_engine`, hardened once and placed four times. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

![Top level with its four engines: placed cells and the longest signal nets (make view-pictures, layouts of ac2ce72)](doc/txs_top.png)

## Status

The design is not signed off, because two of the project's own checks stand in the pending list. At the layouts that make builds at commit `ac2ce72` the engine gives SIGNOFF PASS in a
whole run (`runs/engine_signoff_5.rst`). The top's whole run (`runs/top_signoff_2.rst`) passed 27 checks, and its
two failures were not on the design: the mutant build was killed when the machine ran out of memory, and the levels
check read the engine's folder while the engine's own run had emptied it (it passed when run alone). Of the
project's own checks 10 of 11 pass (`runs/own_checks_3.rst`); the new check of one enqueue a cycle into one backlog
bank fails on the frozen RTL. Two items stand in `signoff/pending`: that check and the bench's small-grant case at
other seeds (Open items).

`make signoff` from a clean clone of commit `2e34fdd` (`runs/clean_signoff_3.rst`) gave SIGNOFF PASS at both levels
with the locked goals, and the own checks as in the table; `make signoff` exits non-zero from the one own check that
fails. The clean run before it, of `fdf731a` (`runs/clean_signoff_2.rst`), rebuilt the same layouts file for file and
failed the top only on its recorded power, which `2e34fdd` corrects; in that clone `make views` built and read back
every view, and the engine's `--release` run gave SIGNOFF PASS. The top's release run and the release record are not
done.

The RTL is frozen at commit `d28fc72` (`runs/rtl_freeze.rst`). Since then the layouts keep the outline frozen with
it, repair hold on extracted wires in an ECO stage on the routed database, and leave out the placer's early
buffering, which took the placed instances from 207,946 to 196,171 (`runs/instances_1.rst`). The figures below come
from the layouts of `ac2ce72` and the bench of `63dc684`; each row names its run, recorded in `runs/`.

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +35.9 / +11.2 ps | engine sign-off 5 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +63.9 / +9.2 ps | top sign-off 2 |
| Setup and hold, flat, func, SS | >= 0 | +26.1 / +16.1 ps | own checks 3 |
| Setup and hold, flat, func, FF | >= 0 | +173.3 / +7.3 ps | own checks 3 |
| Setup and hold, flat, shift, SS / FF | >= 0 | +783.4 / +7.3 ps | own checks 3 |
| Clock skew within an engine | <= 80 ps | 26.9 ps (SS), 19.8 ps (FF) | own checks 3 |
| Clock skew across the hierarchy | <= 100 ps | 39.6 ps (SS), 36.1 ps (FF) | own checks 3 |
| SLVT share of instances | <= 28% | engine 10.7%, top 14.0%, total 11.0% | own checks 3 |
| Static IR drop, engine share | <= 1.0% | 0.86% VDD, 0.71% VSS | engine sign-off 5 |
| Static IR drop, top share | <= 1.5% | 1.16% VDD, 1.18% VSS, fed at 78 bumps | clean sign-off 2 |
| Outline, engine and top | <= 15,800 and 94,400 um2 | 15,755 and 94,154 um2 (86.832 x 181.440, 433.728 x 217.080 um) | engine sign-off 5, top sign-off 2 |
| Mark to new rate in force | <= 11 cycles | 7 cycles | own checks 3 |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | own checks 3 |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | bench workload |
| Enqueues a kcycle, every slot in one backlog bank | 1,000 | 724 to 729 (miss; best attempt 765 to 775, not merged) | own checks 3, `runs/enqueue_bank_1.rst` |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | bench workload |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | own checks 3 |
| Placed instances, macros | about 102,000 (ceiling 204,000), 34 | 196,171, 34 | own checks 3 |
| Engine cells, buffers and ties aside | planned 44,000, at most 66,000 | 40,795 | engine sign-off 5 |
| Coverage, lines / branches | >= 90% | engine 100% / 99.5%, top 99.9% / 99.2% | engine sign-off 5, top sign-off 2 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 27 / 16, top 29 / 16 | engine sign-off 5, clean sign-off 3 and CI trial 7 (top sign-off 2 lost its build for memory) |
| Equivalence, final netlist to RTL | proved | engine 9,018 of 9,018 registers, top 1,806 of 1,806 | engine sign-off 5, top sign-off 2 |
| DRC, LVS | clean | clean at both levels | engine sign-off 5, top sign-off 2 |

The instance count is about twice the estimate of the requirements, under the own check's ceiling. Each engine
synthesizes to 40,863 cells against its estimate of 22,000 with the function at full size (four classes, 34
macros). Its 44,801 placed instances hold 9,018 scan registers, 1,281 hold buffers, 794 repair buffers, 754 clock
buffers and about 5,200 inverters behind a register's QN: the kit's scan register has only QN, and neither the
equivalence proof nor sign-off's equiv and rtl checks pair a register stored inverted (tried on three registers,
`runs/instances_1.rst`), so synthesis keeps each register's polarity.

## Open items

Each open item stands in `signoff/pending` with its figure and reason, or is listed here as a weakness.

- One enqueue a cycle with every slot in one backlog bank: the own check `one-bank` fails at 724 to 729 a kcycle
  against 1,000. The bank does one op a cycle and is busy in every cycle; three attempts that carry enqueues in
  fetches and settles reached at most 775 and are not merged (`runs/enqueue_bank_1.rst`).
- Four-flit offers beside one-flit grants (design review row 15): the bench's drain window of 10,000 cycles still
  fails at seeds 34 and 45 of seeds 20 to 59, where the queue drew 0.77 and 0.71 of an equal share as the stated
  arbitration serves whichever head meets returning credit. The specification now states that service and a drain
  bound once the queue is alone, which passes at all 41 seeds (`runs/cases_seeds_2.rst`).
- Hold at FF is the thinnest margin: +11.2 ps in the engine, +9.2 ps at the top and +7.3 ps in flat timing.
- CI runs the mutants of both levels beside its other steps and took 31 minutes on a clean clone against an aim
  of 20 (`runs/ci_trials.rst`, trial 7); the top's mutant run alone takes that long at the 3 cores that its memory
  allows.
- Surviving mutants that the bench reaches but does not catch are listed in `runs/mutants_2.rst`.
- Release 1.0: the top's `signoff run --release` and the release record have not been run; `make views` and the
  engine's release run passed on the clean clone of `fdf731a`.
- The placer puts most of the top's own logic in the north strip; the specification places the matching stage and
  the arbiters in the east strip.

## Closed

The specification, interface and review table; the RTL of both levels at full size (NUM_CLASSES = 4, 34 macros),
frozen; the reference model and the self-checking bench (12 runs, all passing); the white-box mark-to-rate and
revisit simulations; constraints for `func` and `shift`; the layout flow from floorplan to GDS at both levels with
the product rules applied by script, the outline frozen with the RTL and an ECO stage on the routed database; the
top's power grid fed at a stated bump array; scan (4 chains an engine, 20 at the top), checked by a shift simulation
through every chain; a four-state simulation with no unknown control output after reset; flat timing across the
hierarchy; the placed instance count under its ceiling; coverage and mutants of both levels in CI; hand-off views
with their read-back (`make views`) and the integration notes ([doc/integration.rst](doc/integration.rst)).

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants at both levels, the engine flow through global placement, the equivalence proof of that netlist, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | Both levels from the RTL to GDS, ECO stages included, the equivalence proof of the top's final netlist, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing, cell mix, rules reports, mark-to-rate, revisit, the bump feed points and one-bank enqueues |
| `make views` | The hand-off views of both levels into `build/views`, with a manifest and each view read back |
| `make view-pictures`, `make pin-tables` | Pictures of both levels with cells and signal routing, and the pin tables in `doc/` |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
