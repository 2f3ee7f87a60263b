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

Release 1.0 is commit `6faf3e3`. From a clean clone of it, `make signoff` gave SIGNOFF PASS at both levels with
the locked goals (engine 29 checks, top 30 with the levels and record checks), `make views` built and read back
every view, and `signoff run --release` gave SIGNOFF PASS at both levels
(`runs/release_1_0.rst`). Of the project's own checks 10 of 11 pass.

Release 1.0 is not signed off at two items of the project's own list in `signoff/pending`, which the sign-off
command does not judge. The own check of one enqueue a cycle into one backlog bank fails at 724 to 729 a kcycle
against 1,000, and the bench's small-grant case fails its drain window at two of 40 seeds. `make signoff` exits
non-zero from the first.

The RTL is frozen at commit `d28fc72` (`runs/rtl_freeze.rst`), and the layouts that release 1.0 builds are those of
commit `ac2ce72`, file for file. Each figure below comes from the release run unless its row names another run
recorded in `runs/`.

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +35.9 / +11.2 ps | release 1.0 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +63.9 / +9.2 ps | release 1.0 |
| Setup and hold, flat, func, SS | >= 0 | +26.1 / +16.1 ps | release 1.0, own checks |
| Setup and hold, flat, func, FF | >= 0 | +173.3 / +7.3 ps (hold thinnest at the input `scan_in[0]`) | release 1.0, own checks; flat paths 1 |
| Setup and hold, flat, shift, SS / FF | >= 0 | +783.4 / +7.3 ps | release 1.0, own checks |
| Clock skew within an engine | <= 80 ps | 26.9 ps (SS), 19.8 ps (FF) | release 1.0, own checks |
| Clock skew across the hierarchy | <= 100 ps | 39.6 ps (SS), 36.1 ps (FF) | release 1.0, own checks |
| SLVT share of instances | <= 28% | engine 10.7%, top 14.0%, total 11.0% | release 1.0, own checks |
| Static IR drop, engine share | <= 1.0% | 0.86% VDD, 0.71% VSS | release 1.0 |
| Static IR drop, top share | <= 1.5% | 1.16% VDD, 1.18% VSS, fed at 78 bumps | release 1.0 |
| Outline, engine and top | <= 15,800 and 94,400 um2 | 15,755 and 94,154 um2 (86.832 x 181.440, 433.728 x 217.080 um) | release 1.0 |
| Mark to new rate in force | <= 11 cycles | 7 cycles | release 1.0, own checks |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | release 1.0, own checks |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | release 1.0, bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | release 1.0, bench workload |
| Enqueues a kcycle, every slot in one backlog bank | 1,000 | 724 to 729 (miss; best attempt 765 to 775, not merged) | release 1.0, own checks; `runs/enqueue_bank_1.rst` |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | release 1.0, bench workload |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | release 1.0, own checks |
| Placed instances, macros | about 102,000 (ceiling 204,000), 34 | 196,171, 34 | release 1.0, own checks |
| Engine cells, buffers and ties aside | planned 44,000, at most 66,000 | 40,795 | release 1.0 |
| Coverage, lines / branches | >= 90% | engine 100% / 99.5%, top 99.9% / 99.2% | release 1.0 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 27 / 16, top 29 / 16 | release 1.0 |
| Equivalence, final netlist to RTL | proved | engine 9,018 of 9,018 registers, top 1,806 of 1,806 | release 1.0 |
| DRC, LVS | clean | clean at both levels | release 1.0 |

The instance count is about twice the estimate of the requirements, under the own check's ceiling. Each engine
synthesizes to 40,863 cells against its estimate of 22,000 with the function at full size (four classes, 34
macros). Its 44,801 placed instances hold 9,018 scan registers, 1,281 hold buffers, 794 repair buffers, 754 clock
buffers and about 5,200 inverters behind a register's QN: the kit's scan register has only QN, and neither the
equivalence proof nor sign-off's equiv and rtl checks pair a register stored inverted (tried on three registers,
`runs/instances_1.rst`), so synthesis keeps each register's polarity.

## Release 1.0

Release 1.0 (commit `6faf3e3`) contains the RTL of both levels, the bench and reference model, the constraints of the
functional and shift modes, the layout flow, and the commands that rebuild the final databases (`make signoff`) and
the hand-off views (`make views`): GDS and LEF of both levels, Liberty of each level for each mode at SS, TT and FF,
the final netlists with and without supplies, the SPEF, the constraints as sign-off read them, the pin tables
and the rules reports. Nothing generated is committed but the pictures, the pin tables and short report excerpts.

A user of the block must know the following first.

- Release 1.0 is not signed off at one enqueue a cycle into one backlog bank (724 to 729 a kcycle against 1,000)
  and at the small-grant case of the bench at two seeds, both listed in `signoff/pending`.
- The SRAM and register file views of the kit are typical only, so each Liberty arc through a macro is an estimate
  and is marked so in the views.
- The top is placed at R0 only, on a grid of 0.192 um in x and 0.048 um in y, with a keep-out of 2.16 um east and
  west and 1.08 um north and south. Chip routing may cross it on every fifth M7 track and on no other layer
  (integration notes, sections 2 and 7).
- Inputs are timed with a minimum delay of 0 from the clock's arrival at the top's reference register, and hold at
  the inputs is the thinnest margin of the design (+7.3 ps at FF).
- The top is fed at a stated array of 78 bumps on M9. The top's drop share is 1.5% and each engine's 1.0%.
- The scan chains invert at every stage, since the kit's scan register has only QN. Shift runs at 100 MHz.

## Open items

Each open item stands in `signoff/pending` with its figure and reason, or is listed here as a weakness.

- One enqueue a cycle with every slot in one backlog bank: the own check `one-bank` fails at 724 to 729 a kcycle
  against 1,000. The bank does one op a cycle and is busy in every cycle; three attempts that carry enqueues in
  fetches and settles reached at most 775 and are not merged (`runs/enqueue_bank_1.rst`).
- Four-flit offers beside one-flit grants (design review row 15): the bench's drain window of 10,000 cycles still
  fails at seeds 34 and 45 of seeds 20 to 59, where the queue drew 0.77 and 0.71 of an equal share as the stated
  arbitration serves whichever head meets returning credit. The specification now states that service and a drain
  bound once the queue is alone, which passes at all 41 seeds (`runs/cases_seeds_2.rst`).
- Hold at FF is the thinnest margin: +11.2 ps in the engine, +9.2 ps at the top and +7.3 ps in flat timing, where
  the thinnest paths start at the inputs `scan_in[0]` and `enq_data` (+7.3 and +8.0 ps) and the worst between
  registers is +10.0 ps (`runs/flat_paths_1.rst`).
- CI runs the mutants of both levels beside its other steps and took 31 and 38 minutes on clean clones against an
  aim of 20 (`runs/ci_trials.rst`, trials 7 and 9); the top's mutant run alone takes that long at the 3 cores that
  its memory allows.
- Surviving mutants that the bench reaches but does not catch are listed in `runs/mutants_2.rst`.
- In the shift mode, OpenROAD's timer passes no rising edge through a clock gate whose test enable is held at 1, so
  the views' read-back in `make views` times only the registers on ungated branches there (engine 10,824 of 19,657
  endpoints, 10,664 at SS where the port paths are lost too). The router's timer times all 19,657
  (`runs/shift_endpoints_1.rst`); the Liberty views themselves were not compared value by value across modes.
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
with their read-back (`make views`), the integration notes ([doc/integration.rst](doc/integration.rst)), and
release 1.0 from a clean clone (`runs/release_1_0.rst`).

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants at both levels, the engine flow through global placement, the equivalence proof of that netlist, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | Both levels from the RTL to GDS, ECO stages included, the equivalence proof of the top's final netlist, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing, cell mix, rules reports, mark-to-rate, revisit, the bump feed points and one-bank enqueues |
| `make flat-paths-func-fast-min` | The worst flat paths of one mode, corner and check, printed for reading (also `-shift-`, `-slow-`, `-max`) |
| `make views` | The hand-off views of both levels into `build/views`, with a manifest and each view read back |
| `make view-pictures`, `make pin-tables` | Pictures of both levels with cells and signal routing, and the pin tables in `doc/` |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
