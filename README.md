# Skink-TXS

Skink-TXS is the transmit traffic-class scheduler of one scale-up port. Descriptors from the DMA engines add bytes
to per-destination, per-class queues, congestion marks from the receive path cut the rate of a destination, and
four sublink arbiters grant the queued bytes to the link layer, one grant per sublink per cycle, as sublink credit
allows. It is built on ASAP7 at 900 MHz in two levels: the top level `txs_top` and the engine partition
`txs_engine`, hardened once and placed four times. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level with its four engines (clock nets shown)](doc/txs_top.png)

## Status

Not signed off. Both levels reach a routed, DRC-clean GDS from `make`, and the engine has had one whole sign-off
run, which left the misses listed below. The top level has had its timing, layout, logic and deck groups run, not
yet a whole run. The layouts behind the figures were built by make from commit `400a632` (the RTL is that of `bd14233`); the
structure, crossings and power groups of the top were rerun with the configuration of `8f0ecd1`. Each row names its
run, recorded in `runs/` (own checks in `runs/own_checks_1.rst`).

The following table gives each target of the requirements against what was measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, hold at FF, engine | >= 0 | +23.9 / +12.9 ps | engine sign-off 2 |
| Setup at SS, hold at FF, top (engines by their views) | >= 0 | +55.7 / +10.0 ps | top groups 1 |
| Setup and hold, flat, func, SS | >= 0 | +22.7 / +27.4 ps | own check flat timing |
| Setup and hold, flat, func, FF | >= 0 | +177.0 / +9.5 ps | own check flat timing |
| Setup and hold, flat, shift, SS / FF | >= 0 | +691.1 / +9.5 ps | own check flat timing |
| Clock skew within an engine | <= 80 ps | 24.8 ps (SS), 15.8 ps (FF) | own check flat timing |
| Clock skew across the hierarchy | <= 100 ps | 32.6 ps (SS), 24.1 ps (FF) | own check flat timing |
| SLVT share of instances | <= 28% | engine 8.3%, top 18.0%, total 9.1% | own check cell mix |
| Static IR drop, engine share | <= 1.0% | 0.78% VDD, 0.73% VSS (1.13% before the grid change) | engine sign-off 2 |
| Static IR drop, top share | <= 1.5% | 9.15% VDD, 8.97% VSS (fed over the M9 pins only) | top IR group, after the power fix |
| Mark to new rate in force | <= 11 cycles | 7 cycles | own check mark-to-rate |
| Revisit of every destination | <= 900 cycles | 879 cycles at 4,000 grants a kcycle, marks one per two cycles | own check revisit |
| Grants a kcycle, all engines backlogged | 4,000 | 4,000 | bench workload |
| Enqueues and marks a kcycle | 1,000 each | 1,000 each | bench workload |
| Granted nominations a kcycle, worst engine | 1,000 | 1,000 | bench workload |
| Reserved tracks, padding, trunk layers | clean | clean at both levels | own check rules report |
| Placed instances, macros | about 102,000, 34 | 204,162, 34 | own check cell mix |
| Engine cells (estimate 22,000) | ceiling 44,000 | 40,624 synthesized, 46,697 placed | engine sign-off 1 |
| Coverage, lines / branches (engine) | >= 90% | 100% / 99.3% | engine sign-off 1 |
| Mutants caught, all / control (engine) | 26 of 30 / 14 of 20 | 18 of 30 / 12 of 20 | engine sign-off 1 |

The instance count is twice the estimate of the requirements. The trial synthesis (`runs/trial_synthesis.rst`)
kept four classes because the 34-macro memory plan needs them, and the specification now records the measured
sizes.

## Open items

Each open item stands in `signoff/pending` with its figure and reason.

- Mutants: 18 of 30 and 12 of 20 caught in the engine; the survivors sit in merge matching, deficit arithmetic and
  the intake's refusal path, which the bench reaches rarely. Mutants run outside CI: one level takes about 40
  minutes, twice the CI budget.
- The top level has not had a whole sign-off run. Its logic group shows 153 registers whose next state the RTL check
  could not follow (matching stage), no equivalence proof of the top netlist yet, and configuration gaps (constant
  and unread port bits to be listed, reset crossing entries, the power workload's APB clock).
- The top's static drop is 9.15%, six times its share, worst inside an engine: the grid is fed over its M9 pins
  only, and the top's M7 straps join the engines' least-width M6 pins.
- The engine's record row (`runs/signoff.csv`) needs a whole run with `--record`.
- Four-flit offers beside one-flit grants (second review, small grants): the bench run passes at its seed, but the
  same check failed at 2 of 40 other seeds, on a queue that shares its engine with 16 others.
- The engine intake reads its 12-entry buffer with a 4-bit index, so an out-of-range read is X in the RTL; the
  equivalence proof therefore takes an X of the RTL as any value. The read wants a bound in the next RTL change.
- Engine enqueues with every slot in one backlog bank are limited to 725 a kcycle (one bank op a cycle).

## Closed

The specification, interface and review table; the RTL of both levels at full size (NUM_CLASSES = 4, 34 macros);
the reference model and the self-checking bench (11 runs, 18 s, all passing); the white-box mark-to-rate and revisit
simulations; constraints for `func` and `shift`; the layout flow from floorplan to GDS at both levels with the product
rules applied by script; scan (4 chains an engine, 20 at the top), checked by a shift simulation through every chain;
a four-state simulation with no unknown control output after reset; flat timing across the hierarchy.

## Build and test

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the
ASAP7 kit in `$FLOW_HOME/platforms/asap7`, OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design and bench at both levels, the engine flow through global placement, the equivalence proof of that netlist, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | Both levels from the RTL to GDS, the whole sign-off command on each, and the project's own checks |
| `make own-checks` | Scan shift, four-state simulation, flat timing, cell mix, rules reports, mark-to-rate and revisit |
| `bash tb/run.sh` | The bench's runs in Verilator |

`build/` holds every result and is never committed. Run records are in `runs/`.
