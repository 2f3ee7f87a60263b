# Skink-TXS

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. Descriptors from the DMA engines add bytes
to per-destination, per-class queues, congestion marks from the receive path cut the rate of a destination, and
four sublink arbiters grant the queued bytes to the link layer, one grant per sublink per cycle, as sublink credit
allows. It is built on ASAP7 at 900 MHz in two levels: the top level `txs_top` and the engine partition
`txs_engine`, hardened once and placed four times. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

![Top level with its four engines: placed cells and the longest signal nets (final layouts of the area recovery)](doc/txs_top.png)

## Status

Release 1.0 is commit `6faf3e3`. From a clean clone of it, `make signoff` gave SIGNOFF PASS at both levels with
the locked goals, `make views` built and read back every view, and `signoff run --release` gave SIGNOFF PASS at
both levels (`runs/release_1_0.rst`). To rebuild it, clone the repository at `6faf3e3` beside the locked limits
and run `make signoff` and `make views` there; the locked limits, bench and model are those it was signed off
with. That rebuild was not run again after release 1.0.

Release 1.1, area recovery, is commit `3ebea28`. From a clean clone of it, `make signoff` gave SIGNOFF PASS at
both levels with the new goals, `make views` built and read back every view, and `signoff run --release` gave
SIGNOFF PASS at both levels (`runs/release_1_1.rst`). Its layouts are an engine of 75.6 x 160.38 um and a top
of 388.8 x 194.4 um, which takes a die slot of three bump columns by six rows against release 1.0's four by seven.
They equal by sha256 those of the whole sign-off runs with `--record` ("area sign-off 1" in `runs/README.rst`),
whose figures `runs/signoff.csv` holds and against which both runs of the clean clone compared their own. Of the
project's own checks 10 of 11 pass, as in release 1.0. Later commits change records, documents and a probe script
only.

Neither release is signed off at two items of the project's own list in `signoff/pending`, which the sign-off
command does not judge. The own check of one enqueue a cycle into one backlog bank fails at 724 to 729 a kcycle
against 1,000, and the bench's small-grant case fails its drain window at two of 40 seeds. `make signoff` exits
non-zero from the first.

The RTL is frozen at commit `d28fc72` (`runs/rtl_freeze.rst`), and the bench and the model are locked as release
1.0 has them. Each figure below comes from the record runs of release 1.1's layouts ("area sign-off 1") and the own
checks on the same layouts, unless its row names another run recorded in `runs/`. The clean run of release 1.1 gave
the same figures.

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +36.6 / +8.8 ps | area sign-off 1 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +35.2 / +9.4 ps | area sign-off 1 |
| Setup and hold, flat, func, SS | >= 0 | +11.8 / +25.0 ps | own checks |
| Setup and hold, flat, func, FF | >= 0 | +149.2 / +9.2 ps (hold thinnest at the input `scan_in[0]`) | own checks, `make flat-paths-func-fast-min` |
| Setup and hold, flat, shift, SS / FF | >= 0 | +659.4 / +9.2 ps | own checks |
| Clock skew within an engine | <= 80 ps | 31.0 ps (SS), 15.7 ps (FF) | own checks |
| Clock skew across the hierarchy | <= 100 ps | 76.1 ps (SS), 73.4 ps (FF) | own checks |
| SLVT share of instances | <= 28% | engine 10.8%, top 23.0%, total 11.9% | own checks |
| Static IR drop, engine share | <= 1.0% | 0.79% VDD, 0.83% VSS | area sign-off 1 |
| Static IR drop, top share | <= 1.5% | 1.42% VDD, 1.28% VSS, fed at 72 bumps | area sign-off 1 |
| Outline, engine and top (locked goals) | <= 15,800 and 94,400 um2 | 12,125 and 75,583 um2 (75.600 x 160.380, 388.800 x 194.400 um) | area sign-off 1 |
| Outline goals of the area recovery | engine <= 13,600 um2; top <= 83,200 um2, <= 194.4 um high, width <= 2.2 x height | 12,125 um2; 75,583 um2, 194.4 um high, width 2.0 x height; die slot 388.8 x 194.4 um | area sign-off 1, own floorplan check |
| Mark to new rate in force | <= 11 cycles | 7 cycles | own checks |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | own checks |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | area sign-off 1, bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | area sign-off 1, bench workload |
| Enqueues a kcycle, every slot in one backlog bank | 1,000 | 724 to 729 (miss; best attempt 765 to 775, not merged) | own checks; `runs/enqueue_bank_1.rst` |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | area sign-off 1, bench workload |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | own checks |
| Placed instances, macros | about 102,000 (ceiling 204,000), 34 | 194,014, 34 | own checks |
| Engine cells, buffers and ties aside | planned 44,000, at most 66,000 | 40,795 | area sign-off 1 |
| Coverage, lines / branches | >= 90% | engine 100% / 99.5%, top 99.9% / 99.2% | area sign-off 1 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | engine 27 / 16, top 29 / 16 | area sign-off 1 |
| Equivalence, final netlist to RTL | proved | engine 9,018 of 9,018 registers, top 1,806 of 1,806 | area sign-off 1 |
| DRC, LVS | clean | clean at both levels | area sign-off 1 |

The instance count is about twice the estimate of the requirements, under the own check's ceiling. Each engine
synthesizes to 40,863 cells against its estimate of 22,000 with the function at full size (four classes, 34
macros). Its 43,928 placed instances hold 9,018 scan registers, 673 hold buffers, about 1,900 repair buffers and
rebuilt cones, the clock tree and about 5,200 inverters behind a register's QN: the kit's scan register has only
QN, and neither the equivalence proof nor sign-off's equiv and rtl checks pair a register stored inverted (tried
on three registers, `runs/instances_1.rst`), so synthesis keeps each register's polarity.

## Release 1.1 (area recovery)

Release 1.1 takes area back with the RTL, the bench and the model unchanged. A copy of the top steps over the die
by 129.6 um in x and 32.4 um in y, given a die bump field of one 32.4 um array (integration notes, section 1.1), so
the outlines were set in those steps (specification, sections 7.1 and 7.2) and judged at placement and global
routing (`runs/area_trials_1.rst`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Engine outline, area | 86.832 x 181.440 um, 15,755 um2 | 75.600 x 160.380 um, 12,125 um2 |
| Top outline, area | 433.728 x 217.080 um, 94,154 um2 | 388.800 x 194.400 um, 75,583 um2 |
| Die slot of a copy | 518.4 x 226.8 um (4 x 7 steps) | 388.8 x 194.4 um (3 x 6 steps) |
| Engine utilization, floorplan / final (own check) | 52% / 55.7% | 72.4% / 76.0% |
| Placed instances, top / engine / all | 16,967 / 44,801 / 196,171 | 18,302 / 43,928 / 194,014 |
| Hold buffers, engine (on scan hops) / top | 1,281 (461) / 733 | 673 (56) / 717 |
| Power, engine / top with engines | 77.03 / 325.31 mW | 76.82 / 324.64 mW |
| Setup SS / hold FF, engine | +35.9 / +11.2 ps | +36.6 / +8.8 ps |
| Setup SS / hold FF, top | +63.9 / +9.2 ps | +35.2 / +9.4 ps |
| Setup SS / hold FF, flat | +26.1 / +7.3 ps | +11.8 / +9.2 ps |
| Skew, hierarchy / engine (SS) | 39.6 / 26.9 ps | 76.1 / 31.0 ps |
| Drop, engine / top (VDD, VSS) | 0.86, 0.71% / 1.16, 1.18% | 0.79, 0.83% / 1.42, 1.28% |

What changed besides the outlines: the scan chains are ordered again by clock leaf after the tree, within each
chain, and the scan order of the hand-off is written there and checked against the final layout; the grant loop
(offer registers, sublink match, grant arbiters and their logic) is bound to the east strip, and its clock leaf
buffers are moved to it; the top's pins are placed again after the first placement; the bump array is 12 x 6;
the tables get M6 straps every 5.4 um; the top's hold is repaired to 10 ps before routing.

A user of the block must know the following first.

- Neither release is signed off at one enqueue a cycle into one backlog bank (724 to 729 a kcycle against 1,000)
  or at the small-grant case of the bench at two seeds, both listed in `signoff/pending`.
- The SRAM and register file views of the kit are typical only, so each Liberty arc through a macro is an estimate
  and is marked so in the views.
- The top is placed at R0 only, on a grid of 0.192 um in x and 0.048 um in y, with a keep-out of 2.16 um east and
  west and 1.08 um north and south. Chip routing may cross it on every fifth M7 track and on no other layer
  (integration notes, sections 2 and 7).
- Inputs are timed with a minimum delay of 0 from the clock's arrival at the top's reference register, and hold at
  the inputs is among the thinnest margins of the design (+9.2 ps at FF in flat timing).
- The top is fed at a stated array of 72 bumps on M9, 12 columns by 6 rows. The top's drop share is 1.5% and each
  engine's 1.0%.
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
- Hold at FF is the thinnest margin: +8.8 ps in the engine, +9.4 ps at the top and +9.2 ps in flat timing, at
  the input `scan_in[0]`; the worst between registers is +9.4 ps. Flat timing on sign-off's extraction in place
  of the router's SPEF gives that input +0.7 ps (`runs/flat_trace_1.rst`).
- Flat setup reads +11.8 ps at SS on the engine's worst path, which the engine's own sign-off reads at +36.6 ps.
  Of the difference, 4.5 ps come from the router's SPEF against sign-off's extraction and 19.8 ps from the flat
  timing session, 19.5 ps of it in delays that the session stores on the path's last three cells and that its own
  delay report does not reproduce, with equal slews and parasitics (`runs/flat_trace_1.rst`). The cause inside the
  flat session was not found; the flat figure is the more pessimistic one, and the check keeps it.
- Skew across the hierarchy rose to 76.1 ps (limit 100): the grant loop's leaf buffers are moved to their registers
  after the tree is built, and that branch is not balanced again. Flat timing on sign-off's extraction reads 87.1 ps
  at SS.
- The top's placed instances rose from 16,967 to 18,302 (load and slew buffers on the longer nets to the east strip,
  rebuilt cones, hold buffers at the 10 ps margin), while the engines' fell; the total fell to 194,014. Repair
  buffers were not pruned to those that a limit needs.
- CI runs the mutants of both levels beside its other steps and took 31, 38, 27, 29 and 31 minutes on clean clones
  against an aim of 20 (`runs/ci_trials.rst`, trials 7, 9, 10, 11 and 12); the top's mutant run alone takes that
  long at the 3 cores that its memory allows.
- Surviving mutants that the bench reaches but does not catch are listed in `runs/mutants_2.rst`.
- In the shift mode, OpenROAD's timer passes no rising edge through a clock gate whose test enable is held at 1, so
  the views' read-back in `make views` times only the registers on ungated branches there (engine 11,162 of 19,657
  endpoints). On release 1.0's layouts the router's timer timed all of them (`runs/shift_endpoints_1.rst`).

## Closed

The specification, interface and review table; the RTL of both levels at full size (NUM_CLASSES = 4, 34 macros),
frozen; the reference model and the self-checking bench (12 runs, all passing); the white-box mark-to-rate and
revisit simulations; constraints for `func` and `shift`; the layout flow from floorplan to GDS at both levels with
the product rules applied by script and an ECO stage on the routed database; the top's power grid fed at a stated
bump array; scan (4 chains an engine, 20 at the top) ordered by clock leaf, checked by a shift simulation through
every chain and against the hand-off's scan order; a four-state simulation with no unknown control output after
reset; flat timing across the hierarchy; the placed instance count under its ceiling; coverage and mutants of both
levels in CI; hand-off views with their read-back (`make views`), the integration notes
([doc/integration.rst](doc/integration.rst)); release 1.0 from a clean clone (`runs/release_1_0.rst`); the area
recovery's outlines, with the grant loop in the east strip, signed off at both levels with the new goals; release
1.1 from a clean clone (`runs/release_1_1.rst`).

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants at both levels, the layouts of both levels, the equivalence proof of the placed engine, early sign-off of both levels, and the floorplan and scan check on the final layouts |
| `make signoff` | Both levels from the RTL to GDS, ECO stages included, the equivalence proof of the top's final netlist, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing, cell mix, rules reports, mark-to-rate, revisit, the bump feed points and one-bank enqueues |
| `make flat-paths-func-fast-min` | The worst flat paths of one mode, corner and check, printed for reading (also `-shift-`, `-slow-`, `-max`) |
| `make views` | The hand-off views of both levels into `build/views`, with a manifest and each view read back |
| `make view-pictures`, `make pin-tables` | Pictures of both levels with cells and signal routing, and the pin tables in `doc/` |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
